Closure runs
============

Each run below but the last is a ``make signoff`` or a flow run from a clean clone at the commit named, with both flows at 8 threads; the last ran on a copy of the closing run's build. The first three are trials that found what the closing run of release 1.0 had to fix. That run left the project's flat timing 0.9 ps short. Trial 4 found the cause and the fix, the closing run of the fix passed every check of both levels from a clean checkout, and the release build of release 1.1, which also mends a hold miss of the top's FF timing view that the closing run's hand-off found, is the last.

Trial 1: scan split and the reset fixes
---------------------------------------

Commit 7658b8f, the first build with 18 scan chains and the three RTL fixes from the new bench runs. Both sign-off runs were started side by side on the same build.

- The tile failed only ``record``, because its figures moved with the new RTL and the fixed thread count (24,035 cells at synthesis against the recorded 24,865, 3,823 um2 of cells against 3,920, 8.91 mW against 9.26).
- The top passed 27 checks, ``equiv``, ``rtl``, ``crossings``, ``slack``, ``clocks``, ``ir``, ``gatesim``, ``mutants`` and ``drc`` among them. It failed ``levels`` only because the tile's run had not said PASS, and ``record`` was open, since the top had no row yet.
- Flat timing failed setup at SS by 5.8 ps on the east port links into tile 6::

     Startpoint: cred_valid[48] (input port clocked by core_clk)
     Endpoint: u_tile6/g_port[0].u_credit.deficit[6]$_SDFFE_PP0P_
      393.5  393.5   clock network delay (propagated)
      315.2 1315.2   clock network delay (propagated)
       -5.8   slack (VIOLATED)

  The input delay counts from the register nearest the top's mean clock arrival (393.5 ps at SS with the 5% late derate), and tile 6's link registers were clocked at 315.2 ps with the early derate. The flow's own timing of the same path through the tile's Liberty view read +7.3 ps. The long east-margin links leave the least setup slack of any port link, so every picosecond that a switched tile lands early comes out of them.
- Global routing before detailed routing overflowed by 251 tracks on 194 gcell edges.
- Hold at FF on the west links into tiles 0 to 3 was +4.9 ps in the flow's final timing.

Trial 2: fixed link delay, M8 margin pair, early-tile landing
-------------------------------------------------------------

Commit b51d34e with the ECO's landing of early tiles. The west links got a fixed BUFx2 behind each port buffer, and the landing step measured every tile's register arrival on the extracted wires against the mean arrival (367.5 ps at SS). Every tile landed between 5.5 and 43.8 ps late, so the step added nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
   * - Flow final setup at SS
     - +7.3 ps
     - +9.0 ps
   * - Flow final hold at FF
     - +4.9 ps
     - +5.0 ps
   * - Flat setup at SS (func)
     - -5.8 ps
     - +2.0 ps (``ack_seq[386]`` into tile 6)
   * - Flat hold at FF on the port links (func)
     -
     - +9.9 ps (``ack_seq[196]`` into tile 3)
   * - Global-route overflow before detailed routing
     - 251 tracks on 194 edges
     - 153 tracks on 150 edges

The worst port-link hold in flat timing sat on tile 3, whose registers were clocked 42 ps after the reference register at FF. Tile 3 was the latest tile in the landing report (+43.8 ps at SS).

Trial 3: taking balance buffers from late tiles
-----------------------------------------------

The landing step also removed one balance buffer from each tile that landed more than 25 ps late (tiles 0, 1, 3, 4 and 7). Tile 3 only moved from +43.8 to +32.8 ps, and the flow's final setup at SS fell from +9.0 to -6.9 ps, on the east links of the tiles that had moved. The step was dropped, and late tiles are left as the tree builds them.

Global routing
--------------

The overflow stood at two channel mouths, mostly on M2, M4 and M6, in trials 1 and 2. Both were fixed at their causes in commit 693aa77:

- At the north margin's exit into the strip, the ring master's placement region spanned the whole strip. No other cell may stand in a region, so the ring master's unnamed logic, the north ports' buffers and repair buffers were pushed into the margin's last 11 um (493 cells, whose nets crossed the exit on 378 horizontal tracks against 430). The region now leaves the strip's west side, as wide as the margin, to other cells, and demand at the exit fell to 96 tracks.
- Above tile 4 the broadcast trees ran every bit's branch for tiles 4 to 7 through one channel beside the last M7 strap pair before the column gap, whose vias take a fifth of the horizontal tracks there. Each broadcast bit's loads in column 0 now get their own buffer east of the column, in the four channels above the switched rectangle in turn, and the flow through that channel fell from about 440 to 335 tracks.

A trial layout then routed with no overflow before detailed routing (the first global route keeps one track over at tile 7's south pins, under an M7 strap pair) and no violation after it.

The M8 spacing marker
---------------------

The router's VDD/VSS marker on M8 along the south margin lay between a 0.5 um VDD strap at y 0.746 to 1.246 um and a 0.5 um VSS strap at y 1.306 to 1.806 um, 60 nm apart, where the kit's rule M8.S.7 asks 500 nm beside straps 0.5 to 1.0 um wide. Neither came from the grid script: the mesh's first M8 pair lies on the switched rectangle's south edge, so the M7 straps over the south margin's always-on rows (the column gap's clock buffers and tie cells) reached no M8, and the grid generator's own repair filled the gap with that narrow pair. The grid now lays the margin its own 0.8 um pair 0.6 um apart, with vias to every M9 strap (commit b51d34e), and the marker is gone.

Closing run of release 1.0
--------------------------

Commit 6ab4346, on a fresh clone with its own home folder: ``make signoff SIGNOFF_FLAGS=--record`` built both levels from the RTL, recorded both sign-off runs and ran the project's own scripts. ``signoff run --release`` of each level followed on the same build, each in a run of its own, and then ``make handoff handoff-cases`` and ``make readme-picture``. A first start with ``--release --record`` together stopped at once, because sign-off writes the record only in a run of its own.

::

   SIGNOFF PASS cru_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cru_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cru_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS cru_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                      (--release)

``lock`` has nothing to compare in a clone outside the project's workspace, and ``record`` is not applicable in the run that writes it. The release runs judge ``record`` against the rows just written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup at SS (func, func_swoff, shift)
     - +13.4, +13.4, +129.3 ps
     - +18.1, +44.6, +254.8 ps
   * - Hold (SS, TT, FF)
     - +30.9, +17.1, +10.0 ps
     - +33.9, +19.1, +11.0 ps
   * - Static IR drop at full load
     - VDD and VSS 0.41% (2.6 mV)
     - VDD 1.63%, VDD_SW 1.46%, VSS 1.12%
   * - Power at SS, full-load workload
     - 8.91 mW
     - 76.8 mW with the tiles
   * - Clock skew, slew, mean arrival at SS (core_clk)
     - 11 ps, 25 ps, 156 ps
     - 36 ps, 30 ps, 376 ps
   * - Cells at synthesis, placed
     - 24,035, 28,773
     - 4,252, 27,298 without the tiles
   * - Router violations, global-route overflow before detailed routing
     - 0, 0
     - 0, 0

Own scripts in the same run, all but flat timing passing:

Flat timing (ps), every path of both levels with the tile's netlist and parasitics in all eight copies:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Collect to tables, setup / hold
     - Port links, setup / hold
   * - func
     - SS
     - **-0.9**
     - +30.7
     - +150.4 / +135.5
     - **-0.9** / +46.2
   * - func
     - FF
     - +206.9
     - +10.1
     - +488.6 / +69.9
     - +206.9 / +14.3
   * - func_swoff
     - SS
     - +28.2
     - +30.7
     - +211.2 / +180.9
     - +30.0 / +48.3
   * - func_swoff
     - FF
     - +240.1
     - +10.1
     - +547.9 / +100.8
     - +242.5 / +17.1
   * - shift
     - SS
     - +109.7
     - +30.7
     - +9,121.2 / +180.9
     - +6,390.0 / +48.3
   * - shift
     - FF
     - +541.2
     - +10.1
     - +9,457.9 / +100.8
     - +6,602.5 / +17.1

- Floorplan and scan target check: 15 items at the tile and 32 at the top pass, among them the notch (45.00%, 50.00%), channels (widest 11.66 um), ``clamped`` (1,108 outputs of tiles 4 to 7 reach their clamps directly) and the chains (longest 1,614 flops, the always-on core chains 1,612 to 1,614, the switched ones 1,496 to 1,497).
- Four-state reset check: XPROP PASS at both levels, and the case without a reset fails as it must.
- Scan shift simulation: every chain of both final netlists shifts 0011 and a walking one as traced, and the tile netlist with a cut chain fails the trace.
- VDD with VDD_SW off: 9.85 mV, 1.564% of the top at full load (PASS against 1.8%).
- IR budget at 1.25 times full load, both levels summed: VDD 2.503%, VDD_SW 2.294%, VDD with VDD_SW off 2.425%, VSS 1.909%, each within 3% (IR BUDGET PASS).

On the same build afterwards, ``make handoff`` and ``make handoff-cases`` passed: both abstracts, all six timing views and the capture-mask list (6,075 registers and 2 ports), with every check failing on its bad case.

Flat timing misses setup at SS in ``func`` by 0.9 ps, on the east link ``ack_seq[456]`` into tile 7, where sign-off, timing the tile through its Liberty view, passes with at least +18.1 ps::

   Startpoint: ack_seq[456] (input port clocked by core_clk)
   Endpoint: u_tile7/g_port[1].u_retry.replay_seq[0]$_SDFFE_PP0P_
    420.8  420.8   clock network delay (propagated)
    450.0  870.8 v input external delay
    365.1 1365.1   clock network delay (propagated)
     -0.9   slack (VIOLATED)

The input delay counts from the register nearest the top's mean arrival, with the late derate, and tile 7's link register is clocked through its own tree with the early derate, 56 ps apart, while the tree's balance and the ECO's landing step judge a tile by its latest register without derates, where tile 7 lands 49 ps after the mean. The landing step therefore saw nothing to correct. A landing measure that counts a tile's earliest register with the derates, as flat timing does, is the fix that this points to. It was neither made nor run, so the miss stays open. Hold on the port links at FF, the closure's other aim, is +14.3 ps at worst in flat timing (``ack_seq[196]`` into tile 3, whose registers are clocked 37 ps after the reference at FF).

Trial 4: landing tiles by their port links
------------------------------------------

The miss of the closing run was studied on its own build, with the tile's netlist and parasitics in every copy, one OpenSTA session a corner, reporting for each tile the worst setup at SS and hold at FF of the port links into it and of every path out of it. Sign-off, timing the tiles through their views, read the east links 19 ps more favourably than flat timing (tile 7: +18.1 against -0.9 ps; tile 6: +20.7 against +1.8 ps), and the ECO's own timing on the flow's parasitics a further 11 ps (+29.6 ps on tile 7). Two causes make up most of it:

- The input delays count from the register nearest the mean clock arrival. Sign-off leaves the tiles out of that mean, since a tile is a macro there; in flat timing the tiles' registers are most of the die's registers, and the reference register's late arrival was 420.8 ps against 401.3 ps in sign-off.
- The top's wire from the south edge to tile 7's pins, about 190 um through two BUFx12f, reaches the tile's first input buffer with a slower edge than the tile's constraints assume: 59 ps through that buffer in flat timing against 43 ps in the tile's own sign-off.

The ECO's timing through the views also read the tiles' outputs 49 to 63 ps less favourably than flat timing (tile 7: +27.9 against +91.1 ps), so the east tiles had room to be clocked later. A first version of the step, with a target of 30 ps and a BUFx4 only where the outputs kept the target and 30 ps more, added nothing, because tile 7's outputs read +27.9 ps through its view. The ECO at SS now delays a tile at its clock pin by a BUFx2 while the port links into it keep less than 42 ps of setup through its view and its outputs keep at least 20 ps (commit ad86f94). On the layout of the closing run, whose flow up to the ECO the trial repeated exactly, it landed tiles 6 and 7 by one buffer each and no other tile.

.. list-table:: Flat timing per tile, func (ps)
   :header-rows: 1

   * - Tile
     - Link setup at SS, before
     - after
     - Output setup at SS, before
     - after
     - Link hold at FF, before
     - after
   * - 0
     - +31.0
     - +24.1
     - +239.2
     - +239.2
     - +15.6
     - +19.9
   * - 1
     - +32.5
     - +25.6
     - +234.6
     - +241.5
     - +22.4
     - +26.7
   * - 2
     - +32.0
     - +25.1
     - +231.6
     - +238.5
     - +22.0
     - +26.3
   * - 3
     - +32.8
     - +25.8
     - +241.6
     - +248.6
     - +14.3
     - +18.6
   * - 4
     - +29.2
     - +22.3
     - +76.0
     - +82.9
     - +24.0
     - +28.3
   * - 5
     - +18.2
     - +11.2
     - +106.7
     - +113.6
     - +21.4
     - +25.7
   * - 6
     - **+1.8**
     - +27.2
     - +102.3
     - +71.2
     - +23.5
     - +17.5
   * - 7
     - **-0.9**
     - +15.9
     - +91.1
     - +77.9
     - +50.3
     - +40.2

Tiles 0 to 5 lost 7 ps of link setup and gained 4 ps of link hold although nothing of theirs moved: the die's mean arrival, the flat reference, moved later with tiles 6 and 7. Flat timing's worst setup in ``func`` at SS became +6.3 ps and its worst hold at FF stayed +10.1 ps. Sign-off's timing check of the top on the trial layout passed in every mode, with setup at SS +18.1 to +32.7 ps and hold at FF +11.0 to +6.7 ps, the latter on the east links into tile 6, which now is clocked later. The per-tile figures come from a diagnostic session on the trial build, outside the flow; the flat timing script of the flow gives the worst of each class.

Closing run of the port-link landing
------------------------------------

Commit 7068457, on a fresh clone with its own home folder: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``, with both flows at 8 threads, built both levels from the RTL, recorded both sign-off runs and ran the project's own scripts, all passing (make's exit status 0). ``signoff run --release`` of the tile followed on the same build and passed; ``make handoff`` then stopped on the top's FF timing view (below), so the top's release run was stopped and the release moved to the next build. The tile and the top's flow up to the ECO came out as in the closing run of release 1.0, and the ECO's landing step reported as in trial 4::

   landing: u_tile5 port links 43.9 ps, 43.9 ps after 0 buffers; outputs 47.2 ps
   landing: u_tile6 port links 29.8 ps, 62.8 ps after 1 buffers; outputs 6.9 ps
   landing: u_tile7 port links 29.6 ps, 52.5 ps after 1 buffers; outputs 1.2 ps

These are the ECO's estimates before the two new clock nets are routed; on the extracted layout the flow's final timing at SS read +32.9 ps. The hold repair at FF that follows started from -8.6 ps on the east links into tile 6 and ended with 603 more cells in the top than in release 1.0.

::

   SIGNOFF PASS cru_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cru_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cru_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults      (--release)

The tile's figures equal those of release 1.0, so its recorded row did not change.

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.0
     - This run
   * - Setup at SS (func, func_swoff, shift)
     - +18.1, +44.6, +254.8 ps
     - +32.7, +44.6, +254.8 ps
   * - Hold (SS, TT, FF)
     - +33.9, +19.1, +11.0 ps
     - +20.4, +14.3, +6.7 ps
   * - Static IR drop at full load
     - VDD 1.63%, VDD_SW 1.46%, VSS 1.12%
     - VDD 1.70%, VDD_SW 1.46%, VSS 1.12%
   * - Power at SS, full-load workload
     - 76.8 mW
     - 76.9 mW
   * - Clock skew, slew, mean arrival at SS (core_clk)
     - 36 ps, 30 ps, 376 ps
     - 36 ps, 30 ps, 376 ps
   * - Placed cells, cell area
     - 27,298, 2,796.5 um2
     - 27,901, 2,845.1 um2
   * - Router violations, global-route overflow before detailed routing
     - 0, 0
     - 0, 0

Own scripts in the same run, all passing:

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Collect to tables, setup / hold
     - Port links, setup / hold
   * - func
     - SS
     - +6.3
     - +30.7
     - +150.4 / +107.8
     - +11.2 / +40.8
   * - func
     - FF
     - +216.4
     - +10.1
     - +488.6 / +55.5
     - +216.4 / +17.5
   * - func_swoff
     - SS
     - +28.2
     - +30.7
     - +211.2 / +180.9
     - +30.0 / +48.3
   * - func_swoff
     - FF
     - +240.1
     - +10.1
     - +547.9 / +100.8
     - +242.5 / +17.1
   * - shift
     - SS
     - +109.7
     - +30.7
     - +9,121.2 / +180.9
     - +6,390.0 / +48.3
   * - shift
     - FF
     - +541.2
     - +10.1
     - +9,457.9 / +100.8
     - +6,602.5 / +17.1

- Flat timing: PASS in every mode and corner. The worst setup, +6.3 ps at SS in ``func``, runs from ``scan_in[11]`` to the scan input of tile 5's first chain flop, which ``func`` times as well; the worst port link is ``ack_seq[328]`` into tile 5 (+11.2 ps). The worst hold, +10.1 ps at FF, lies inside the tiles, as in the tile's own sign-off.
- Floorplan and scan target check: 15 items at the tile and 32 at the top pass, with the same notch, channels, clamps and chains as in release 1.0.
- Four-state reset check: XPROP PASS at both levels, and the case without a reset fails as it must.
- Scan shift simulation: every chain of both final netlists shifts 0011 and a walking one as traced, and the tile netlist with a cut chain fails the trace.
- VDD with VDD_SW off: 10.31 mV, 1.636% of the top at full load (PASS against 1.8%).
- IR budget at 1.25 times full load, both levels summed: VDD 2.597%, VDD_SW 2.294%, VDD with VDD_SW off 2.515%, VSS 1.909%, each within 3% (IR BUDGET PASS).

``make handoff`` on this build stopped at the top's timing view at FF, which is written from the constraints without port drivers: the layout tool's own hold check in that session found 7 ends missing hold, all on the east links into tile 6, the worst by 3.9 ps::

   u_tile6/ack_seq[46] (cru_tile)        223.51  219.63   -3.88 (VIOLATED)
   u_tile6/ack_seq[36] (cru_tile)        223.20  222.17   -1.03 (VIOLATED)

With the specification's BUFx4 driver on the ports the same path kept +4.7 ps in the flow's timing and +6.7 ps in sign-off; an ideal edge at the port reaches the tile about 9 ps sooner. Tile 6 is clocked one buffer later since the landing step, and the ECO's hold repair at FF had worked on the drivers alone. The ECO now repairs hold once more at FF on the views' constraints, to 3 ps, after the repair to 10 ps on the drivers (commit e14218e).

Release build of release 1.1
----------------------------

Commit e14218e, on a fresh clone holding a copy of the closing run's build, so that only stages whose inputs' content changed were redone: the top from its floorplan on, since the layout settings changed, which repeated the closing run's layout up to the ECO, and then the ECO's new last stage. The view-constraint hold repair at FF found 61 ends under its 3 ps, the worst at -10.5 ps on the east link pin ``ack_seq[46]`` of tile 6 in its own estimate, and added 61 hold buffers. The top's FF timing view then held +5.7 ps of hold at worst without port drivers (release 1.0: +6.6 ps). The top's sign-off was run again with ``--record`` (``signoff run signoff/cru_top.toml --record -j 7``, as ``make signoff`` runs it), and the project's own scripts that read the top, then the top's release run, ``make handoff``, ``make handoff-cases``, the pictures and the IR maps. The tile, unchanged, keeps its recorded row and release run from the closing run.

::

   SIGNOFF PASS cru_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cru_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                      (--release)

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.0
     - Closing run
     - Release 1.1
   * - Setup at SS (func, func_swoff, shift)
     - +18.1, +44.6, +254.8 ps
     - +32.7, +44.6, +254.8 ps
     - +21.5, +44.6, +254.8 ps
   * - Hold (SS, TT, FF)
     - +33.9, +19.1, +11.0 ps
     - +20.4, +14.3, +6.7 ps
     - +29.6, +19.1, +11.0 ps
   * - Worst setup and hold paths
     - ``ack_seq[456]`` into tile 7, ``ack_seq[204]`` into tile 3
     - ``scan_in[11]`` into tile 5, ``ack_seq[430]`` into tile 6
     - ``ack_seq[402]`` into tile 6, ``ack_seq[204]`` into tile 3
   * - Static IR drop at full load
     - VDD 1.63%, VDD_SW 1.46%, VSS 1.12%
     - VDD 1.70%, VDD_SW 1.46%, VSS 1.12%
     - VDD 1.70%, VDD_SW 1.46%, VSS 1.12%
   * - Power at SS, full-load workload
     - 76.8 mW
     - 76.9 mW
     - 76.9 mW
   * - Placed cells, cell area
     - 27,298, 2,796.5 um2
     - 27,901, 2,845.1 um2
     - 27,962, 2,850.4 um2

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Collect to tables, setup / hold
     - Port links, setup / hold
   * - func
     - SS
     - +4.1
     - +30.7
     - +150.4 / +107.8
     - +4.1 / +50.1
   * - func
     - FF
     - +216.4
     - +10.1
     - +488.6 / +55.5
     - +216.4 / +18.6
   * - func_swoff
     - SS
     - +28.2
     - +30.7
     - +211.2 / +180.9
     - +30.0 / +48.3
   * - func_swoff
     - FF
     - +240.1
     - +10.1
     - +547.9 / +100.8
     - +242.5 / +17.1
   * - shift
     - SS
     - +109.7
     - +30.7
     - +9,121.2 / +180.9
     - +6,390.0 / +48.3
   * - shift
     - FF
     - +541.2
     - +10.1
     - +9,457.9 / +100.8
     - +6,602.5 / +17.1

- Flat timing: PASS in every mode and corner. The hold buffers on tile 6's east links cost them 23 ps of setup at SS: the worst setup, +4.1 ps in ``func``, is now ``ack_seq[402]`` into tile 6 (+27.2 ps in the closing run), and flat hold on those links at FF rose from +17.5 to +21.6 ps. The worst port-link hold at FF is +18.6 ps, into tile 3. The per-tile figures come from the diagnostic session of trial 4, run again on this build.
- Floorplan and scan target check: 15 items at the tile and 32 at the top pass, as in the closing run.
- Four-state reset check: XPROP PASS at both levels, and the case without a reset fails as it must.
- Scan shift simulation: every chain of both final netlists shifts 0011 and a walking one as traced, and the tile netlist with a cut chain fails the trace.
- VDD with VDD_SW off: 10.31 mV, 1.636% of the top at full load (PASS against 1.8%).
- IR budget at 1.25 times full load, both levels summed: VDD 2.597%, VDD_SW 2.294%, VDD with VDD_SW off 2.515%, VSS 1.909%, each within 3% (IR BUDGET PASS).

``make handoff`` and ``make handoff-cases`` passed: both abstracts (1,090 tile pins, 6,717 top pins), all six timing views and the capture-mask list (6,075 registers and 2 ports, as in release 1.0), with every check failing on its bad case.

Clean-checkout run of release 1.1
---------------------------------

The release build above reused the closing run's build, so release 1.1 had not yet been rebuilt from nothing. Commit e12f38b holds the same RTL, constraints, layout scripts and settings as e14218e, since the commits between them change only run records, pictures and documents. On a fresh clone of it, with an empty home folder and no earlier build, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` with both flows at 8 threads rebuilt both levels from the RTL, recorded both sign-off runs and ran every own script in 110 minutes, with make's exit status 0. ``signoff run --release`` of each level, ``make handoff``, ``make handoff-cases`` and the IR maps followed on the same build.

The run repeated the release build exactly. The tile's DEF, the top's DEF and netlist and the top's last database are byte for byte those of the release build, and the recorded rows left ``runs/signoff.csv`` unchanged, so every figure of the release build above stands for this run too.

::

   SIGNOFF PASS cru_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cru_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cru_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS cru_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                      (--release)

``lock`` has nothing to compare in a clone away from the project's working folder, so it is not applicable there. ``signoff run --only lock`` passes at both levels in the working folder at this commit.

Own scripts in the same run, all passing, with the release build's figures:

- Flat timing in every mode at SS and FF: worst setup +4.1 ps at SS in ``func`` (``ack_seq[402]`` into tile 6), worst hold +10.1 ps at FF, collect to tables +150.4 / +55.5 ps, port-link hold +18.6 ps at FF.
- Floorplan and scan target check (15 items at the tile, 32 at the top), the four-state reset check at both levels, and the scan shift simulation of all 21 chains, each with its failing case.
- VDD with VDD_SW off: 10.31 mV, 1.636% of the top at full load.
- IR budget at 1.25 times full load, both levels summed: VDD 2.597%, VDD_SW 2.294%, VDD with VDD_SW off 2.515%, VSS 1.909%.

The hand-off gave the same views as the release build: 1,090 tile pins and 6,717 top pins in the abstracts, six timing views with 2,182 and 13,437 arc sets, +5.7 ps of hold at worst in the session that wrote the top's FF view, and 6,075 registers and 2 ports in the capture-mask list. The IR maps in ``doc/`` are redrawn from this run.

A view written with several corners loaded gets the slow corner's delays at the fast corner and so hides hold misses at the next level up. Each view here is written in a session with one corner loaded, and ``make handoff`` now also holds each level's three views to their corner order (``scripts/check_view_corners.py``), and ``make test`` the tile's, whose views CI routes. Run afterwards on this build's views, it passed at both levels, and it failed as it must with the tile's SS view given as the FF view::

   PASS cru_tile corners: 277 outputs and 4 clock tree paths faster at each faster corner; SS clock to output 156.95 to 307.69 ps, clock tree 41.09 to 158.1 ps; TT clock to output 109.15 to 218.5 ps, clock tree 31.42 to 122.18 ps; FF clock to output 81.76 to 167.69 ps, clock tree 25.91 to 101.91 ps
   PASS cru_top corners: 1910 outputs and 4 clock tree paths faster at each faster corner; SS clock to output 394.37 to 779.01 ps, clock tree 234.3 to 429.49 ps; TT clock to output 289.85 to 575.28 ps, clock tree 182.46 to 320.39 ps; FF clock to output 229 to 463.59 ps, clock tree 152.31 to 263.67 ps
