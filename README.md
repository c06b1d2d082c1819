# Credit, retry and congestion unit

The unit keeps link credits and link-level retry state for the 64 ports of an HPC switch, turns them into a 3-bit congestion value per port, shares the 64 values across the die, and picks the cheapest output for every head flit. It is built in ASAP7 at 1.0 GHz as one hardened tile (`cru_tile`, eight ports) placed eight times inside a top (`cru_top`) that holds the congestion collect register, the power sequencer of the switched supply, the isolation clamps and the master of the register ring. Tiles 4 to 7 run on VDD_SW, which the board turns off for the 32-port product.

<img src="doc/cru_top.png" alt="Routed top: eight tiles in the L-shaped die" width="195">

The design is **not signed off**. The tile's layout and timing pass every sign-off check, and the top is routed but misses setup and hold. What is closed and what is open is listed below.

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates and extracted parasitics.

| Target (the specification's) | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +14.8 ps, met | -64.6 ps, open | tile: sign-off run; top: final stage |
| Ring clock, setup at SS | 250 MHz, 120 ps uncertainty | met | met in the final stage | same |
| Hold at SS and FF | 8 ps uncertainty | +9.6 ps (FF), met | -29.1 ps (FF), -8.2 ps (SS), open | same |
| Modes | `func`, `func_swoff`, `shift` | all three timed and met | constrained; timing open | `constraints/` |
| Decisions per port per cycle | at least 1.0 | 1.0 | 1.0 | bench `workload` |
| Credit updates per port per cycle | at least 1.0 | 1.0 | 1.0 | bench `workload` |
| Request latency to the allocator | at most 4 cycles | 3 | 4 | bench `workload` |
| Congestion latency to the allocator | at most 6 cycles | | 6 | top bench `workload` |
| Tile outline | rectangle, 1:1.5 | 109.35 x 72.90 um (1.500) | | sign-off figures |
| Tile utilization, routed | 52% | 52.1% | | sign-off figures |
| Tile layers | M1 to M6 | M2 to M6 used | | sign-off figures |
| SLVT share of tile cells | at most 28% | 10.6% | | `runs/tile-route.rst` |
| Notch | 45% of width, 50% of height | | 45.00%, 50.00% (127.9 x 255.4 um of 284.3 x 510.8 um) | top floorplan report |
| Channels between tiles | at most 12 um | | 11.5 um columns, 11.6 um rows | top floorplan report |
| Top routing | signal to M7, M8 and M9 power | | routed; not yet judged by sign-off | open |
| Static IR drop at full load | tile 0.6%, top 1.8% (3% at 1.25x) | 0.34%, met | not measured | tile: sign-off run |
| Cells at synthesis | tile about 26,000, top about 10,000 | 24,865 with `CANDIDATES` = 6 | 2,671 of the top's own | sign-off `synth_cells`; top synthesis report |
| Power at SS, tile workload | | 9.26 mW | | sign-off run |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** | not run whole | `runs/tile-signoff.txt` |

Tile figures come from the whole sign-off run of the layout built at commit 286c132, recorded in `runs/signoff.csv`. Top figures come from the final stage of the top flow at commit dc4c2ff, not from sign-off. Bench figures come from both benches at commit 992cb29.

## Closed and open

Closed:

- Specification, interface and review record (`doc/`), with the retry protocol model-checked in Murphi before the tracker's RTL. The models' one counterexample (a NAK that names `next_seq`) changed the interface and is a tile bench test.
- Full RTL with `CANDIDATES` = 6, chosen from the first synthesis (`runs/tile-sizing.rst`), and both self-checking benches: every run passes, every mutant of both levels is caught, and line and branch coverage is 100% at both levels.
- The tile, from RTL to GDS and hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF), signed off with SIGNOFF PASS in all three modes (`runs/tile-route.rst`).
- The top's floorplan: the L-shaped die with the notch at 45% and 50%, eight tiles with tiles 6 and 7 mirrored, channels under 12 um, no top cell inside the switched rectangle, clamps by region and pins on the plan's edges.
- Own checks: the floorplan and scan target check (`scripts/check_floorplan.py`), the four-state reset check (`make xprop`) and the scan shift simulation of every chain (`make scan-sim`).

Open (not signed off):

- The top misses setup at SS by 64.6 ps and hold at FF by 29.1 ps after routing. The worst setup paths are decision outputs of the far tiles (5 and 6) to the notch's edges and the group's reset, which cross about 300 um of the die.
- The top's whole sign-off run has not been made, so its grid, IR drop, DRC, LVS, power and crossing checks are unjudged. Its IR maps for VDD and VDD_SW and the 3% at 1.25 times full load from the drops of both levels are not yet measured. The project's script for VDD with VDD_SW off reads 6.23% against 1.8%, a figure not yet cross-checked with sign-off's own IR check.
- Flat timing across the hierarchy (`flow/top/flat_timing.tcl`, `runs/top-route.rst`) misses setup in `func` at SS by 66.9 ps on the collect-to-table paths and hold at FF by 28.5 ps, and shows a constraint fault in `shift`, where the reset inputs' 3 ns tester delay meets the 1 ns bound of their crossing exceptions.
- The top bench takes about 70 s inside sign-off against the 40 s that sign-off's help asks for, because the simulator compiles the eight tile instances separately.
- `make signoff` has not been run end to end from a clean checkout.
- No RTL freeze is declared yet.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`lib/` wrappers and package, `tile/`, `top/`) |
| `tb/` | reference model (`model/`) and the self-checking testbenches of both levels |
| `tests/` | own checks: four-state reset (`xprop/`), scan shift (`scan/`), floorplan check cases (`cases/`) |
| `model/` | Murphi models of the retry protocol (`make model`, outside CI; needs Debian's `rumur`) |
| `constraints/` | SDC by level and mode (`func`, `func_swoff`, `shift`) |
| `upf/` | power intent of both levels |
| `flow/` | layout scripts by stage (`common/`, `tile/`, `top/`) |
| `tools/` | everything tied to the synthesis, layout, simulation and equivalence tools, with their versions |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `scripts/` | the floorplan and scan target check |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the runs table and the record of each run that decided something |

## Commands

`make test` is the test command that CI runs: sign-off's lock, design, bench and mutant checks at both levels, the four-state reset check, the tile flow through placement with its equivalence proof, the early constraint checks of both levels on the routed tile's views, and the floorplan check with its failing case. `make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off with the project's own scripts. `make model` runs the retry models.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in `tools/README.rst` (synthesis, layout, simulation and equivalence), with OpenROAD, Verilator, KLayout and the ASAP7 platform under `$FLOW_HOME`. Build outputs go to `build/`, which may be a link to a cache folder.
