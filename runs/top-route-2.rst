Top: clock balance, port buffers and the first clean sign-off items
===================================================================

The first whole sign-off run of the top (``top-route.rst``) failed on equivalence, crossings, the grid, DRC, clocks, electrical rules, IR drop, slack and the record. This run fixed the causes in the flow and the constraints, added a register stage for the decisions, and judged the result with a second whole sign-off run. The layout was built at 15:25 with the flow of commit a633ca3 and the RTL of commit 5f64efd.

Causes and fixes
----------------

- Tile clocks. The tree builder took each tile's clock pin for an ordinary sink, but the tile's own tree adds about 170 ps at SS behind it. After the tree the top's registers sat near 392 ps and the tiles' registers between 414 and 478 ps. The port links into the tiles then missed hold at FF by 45.5 ps (``ack_seq`` into ``u_tile0``), and the far tiles' decisions missed setup by 159.4 ps. ``flow/top/balance.tcl`` now puts delay buffers in front of the tile pins and the top's leaf nets until no group lies more than 10 ps below the latest group's first arrival at SS. It added 76 buffers on ``core_clk`` and 19 on ``ring_clk``, and the groups' spread went from 50 to 39 ps and from 46 to 25 ps.
- Decisions. Before the clock fix, ``u_tile5`` to ``dec_cand[138]`` missed by 159.4 ps. The RTL now registers every decision once more in the top (review finding 16), and the decision outputs no longer show among the worst paths.
- Port buffers. 4,209 ports had no buffer. Every switching port now has one, and the west margin grows from 5 to 12 um to hold them.
- Switched outputs. 917 outputs of tiles 4 to 7 drove repair buffers ahead of their clamps, which would sit on VDD with floating inputs while VDD_SW is off. Those 1,104 nets are now bare and each clamp stands across the edge from its pin. The floorplan check's ``clamped`` item passes on this layout and fails on the earlier one.
- Regions. The clamp regions along the margins and the channel pushed repair buffers and the new decision registers away from their logic (a clamp-to-register path zig-zagged over 250 um and missed by 179 ps after the tree). Only the clock gates and the channel's clamp enable keep a small region at the column gap. The ring clock gate had fallen to the die's south edge, and its enable had 0.50 ns of slew.
- Scan. The top's flops now end chains 0 and 1 behind tile 3, so tile 0's scan input is the port's, as in the RTL.
- Reset crossings. Each reset port's crossing bound counts one core period after the port's own input delay, and the crossing entry names the two reset synchronizers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold (ps)
     - Cells
   * - global placement
     - -13.6
     - -52.5
     - +49.9 (SS)
     - 19,599
   * - clock tree, repaired at SS
     - -8.4
     - -12.9
     - +16.2 (SS)
     - 19,092
   * - clock tree, hold at FF
     - 
     - 
     - +0.6 (FF)
     - 20,236
   * - global route, repaired at SS
     - -4.4
     - -9.8
     - +24.5 (SS)
     - 20,366
   * - global route, hold at FF
     - 
     - 
     - +5.3 (FF)
     - 21,333
   * - final, extracted (OpenROAD)
     - +6.7
     - 0.0
     - +26.8 (SS), +0.7 (FF)
     - 21,333

Global routing left 333 tracks of overflow on 323 gcell edges, none short of tracks, and detailed routing ended with no violation. On the layout before, the layout tool's own timing of the routed wires read 9.7 ps worse at SS than OpenROAD's (-21.7 against -12.0 ps).

Whole sign-off run
------------------

The run's verdict was not SIGNOFF PASS. These checks passed: lock, size, structure, design, equiv, placement, parasitics, corners, crossings (9 of 9), grid, bench, rtl, coverage, power (79.1 mW), routing, macros, lvs, gatesim, clocks (24 of 24), exceptions, constrained and sdc. Slack (setup and hold in every mode and corner) and electrical passed too, and failed only because their pending rows had become stale. IR drop failed:

::

   OPEN  ir  0 of 3 items passed
     fail drop/VDD: 2.5476 % (at most 1.8), 16.1 mV at hold21741 (11.205, 46.71)
     fail drop/VDD_SW: 3.6014 % (at most 1.8), 22.7 mV at u_tile5 (66.723, 39.561)
     fail drop/VSS: 2.4651 % (at most 1.8), 15.5 mV at u_tile6 (187.605, 41.877)

Each tile draws its own run's 9.26 mW through its M6 pins, and most of the drop lies in the M8 and M9 mesh between the bumps and the tiles, which had one 1.6 um strap of each net every 25 um. A trial layout with 2.0 um straps (the layers' widest) every 12.5 um read:

::

   OPEN  ir  2 of 3 items passed
     fail drop/VDD_SW: 1.8462 % (at most 1.8), 11.6 mV at u_tile4 (66.723, 124.041)

The flow now places the straps every 10 um (commit 918359c).

Flat timing
-----------

``flow/top/flat_timing.tcl`` on the same layout, with both levels' netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Collect to table, setup / hold (ps)
   * - func
     - SS
     - -0.2
     - +29.6
     - +95.3 / +170.0
   * - func
     - FF
     - +207.5
     - +5.7
     - +538.5 / +77.3
   * - func_swoff
     - SS
     - +16.6
     - +29.6
     - +95.3 / +210.9
   * - func_swoff
     - FF
     - +238.6
     - +8.1
     - +538.5 / +97.1
   * - shift
     - SS
     - +128.4
     - +29.6
     - +9,005 / +210.9
   * - shift
     - FF
     - +561.0
     - +8.1
     - +9,449 / +97.1

The one miss (-0.2 ps) is the port link ``ack_seq[465]`` into a retry register of tile 7. Timed flat, tile 7's registers sit about 60 ps before the mean of all registers, which includes the tiles' own, where the top's run sees the tile through its view. The shift-mode fault of the first run (-2,599 ps) is gone.

Not run here
------------

DRC of this layout had not finished when the next layout was built. The own script for VDD with VDD_SW off, the IR budget across both levels and the IR maps were run on this layout by hand only; ``make signoff`` runs them.
