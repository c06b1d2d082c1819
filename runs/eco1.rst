ECO 1: error ports report unavailable
=====================================

Release 1.2 is release 1.1 with one functional change, made on the released layouts of both levels. A port with any of its ``STATUS`` error flags set now reports congestion 7, as a disabled port does, so that routes leave it until software has cleared the flag (interface specification, section Congestion value). The frozen RTL, benches, constraints and layout scripts of release 1.1 are unchanged, and ``make`` still rebuilds the released databases from them.

The change
----------

The RTL change, the reference model and both benches are one patch, ``eco/eco1.patch``, which make applies to a copy in ``build/eco1/src``. In the RTL, ``tile_config`` gives each port the OR of its three sticky flags, and the quantizer's ``live`` register takes ``enable && !error`` instead of ``enable``. No register, port or flop is added.

On the released tile the change is one gate a port. ``eco/tile.tcl`` reads the released final database, finds the eight ``live`` registers and the 24 flag registers by name, and puts an AND4 between each ``live`` register and its old next-state net, with the three flags' QN outputs (each flop holds the complement of its flag) as the other inputs. Each gate goes on the nearest run of fill cells beside its register that is wide enough, those fill cells are removed, every other cell keeps its place, and only the touched nets lose their wires. An incremental global route and a detailed route then route them, and the gaps are filled again.

.. list-table:: Gates added by the tile ECO
   :header-rows: 1

   * - Port
     - Gate
     - Place (um)
     - Fill removed
   * - 0
     - ``eco1_live_gate_0``
     - 88.290, 64.800
     - ``FILLER_236_1615``, ``FILLER_236_1621``
   * - 1
     - ``eco1_live_gate_1``
     - 87.696, 53.460
     - ``FILLER_194_1604``
   * - 2
     - ``eco1_live_gate_2``
     - 88.776, 48.330
     - ``FILLER_175_1624``
   * - 3
     - ``eco1_live_gate_3``
     - 89.910, 40.230
     - ``FILLER_145_1645``
   * - 4
     - ``eco1_live_gate_4``
     - 91.800, 31.590
     - ``FILLER_113_1680``
   * - 5
     - ``eco1_live_gate_5``
     - 90.180, 23.220
     - ``FILLER_82_1650``
   * - 6
     - ``eco1_live_gate_6``
     - 89.208, 15.390
     - ``FILLER_53_1632``
   * - 7
     - ``eco1_live_gate_7``
     - 90.018, 32.940
     - ``FILLER_118_1647``, ``FILLER_118_1653``

The script touched 40 nets: the eight old next-state nets, the eight new ones and the 24 flag outputs. The detailed route left two markers after its first pass and none after its second. The top keeps the released routed database byte for byte and takes the ECO tile's abstract, timing views, netlist, parasitics and GDS. Its final timing, GDS and views are made again by the release's recipes on the ECO's build folder, and no repair was needed.

Frozen figures
--------------

Sign-off's ``frozen`` check compares each ECO level with the release (``signoff/cru_tile_eco1.toml``, ``signoff/cru_top_eco1.toml``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Goal
     - Top
     - Goal
   * - Cells added
     - 8
     - at most 8
     - 0
     - 0
   * - Cells removed
     - 0
     - 0
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
     - not measured
     -
   * - Nets rerouted
     - 41
     - at most 48
     - not measured
     -
   * - Ports, pins, pin order, outline, placement, clock tree
     - 0 changes
     -
     - ports and clock tree 0 changes, netlist and logic 0 changes
     -

The router rerouted one net beyond the 40 that the script touched (``_02162_``), so the tile's goal allows one neighbour a port. Sign-off's placement item leaves fill cells out, so the ten removed fill cells break no target, and an exception that names them fails as matching no change. They are named in the table above and in the ECO's report of changes instead.

The top's DEF is the release's byte for byte, and ``make`` compares the two. Sign-off refuses a start DEF equal to the final one (``frozen.start is the final layout itself``), so the top's frozen table starts from the released netlist and holds ports, netlist, clock tree and logic. Cells moved and nets rerouted need a start DEF, so at the top they rest on the byte comparison.

Equivalence
-----------

The ECO tile's final netlist was proved equal to the patched RTL, with the patched synthesis' stages as hints. The same proof against the frozen RTL must fail, and it did: the proof found ``cong_out[18]`` different (NOT-EQUIVALENT, exit 1). Sign-off's ``equiv`` compares the final netlist with the synthesized netlist of the patched RTL (``build/eco1/tile-synth/1_synth.v``, 24,101 cells against 24,035 for the release), and its ``rtl`` check with the patched RTL.

Clean-checkout run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` ran on a fresh clone of commit a5f4888 with an empty home folder and both flows at 8 threads. It rebuilt release 1.1 from the RTL, made the ECO on it, and signed off both ECO levels, the tile first:

::

   SIGNOFF PASS cru_tile_eco1: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cru_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``lock`` has nothing to compare in a clone outside the project's workspace, and ``record`` is not judged in a run that records. Both rows are in ``runs/signoff.csv``. ``signoff run --release`` of each ECO configuration on the same build then passed at both levels:

::

   SIGNOFF PASS cru_tile_eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cru_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

.. list-table:: Release 1.1 against release 1.2, sign-off figures
   :header-rows: 1

   * - Figure
     - Tile 1.1
     - Tile 1.2
     - Top 1.1
     - Top 1.2
   * - Setup at SS (all modes)
     - +13.4 ps
     - +13.6 ps
     - +21.5 ps
     - +21.5 ps
   * - Hold at FF
     - +10.0 ps
     - +10.0 ps
     - +11.0 ps
     - +11.0 ps
   * - Scan shift setup at SS
     - +129.3 ps
     - +128.5 ps
     - +254.8 ps
     - +254.8 ps
   * - Power at SS, full-load workload
     - 8.91 mW
     - 8.91 mW
     - 76.9 mW
     - 76.9 mW
   * - Static IR drop at full load
     - 0.41%
     - VDD 0.38%, VSS 0.41%
     - VDD 1.70%, VDD_SW 1.46%, VSS 1.12%
     - VDD 1.71%, VDD_SW 1.46%, VSS 1.12%
   * - Placed instances
     - 28,773
     - 28,781
     - 27,962
     - 27,962
   * - Cell area
     - 3,823.3 um2
     - 3,824.1 um2
     - 2,850.4 um2
     - 2,850.4 um2
   * - Wire length
     - 208,592 um
     - 209,190 um
     - 629,313 um
     - 629,313 um

The tile's worst setup path runs from ``ack_seq[8]`` into port 1's replay sequence and its worst hold lies inside port 1's selector, so neither passes the new gates. The top's sign-off timing reads the ECO tile's views and did not move. Its flow timing on the extracted wires read +21.7 ps of setup at SS and +8.8 ps of hold at FF, against +21.6 and +8.8 ps with the release's tile views, so no repair was made at the top.

Own scripts on the ECO's build
------------------------------

Every own script passed in the same ``make signoff``:

- Flat timing across the hierarchy, both levels' routed netlists and parasitics, every mode at SS and FF (``PASS flat timing: every mode and corner meets setup and hold``):

  ::

     mode        corner  setup_wns  hold_wns  collect_table_setup  collect_table_hold  link_setup  link_hold
     func        SS            3.9      30.7                150.5               107.7         3.9       50.0
     func        FF          216.5      10.1                488.6                55.4       216.5       18.8
     func_swoff  SS           28.5      30.7                211.2               180.9        30.4       48.8
     func_swoff  FF          240.1      10.1                547.9               100.7       242.4       17.1
     shift       SS          108.8      30.7               9121.2               180.9      6390.4       48.8
     shift       FF          540.9      10.1               9457.9               100.7      6602.4       17.1

  Against release 1.1, setup in ``func`` at SS fell from +4.1 to +3.9 ps, on the same east link ``ack_seq[402]`` into tile 6, and the worst port-link hold in ``func`` rose from +18.6 to +18.8 ps.
- Floorplan and scan targets: 15 items at the tile, checked on the ECO's final DEF since the ECO has no placement stage, and 32 at the top, all passed.
- Four-state reset check of the patched RTL: XPROP PASS at both levels, and the copy without the ring node's reset failed as it must.
- Scan shift simulation of the ECO tile's and the top's final netlists: every chain shifted as traced (3 in the tile, 18 at the top, lengths unchanged), and the tile with a cut chain failed the trace.
- VDD with VDD_SW off: 10.33 mV, 1.640% of the top at full load (PASS against 1.8%).
- IR budget at 1.25 times full load, both levels summed: VDD 2.602%, VDD_SW 2.293%, VDD with VDD_SW off 2.520%, VSS 1.908% (IR BUDGET PASS).

The ECO's check folder was set from ``CHECK_BUILD`` before the Makefile had set it, so in this run the floorplan check, the scan shift simulation and the IR budget wrote their outputs to ``/eco1`` rather than under the build. Commit 95f72e4 mends it, and ``make eco1-own`` was run again from commit 80b970a on the same build, with the same results: the floorplan check (15 and 32 items), the scan shift simulation and the IR budget passed under ``build/check/eco1``, and flat timing and the switched-off IR solve found their inputs unchanged and kept their passing reports.

Hand-off
--------

``make handoff`` on the same build, from commit 80b970a, wrote and checked every view of both ECO levels. The ECO stage ran again for the changed script and gave the same routed and final DEF, so nothing after it was remade. Both abstracts passed (1,090 tile pins, 6,717 top pins, the top's supply pins 96 VDD, 39 VDD_SW and 191 VSS straps), all six timing views read with every port timed but the held ones (2,182 arc sets at the tile, 13,437 at the top), both levels' views are in corner order (the tile's clock to output 156.95 to 307.72 ps at SS and 81.76 to 167.7 ps at FF), and the capture-mask list holds 6,075 registers and 2 ports, as in release 1.1.

CI
--

``.ci/run`` on a clean clone of commit 61b8e6a with an empty home folder passed in 15 min 34 s, while the top's release run was going on the same machine. It runs the patched RTL's lock, design, bench, mutants and coverage at both levels, the released RTL's bench and coverage, the four-state reset check of both, the released tile's flow through placement and its equivalence proof, the tile ECO with the proof of its netlist against the patched RTL, and the early checks and own checks' failing cases as before. A first try that also drew the released RTL's mutants and started the patched top's function run late took 24 min 21 s under a heavier load, so CI now draws mutants on the patched RTL only and starts its top run first.
