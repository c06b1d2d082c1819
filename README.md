# Credit, retry and congestion unit

The unit keeps link credits and link-level retry state for the 64 ports of an HPC switch, turns them into a 3-bit congestion value per port, shares the 64 values across the die, and picks the cheapest output for every head flit. It is built in ASAP7 at 1.0 GHz as one hardened tile (`cru_tile`, eight ports) placed eight times inside a top (`cru_top`) that holds the congestion collect register, the decision register, the power sequencer of the switched supply, the isolation clamps and the master of the register ring. Tiles 4 to 7 run on VDD_SW, which the board turns off for the 32-port product.

<img src="doc/cru_top.png" alt="Routed top: eight tiles in the L-shaped die" width="195">

Release 1.4 is commit c21b227. It mends three faults of release 1.3's top and lays the top out again. The power sequencer now keeps a four-phase handshake with the board: `pwr_sw_req` stays low for at least 16 core cycles and until the synchronizer shows `pwr_sw_good` low, so a power-up asked for during a power-down no longer takes a stale power good and ends in a false loss. The group's ring outputs are clamped on `ring_clk` from a copy of the ring master's bypass register, so no ring register takes a beat that a clamp cuts between its edges on a power loss, and the crossing exceptions and waivers name their end points. `CLOCK` lasts 32 cycles, which gives the group's ring flops at least three gated edges in reset with a late synchronizer and the tiles' core side 16 edges of margin. The tile keeps release 1.3's database, which the build repeats byte for byte, and the top is laid out again from its RTL with the top flow, whose power grid gains an M7 pair at the west margin's row ends, and then takes its spare cells as before (`runs/release-1.4.rst`). Each fault has a test that fails on release 1.3's RTL: the top bench's `power_rewrite` run and its handshake checks, the power-up timing check, and sign-off's crossing check with the new entries. One `make signoff` on a clean checkout of commit 36e3247, which holds the same design, constraints and layout scripts as the release, built both levels and gave **SIGNOFF PASS** at both spare levels in all three modes, recorded in `runs/signoff.csv`, and every own script passed but the top's spare reach (`signoff/pending`, below).

Releases 1.1 (commit e14218e), 1.2 (commit 61b8e6a) and 1.3 (commit a41b2dc) build and sign off at commit 5fc67f7, whose `make signoff-frozen`, `make eco1-signoff` and `make signoff` run them. In this checkout `rtl/tile` still holds release 1.1's tile RTL, which the tile flow builds and ECO 1's patch (`eco/eco1.patch`, applied to a copy in the build for its RTL part only) and `eco/tile.tcl` then turn into the delivered tile, so make rebuilds release 1.3's tile database. `rtl/top` holds release 1.4's top. The benches in `tb/` are the delivered ones, and `eco/spare.patch`, which carried release 1.3's bench changes, stays in the tree outside the build and CI. The sign-off configurations of releases 1.1 and 1.2 stay too, and CI runs the early constraint checks with release 1.1's. Release 1.0 (commit 6ab4346) signed off too, but left flat timing 0.9 ps short on one east port link into tile 7. What is closed and what is open is listed below.

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates and extracted parasitics. Every figure is release 1.4's and comes from the clean-checkout run of commit 36e3247 (`runs/release-1.4.rst`): one `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6` on a fresh clone with an empty home folder and both flows at 8 threads. Both release runs ran on the same build. Where a figure of the top moved from release 1.3, its value follows in parentheses (`runs/spare.rst`). The tile's figures are release 1.3's, since its database is.

| Target (the specification's) | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +13.5 ps, met | +30.8 ps, met (+21.5) | sign-off `slack` |
| Ring clock, setup at SS | 250 MHz, asynchronous, 120 ps uncertainty | met | met | sign-off `slack` |
| Scan shift | 100 MHz, both clocks | +128.1 ps, met | +297.3 ps, met (+254.8) | sign-off `slack`, mode `shift` |
| Hold at SS and FF | 8 ps uncertainty | +10.0 ps (FF), met | +9.5 ps (FF), met (+10.9) | sign-off `slack` |
| Modes | `func`, `func_swoff`, `shift` | all three met | all three met | sign-off `slack` |
| Flat timing across the hierarchy | every mode at SS and FF | | met: setup +19.0, +29.2 and +108.5 ps in `func`, `func_swoff` and `shift` at SS (+3.9, +28.5 and +108.5); hold +10.1 ps at FF (inside the tiles); collect to tables +180.6 / +60.7 ps | `make top-flat-timing` |
| Hold on the port links, flat at FF | the closure's aim of 10 ps | | +11.8 ps in `func` and +15.3 ps in `func_swoff` (+18.7 and +17.5), met | `make top-flat-timing` |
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
| Static IR drop at full load | the project's shares: tile 0.6%, top 1.8% | VDD 0.38%, VSS 0.41%, met | VDD 1.67%, VDD_SW 1.46%, VSS 1.12%, met (VDD 1.71%) | sign-off `ir` |
| IR drop at 1.25 times full load, both levels | 3% on each rail | | VDD 2.56%, VDD_SW 2.29%, VSS 1.90%, met (VDD 2.60%) | `make spare-ir-budget` |
| VDD with VDD_SW off | 3% at 1.25 times full load | | 1.62% of the top (2.50% with the tile at 1.25x), met | `top-ir-switched-off` on the spare build, `make spare-ir-budget` |
| Scan chains | at most 2,000 flops, a group within 10% | 1,496, 1,497 and 66 | 18 chains: 1,612 to 1,614 (always-on core), 405, 1,496 and 1,497 (switched core), 264 | floorplan check, `make scan-sim` |
| Global routing before detailed routing | no overflow | 0 | 0 | flow logs |
| Cells | tile about 26,000, top about 2,700 (first estimated 10,000) | 24,101 with `CANDIDATES` = 6 (synthesis of the patched RTL; 24,035 for release 1.1) | 4,280 of the top's own (4,252); 197,008 in all levels | sign-off `size`, `levels` |
| Placed instances of the whole design | about 218,000 | 29,262 (28,781 and 481 spare and tie cells) | 27,812 of the top's own (27,006 and 806); 261,908 in all | sign-off `placed_cells` |
| Power at SS, full-load workload | | 8.90 mW | 77.2 mW with the tiles (76.9) | sign-off `power` |
| Spare and tie cells | 1 to 3% of a level's own placed instances | 37 groups, 481 cells, 1.67% | 62 groups, 806 cells, 2.98% | floorplan check `spare/count` |
| Spare reach | every logic cell within 20 um of a complete group on its supply | met: 19.1 um at worst | **missed**: 1,916 of 27,006 cells, all buffers and inverters, over 20 um (worst 75.3 um); every register and gate within reach | floorplan check `spare/distance`, `signoff/pending` |
| Spare step: cells and nets | cells added equal to the spares, none moved, removed or resized, rerouted nets at most the tie nets and one neighbour a group | 481 added, 108 nets rerouted (goal 111), 0 moved, removed or resized | 806 added, 148 nets rerouted (goal 186), 0 moved, removed or resized | sign-off `frozen` and `goals` |
| Sign-off | SIGNOFF PASS at every level in all three modes | **SIGNOFF PASS** (`cru_tile_spare`), and with `--release` | **SIGNOFF PASS** (`cru_top_spare`), and with `--release` | `runs/release-1.4.rst` |

The released tile synthesizes to 24,035 cells with `CANDIDATES` = 6, against the estimate of about 26,000, and ECO 1's patched RTL, which the delivered tile keeps, to 24,101, since synthesis redraws the logic around the change. The top's own logic synthesizes to 4,280 cells (sign-off's count, buffers and ties aside), 59% over its corrected estimate of about 2,700 and under the first estimate of 10,000. The specification's cell limits of 52,000 and 20,000 are ceilings at twice each estimate, because synthesis settings alone move a count by half. Placed, with the buffers of repair, hold, scan and the clock trees but without taps, fill and decap, a tile holds 29,262 instances with its spares and the top 27,812 of its own, 261,908 in the whole design, 20% over the specification's 218,000, of which 4,654 are spare and tie cells.

## Closed and open

Closed:

- The power sequencer's handshake with the board (interface specification, Switched group and power sequencing): `pwr_sw_req` falls at the edge into `OFF`, stays low for at least 16 core cycles and until the synchronizer shows `pwr_sw_good` low, and the board drops power good after the request falls and holds it low until the request rises. A `group_on` written 1 while the group fences, isolates or stops brings it up again with `lost` = 0. The top bench's `power_rewrite` run writes it at 16 successive offsets from the last cycle of `STOP` into `OFF` with a board that drops power good in the cycle after the request falls, and every run checks the handshake at each rise of the request. On release 1.3's sequencer the run reports a 1 ns request, a request raised before power good was seen low, and a group that never comes up.
- The group's ring clamps on `ring_clk`, from a copy of the ring master's bypass register, so that a power loss cuts no beat between ring edges at the master or at the group's nodes. The crossing exceptions from `core_clk` into `ring_clk` name their end points (the synchronizers' first stages, the master's response registers, and the scan inputs behind the switched ring chain's scan clamps), and the broad qualified waiver of the clamp enables is gone. Sign-off's crossing check with the new entries reports 123 unlisted crossings from the clamp enable into the master's receive registers and the ring inputs of tiles 5 to 7 on release 1.3's top, and none on release 1.4's.
- `CLOCK` lasts 32 cycles: at least four gated ring edges in reset before `UNCLAMP`, three with a late synchronizer stage, and 16 core edges between a node's reset request reaching the core side and that side leaving reset (specification, Power sequencing). Every top run that powers the group checks the sequence's length from power good to `req_ready`, which release 1.3's RTL misses by 16 edges.
- Release 1.4's top laid out again from its RTL with the top flow, whose power grid gains an M7 pair at the west margin's row ends, and the spare step on it. Both spare levels give SIGNOFF PASS in all three modes in one clean-checkout run of commit 36e3247, recorded, and with `--release` on the same build, and every own script passes on that build but the top's spare reach.
- Spare cells at both levels: groups of two INVxp33, a BUFx2, two NAND2xp33, two NOR2xp33, an AOI22xp33, an OAI22xp33, an XOR2xp5, an SDFHx1 and a tie-high and tie-low cell, every input tied and the flop's clock too, added by `eco/spare.tcl` with the planner `eco/spare_plan.py` on each level's final database, with every other cell locked and only the tie nets routed. Each spare level's sign-off configuration holds a frozen table against the database before the step and goals on the step's figures (`signoff/cru_tile_spare.toml`, `signoff/cru_top_spare.toml`). The lists of spare and tie cells are written beside each level's views, and the integration notes say how a metal-only fix finds and connects one.
- The floorplan and scan target check's spare items (`spare/groups`, `spare/count`, `spare/distance`) on both levels' final DEFs, each seen to fail on a bad copy (`make spare-cases`), and the scan trace, which keeps tied spare flops off the chains and fails on one that shifts with `scan_en` (`make spare-scan-case`).
- The delivered benches in `tb/`: every run passes (12 at each level), all 30 drawn mutants and the 20 in control logic of each level are caught, and line and branch coverage is 100% at both levels. The reference model applies a ring register write at the third core edge after the node's request, the tile's workload keeps every port live, and the top's error runs raise all three flags on tiles of both groups.
- ECO 1 as the delivered tile: the patched tile RTL (`eco/eco1.patch`) and the tile ECO script `eco/tile.tcl` on release 1.1's tile database, proved equal to the patched RTL.
- Specification, interface and review record (`doc/`), with the retry protocol model-checked in Murphi before the tracker's RTL. Every review row (1 to 31) names the test or run that covers it, rows 29 to 31 being the faults that release 1.4 mends.
- 18 scan chains at the top (3 in the tile), each in one domain and on one clock, at most 1,614 flops, each group within 10%, with their own ports, traced and shifted in the final netlists.
- The project's own scripts in the clean-checkout run: flat timing across the hierarchy in every mode at SS and FF, with the collect-to-table paths and the port links, the floorplan and scan target check (18 items at the tile, 35 at the top), the four-state reset check, the scan shift simulation of every chain (with a cut chain and a shifting spare flop that must fail), VDD with VDD_SW off and the IR budget of both levels at 1.25 times full load. All pass but the top's `spare/distance` (below).
- Global routing of the top before detailed routing without overflow, and no router violation after it or after the spare step at either level.
- CI passed on a clean clone of commit c21b227 with an empty home folder in 5 min 57 s, while the top's release run shared the machine.
- Hand-off views of both levels (`make handoff`): GDS, LEF abstract, Liberty at SS, TT and FF written one corner a session, netlist, SPEF at three corners, each mode's SDC as the timer writes it, UPF, the ATPG capture-mask list and the spare lists, each view read back by an own check that fails on a bad copy, and each level's three timing views held to their corner order.

Open and weaknesses:

- The spare reach at the top is missed (`signoff/pending`, `top_spare_distance`): 1,916 of the top's 27,006 cells, all of them buffers and inverters of the port links, the repairs and the hold fixes in the margins, lie over 20 um from a group, the farthest 75.3 um. Every register and gate is within reach. On release 1.3's layout a full cover took at least 75 groups (3.5%), over the 3% share, and three plans were tried (`runs/spare.rst`). The bound was not computed again for this layout.
- The IR figures, the instance counts and the spare plan of the top changed with its new layout (`runs/release-1.4.rst`). The interface's and specification's release 1.3 figures of the top are replaced where they are stated.
- The ring clamps assert up to 4 `ring_clk` cycles after the other clamps on a power loss, so the board's warning time holds with a core clock down to 48 MHz. Below that the board must keep VDD_SW in range for 4 core cycles and 16.5 ns after power good falls (specification, Loss of VDD_SW without a request).
- The top's layout is sensitive to small netlist changes: the first layout of the corrected RTL, with the ring clamps on the bypass register itself, took 2,900 more hold buffers and failed IR drop, a port buffer and flat timing, and two further layouts were needed (`runs/release-1.4.rst`).
- The tile has room for few more groups: 37 groups take its utilization from 51.2% to 51.8% of the 52% target, and 41 would reach it. A fix that drives a long net must take the group's buffer.
- The spare flops have their clocks tied. A fix that uses one must move its clock to a leaf of its domain and balance the leaf again.
- Sign-off's placement item leaves fill and decap out, so neither level's frozen table lists the fill that the spare step removed. It is named in each level's report of changes (`reports/spare_changes.txt` in the build).
- The reference model is stricter than silicon: it lands a ring write at the third core edge after the request, where silicon may take the fourth. A command that a forced bypass may cut short still allows any landing edge until its response. The top bench takes the ring master's three ring edges from the host port to tile 0's request from the RTL.
- The top's check of the return after a clear allows 8 edges from the response rather than from the landing. Some tests share a run, because sign-off takes 12 runs a level.
- The `power_rewrite` run's writes land at the last cycle of `STOP` and in `OFF` only, because the master switches to bypass only while idle, so a write cannot land earlier in the power-down. The new `OFF` condition and timer draw no mutant with the default seed.
- The tile's workload moves each port between congestion values 2 and 3 only, so the quantizer's share of the power figure is modest.
- CI draws mutants on the delivered benches only, and the released RTL's bench no longer runs there, because release 1.1's tile RTL does not pass the delivered benches.
- The top's flat hold on the port links at FF is +11.8 ps, close to the closure's aim of 10 ps. Flat timing counts the input delays from the mean arrival of all the die's registers, the tiles' included, which sign-off leaves out.
- The top's own logic synthesizes to 4,280 cells, 59% over the corrected estimate of about 2,700. The decision register alone holds 640 of its 1,090 flops.
- The whole design places 261,908 instances, 20% over the specification's 218,000, of which 4,654 are spare and tie cells.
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
| `eco/` | ECO 1 (the patch whose RTL part makes the delivered tile, the tile's ECO script and its make include), the spare step (the spare script, its planner, the reach bound and the make include that builds, signs off and hands off the delivered levels), and release 1.3's bench patch, which the build no longer applies |
| `tools/` | everything tied to the synthesis, layout, simulation and equivalence tools, with their versions and the tool of each step |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits, the top's power sources (written by the floorplan's bump script) and the pending list |
| `scripts/` | the floorplan and scan target check, the hand-off checks, the capture-mask list, the IR budget and the IR maps |
| `doc/` | specification, interface, design review, integration notes, layout pictures and IR maps |
| `runs/` | the runs table, the recorded sign-off figures and the record of each run that decided something |

## Commands

`make test` is the test command that CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels with the delivered benches, the four-state reset check of both, the tile flow through placement with its equivalence proof, the early constraint checks of both levels on the routed tile's views and the top's synthesized netlist, the corner order of those views, the tile ECO and the tile's spare step, each with the proof of its netlist against ECO 1's patched RTL, and the own checks' failing cases, the spare items' among them. The top's layout does not fit in CI, and its netlist is proved in sign-off's `equiv` and `rtl` checks of `make signoff`. `make signoff` builds release 1.1's tile from a clean checkout to GDS and makes ECO 1 and the spare step on it, lays the top out from its RTL and takes the spare step on it, runs the whole sign-off of the spare tile and then of the spare top (`SIGNOFF_FLAGS=--record` records their figures, and `--release` runs the release bars, each in a run of its own), and then the project's own scripts on the spare build. `make handoff` writes and checks every hand-off view of both spare levels, the capture-mask list and the spare lists (`doc/integration.rst`), and `make handoff-cases` shows each of the hand-off checks failing on a bad view. `make spare-ir-pictures` draws the IR maps in `doc/` from the spare levels' sign-off runs. `make model` runs the retry models. The targets of releases 1.1 and 1.2 (`make eco1-signoff`, `make eco1-handoff`, `make handoff-views`) stay in the make includes but judge this checkout's top, and those releases are run at commit 5fc67f7.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in `tools/README.rst` (synthesis, layout, simulation and equivalence), with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform under `$FLOW_HOME`. Build outputs go to `build/`, which may be a link to a cache folder.
