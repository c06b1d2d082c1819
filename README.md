# Credit, retry and congestion unit

The unit keeps link credits and link-level retry state for the 64 ports of an HPC switch, turns them into a 3-bit congestion value per port, shares the 64 values across the die, and picks the cheapest output for every head flit. It is built in ASAP7 at 1.0 GHz as one hardened tile (`cru_tile`, eight ports) placed eight times inside a top (`cru_top`) that holds the congestion collect register, the decision register, the power sequencer of the switched supply, the isolation clamps and the master of the register ring. Tiles 4 to 7 run on VDD_SW, which the board turns off for the 32-port product.

<img src="doc/cru_top.png" alt="Routed top: eight tiles in the L-shaped die" width="195">

Release 1.2 is commit 61b8e6a. It is release 1.1 with ECO 1, a functional change made on the released layouts: a port with any of its `STATUS` error flags set reports congestion 7, as a disabled port does, so that routes in every tile leave it within the congestion budget and return once software clears the flag, and the enable sequence now clears `STATUS` before it sets the enable. The RTL change, the reference model and both benches are a patch (`eco/eco1.patch`) that make applies to a copy of the release's sources. On the layout, a script on the released tile's routed database puts one gate beside each port's `live` register on sites freed of fill, keeps every other cell in place and routes only the touched nets, and the top keeps its released database byte for byte and takes the ECO tile's views and GDS (`runs/eco1.rst`). One `make signoff` on a clean checkout of commit a5f4888, which holds the same design, constraints and layout scripts (the commits after it mend where the ECO's own checks write their reports, drop an unused variable from the ECO script, which then gave the same routed DEF, and arrange CI), rebuilt release 1.1 from the RTL, made the ECO on it and gave **SIGNOFF PASS** at both ECO levels in all three modes, recorded in `runs/signoff.csv` and again with `--release`, and every one of the project's own scripts and the hand-off passed on the ECO's build.

Release 1.1 (commit e14218e) stays buildable on its own: its RTL, benches, constraints and layout scripts are unchanged in `rtl/`, `tb/`, `constraints/` and `flow/`, and `make` rebuilds its databases, which are the ECO's start. `make signoff-frozen` rebuilds both of its levels and runs their whole sign-off (`signoff/cru_tile.toml`, `signoff/cru_top.toml`) and its own scripts, as in its clean-checkout run (`runs/closure.rst`), and `make handoff-views` writes and checks its views. That sign-off was not run again for release 1.2, while CI keeps the release's bench, coverage, flow through placement and equivalence proof. Release 1.0 (commit 6ab4346) signed off too, but left flat timing 0.9 ps short on one east port link into tile 7. What is closed and what is open is listed below.

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates and extracted parasitics. Every figure is release 1.2's and comes from the clean-checkout run of ECO 1 (`runs/eco1.rst`): one `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of commit a5f4888 with both flows at 8 threads, then both release runs and `make handoff` on the same build. An earlier build of the same scripts in another folder gave the same DEFs of both released levels and of the ECO tile, byte for byte. Where a figure moved from release 1.1, the release's value follows it in parentheses (`runs/closure.rst`).

| Target (the specification's) | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +13.6 ps, met (+13.4 in release 1.1) | +21.5 ps, met | sign-off `slack` |
| Ring clock, setup at SS | 250 MHz, asynchronous, 120 ps uncertainty | met | met | sign-off `slack` |
| Scan shift | 100 MHz, both clocks | +128.5 ps, met (+129.3) | +254.8 ps, met | sign-off `slack`, mode `shift` |
| Hold at SS and FF | 8 ps uncertainty | +10.0 ps (FF), met | +11.0 ps (FF), met | sign-off `slack` |
| Modes | `func`, `func_swoff`, `shift` | all three met | all three met | sign-off `slack` |
| Flat timing across the hierarchy | every mode at SS and FF | | met: setup +3.9, +28.5 and +108.8 ps in `func`, `func_swoff` and `shift` at SS (+4.1, +28.2 and +109.7 in release 1.1); hold +10.1 ps at FF (inside the tiles); collect to tables +150.5 / +55.4 ps | `make top-flat-timing` |
| Hold on the port links, flat at FF | the closure's aim of 10 ps | | +17.1 ps in `func_swoff` and +18.8 ps in `func` (+17.1 and +18.6 in release 1.1), met | `make top-flat-timing` |
| Input delays | requests 400 ps, credit returns and ACK/NAK 450 ps | tile budgets 500 and 550 ps | met | constraints, sign-off `slack` |
| Output delays | decisions 500 ps, ring 1.6 ns | tile budget 800 ps | met | constraints, sign-off `slack` |
| Decisions per port per cycle | 1.0 | 1.0 | 1.0 | bench `workload` |
| Credit updates per port per cycle | 1.0 | 1.0 | 1.0 | bench `workload` |
| Request latency to the allocator | at most 4 cycles | 3 | 4 | bench `workload` |
| Congestion latency to the allocator | at most 6 cycles | | 6 | top bench `workload` |
| Tile outline | rectangle, 1:1.5; area goal 7,800 to 8,150 um2 | 108.97 x 72.63 um (1.500), 7,914.6 um2 | | sign-off `goals` |
| Tile utilization, routed | 52% | 51.2% | | sign-off figures |
| Tile layers | M1 to M6 | M2 to M6 used | | sign-off `routing` |
| SLVT share of tile cells | at most 28% | 11.4% | | flow's final report |
| Notch | 45% of width, 50% of height | | 45.00%, 50.00% (130.7 x 254.6 um of 290.5 x 509.2 um) | floorplan check |
| Channels between tiles | at most 12 um | | 11.5 um columns, 11.7 um rows (widest 11.66 um) | floorplan check |
| Top routing | signal to M7, M8 and M9 power | | M2 to M7 signal, M8 and M9 supply only | sign-off `routing` |
| Pin edges | port links south and west, decisions on the notch edges, ring north of the west leg | west (port links) and north | as specified | floorplan check |
| Bumps | 50 um array, VDD_SW only over tiles 4 to 7 | | as specified: the 108 VDD_SW source points lie at x 48.5 to 208.5 um and y 17 to 133 um, inside the switched rectangle | `signoff/cru_top.sources.toml`, written by the bump script |
| Static IR drop at full load | the project's shares: tile 0.6%, top 1.8% | VDD 0.38%, VSS 0.41%, met | VDD 1.71%, VDD_SW 1.46%, VSS 1.12%, met | sign-off `ir` |
| IR drop at 1.25 times full load, both levels | 3% on each rail | | VDD 2.60%, VDD_SW 2.29%, VSS 1.91%, met | `make eco1-ir-budget` |
| VDD with VDD_SW off | 3% at 1.25 times full load | | 1.64% of the top (2.52% with the tile at 1.25x), met | `top-ir-switched-off` on the ECO build, `make eco1-ir-budget` |
| Scan chains | at most 2,000 flops, a group within 10% | 1,496, 1,497 and 66 | 18 chains: 1,612 to 1,614 (always-on core), 404, 1,496 and 1,497 (switched core), 264 | floorplan check, `make scan-sim` |
| Global routing before detailed routing | no overflow | 0 | 0 | flow logs |
| Cells | tile about 26,000, top about 2,700 (first estimated 10,000) | 24,101 with `CANDIDATES` = 6 (synthesis of the patched RTL; 24,035 for release 1.1) | 4,252 of the top's own; 196,980 in all levels | sign-off `size`, `levels` |
| Placed instances of the whole design | about 218,000 | 28,781 (28,773 and the ECO's 8 gates) | 27,962 of the top's own; 258,210 in all | sign-off `placed_cells` |
| Power at SS, full-load workload | | 8.91 mW | 76.9 mW with the tiles | sign-off `power` |
| ECO 1: cells and nets of the change | a few cells a port at the tile, none at the top; no cell of the release moved or removed | 8 gates added, 41 nets rerouted (goal 48), 0 moved, removed or resized | 0 added, removed or resized; DEF byte for byte the release's | sign-off `frozen` and `goals`, make's comparison |
| Sign-off | SIGNOFF PASS at every level in all three modes | **SIGNOFF PASS** (`cru_tile_eco1`), and with `--release` | **SIGNOFF PASS** (`cru_top_eco1`), and with `--release` | `runs/eco1.rst` |

The released tile synthesizes to 24,035 cells with `CANDIDATES` = 6, against the estimate of about 26,000, and the patched RTL to 24,101, since synthesis redraws the logic around the change. The ECO itself adds 8 gates to the released layout. The top's own logic synthesizes to 4,252 cells (sign-off's count, buffers and ties aside), 58% over its corrected estimate of about 2,700 and under the first estimate of 10,000. The specification's cell limits of 52,000 and 20,000 are ceilings at twice each estimate, because synthesis settings alone move a count by half. Placed, with the buffers of repair, hold, scan and the clock trees but without taps, fill and decap, a tile holds 28,781 instances after the ECO and the top 27,962 of its own, 258,210 in the whole design, 18% over the specification's 218,000.

## Closed and open

Closed:

- ECO 1 as release 1.2: the patched RTL, reference model and benches in `eco/eco1.patch`, the tile ECO script `eco/tile.tcl`, and one sign-off configuration for each ECO level with the locked limits, a frozen table started from the release and goals on the frozen figures (`signoff/cru_tile_eco1.toml`, `signoff/cru_top_eco1.toml`). Both ECO levels give SIGNOFF PASS in all three modes, recorded and with `--release`, and the ECO tile's final netlist is proved equal to the patched RTL (and fails against the released RTL, as it must). The interface and specification describe release 1.2 and name it where a rule changed, and the integration notes give the new enable sequence.
- The patched benches: every run passes (12 at the tile, 12 at the top), with the tile runs `error_flags`, `error_clear`, `error_reenable` and `error_race` (the clear at every landing offset, exactly one of which keeps the port at 7) and the top runs `error_route`, `error_clamp` and `error_return`. All 30 drawn mutants of each level of the patched RTL are caught, and line and branch coverage is 100% at both levels.
- Specification, interface and review record (`doc/`), with the retry protocol model-checked in Murphi before the tracker's RTL. Every review row (1 to 28) names the test or run that covers it, rows 23 to 28 being the review of ECO 1.
- Full RTL with `CANDIDATES` = 6, chosen from the first synthesis (`runs/tile-sizing.rst`), frozen at commit 5f64efd. Three later RTL changes each came from a bench run that failed on the frozen RTL: a core reset just after a ring access no longer reruns it, a command cut short by a forced bypass keeps the next one waiting until its response has left tiles 0 to 3, and the ring master's bypass follows the sequencer alone, so a ring reset 4 cycles after a core reset is no longer taken for a joint reset (review rows 12, 15 and 19). The split of the scan chains is the fourth (review row 22).
- Both self-checking benches of release 1.1: every run passes (9 at the tile, 12 at the top), every drawn mutant of both levels was caught at release 1.1, and line and branch coverage is 100% at both levels, which CI checks against the 90% bar.
- 18 scan chains at the top (3 in the tile), each in one domain and on one clock, at most 1,614 flops, each group within 10%, with their own ports, traced and shifted in the final netlists.
- Release 1.1: both levels from RTL to GDS with SIGNOFF PASS in all three modes in one clean-checkout run (commit e12f38b), both recorded in `runs/signoff.csv`, with SIGNOFF PASS again in `signoff run --release` of both levels and the hand-off views built and checked on the same build. The closing run of commit 7068457 had passed the same way before the last hold repair.
- The project's own scripts in each of those runs and on the ECO's build: flat timing across the hierarchy in every mode at SS and FF, with the collect-to-table paths and the port links, the floorplan and scan target check (15 items at the tile, 32 at the top), the four-state reset check, the scan shift simulation of every chain (with a cut chain that must fail), VDD with VDD_SW off and the IR budget of both levels at 1.25 times full load.
- The east port links, which sign-off judged through the tile's view 19 ps more favourably than flat timing through the tile's cells: the ECO now clocks a tile later while its links keep under 42 ps through its view, which took flat setup at SS from -0.9 to +6.3 ps, +4.1 ps after the last hold repair (`runs/closure.rst`, trial 4).
- Global routing of the top before detailed routing without overflow, and no router violation after it.
- Hand-off views of both levels (`make handoff`): GDS, LEF abstract, Liberty at SS, TT and FF written one corner a session, netlist, SPEF at three corners, each mode's SDC as the timer writes it, UPF, and the ATPG capture-mask list, each view read back by an own check that fails on a bad copy. Each level's three timing views are also held to their corner order, so that a fast view with slow delays, which would hide hold misses at the next level, fails the hand-off. The integration notes give the views, the exceptions with their reasons, clocks, resets, power, scan and masking.
- IR maps at 1.25 times full load of VDD, VDD_SW and VSS at the top, VDD with VDD_SW off, and the tile, each with its worst point (`doc/ir_*.png`).

Open and weaknesses:

- Sign-off's frozen check refuses a start DEF equal to the final one ("frozen.start is the final layout itself"), and the ECO top's DEF is the release's byte for byte. The top's frozen table therefore starts from the released netlist and holds ports, netlist, clock tree and logic, while its placement, pins, pin order, outline and routing rest on make's byte comparison of the two DEFs, and cells moved and nets rerouted are not measured at the top.
- Sign-off's placement item leaves fill cells out, so the tile's frozen table lists no exception for the ten fill cells that the ECO removed (an exception that matches no change fails). They are named in `runs/eco1.rst` and in the ECO's report of changes.
- The tile ECO's detailed route rerouted one net beyond the 40 that the script touched, and the goal allows one such neighbour a port (48).
- Both patched benches use sign-off's 12 runs, so some tests share a run (`error_clear,error_reenable` at the tile, `host_errors,scan_mode` and the three error runs at the top). The top's error runs raise `ack_window` only, while the tile covers all three flags.
- The reference model accepts any landing edge for a register write, so an error of one edge in when a written register takes effect is caught only by the runs that align the ring to the core clock (`error_flags`, `error_clear`, `error_reenable`, `error_race` and `error_return`).
- The tile's workload keeps its 1% of out-of-window ACKs, so from release 1.2 a port leaves routing after its first bad ACK and its congestion checks are trivial for the rest of that run.
- CI draws mutants on the patched RTL only. The released RTL keeps its bench and coverage in CI, and its mutants were all caught at release 1.1.
- The IR maps in `doc/` are release 1.1's. The ECO moved the static drops by 0.01% at most (the top's VDD from 1.70% to 1.71%), and the maps were not drawn again.
- The release's top bench has its link model launch one cycle earlier than the interface allows, which in release 1.1 left harmless `overrun` flags and from release 1.2 takes ports to 7. The patched bench launches as the interface states, and the release's bench in `tb/` is left as it was.
- Flat timing's setup margin is thin: +3.9 ps at SS in `func` (+4.1 ps in release 1.1) on the east links into tile 6 (`ack_seq[402]`), whose hold buffers from the last repair at FF, made without port drivers for the hand-off views, cost them 23 ps, and +6.2 ps (+6.3) from `scan_in[11]` to the scan input of tile 5's first chain flop, which `func` times as well. Flat timing counts the input delays from the mean arrival of all the die's registers, the tiles' included, which sign-off leaves out, so clocking tiles 6 and 7 later moved that reference and took 7 ps from the links of tiles 0 to 5.
- The tiles' registers land 40 to 52 ps after the top's mean arrival at SS on the routed wires, and tiles 6 and 7 one buffer later still. The ECO's hold repair at FF now starts from -8.6 ps on the east links into tile 6, and its last pass without port drivers adds 61 buffers on those links, with 664 more cells in the top than in release 1.0. Hold on the port links at FF is +17.1 ps at worst in flat timing (`func_swoff`) and +18.8 ps in `func`.
- The top's own logic synthesizes to 4,252 cells, 58% over the corrected estimate of about 2,700. The decision register alone holds 640 of its 1,089 flops.
- The tile's outline follows its synthesized area, so the later RTL changes and the fixed thread count moved it from 109.35 x 72.90 um to 108.97 x 72.63 um, inside the locked area goal, and the routed utilization is 51.2% against the specification's 52%.
- The first global route of the top keeps one track of overflow at tile 7's south pins, under an M7 strap pair. The route before detailed routing has none.
- The top bench's twelve runs take 21 s together, within sign-off's 40 s, but the whole bench check takes about 74 s, because the simulator compiles each of the eight tile copies separately and sign-off builds the bench with a fixed command that cannot share one tile compile.
- Both latencies sit at their limits since the decision register (request 4 of 4, congestion 6 of 6).
- The top's timing views check both resets against both clocks, tighter than their crossing bounds, because a view leaves out exceptions that name an end point (integration notes).
- The top's LEF carries the notch only as the absence of obstructions, since the kit's technology LEF has no overlap layer.
- No ATPG set-up in the repository applies the capture rule. The masks are a list for the pattern tool.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`lib/` wrappers and package, `tile/`, `top/`) |
| `tb/` | reference model (`model/`) and the self-checking testbenches of both levels |
| `tests/` | own checks: four-state reset (`xprop/`), scan shift (`scan/`), cases that each own check must fail (`cases/`) |
| `model/` | Murphi models of the retry protocol (`make model`, outside CI; needs Debian's `rumur`) |
| `constraints/` | SDC by level and mode (`func`, `func_swoff`, `shift`), the crossings with their reasons, and the views' constraints |
| `upf/` | power intent of both levels |
| `flow/` | layout scripts by stage (`common/`, `tile/`, `top/`), the top's clock balance, landing and ECO included |
| `eco/` | ECO 1: the patch of RTL, reference model and benches, the tile's ECO script and the make include that builds, signs off and hands off the ECO |
| `tools/` | everything tied to the synthesis, layout, simulation and equivalence tools, with their versions and the tool of each step |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits, the top's power sources (written by the floorplan's bump script) and the pending list |
| `scripts/` | the floorplan and scan target check, the hand-off checks, the capture-mask list, the IR budget and the IR maps |
| `doc/` | specification, interface, design review, integration notes, layout pictures and IR maps |
| `runs/` | the runs table, the recorded sign-off figures and the record of each run that decided something |

## Commands

`make test` is the test command that CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels of the patched RTL and the bench and coverage of the released RTL, the four-state reset check of both, the tile flow through placement with its equivalence proof, the early constraint checks of both levels on the routed tile's views, the corner order of those views, the tile ECO with the proof of its netlist against the patched RTL, and the own checks' failing cases. `make signoff` rebuilds release 1.1 from a clean checkout to GDS, makes ECO 1 on it, runs the whole sign-off of the ECO tile and then of the ECO top (`SIGNOFF_FLAGS=--record` records their figures, and `--release` runs the release bars, each in a run of its own), and then the project's own scripts on the ECO's build. `make signoff-frozen` does the same for release 1.1 alone. `make handoff` writes and checks every hand-off view of both ECO levels and the capture-mask list (`doc/integration.rst`), `make handoff-views` those of release 1.1, and `make handoff-cases` shows each of the hand-off checks failing on a bad view. `make model` runs the retry models.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in `tools/README.rst` (synthesis, layout, simulation and equivalence), with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform under `$FLOW_HOME`. Build outputs go to `build/`, which may be a link to a cache folder.
