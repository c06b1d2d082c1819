# Credit, retry and congestion unit

The unit keeps link credits and link-level retry state for the 64 ports of an HPC switch, turns them into a 3-bit congestion value per port, shares the 64 values across the die, and picks the cheapest output for every head flit. It is built in ASAP7 at 1.0 GHz as one hardened tile (`cru_tile`, eight ports) placed eight times inside a top (`cru_top`) that holds the congestion collect register, the decision register, the power sequencer of the switched supply, the isolation clamps and the master of the register ring. Tiles 4 to 7 run on VDD_SW, which the board turns off for the 32-port product.

<img src="doc/cru_top.png" alt="Routed top: eight tiles in the L-shaped die" width="195">

The design is **not signed off**. In the last `make signoff` on a clean checkout (`runs/top-signoff.rst`, commit 655c096) the tile gives SIGNOFF PASS, and the top passes 28 checks, setup and hold in every mode and corner, DRC and LVS included, but fails the IR check on VSS (2.07% against the top's 1.8% share) and has no recorded row yet. The flow has since moved the M7 straps that caused that drop, and a layout of the current flow meets all three rails in sign-off's power and IR checks (VSS 1.12%), but its whole sign-off run has not been made. What is closed and what is open is listed below.

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates and extracted parasitics. All figures come from the whole sign-off runs and own scripts of `runs/top-signoff.rst` (tile at commit 918359c, top at commit 655c096).

| Target (the specification's) | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +14.8 ps, met | +12.3 ps, met | sign-off `slack` |
| Ring clock, setup at SS | 250 MHz, 120 ps uncertainty | met | met | sign-off `slack` |
| Hold at SS and FF | 8 ps uncertainty | +9.6 ps (FF), met | +9.8 ps (FF), met | sign-off `slack` |
| Modes | `func`, `func_swoff`, `shift` | all three met | all three met (setup +12.3, +60.7, +282.8 ps) | sign-off `slack` |
| Flat timing across the hierarchy | every mode, SS and FF | | met: setup +5.5 ps (func, SS), hold +10.1 ps (FF), collect to tables +174.1 / +77.8 ps | `make top-flat-timing` |
| Decisions per port per cycle | at least 1.0 | 1.0 | 1.0 | bench `workload` |
| Credit updates per port per cycle | at least 1.0 | 1.0 | 1.0 | bench `workload` |
| Request latency to the allocator | at most 4 cycles | 3 | 4 | bench `workload` |
| Congestion latency to the allocator | at most 6 cycles | | 6 | top bench `workload` |
| Tile outline | rectangle, 1:1.5 | 109.35 x 72.90 um (1.500) | | sign-off figures |
| Tile utilization, routed | 52% | 52.1% | | sign-off figures |
| Tile layers | M1 to M6 | M2 to M6 used | | sign-off figures |
| SLVT share of tile cells | at most 28% | 10.6% | | `runs/tile-route.rst` |
| Notch | 45% of width, 50% of height | | 45.01%, 50.00% (131.1 x 255.4 um of 291.3 x 510.8 um) | floorplan check |
| Channels between tiles | at most 12 um | | 11.5 um columns, 11.6 um rows (widest 11.77 um) | floorplan check |
| Top routing | signal to M7, M8 and M9 power | | M2 to M7 signal, M8 and M9 supply only | sign-off `routing` |
| Static IR drop at full load | tile 0.6%, top 1.8% | 0.34%, met | VDD 1.00%, VDD_SW 1.35%, VSS **2.07%**; with the M7 straps moved (power and IR checks only): 1.38%, 1.50%, 1.12% | sign-off `ir` |
| IR drop at 1.25 times full load, both levels | 3% on each rail | | VDD 1.67%, VDD_SW 2.11%, VSS 2.92%, met | `make ir-budget` |
| VDD with VDD_SW off | 3% at 1.25x | | 1.02% of the top (1.69% with the tile at 1.25x), met | `make top-ir-switched-off`, `make ir-budget` |
| Cells at synthesis | tile about 26,000, top about 10,000 | 24,865 with `CANDIDATES` = 6 | 4,252 of the top's own; 203,098 in all levels | sign-off `size`, `levels` |
| Power at SS, full-load workload | | 9.26 mW | 78.9 mW with the tiles | sign-off `power` |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** | **SIGNOFF FAIL**: `ir` (VSS), `record` open | `runs/top-signoff.rst` |

## Closed and open

Closed:

- Specification, interface and review record (`doc/`), with the retry protocol model-checked in Murphi before the tracker's RTL, and a second review of the top's decision register, clock balance, port buffers and reset bounds (review rows 16 to 21).
- Full RTL with `CANDIDATES` = 6, chosen from the first synthesis (`runs/tile-sizing.rst`), and both self-checking benches: every run passes, every drawn mutant of both levels is caught, and line and branch coverage is 100% at both levels, which CI checks against the 90% bar.
- RTL freeze at commit 5f64efd (the top's decision register). Later RTL changes need a reason from a report, a review or a failing test.
- The tile, from RTL to GDS and hand-off views (LEF, Liberty at SS, TT and FF, each written in a session of its own, netlist, SPEF), with SIGNOFF PASS in all three modes.
- The top, from RTL to GDS with the tile merged: L-shaped die with the notch at 45% and 50%, channels under 12 um, no top cell inside the switched rectangle, a buffer at every switching port, bare wires from the switched tiles to their clamps, the tiles' clocks balanced against the top's, a widened M8 and M9 mesh, and ECO stages on the extracted routed wires. Its whole sign-off run passes 28 checks, among them equivalence, the RTL comparison, crossings, the grid, clocks, electrical rules, slack in every mode and corner, DRC, LVS, routing, power, gate-level simulation, mutants, coverage and levels.
- The IR targets of the specification: each rail's drop at 1.25 times full load, summed over both levels, and VDD with VDD_SW off, are within 3% (`make ir-budget`). The IR maps for VDD and VDD_SW are in `doc/`.
- Own checks: the floorplan and scan target check (`scripts/check_floorplan.py`, which also holds every output of tiles 4 to 7 to reach its clamp with no repeater between), the four-state reset check (`make xprop`), the scan shift simulation of every chain (`make scan-sim`), flat timing across the hierarchy (`make top-flat-timing`), IR drop of VDD with VDD_SW off (`make top-ir-switched-off`), the IR budget of both levels at 1.25 times full load (`make ir-budget`) and the IR maps (`make ir-maps`, copies in `doc/ir_*.png`).

Open (listed in `signoff/pending`):

- The whole sign-off run of the current flow. The last whole run failed IR on VSS (2.07% at a clock buffer at tile 2's east edge, where the nearest M7 strap met no row). The M7 straps now land on the rows, and that layout's power and IR checks pass, but its other checks have not been run.
- The top has no recorded row in `runs/signoff.csv` until its run passes.
- The locked cell limits are twice the specification's estimates (`locked_cells_limit`).

Weaknesses found and left alone:

- A core reset that lands just after a ring access has reached a tile's registers no longer runs the access again, since the tile holds its acknowledge through the reset. The `access_reset` runs of both benches sweep the reset over the core edges after an access. The interface specification does not yet say that such an access is not repeated.
- A command to tiles 0 to 3 cut short by a forced bypass is still served there, so the ring master keeps `ring_cmd_ready` at 0 until its response has passed tile 3. Without that wait the next command was dropped by the busy node (top bench `bypass_stale`). The interface specification does not yet state the wait.
- The joint reset's minimum (12 ns) and the 4-cycle spacing of single-domain resets are exercised by the top bench `reset_minimum` (review row 19). A ring reset 4 ns after a core reset looked joint to the ring master until its bypass was made to follow the sequencer alone.
- The top bench takes about 70 s inside sign-off against the 40 s that sign-off's help asks for, because the simulator compiles the eight tile instances separately.
- Both latencies sit at their limits since the decision register (request 4 of 4, congestion 6 of 6).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`lib/` wrappers and package, `tile/`, `top/`) |
| `tb/` | reference model (`model/`) and the self-checking testbenches of both levels |
| `tests/` | own checks: four-state reset (`xprop/`), scan shift (`scan/`), floorplan check cases (`cases/`) |
| `model/` | Murphi models of the retry protocol (`make model`, outside CI; needs Debian's `rumur`) |
| `constraints/` | SDC by level and mode (`func`, `func_swoff`, `shift`) |
| `upf/` | power intent of both levels |
| `flow/` | layout scripts by stage (`common/`, `tile/`, `top/`), the top's clock balance and ECO included |
| `tools/` | everything tied to the synthesis, layout, simulation and equivalence tools, with their versions and the tool of each step |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits, the top's power sources (written by the floorplan's bump script) and the pending list |
| `scripts/` | the floorplan and scan target check, the IR budget and the IR maps |
| `doc/` | specification, interface, design review, integration notes, layout pictures and IR maps |
| `runs/` | the runs table and the record of each run that decided something |

## Commands

`make test` is the test command that CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels, the four-state reset check, the tile flow through placement with its equivalence proof, the early constraint checks of both levels on the routed tile's views, and the floorplan check with its failing case. `make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of the tile and then of the top, and then the project's own scripts. `make model` runs the retry models.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in `tools/README.rst` (synthesis, layout, simulation and equivalence), with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform under `$FLOW_HOME`. Build outputs go to `build/`, which may be a link to a cache folder.
