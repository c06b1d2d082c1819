Spare cells: release 1.3
========================

Release 1.3 is release 1.2 with spare cells in the routed databases of both levels, for metal-only fixes after tapeout. The RTL, the netlist's logic, the pins, both outlines and every placed cell of release 1.2 stay as they are. The benches and the reference model change by a patch on ECO 1's patched copy (``eco/spare.patch``), the RTL does not.

The step
--------

``eco/spare.tcl`` reads a level's final database of release 1.2, writes its logic cells (with their supply) and its runs of free sites, and calls the group planner ``eco/spare_plan.py``, which returns the group centres. Each group then takes a run of fill and decap near its centre, those fill cells are removed, the 13 cells are placed with every other cell left where it is, the two tie nets of each group are created and connected, and only the new nets are routed by an incremental global route and a detailed route. The gaps are filled again, and the release's final, GDS and hand-off recipes run on the spare build folder (``eco/spare.mk``). The top starts from release 1.2's routed top, which is release 1.1's, with the spare tile's views.

Groups
------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Whole in one run
     - Spare and tie cells
     - Share of own instances
     - Tie nets
     - Existing nets rerouted
     - Farthest logic cell
   * - ``cru_tile``
     - 37 (5 x 4 grid, 8 at the ports' logic, 8 in the selectors, 1 for reach)
     - 34
     - 481
     - 1.67% of 28,781
     - 74
     - 34
     - 19.1 um
   * - ``cru_top``
     - 64
     - 64
     - 832
     - 2.98% of 27,962
     - 128
     - 22
     - 65.6 um (1,421 buffers and inverters over 20 um)

The cells of each group, their places and the fill that they replaced are in the step's report of changes (``reports/spare_changes.txt`` in each level's spare build folder), and ``make handoff`` writes the list of spare and tie cells beside each level's views. Every group holds its 13 cells on VDD rows. The detailed route of the tile left 0 markers, that of the top 0, and neither fill nor a check after fill found one.

The tile's final netlist is proved equal to ECO 1's patched RTL (``Verdict: EQUIVALENT``), with ``scan_en`` held low and the scan outputs left out as for the release, and sign-off's ``equiv`` and ``rtl`` checks pass at both levels.

Timing, power and IR
--------------------

.. list-table:: Release 1.2 against release 1.3, sign-off and own scripts
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Tile setup at SS, ``func`` / ``shift``
     - +13.6 / +128.5 ps
     - +13.5 / +128.1 ps
   * - Tile hold at FF
     - +10.0 ps
     - +10.0 ps
   * - Tile power at SS, full-load workload
     - 8.91 mW
     - 8.90 mW
   * - Tile IR drop, VDD / VSS
     - 0.376 / 0.406%
     - 0.376 / 0.406%
   * - Tile utilization
     - 51.2%
     - 51.8%
   * - Top setup at SS, ``func`` / ``shift``
     - +21.5 / +254.8 ps
     - +21.5 / +254.8 ps
   * - Top hold at FF
     - +11.0 ps
     - +10.9 ps
   * - Top power at SS with the tiles
     - 76.9 mW
     - 76.9 mW
   * - Top IR drop, VDD / VDD_SW / VSS
     - 1.71 / 1.46 / 1.12%
     - 1.71 / 1.46 / 1.12%
   * - Flat setup at SS, ``func`` / ``func_swoff`` / ``shift``
     - +3.9 / +28.5 / +108.8 ps
     - +3.9 / +28.5 / +108.5 ps
   * - Flat hold at FF, inside the tiles / port links (``func_swoff``, ``func``)
     - +10.1 / +17.1, +18.8 ps
     - +10.1 / +17.5, +18.7 ps
   * - IR at 1.25 x full load, VDD / VDD_SW / VDD with VDD_SW off / VSS
     - 2.60 / 2.29 / 2.52 / 1.91%
     - 2.60 / 2.29 / 2.52 / 1.91%
   * - Placed instances, tile / top's own / all
     - 28,781 / 27,962 / 258,210
     - 29,262 / 28,794 / 262,890

Flat setup in ``func`` at SS stays at +3.9 ps on the east links into tile 6 (``ack_seq[402]``). The tied spares add no clock sink and no load on a signal net, so timing moves only where the router took an existing net round a tie net: at most 1.5 ps in any table entry of the tile's views (the constraints of ``ack_seq[48]``) and 0.1 ps in the top's worst hold. The tile's power fell by 0.01 mW with the new workload, in which every port stays live between congestion values 2 and 3 while the release 1.2 workload let ports go to 7 early. The spares draw only leakage.

Choices and trials
------------------

**Spare flops.** The first layout tied every spare flop's clock low. The router's own timing stopped on them only while a script error left the clock pins on no net (STA-9762 in the tools' notes). Sign-off's ``structure``, ``clocks`` and ``constrained`` checks passed on a tile with tied flops (run ``tied-test2`` of the first layout: 6, 24 and 26 items), so sign-off does not read them as unclocked registers. A second layout clocked each spare flop from the nearest ``core_clk`` leaf that was under the fanout limit (commit 9cc68f3, ``SPARE_FLOP_CLOCK=leaf``). That added 38 sinks at the tile and 32 at the top, moved the top's mean clock arrival, and with it the reference register of every port budget. The top's final timing at SS fell from +21.7 to -3.4 ps of setup and from +30.5 to -2.6 ps of hold, and the top's SS view missed setup by 23 ps. The release therefore ties the flop's clock, as the plan preferred.

**Group shape and the rerouted nets.** The goal allows the new tie nets and one existing net a group to be routed again.

.. list-table:: Tile trials (each from release 1.2's final tile)
   :header-rows: 1

   * - Trial
     - Groups
     - Existing nets rerouted
     - Result
   * - Cells of a group each on the nearest free run, x1 gates
     - 40
     - 166
     - reach met, rerouted nets 4.2 a group
   * - Whole group in one run, x1 gates (5.29 um)
     - 40
     - 34
     - 198 cells over 20 um from a group in the dense middle of the tile, where no 5.3 um run lies
   * - Whole group where a run lies near, two pieces elsewhere, x1 gates, long runs first
     - 47
     - 41
     - goal met, but more groups than the 41 that fit under the tile's 52% utilization target
   * - As above with the kit's smallest gates (4.27 um), 5 x 4 grid
     - 37
     - 34
     - every target met: this is the release

The router pushes aside the routed nets that cross the tie nets' way to the new pins. A group in one row keeps its tie nets short and straight, which is why the whole groups cost less than one existing net each. The tile's logic leaves no run of 5.3 um in its middle, and more groups would break the tile's utilization target, so the smaller gates decided it: they narrow a group by a fifth and leave room for 41 groups under 52%.

**Reach at the top.** The top's 27,962 cells spread over the margins, the channels, the strip and the top-logic slot, 50,000 um2 of thin bands. Three plans were made for the 20 um reach:

.. list-table::
   :header-rows: 1

   * - Plan
     - Groups
     - Share
     - Cells over 20 um
   * - Greedy cover of every top cell within 20 um, on free sites every 3 um
     - 112
     - 5.2%
     - 0
   * - Integer program of the same cover over the 5,484 free sites (SCIP, stopped at its 20 minute limit)
     - best 77, bound 75
     - 3.5% at least
     - 0
   * - The 64 groups that 3% allows, first within reach of every register and gate
     - 64
     - 2.98%
     - 1,421, the farthest 65.6 um away

``eco/spare_reach.py`` gives the first two from the spare step's lists of the top's logic cells and free runs, and writes the second as an LP file for the solver. No cover within 20 um fits the share's 3%, so the release keeps the share and the reach at the top stays open (``signoff/pending``, ``top_spare_distance``). The cells beyond reach are buffers and inverters of the port links, the repairs and the hold fixes in the margins.

Runs
----

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran on a fresh clone of commit 49d9ece with an empty home folder and both flows at 8 threads. It rebuilt release 1.1 from the RTL, made ECO 1 and the spare step on it, and signed off both spare levels, the tile first:

::

   SIGNOFF PASS cru_tile_spare: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cru_top_spare: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Both rows are recorded in ``runs/signoff.csv``, equal to those of the working build. In the fresh clone ``lock`` found no locked originals to compare and was not applicable. It passed in the working build. The own scripts ran in the same ``make signoff`` on that build:

- flat timing across the hierarchy, every mode at SS and FF (``PASS flat timing: every mode and corner meets setup and hold``);
- the floorplan and scan target check, 18 items at the tile, all passed, and 35 at the top, of which ``spare/distance`` failed as above (``FAIL spare/distance: 1421 of 27962 logic cells lie over 20 um from a complete group on their supply, the worst rebuffer23062 (VDD) lies 65.58 um from the centre of group 20``);
- the scan shift simulation of all 21 chains with the spare flops off the chains (``cru_tile: 37 spare flops off the chains``, ``cru_top: 64 spare flops off the chains``), the cut chain and the shifting spare flop failing as they must;
- VDD with VDD_SW off (1.641% of the top, ``PASS VDD with VDD_SW off``) and the IR budget (``IR BUDGET PASS``);
- the four-state reset check of ECO 1's patched RTL, which release 1.3 keeps.

The run took 146 minutes, and make's exit status was 2, from the top's floorplan check alone.

Before that run, the same commit's scripts had built the spare levels in the working build folder, where both levels gave SIGNOFF PASS (28 and 30 checks, the tile's and top's recorded rows), and ``signoff run --release`` then passed on both:

::

   SIGNOFF PASS cru_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS cru_top_spare: 31 passed; not applicable: antenna, rebuilt, faults                      (--release)

The working build's DEFs of both spare levels are byte for byte those of the clean run. ``make handoff`` on the working build wrote and checked every view of both spare levels: the abstracts (1,090 tile pins, 6,717 top pins), all six timing views with every port timed but the held ones, both levels' views in corner order, the capture-mask list (6,075 registers and 2 ports, as in release 1.2) and the lists of spare and tie cells. The IR maps in ``doc/`` and the layout pictures were drawn from that build's runs.

``.ci/run`` on a clean clone of commit c312db2 with an empty home folder passed in 15 min 30 s while the top's release run shared the machine, and on commit 678739d in 21 min 54 s, niced, beside two sign-off runs and a clean-checkout build. It runs the lock, design, bench, mutant and coverage checks of both levels with release 1.3's benches, the released RTL's bench and coverage, the four-state reset check of both, the released tile's flow and its equivalence proof, the tile ECO and the tile's spare step with the proof of each netlist, the early checks, and every own check's failing cases, the spare items' and the shifting spare flop among them.
