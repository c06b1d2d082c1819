Clean-checkout sign-off of both levels
======================================

``make signoff`` ran on a fresh clone with an empty home folder and rebuilt both levels from the RTL to GDS. The tile was built and signed off at commit 918359c, and the top at commit 655c096; no tile input changed between the two. The top's run was the only one of this commit, with the tile's run reused (``make -o signoff-tile``). Because the top's run ended in SIGNOFF FAIL, make did not go on to the own scripts, and they were run by hand on the same build (``make top-flat-timing top-ir-switched-off xprop scan-sim ir-budget ir-maps``).

Tile
----

::

   SIGNOFF PASS cru_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every figure equals the recorded row in ``runs/signoff.csv`` (setup +14.8 ps at SS, hold +9.6 ps at FF, IR 0.34%, 9.26 mW).

Top
---

::

   FAIL  ir           2 of 3 items passed
           fail drop/VSS: 2.0738 % (at most 1.8), 13.1 mV at clkbuf_1_0__f_core_clk (122.688, 324)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL cru_top (not signed off): 28 passed; failed: ir; open: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS (func, func_swoff, shift)
     - +12.3, +60.7, +282.8 ps
   * - Hold slack at FF (every mode)
     - +9.8 ps
   * - Clock latency, skew and slew (core_clk, SS)
     - 319 ps, 44 ps, 41 ps at TT
   * - Port skew
     - 22 ps
   * - Static IR drop at full load (VDD, VDD_SW, VSS)
     - 1.00%, 1.35%, 2.07%
   * - Power at SS, full-load workload
     - 78.9 mW, of which 74.1 mW in the tiles
   * - Cells in all levels
     - 203,098
   * - DRC, router violations
     - 0, 0 (273,173 markers in rules that stock blocks break, not judged)

The top flow's own final timing read +4.4 ps at SS and +13.3 ps hold at FF. Global routing left 418 tracks of overflow on 308 gcell edges, none short of tracks.

VSS misses the top's 1.8% share at one of the core clock tree's large buffers in the strip east of tile 1. VDD and VDD_SW meet their shares. The cause of the VSS drop there has not been analyzed, and it is open. Summed with the tile's drop at 1.25 times full load, VSS still meets the specification's 3% (below).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make top-ir-switched-off`` (VDD with VDD_SW off)
     - 1.017% (6.41 mV) at 41.8 mW against 1.8%, pass
   * - ``make ir-budget`` (both levels at 1.25 times full load)
     - VDD 1.67%, VDD_SW 2.11%, VDD with VDD_SW off 1.69%, VSS 2.92%, each against 3%, pass; VSS is over the top's share
   * - ``make ir-maps``
     - ``doc/ir_top_vdd.png``, ``doc/ir_top_vdd_sw.png``, ``doc/ir_tile_vdd.png``
   * - ``make xprop``
     - both levels pass, the case without a reset fails as it must
   * - ``make scan-sim``
     - every chain of both levels shifts 0011 and a walking one as traced
   * - ``make floorplan-top``
     - 14 items pass, among them the notch (45.01%, 50.00%), channels (widest 11.77 um), ``clamped`` and all four scan chains
   * - ``make top-flat-timing``
     - every mode and corner met (table below)

Flat timing, with both levels' netlists and each level's SPEF, the tile's once for each instance:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Collect to table, setup / hold (ps)
   * - func
     - SS
     - +5.5
     - +30.9
     - +174.1 / +171.9
   * - func
     - FF
     - +212.9
     - +10.1
     - +555.4 / +77.8
   * - func_swoff
     - SS
     - +28.2
     - +30.9
     - +174.1 / +220.9
   * - func_swoff
     - FF
     - +258.0
     - +10.1
     - +555.4 / +102.7
   * - shift
     - SS
     - +128.4
     - +30.9
     - +9,084 / +220.9
   * - shift
     - FF
     - +561.0
     - +10.1
     - +9,465 / +102.7

VSS drop
--------

The map of VSS (drawn by ``scripts/ir_map.py --ground`` from the run's voltage file) shows a single hot spot: 13.1 mV at the east edge of tile 2, where the strip's rows begin, against under 3 mV around it. The nearest VSS strap on M7 (x = 121.34 um, 0.544 um wide) lies over the tile's edge and its halo, so it meets no row and has no via stack down to the rails there. The large core clock buffer at that spot draws its current along the M1 and M2 rails to the next strap, about 10 um away. The M7 straps are now shifted so that the pair beside each tile edge lands on the rows (below).

After this run
--------------

The buffers that the flow puts above the switched rectangle for the north pins of tiles 5 and 6 also took those tiles' four clock pins in this run. In a trial layout with the M7 straps shifted, the tile clock balance then could not put a delay buffer in front of ``u_tile5/core_clk`` and the clock tree stage stopped. Commit 569ad3d leaves clock pins to the tree. This run's layout, where the balance did not need those pins, is unaffected.

The flow now shifts the M7 straps by 1.4 um (``flow(m7_offset)`` 3.4 um), so that the pair beside each tile edge lands on the rows. The layout of that flow, built from a clean clone with the clock-pin fix, gave +29.8 ps setup at SS and +2.5 ps hold at FF in the flow's final timing, and sign-off's power and IR checks alone (``--only power,ir``) read:

::

   drop/VDD pass 1.3824 % (at most 1.8), 8.71 mV at input11183 (11.232, 27.27)
   drop/VDD_SW pass 1.5013 % (at most 1.8), 9.46 mV at u_tile4 (66.723, 124.041)
   drop/VSS pass 1.1222 % (at most 1.8), 7.07 mV at u_tile0 (66.723, 464.469)

The whole sign-off run of that layout has not been made; its pending list holds only the top's record.
