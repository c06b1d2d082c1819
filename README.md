# Credit, retry and congestion unit

The unit keeps link credits and link-level retry state for the 64 ports of an HPC switch, turns them into a 3-bit congestion value per port, shares the 64 values across the die, and picks the cheapest output for every head flit. It is built in ASAP7 at 1.0 GHz as one hardened tile (`cru_tile`, eight ports) placed eight times inside a top (`cru_top`) that holds the congestion collect register, the decision register, the power sequencer of the switched supply, the isolation clamps and the master of the register ring. Tiles 4 to 7 run on VDD_SW, which the board turns off for the 32-port product.

<img src="doc/cru_top.png" alt="Routed top: eight tiles in the L-shaped die" width="195">

Release 1.3 is commit a41b2dc. It is release 1.2 with spare cells in the routed databases of both levels, so that a fix found after the base layers are made needs new metal and via masks only. A script on each level's final database of release 1.2 places groups of eleven spare gates and a scan flop, with a tie-high and a tie-low cell that hold every input, on sites freed of fill, locks every other cell and routes only the new tie nets (`eco/spare.tcl`, `runs/spare.rst`). The tile takes 37 groups on a grid and beside each port's logic and selector, every tile cell within 19.1 um of one, and the top takes the 64 groups that the 3% share allows, every register and gate of the top within 20 um. The function, the netlist's logic, the pins, both outlines and every placed cell of release 1.2 are unchanged, and the final netlists are proved equal to ECO 1's patched RTL. The same release closes three bench weaknesses of release 1.2 by a patch on its benches and reference model (`eco/spare.patch`): the model applies a ring register write at the exact core edge that the interface now states, the tile's workload keeps every port live, and the top's error runs raise all three flags on tiles of both groups. One `make signoff` on a clean checkout of commit 49d9ece, which holds the same design, constraints and layout scripts as the release, rebuilt release 1.1 from the RTL, made ECO 1 and the spare step on it and gave **SIGNOFF PASS** at both spare levels in all three modes, recorded in `runs/signoff.csv`. `signoff run --release` passed on both levels of the working build of the same scripts, whose DEFs are the clean run's byte for byte. Every own script passed on that build but one item: the 20 um reach at the top, which no plan within the 3% share can meet (`signoff/pending`, below).

Releases 1.1 (commit e14218e) and 1.2 (commit 61b8e6a) stay buildable and signable from this checkout. Release 1.1's RTL, benches, constraints and layout scripts are unchanged in `rtl/`, `tb/`, `constraints/` and `flow/`, `make` rebuilds its databases, and `make signoff-frozen` signs off both of its levels with its own scripts (`runs/closure.rst`). Release 1.2 is `eco/eco1.patch` and `eco/tile.tcl` on those databases, `make eco1-signoff` signs off its levels (`signoff/cru_tile_eco1.toml`, `signoff/cru_top_eco1.toml`, `runs/eco1.rst`) and `make eco1-handoff` writes its views. Release 1.3 starts from release 1.2's final databases, so `make signoff` builds all three. Neither older sign-off was run again for release 1.3. Release 1.0 (commit 6ab4346) signed off too, but left flat timing 0.9 ps short on one east port link into tile 7. What is closed and what is open is listed below.

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates and extracted parasitics. Every figure is release 1.3's and comes from the clean-checkout run of commit 49d9ece (`runs/spare.rst`): one `make signoff SIGNOFF_FLAGS=--record` on a fresh clone with an empty home folder and both flows at 8 threads. Both release runs, `make handoff` and the IR maps ran on the working build of the same scripts, which gave the same DEFs and figures. Where a figure moved from release 1.2, its value follows in parentheses (`runs/eco1.rst`).

| Target (the specification's) | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +13.5 ps, met (+13.6) | +21.5 ps, met | sign-off `slack` |
| Ring clock, setup at SS | 250 MHz, asynchronous, 120 ps uncertainty | met | met | sign-off `slack` |
| Scan shift | 100 MHz, both clocks | +128.1 ps, met (+128.5) | +254.8 ps, met | sign-off `slack`, mode `shift` |
| Hold at SS and FF | 8 ps uncertainty | +10.0 ps (FF), met | +10.9 ps (FF), met (+11.0) | sign-off `slack` |
| Modes | `func`, `func_swoff`, `shift` | all three met | all three met | sign-off `slack` |
| Flat timing across the hierarchy | every mode at SS and FF | | met: setup +3.9, +28.5 and +108.5 ps in `func`, `func_swoff` and `shift` at SS (+3.9, +28.5 and +108.8); hold +10.1 ps at FF (inside the tiles); collect to tables +150.5 / +55.4 ps | `make top-flat-timing` |
| Hold on the port links, flat at FF | the closure's aim of 10 ps | | +17.5 ps in `func_swoff` and +18.7 ps in `func` (+17.1 and +18.8), met | `make top-flat-timing` |
| Input delays | requests 400 ps, credit returns and ACK/NAK 450 ps | tile budgets 500 and 550 ps | met | constraints, sign-off `slack` |
| Output delays | decisions 500 ps, ring 1.6 ns | tile budget 800 ps | met | constraints, sign-off `slack` |
| Decisions per port per cycle | 1.0 | 1.0 | 1.0 | bench `workload` |
| Credit updates per port per cycle | 1.0 | 1.0 | 1.0 | bench `workload` |
| Request latency to the allocator | at most 4 cycles | 3 | 4 | bench `workload` |
| Congestion latency to the allocator | at most 6 cycles | | 6 | top bench `workload` |
| Tile outline | rectangle, 1:1.5; area goal 7,800 to 8,150 um2 | 108.97 x 72.63 um (1.500), 7,914.6 um2 | | sign-off `goals` |
| Tile utilization, routed | 52% | 51.8% with the spares (51.2%) | | sign-off figures, floorplan check |
| Tile layers | M1 to M6 | M2 to M6 used | | sign-off `routing` |
| SLVT share of tile cells | at most 28% | 11.2% | | floorplan check |
| Notch | 45% of width, 50% of height | | 45.00%, 50.00% (130.7 x 254.6 um of 290.5 x 509.2 um) | floorplan check |
| Channels between tiles | at most 12 um | | 11.5 um columns, 11.7 um rows (widest 11.66 um) | floorplan check |
| Top routing | signal to M7, M8 and M9 power | | M2 to M7 signal, M8 and M9 supply only | sign-off `routing` |
| Pin edges | port links south and west, decisions on the notch edges, ring north of the west leg | west (port links) and north | as specified | floorplan check |
| Bumps | 50 um array, VDD_SW only over tiles 4 to 7 | | as specified: the 108 VDD_SW source points lie at x 48.5 to 208.5 um and y 17 to 133 um, inside the switched rectangle | `signoff/cru_top.sources.toml`, written by the bump script |
| Static IR drop at full load | the project's shares: tile 0.6%, top 1.8% | VDD 0.38%, VSS 0.41%, met | VDD 1.71%, VDD_SW 1.46%, VSS 1.12%, met | sign-off `ir` |
| IR drop at 1.25 times full load, both levels | 3% on each rail | | VDD 2.60%, VDD_SW 2.29%, VSS 1.91%, met | `make spare-ir-budget` |
| VDD with VDD_SW off | 3% at 1.25 times full load | | 1.64% of the top (2.52% with the tile at 1.25x), met | `top-ir-switched-off` on the spare build, `make spare-ir-budget` |
| Scan chains | at most 2,000 flops, a group within 10% | 1,496, 1,497 and 66 | 18 chains: 1,612 to 1,614 (always-on core), 404, 1,496 and 1,497 (switched core), 264 | floorplan check, `make scan-sim` |
| Global routing before detailed routing | no overflow | 0 | 0 | flow logs |
| Cells | tile about 26,000, top about 2,700 (first estimated 10,000) | 24,101 with `CANDIDATES` = 6 (synthesis of the patched RTL; 24,035 for release 1.1) | 4,252 of the top's own; 196,980 in all levels | sign-off `size`, `levels` |
| Placed instances of the whole design | about 218,000 | 29,262 (28,781 and 481 spare and tie cells) | 28,794 of the top's own (27,962 and 832); 262,890 in all | sign-off `placed_cells` |
| Power at SS, full-load workload | | 8.90 mW (8.91) | 76.9 mW with the tiles | sign-off `power` |
| Spare and tie cells | 1 to 3% of a level's own placed instances | 37 groups, 481 cells, 1.67% | 64 groups, 832 cells, 2.98% | floorplan check `spare/count` |
| Spare reach | every logic cell within 20 um of a complete group on its supply | met: 19.1 um at worst | **missed**: 1,421 of 27,962 cells, all buffers and inverters, over 20 um (worst 65.6 um); every register and gate within reach | floorplan check `spare/distance`, `signoff/pending` |
| Spare step: cells and nets | cells added equal to the spares, none moved, removed or resized, rerouted nets at most the tie nets and one neighbour a group | 481 added, 108 nets rerouted (goal 111), 0 moved, removed or resized | 832 added, 150 nets rerouted (goal 192), 0 moved, removed or resized | sign-off `frozen` and `goals` |
| Sign-off | SIGNOFF PASS at every level in all three modes | **SIGNOFF PASS** (`cru_tile_spare`), and with `--release` | **SIGNOFF PASS** (`cru_top_spare`), and with `--release` | `runs/spare.rst` |

The released tile synthesizes to 24,035 cells with `CANDIDATES` = 6, against the estimate of about 26,000, and ECO 1's patched RTL, which release 1.3 keeps, to 24,101, since synthesis redraws the logic around the change. The top's own logic synthesizes to 4,252 cells (sign-off's count, buffers and ties aside), 58% over its corrected estimate of about 2,700 and under the first estimate of 10,000. The specification's cell limits of 52,000 and 20,000 are ceilings at twice each estimate, because synthesis settings alone move a count by half. Placed, with the buffers of repair, hold, scan and the clock trees but without taps, fill and decap, a tile holds 29,262 instances with its spares and the top 28,794 of its own, 262,890 in the whole design, 21% over the specification's 218,000, of which 4,680 are spare and tie cells.

## Closed and open

Closed:

- Spare cells as release 1.3: groups of two INVxp33, a BUFx2, two NAND2xp33, two NOR2xp33, an AOI22xp33, an OAI22xp33, an XOR2xp5, an SDFHx1 and a tie-high and tie-low cell, every input tied and the flop's clock too, added by `eco/spare.tcl` with the planner `eco/spare_plan.py` on release 1.2's final databases, with every other cell locked and only the tie nets routed. One sign-off configuration for each spare level with the locked limits, a frozen table started from release 1.2's DEF that keeps ports, pins, pin order, outline, placement, clock tree and logic with the spares excepted by name, and goals on the frozen figures (`signoff/cru_tile_spare.toml`, `signoff/cru_top_spare.toml`). Both spare levels give SIGNOFF PASS in all three modes, recorded and with `--release`, and the spare tile's final netlist is proved equal to ECO 1's patched RTL. A list of every spare and tie cell with its group, kind, supply and place is written beside each level's views, and the integration notes say how a metal-only fix finds and connects one.
- The floorplan and scan target check's spare items (`spare/groups`, `spare/count`, `spare/distance`) on both levels' final DEFs, each seen to fail on a bad copy (`make spare-cases`: a group removed, all but two groups removed, a spare input moved to another group's tie net), and the scan trace, which keeps tied spare flops off the chains and fails on one that shifts with `scan_en` (`make spare-scan-case`).
- The benches of release 1.3 (`eco/spare.patch` on ECO 1's patched copy, RTL unchanged): the reference model applies a ring register write at the third core edge after the ring edge that raises the node's request, as the interface now states, and an RTL copy that lands one edge late fails all 12 tile runs and the top's workload. The tile's workload keeps every port live, with NAKs and replays, prints each port's cycles at each congestion value and fails on a port that sits at one value or reads 7. The top's `error_route` and `error_clamp` raise `cred_underflow`, `overrun` and `ack_window` on port 13 (tile 1) and port 44 (tile 5). Every run passes (12 at each level), all 30 drawn mutants of each level are caught, and line and branch coverage is 100% at both levels.
- ECO 1 as release 1.2: the patched RTL, reference model and benches in `eco/eco1.patch`, the tile ECO script `eco/tile.tcl` and one sign-off configuration for each ECO level, both with SIGNOFF PASS recorded and with `--release` at release 1.2 (`runs/eco1.rst`).
- Specification, interface and review record (`doc/`), with the retry protocol model-checked in Murphi before the tracker's RTL. Every review row (1 to 28) names the test or run that covers it, rows 23 to 28 being the review of ECO 1.
- Full RTL with `CANDIDATES` = 6, chosen from the first synthesis (`runs/tile-sizing.rst`), frozen at commit 5f64efd. Three later RTL changes each came from a bench run that failed on the frozen RTL (review rows 12, 15 and 19), and the split of the scan chains is the fourth (review row 22).
- Both self-checking benches of release 1.1: every run passes (9 at the tile, 12 at the top), every drawn mutant of both levels was caught at release 1.1, and line and branch coverage is 100% at both levels, which CI checks against the 90% bar.
- 18 scan chains at the top (3 in the tile), each in one domain and on one clock, at most 1,614 flops, each group within 10%, with their own ports, traced and shifted in the final netlists.
- Release 1.1: both levels from RTL to GDS with SIGNOFF PASS in all three modes in one clean-checkout run (commit e12f38b), recorded and with `--release` (`runs/closure.rst`).
- The project's own scripts in the clean-checkout run of release 1.3: flat timing across the hierarchy in every mode at SS and FF, with the collect-to-table paths and the port links, the floorplan and scan target check (18 items at the tile, 35 at the top), the four-state reset check, the scan shift simulation of every chain (with a cut chain and a shifting spare flop that must fail), VDD with VDD_SW off and the IR budget of both levels at 1.25 times full load. All pass but the top's `spare/distance` (below).
- Global routing of the top before detailed routing without overflow, and no router violation after it or after the spare step at either level.
- Hand-off views of both levels (`make handoff`): GDS, LEF abstract, Liberty at SS, TT and FF written one corner a session, netlist, SPEF at three corners, each mode's SDC as the timer writes it, UPF, the ATPG capture-mask list and the spare lists, each view read back by an own check that fails on a bad copy. Each level's three timing views are also held to their corner order, so that a fast view with slow delays, which would hide hold misses at the next level, fails the hand-off.
- IR maps at 1.25 times full load of VDD, VDD_SW and VSS at the top, VDD with VDD_SW off, and the tile, each with its worst point, drawn from release 1.3's sign-off runs (`doc/ir_*.png`).
- CI passed on a clean clone of commit c312db2 with an empty home folder in 15 min 30 s while the top's release run shared the machine. A first run of commit 678739d took 21 min 54 s, niced, beside two sign-off runs and a clean-checkout build.

Open and weaknesses:

- The spare reach at the top is missed (`signoff/pending`, `top_spare_distance`): 1,421 of the top's 27,962 cells, all of them buffers and inverters of the port links, the repairs and the hold fixes in the margins, lie over 20 um from a group, the farthest 65.6 um. Full reach takes at least 75 groups (975 cells, 3.5%), over the 3% share, so the top takes the 64 groups that 3% allows and places them first within reach of every register and gate. Three plans were tried (`runs/spare.rst`): a greedy full cover (112 groups, 5.2%), an integer program of the same cover (best 77, bound 75) and the release's plan.
- The tile has room for few more groups: 37 groups take its utilization from 51.2% to 51.8% of the 52% target, and 41 would reach it. The smallest gates were chosen for that reason, so a fix that drives a long net must take the group's buffer.
- The spare flops have their clocks tied. A fix that uses one must move its clock to a leaf of its domain and balance the leaf again. Clocking them in the layout instead moved the top's mean clock arrival and cost the port budgets 23 ps (`runs/spare.rst`).
- Sign-off's placement item leaves fill and decap out, so neither level's frozen table lists the fill that the spare step removed. It is named in each level's report of changes (`reports/spare_changes.txt` in the build).
- The reference model is stricter than silicon. The interface states the third core edge after the request, where silicon may take the fourth when the first synchronizer stage resolves late, and the model follows the RTL's simulation. A command that a forced bypass may cut short still allows any landing edge until its response. The top bench takes the ring master's three ring edges from the host port to tile 0's request from the RTL, since the interface does not state them.
- The top's check of the return after a clear allows 8 edges from the response rather than from the landing, and only `error_return` checks the exact edge C+8, for `ack_window` only. Some tests share a run, because sign-off takes 12 runs a level.
- The tile's workload moves each port between congestion values 2 and 3 only, so the quantizer's share of the power figure is modest.
- CI draws mutants on release 1.3's benches only. The released RTL keeps its bench and coverage in CI, and release 1.2's benches are not run there.
- Flat timing's setup margin is thin, as in release 1.2: +3.9 ps at SS in `func` on the east links into tile 6 (`ack_seq[402]`), whose hold buffers from release 1.1's last repair at FF cost them 23 ps, and +6.1 ps from `scan_in[11]` to the scan input of tile 5's first chain flop, which `func` times as well. Flat timing counts the input delays from the mean arrival of all the die's registers, the tiles' included, which sign-off leaves out.
- The tiles' registers land 40 to 52 ps after the top's mean arrival at SS on the routed wires, and tiles 6 and 7 one buffer later still, which the hold repair of release 1.1 paid for with 664 more cells in the top than in release 1.0.
- The top's own logic synthesizes to 4,252 cells, 58% over the corrected estimate of about 2,700. The decision register alone holds 640 of its 1,089 flops.
- The whole design places 262,890 instances, 21% over the specification's 218,000, of which 4,680 are spare and tie cells.
- The first global route of the top keeps one track of overflow at tile 7's south pins, under an M7 strap pair. The route before detailed routing has none.
- The top bench's whole check takes about 74 s, because the simulator compiles each of the eight tile copies separately and sign-off builds the bench with a fixed command.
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
| `eco/` | ECO 1 (the patch of RTL, reference model and benches, the tile's ECO script and its make include) and the spare step of release 1.3 (the bench patch, the spare script, its planner, the reach bound and the make include that builds, signs off and hands off release 1.3) |
| `tools/` | everything tied to the synthesis, layout, simulation and equivalence tools, with their versions and the tool of each step |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits, the top's power sources (written by the floorplan's bump script) and the pending list |
| `scripts/` | the floorplan and scan target check, the hand-off checks, the capture-mask list, the IR budget and the IR maps |
| `doc/` | specification, interface, design review, integration notes, layout pictures and IR maps |
| `runs/` | the runs table, the recorded sign-off figures and the record of each run that decided something |

## Commands

`make test` is the test command that CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels with release 1.3's benches and the bench and coverage of the released RTL, the four-state reset check of both, the tile flow through placement with its equivalence proof, the early constraint checks of both levels on the routed tile's views, the corner order of those views, the tile ECO and the tile's spare step, each with the proof of its netlist against ECO 1's patched RTL, and the own checks' failing cases, the spare items' among them. The top's spare step does not fit in CI, and its netlist is proved in sign-off's `equiv` and `rtl` checks of `make signoff`. `make signoff` rebuilds release 1.1 from a clean checkout to GDS, makes ECO 1 and the spare step on it, runs the whole sign-off of the spare tile and then of the spare top (`SIGNOFF_FLAGS=--record` records their figures, and `--release` runs the release bars, each in a run of its own), and then the project's own scripts on the spare build. `make eco1-signoff` does the same for release 1.2 and `make signoff-frozen` for release 1.1. `make handoff` writes and checks every hand-off view of both spare levels, the capture-mask list and the spare lists (`doc/integration.rst`), `make eco1-handoff` those of release 1.2, `make handoff-views` those of release 1.1, and `make handoff-cases` shows each of the hand-off checks failing on a bad view. `make spare-ir-pictures` draws the IR maps in `doc/` from the spare levels' sign-off runs. `make model` runs the retry models.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in `tools/README.rst` (synthesis, layout, simulation and equivalence), with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform under `$FLOW_HOME`. Build outputs go to `build/`, which may be a link to a cache folder.
