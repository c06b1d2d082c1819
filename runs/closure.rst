Closure runs
============

Each run below is a ``make signoff`` or a flow run from a clean clone at the commit named, with both flows at 8 threads. The first three are trials that found what the closing run had to fix. The last is the closing run.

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

Closing run
-----------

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
