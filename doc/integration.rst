Integration notes
=================

These notes are for the chip team that places ``cru_top``. The ports, registers and cycle rules are in *Interface of the credit, retry and congestion unit*, and the floorplan, clocking and power plan in the specification.

Release 1.2
-----------

Release 1.2 changes one rule of release 1.1. A port with any error flag of its ``STATUS`` register set reports congestion 7, as a disabled port does, so routes in every tile leave it within the congestion budget and come back to it after software clears the flag (interface specification, section Congestion value).

The enable sequence is the one change to software's sequences. Software writes the port's limits, then writes ``STATUS`` with 1 in bits [2:0] to clear ``cred_underflow``, ``overrun`` and ``ack_window``, and then sets ``PORT_CTRL.enable``. A driver of release 1.1 that disables and re-enables a port without the clear leaves the port at 7 whenever a flag was set before the disable, and the port stays at 7 until a clear leaves every flag at 0.

Release 1.2 is an ECO on the layout of release 1.1. It adds no register, port or flop. The tile keeps its pins, its outline, its scan chains and the timing arcs at its ports, and its new gates take sites freed of fill while every other cell keeps its place. The top keeps its pins, its outline and its scan chains and takes the new tile views. The hand-off views of release 1.2 are those of the ECO design at both levels, written and checked by ``make handoff``. Figures below that name the clean-checkout run of release 1.1 are that build's. The ECO leaves the top's database as it is. It moves the tile's output arcs by at most 2 ps and its input setup and hold arcs by at most 0.8 ps at SS, except the hold arc of ``core_rst_n``, which falls by 6.3 ps because the reset now reaches the ``live`` registers through the new gates. The ECO's hand-off figures are given in ``runs/eco1.rst``.

Release 1.3
-----------

Release 1.3 adds spare cells to both levels for metal-only fixes after tapeout. The function, the pins, both outlines, the scan chains and every placed cell of release 1.2 are unchanged, and the tile's abstract is unchanged. Its timing views move by at most 1.5 ps in any table entry at any corner, the most in the setup and hold constraints of ``ack_seq[48]``, whose input net the router took round a new tie net (``runs/spare.rst``). The spares are in the netlists, DEFs and GDS of both levels, and ``make handoff`` writes a list of them beside each level's views.

Release 1.4
-----------

Release 1.4 changes the top alone. The board must keep a four-phase handshake with the sequencer: after ``pwr_sw_req`` falls it drops ``pwr_sw_good`` and holds it low until the request rises again, and the request stays low for at least 16 core cycles and until the sequencer has seen power good low (section Sequencing). Power-up takes 16 core cycles longer, because ``CLOCK`` lasts 32 cycles. The group's ring outputs are clamped from a copy of the ring master's bypass register, so on a loss the ring clamps follow the other clamps by up to 4 ``ring_clk`` cycles. The tile is release 1.3's. The top is laid out again with the same floorplan, pins and outline, and its power grid gains an M7 pair at the west margin's row ends. Its netlist, timing views, parasitics and GDS are new, and its ring scan chain 8 holds one flop more (405), the clamps' copy of the bypass register.

Spare cells
-----------

A group holds two INVxp33, a BUFx2, two NAND2xp33, two NOR2xp33, an AOI22xp33, an OAI22xp33, an XOR2xp5 (LVT) and an SDFHx1, all RVT but the XOR, with a TIEHIx1 and a TIELOx1 that hold their inputs. NAND and OAI inputs are on the group's ``spare_g<N>_tie_high`` and every other input, the flop's clock, scan enable and scan input included, on ``spare_g<N>_tie_low``. Outputs are open. The flop is tied so that it draws no clock power and never shifts.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare and tie cells
     - Spread
     - Farthest cell from a group
   * - ``cru_tile`` (each of the eight copies)
     - 37
     - 481, 1.67% of the tile's 28,781
     - 5 x 4 grid over the core, one group at each port's credit, retry and quantizer registers, one in each port's selector and one more for reach
     - 19.1 um
   * - ``cru_top``
     - 62
     - 806, 2.98% of the top's 27,006
     - margins, channels, strip and top-logic slot, on VDD rows, first within reach of every register and gate
     - 75.3 um (a buffer), with every register and gate within 20 um

The top's groups stay out of the tiles' halos, the switched rectangle, the column gap's clock region and two rows around every isolation clamp. At the top 1,916 buffers and inverters lie over 20 um from a group, because reaching every top cell within 20 um would take more groups than the 3% share allows (specification, section Spare cells).

The lists ``cru_tile_spares.txt`` and ``cru_top_spares.txt`` in the hand-off folders give each cell's group, name, cell, kind, supply, place and tie nets, and each group's centre and bounding box. A metal-only fix finds a spare there or by query in the database (``spare_g*_nand2_*``, for example), takes the cell's inputs off the tie net by removing their vias and wires to it, wires the inputs and output to the nets of the fix, and routes only those nets. A spare cell that serves a fix should be renamed, so that the list and the floorplan check's ``spare/groups`` item no longer count it as free. To use the flop, move its ``CLK`` to the nearest leaf of the right clock tree and its ``SE`` and ``SI`` to the scan path if it must be scanned, and balance the leaf again.

Hand-off views
--------------

``make handoff`` writes every view of both levels from the final databases into each level's hand-off folder and checks them. ``make signoff`` rebuilds those databases from the RTL. The views are build outputs and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Tile, in ``build/spare/tile/handoff/``
     - Top, in ``build/spare/top/handoff/``
   * - GDS
     - ``cru_tile.gds``
     - ``cru_top.gds`` (tile merged)
   * - LEF abstract
     - ``cru_tile.lef``
     - ``cru_top.lef``
   * - Liberty, one corner a session
     - ``cru_tile_{SS,TT,FF}.lib``
     - ``cru_top_{SS,TT,FF}.lib``
   * - Netlist
     - ``cru_tile.v``
     - ``cru_top.v``
   * - SPEF
     - ``cru_tile_{SS,TT,FF}.spef``
     - ``cru_top_{SS,TT,FF}.spef``
   * - SDC of each mode, as the timer writes it after the flow
     - ``cru_tile_{func,shift}.sdc``
     - ``cru_top_{func,func_swoff,shift}.sdc``
   * - Source SDC
     - ``constraints/`` (copy of ``constraints/cru_tile/``)
     - ``constraints/`` (copy of ``constraints/cru_top/``)
   * - UPF
     - ``cru_tile.upf``
     - ``cru_top.upf``
   * - ATPG capture-mask list
     -
     - ``capture_mask.txt`` (section ATPG masking)
   * - Spare and tie cells
     - ``cru_tile_spares.txt``
     - ``cru_top_spares.txt``

The written SDC has every query resolved to the final netlist's objects. At the tile, ``func_swoff`` reads the functional constraints, so the tile has two modes. The top's written SDC holds the top's own exceptions only, and the tile's apply inside every tile copy from the tile's ``crossings.sdc``.

The Liberty views of both levels are written from the functional constraints without port drivers (``views.sdc``), because a driver in the view adds its delay to every arc and hides hold at the next level up. Each corner's view is written with that corner alone loaded and reads that corner's SPEF. A view leaves out the exceptions that name an end point, so the top's view checks ``core_rst_n`` and ``ring_rst_n`` against both clocks, setup and hold, which is tighter than their bounds in ``crossings.sdc``. The chip's own timing of the top must read those exceptions.

The top's abstract is the bounding box of the L-shaped die (290.520 x 509.220 um). M1 to M7 are blocked over the L alone, and the notch (130.734 x 254.610 um at the north-east corner) is free on every layer. The kit's technology LEF has no overlap layer, so the notch is carried by the obstructions alone, and the chip's placer must be allowed to place the allocator inside the top's bounding box there. Every signal pin sits on its edge and layer as in the DEF. VDD, VDD_SW and VSS are pins made of their M8 and M9 straps, with VDD_SW only over tiles 4 to 7. Rails, lower straps and vias are left out, because the chip joins the grid on M8 and M9 only.

``make handoff`` holds every view to these checks, and ``make handoff-cases`` shows that each check fails on a good view with one deliberate edit.

.. list-table::
   :header-rows: 1

   * - Check
     - Holds
     - Fails on
   * - ``scripts/check_abstract.py``
     - Each level's LEF read back against its DEF: the size equals the die, the obstructions on every layer up to the top signal layer cover the outline exactly and leave the notch free, none lies above, every signal pin is on the DEF's layer and place, and the supply pins lie on the supply layers only
     - The top's abstract without pin ``ack_nak[0]``, and with an obstruction inside the notch on M3
   * - ``scripts/check_timing_view.tcl``
     - Each of the six Liberty views reads in OpenSTA, every port but the clocks and those held by case analysis (``scan_en``, and ``scan_mode`` at the top) ends at least one arc, and the ports equal the abstract's signal pins
     - The top's SS view with the arcs of ``dec_valid[3]`` removed
   * - ``scripts/check_view_corners.py``
     - Each level's three Liberty views are in corner order: every output's fastest and slowest clock-to-output delay at zero slew and load, and each clock's tree path, is shorter at TT than at SS and at FF than at TT
     - The tile's SS view given as its FF view, the fault of a view written with several corners loaded
   * - ``scripts/capture_mask.py``
     - Every exception of both levels is read in some mode, its objects exist, and it reaches at least one capture point
     - ``tests/cases/capture_mask_unmatched.sdc``, whose two exceptions name no register and no path

In the clean-checkout run of release 1.1 (commit e12f38b, the design of e14218e), both abstracts passed with 1,090 tile pins and 6,717 top pins, and the top's supply pins held 96 VDD, 39 VDD_SW and 191 VSS straps. Every timing view passed: the tile's 1,090 ports with 1,087 timed (2,182 arc sets) and the top's 6,717 with 6,713 timed (13,437 arc sets) at each corner. The corner check, run afterwards on that build's views, found both levels in corner order, with these ranges over the outputs and clocks:

.. list-table::
   :header-rows: 1

   * - View
     - Clock to output, SS / TT / FF (ps)
     - Clock tree path, SS / TT / FF (ps)
   * - ``cru_tile``, 277 outputs
     - 157 to 308 / 109 to 219 / 82 to 168
     - 41 to 158 / 31 to 122 / 26 to 102
   * - ``cru_top``, 1,910 outputs
     - 394 to 779 / 290 to 575 / 229 to 464
     - 234 to 429 / 182 to 320 / 152 to 264

The top's views are written from constraints without port drivers, and its layout's last hold repair at FF is made on those constraints, so that a port driven harder than the specification's BUFx4 keeps hold: the session that wrote the FF view found +5.7 ps of hold at worst.

Constraints
-----------

Each level has one SDC per mode. ``func_swoff`` at the top holds the clamp, fence and bypass registers at 1 and the switched group's clock enables at 0 by case analysis on the sequencer's flop outputs. In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.

The only timing exceptions are the crossings between the two unrelated clocks and the paths to and from the board's asynchronous power handshake. Each is a ``set_max_delay -ignore_clock_latency`` bound with a ``set_false_path -hold`` on the same paths, and each has its reason above it in its level's ``crossings.sdc``.

.. list-table::
   :header-rows: 1

   * - Level
     - Paths
     - Bound
     - Reason
   * - tile
     - Ring node's request and held command fields into ``core_clk``
     - 1.0 ns
     - The fields are held from before the request rises until the acknowledge returns, and the core side takes them two synchronizer stages after the request.
   * - tile
     - Configuration acknowledge, read data and error into ``ring_clk``
     - 1.0 ns
     - Held from the acknowledge until the request falls, and taken two synchronizer stages after the acknowledge.
   * - top
     - Ring master's request, held access fields and bypass state into ``core_clk``
     - 1.0 ns
     - As in the tile. The request and the bypass state enter only through synchronizers.
   * - top
     - ``ring_rst_n`` into the sequencer's reset synchronizer
     - one core period after the port's input delay and the mean ``ring_clk`` arrival
     - The sequencer sees the ring reset only through its synchronizer. The bound counts from the port's own input delay, so it also holds in ``shift``, where the tester's delay is 3 ns.
   * - top
     - Sequencer's acknowledge, bypass request and force (its clamp enable), the group's ring clock enable and ring release into the first stages of their ``ring_clk`` synchronizers
     - 1.0 ns
     - These signals enter ``ring_clk`` only through the synchronizers.
   * - top
     - Sequencer's read data and error into the ring master's response registers
     - 1.0 ns
     - Held from the acknowledge until the request falls, and taken after the acknowledge has passed its synchronizer.
   * - top
     - Clamp enable into the scan inputs of tiles 5 to 7 and ``scan_out[17]``, through the scan clamps of the switched ring chain
     - 1.0 ns
     - The chain shifts only in ``shift``, where ``scan_mode`` holds the clamps open, and in the functional modes ``scan_en`` leaves these inputs unselected.
   * - top
     - ``pwr_sw_good`` into its synchronizer, and the sequencer to ``pwr_sw_req``
     - 1.0 ns
     - The board's power handshake has no clock. Hold is not checked at an asynchronous input or an unclocked output.

The clamp and fence enables and the switched group's core reset are ordinary ``core_clk`` paths, because they switch while the group's outputs are live. The group's ring clamps take their enable from a copy of the ring master's bypass register, so they are ordinary ``ring_clk`` paths.

ATPG masking
------------

The two clocks are asynchronous, and every path between them, or from and to an asynchronous port, is one of the exceptions under Constraints. Those paths are held to a bound of one core period without a hold check and are never timed against a capture edge. An at-speed pattern that captures such a path can fail at a supply where the chip works, which sets a false Vmin (*Debugging and Preventing Abnormally High Vmin during Logic Scan Test Bring-up*, section 3.6). The remedy there is to mask the capture flops of those paths before the patterns reach the tester (section 4.1). A capture flop left out of the mask brings the failure back (section 6.2), so we generate the list from the constraints and the final netlists rather than by hand.

The capture rule for at-speed patterns (launch off capture) is:

- Each capture pulses one clock, ``core_clk`` or ``ring_clk``, and the other stays off. No crossing path is then launched and captured at speed, and no mask is needed.
- Where a pattern pulses both clocks in one capture, every capture register in ``capture_mask.txt`` is masked in that pattern.
- Primary inputs are held and outputs are not strobed during an at-speed capture, so the paths from ``pwr_sw_good`` and the two resets and the path to ``pwr_sw_req`` are never tested at speed. Their capture points are in the list too, for a tester that does otherwise. The synchronizers' first stages among them are not scanned.

``make handoff`` writes the list with ``scripts/capture_mask.py``. The timer reads both final netlists with the tile's netlist in all eight copies, the top's SDC of each mode, and the tile's ``crossings.sdc`` inside each copy. For every ``set_max_delay``, ``set_false_path``, ``set_min_delay`` and ``set_multicycle_path`` it lists the endpoint of every path that the exception names. Each line of the list gives the hierarchical instance at the top (or the port), its cell, the exceptions it comes from as file and line, and the modes in which the path exists. The script fails, and writes no list, when an exception's objects do not exist, when it reaches no path in any mode, when an exception command in either level's constraints is never read, or when the timer warns while it reads the constraints.

Each ``set_max_delay`` and its ``set_false_path -hold`` name the same paths, so the table counts each pair once. The figures are from ``make handoff`` on the clean-checkout build of release 1.4 (commit 36e3247).

.. list-table::
   :header-rows: 1

   * - Exceptions
     - Paths
     - Capture points
   * - tile ``crossings.sdc`` lines 7 and 8, in each of the 8 copies
     - ring node's request and held command fields into ``core_clk``
     - 5,568 registers (696 a copy: the configuration registers and the request synchronizer)
   * - tile ``crossings.sdc`` lines 15 and 16, in each copy
     - configuration side's acknowledge, read data and error into ``ring_clk``
     - 272 registers (34 a copy)
   * - top ``crossings.sdc`` lines 4 and 5
     - ``pwr_sw_good`` into its synchronizer
     - 1 register
   * - top ``crossings.sdc`` lines 9 and 10
     - sequencer to ``pwr_sw_req``
     - 1 port
   * - top ``crossings.sdc`` lines 26 and 27
     - ring master's request, held fields and bypass state into ``core_clk``
     - 69 registers
   * - top ``crossings.sdc`` lines 28 and 29
     - ``ring_rst_n`` into ``core_clk``
     - 1 register
   * - top ``crossings.sdc`` lines 37 and 38
     - sequencer's acknowledge, bypass request and force, clock enable and release into the first stages of their ``ring_clk`` synchronizers
     - 5 registers
   * - top ``crossings.sdc`` lines 45 and 46
     - sequencer's read data and error into the ring master's response registers
     - 33 registers
   * - top ``crossings.sdc`` lines 55 and 56
     - the group's scan clamp enable through the scan inputs of tiles 5 to 7
     - 3 registers (the first flop of the switched ring chain in each tile)
   * - top ``crossings.sdc`` lines 57 and 58
     - the group's scan clamp enable to ``scan_out[17]``
     - 1 port

Some registers are reached by more than one exception, so the list holds 5,949 registers and 2 ports in all. Of the registers, 2,922 are reached in ``func`` alone: those of tiles 4 to 7. The group's ring clamps switch on ``ring_clk``, so no exception reaches the ring master's receive registers. ``func_swoff`` stops the group's clocks and holds its clamps, and in ``shift`` the timer leaves the registers behind the group's clock gates unclocked, because their test enable is held at 1.

Scan
----

The top has 18 chains, each within one power domain and one clock, with its own ``scan_in`` and ``scan_out``. Every core chain of a tile is a top chain of its own, the top's core flops are shared out over the ends of the always-on core chains, and the ring chains run through tiles 0 to 3 with the top's ring flops and through tiles 4 to 7. Synchronizer stages are not scanned. Flops have an inverting scan output, so each chain inverts at every flop. Shift runs both clocks at 100 MHz with ``scan_en`` and ``scan_mode`` at 1, and the longest load takes 16.1 us. ``make scan-sim`` traces every chain in the final netlists and shifts 0011 and a walking one through it. The lengths below are the traced ones of the signed-off build.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Clock
     - Contents
     - Length
     - Ports
   * - 0 to 7
     - ``PD_AON``
     - ``core_clk``
     - Chain ``2t + c`` is core chain ``c`` of tile ``t`` (tiles 0 to 3), then 116 or 117 of the top's core flops
     - 1,612 to 1,614
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8
     - ``PD_AON``
     - ``ring_clk``
     - Ring chains of tiles 0 to 3, then the top's ring flops
     - 405
     - ``scan_in[8]``, ``scan_out[8]``
   * - 9 to 16
     - ``PD_SW``
     - ``core_clk``
     - Chain ``2t + c + 1`` is core chain ``c`` of tile ``t`` (tiles 4 to 7), through its clamp
     - 1,496 and 1,497
     - ``scan_in[16:9]``, ``scan_out[16:9]``
   * - 17
     - ``PD_SW``
     - ``ring_clk``
     - Ring chains of tiles 4 to 7, through the clamps
     - 264
     - ``scan_in[17]``, ``scan_out[17]``

Clocks and resets
-----------------

Port budgets count from the mean clock arrival at the top's registers, as in the specification. The top's tree lines the tiles' registers up with its own: each tile clock pin and each leaf group of top registers gets delay buffers until every group's arrival at SS, a tile's counted to its registers through the tile view's ``max_clock_tree_path``, is within about 10 ps of the latest, and the ECO at SS delays any tile that lands more than 10 ps early on the extracted wires. The ECO also delays a tile by a BUFx2 at its clock pin while the port links into it keep less than 42 ps of setup through its view, because the view reads those links about 20 ps more favourably than timing through the tile's cells; this clocks tiles 5, 6 and 7 one buffer later than the other tiles. The chip's clock tree must allow for these arrivals at the ports. The figures are from the top's sign-off run in the clean-checkout run of release 1.4 (``runs/release-1.4.rst``, commit 36e3247).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the port registers
     - Port skew (latest or earliest register from the mean)
   * - ``core_clk``
     - SS
     - 357 ps
     - 19 ps
   * - ``core_clk``
     - TT
     - 272 ps
     - 16 ps
   * - ``core_clk``
     - FF
     - 224 ps
     - 14 ps
   * - ``ring_clk``
     - SS
     - 274 ps
     - 25 ps
   * - ``ring_clk``
     - TT
     - 207 ps
     - 21 ps
   * - ``ring_clk``
     - FF
     - 168 ps
     - 19 ps

The skew over all the top's clock pins is 36 ps at SS and the worst clock slew 30 ps at TT. Inside the tile the registers are clocked 156 ps (SS), 117 ps (TT) and 95 ps (FF) after its ``core_clk`` pin on average.

Both resets are synchronous and timed as ordinary inputs. A joint power-on reset must hold ``core_rst_n`` and ``ring_rst_n`` low together for at least 3 ``ring_clk`` cycles and at least 4 ``core_clk`` cycles, and a reset of one domain alone must start at least 4 core cycles after the other domain's reset ends (interface specification, section Resets of one domain alone).

Power
-----

VDD feeds the top and tiles 0 to 3, VDD_SW feeds tiles 4 to 7, and VSS is shared. Both supplies are 0.63 V at SS. The board's regulator switches VDD_SW, so the design contains no switch cell. The tile's supply pins are on M6. The top adds M7 straps over the tiles and an M8 and M9 mesh under bumps on a 50 um array, with VDD_SW bumps only over tiles 4 to 7.

Domains and UPF
~~~~~~~~~~~~~~~

Each level has a UPF in ``upf/``. The tile is one domain, and its VDD pin is tied to VDD or VDD_SW by the top.

.. list-table::
   :header-rows: 1

   * - Domain
     - UPF
     - Primary supply
     - Contents
   * - ``PD_TILE``
     - ``upf/cru_tile.upf``
     - VDD, VSS
     - The whole tile
   * - ``PD_AON``
     - ``upf/cru_top.upf``
     - VDD, VSS
     - The top's own logic, the clamps, and tiles 0 to 3
   * - ``PD_SW``
     - ``upf/cru_top.upf``
     - VDD_SW, VSS
     - Tiles 4 to 7 (``u_tile4`` to ``u_tile7``)

The top's power state table has two states: ``all_on`` and ``switched_off`` (VDD_SW off). Both domains run at the same voltage, so no level shifter is needed, and no state is retained.

The clamps are ordinary AND and OR gates written in the RTL (instances of ``iso_clamp_low`` and ``iso_clamp_high`` in ``cru_top``), placed in always-on rows. The UPF states them as isolation in the parent, supplied by VDD and VSS, so that an implementation tool adds no isolation cell of its own. Every isolation signal is an output of ``u_power_sequencer`` and is active high. The fence outputs are asserted in every state in which the clamps are, and also while the group drains before power-down and while it starts after power-up.

.. list-table::
   :header-rows: 1

   * - Strategy
     - Outputs of tiles 4 to 7
     - Clamped to
     - Isolation signal
   * - ``iso_links_west``, ``iso_links_east``
     - ``link_vc_avail``, ``link_tx_allow``, ``link_replay_valid``, ``link_replay_seq``
     - 0
     - ``clamp_west``, ``clamp_east``
   * - ``iso_ready_west``, ``iso_ready_east``
     - ``req_ready``
     - 0
     - ``fence_west``, ``fence_east``
   * - ``iso_channel``
     - ``dec_valid``, ``dec_port``, ``dec_cand``, ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``, ``scan_out``
     - 0
     - ``clamp_channel``
   * - ``iso_congestion``
     - ``cong_out``
     - 1 (congestion 7)
     - ``fence_channel``

Inputs of a switched tile need no isolation, because the gates that receive them have no supply while it is off. Each output of tiles 4 to 7 runs as a bare wire to its clamp, which sits just outside the tile across the edge from its pin, because a buffer ahead of the clamp would have a floating input with VDD_SW off. The floorplan check's ``clamped`` item holds the layout to that.

Sequencing
~~~~~~~~~~

The sequencer steps the group through power-up and power-down on ``core_clk`` (interface specification, section Switched group and power sequencing):

- Power-up starts when software sets ``group_on``. The sequencer raises ``pwr_sw_req`` and waits for the synchronized ``pwr_sw_good`` and then ``SETTLE`` cycles (1,024 at reset). It runs the group's clocks for 32 cycles with the resets held, releases the clamps, and releases the resets for 16 cycles before the ring master leaves bypass between packets. Software then writes the limits, clears ``STATUS`` and sets the port enables.
- Power-down starts when software clears ``group_on``. The fence holds for ``DRAIN`` cycles (64 at reset, at least 8), the ring master enters bypass, resets and clamps are asserted for 4 cycles, the clocks stop for 4 cycles, and ``pwr_sw_req`` falls.

The board turns VDD_SW on after ``pwr_sw_req`` rises and raises ``pwr_sw_good`` once the rail is in range. It may turn VDD_SW off once ``pwr_sw_req`` has fallen, when the group is clamped, in reset and without clocks, and it must then drop ``pwr_sw_good`` and hold it low until the request rises again. The request stays low for at least 16 core cycles and until the sequencer has seen power good low (interface specification, Switched group and power sequencing). While ``scan_mode`` is 1 the request is held at 1 and the clamps are released.

If ``pwr_sw_good`` falls in any state from ``SETTLE`` to ``BYPASS``, the clamps, the fence and the forced ring bypass assert at most 4 core cycles later, the ring clamps at most 4 ``ring_clk`` cycles after those, and ``lost`` is set. The board must keep VDD_SW in range for at least 100 ns after such a fall, so that the clamps hold every output before the group's outputs fail. The specification derives the 4.5 ns and 20.5 ns that this takes at the rated clocks in section Loss of VDD_SW without a request.

IR drop
~~~~~~~

The specification's limit is a static drop of 3% on each rail at 1.25 times full-load power, and VDD must also meet it with VDD_SW off. Sign-off solves each level's grid at full load, with the tile's grid hanging from the top's, so the two drops add. Static drop is linear in the load current, so ``make spare-ir-budget`` (``make ir-budget`` for release 1.1) sums the levels and multiplies the sum by 1.25. For VDD_SW the tile's VDD drop is added, because tiles 4 to 7 are the same tile on VDD_SW. VDD with VDD_SW off comes from the top's own solve (``make top-ir-switched-off``), in which tiles 4 to 7 and the clock tree behind the group's clock gates draw nothing.

The figures below are release 1.4's, from the spare levels' sign-off runs in the clean-checkout run of commit 36e3247 (``runs/release-1.4.rst``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile (%)
     - Top (%)
     - Sum (%)
     - At 1.25 x full load (%)
     - Limit (%)
     - Result
   * - VDD
     - 0.376
     - 1.674
     - 2.050
     - 2.562
     - 3.0
     - met
   * - VDD_SW
     - 0.376
     - 1.458
     - 1.834
     - 2.292
     - 3.0
     - met
   * - VDD with VDD_SW off
     - 0.376
     - 1.621
     - 1.997
     - 2.496
     - 3.0
     - met
   * - VSS
     - 0.406
     - 1.116
     - 1.522
     - 1.902
     - 3.0
     - met

Maps of each rail at 1.25 times full load are in ``doc/`` (``make spare-ir-pictures``), each with its worst point marked and the run that made it in its title. Each map is the full-load solve's drop times 1.25. In the top's maps every tile is drawn at the drop of its supply node, and the drop inside the tile, shown in the tile's own maps, adds to it.

.. list-table::
   :header-rows: 1

   * - Map
     - Rail
     - Worst point at 1.25 x full load
   * - ``ir_top_vdd.png``
     - VDD at the top
     - 13.18 mV (2.09%) at a port buffer on the west edge near (0.8, 12.7) um
   * - ``ir_top_vdd_sw.png``
     - VDD_SW at the top
     - 11.48 mV (1.82%) at the supply pins of tile 4
   * - ``ir_top_vss.png``
     - VSS at the top
     - 8.79 mV (1.40%) at the supply pins of tile 0
   * - ``ir_top_vdd_sw_off.png``
     - VDD at the top with VDD_SW off
     - 12.76 mV (2.03%) at a port buffer on the west edge near (0.9, 29.4) um
   * - ``ir_tile_vdd.png``, ``ir_tile_vss.png``
     - VDD and VSS in the tile
     - 2.96 mV (0.47%) at a clock buffer and 3.19 mV (0.51%) at the north edge near (21, 69) um

Known limits of this release
----------------------------

Both spare levels of release 1.4 give SIGNOFF PASS in all three modes, recorded and in the release run, and the project's own flat timing across the hierarchy passes in every mode at SS and FF, with +19.0 ps of setup at SS in ``func`` at worst. Flat timing counts the input delays from the mean arrival of all of the die's registers, the tiles' included, while sign-off leaves the tiles out; a chip that budgets the ports against a different set of registers should time them again. Hold on the port links at FF is +11.8 ps (``func``) and +15.3 ps (``func_swoff``) at worst in flat timing, and the top's worst hold in sign-off is +9.5 ps at FF. The port links and scan inputs of tiles 4 to 7 and the reset into the top's decision register are the paths that moved most between layouts of the top. The top's timing views check both resets against both clocks, tighter than their crossing bounds, and the top's LEF carries the notch only as the absence of obstructions. At the top 1,916 buffers and inverters lie more than 20 um from a spare group (section Spare cells). The other open items are listed in the README.
