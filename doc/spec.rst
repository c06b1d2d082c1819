Credit, retry and congestion unit: specification
================================================

The unit keeps link credits and link-level retry state for the 64 ports of the switch, turns them into a 3-bit congestion value per port, shares the 64 values across the die, and picks an output for every head flit. We build it as one hardened tile (``cru_tile``) that is placed eight times inside a top (``cru_top``) holding the shared logic. Tile k serves ports 8k to 8k+7. The top and tiles 0 to 3 are on VDD. Tiles 4 to 7 are on VDD_SW, which the board turns off for the 32-port product and in standby.

Ports, registers and the cycle rules that a testbench checks are given in *Interface of the credit, retry and congestion unit*, which is binding, and this document does not repeat them.

This document describes release 1.4. Release 1.2 changed one rule of release 1.1, so that a port with an error flag set reports congestion 7 as a disabled port does. The change is made as an ECO on the layout of release 1.1 and adds no register, port or flop, so the pins, both outlines and the scan chains below are those of release 1.1. Release 1.3 keeps the function and the netlist's logic of release 1.2 and adds spare cells to both levels' layouts for metal-only fixes (section Spare cells). Release 1.4 keeps release 1.3's tile. Its top holds the power handshake with the board, clamps the group's ring outputs on ``ring_clk`` and lengthens ``CLOCK`` (section Power sequencing), and is laid out again with the same flow.

Tile
----

A tile holds eight copies of the per-port units and one copy of the rest.

.. list-table::
   :header-rows: 1

   * - Unit
     - Per
     - Function
   * - ``port_credit``
     - port
     - Eight 7-bit counts of outstanding flits, one per VC. Available credit is the programmed limit minus the count, less one launch that may still be in flight.
   * - ``retry_tracker``
     - port
     - ``next_seq`` and ``oldest``, the ACK and NAK window checks, the one-cycle replay request and ``link_tx_allow``.
   * - ``congestion_quantizer``
     - port
     - Weighted deficit plus replay occupancy against six thresholds, registered as 0 to 6. The value 7 marks an unavailable port. A ``live`` register chooses between the two. It follows the port's enable and, from release 1.2, is 0 while any of the port's three ``STATUS`` error flags is set.
   * - ``congestion_table``
     - tile
     - The 64 broadcast values, registered at the tile edge.
   * - ``route_selector``
     - port
     - S0 takes the request, S1 reads the table for each candidate through a 64:1 select, S2 drops candidates at 7, adds the hop bias, takes the minimum and registers the decision.
   * - ``ring_node``, ``tile_config``
     - tile
     - Ring node on ``ring_clk`` and the tile registers on ``core_clk``, joined by a request and acknowledge handshake with the data held.

The number of candidates per request (``CANDIDATES``) moves the tile's size most. It is set from 3 to 6 after the first synthesis, to bring the tile nearest 26,000 cells at the same throughput. The first synthesis gave 18,833, 20,668, 22,489 and 24,431 cells for 3 to 6 candidates, so ``CANDIDATES`` is 6.

Data flows from the port links through the quantizers to ``cong_out``, and from ``req_*`` through the three selector stages to ``dec_*``. Each port takes one request, one credit return and one launch every cycle, with no stall.

Latency budgets
~~~~~~~~~~~~~~~

Both latencies are counted in core cycles to the allocator's sampling edge, the same way in this document and in both testbenches.

.. list-table::
   :header-rows: 1

   * - Path
     - Edges
     - Cycles
     - Limit
   * - Request
     - accepted N, S1 N+1, tile decision register N+2, top decision register N+3, allocator N+4
     - 4
     - 4
   * - Congestion
     - ``cong_out`` M, collect register M+1, tile table M+2, S1 M+3, tile decision register M+4, top decision register M+5, allocator M+6
     - 6
     - 6

Each path had one spare stage, and the top's decision register uses both, because the decisions of the far tiles cannot reach the notch edges within the port budget (section Port budgets). Both paths are now at their limits, so no stage can be added to either. At the tile's own ports a decision is registered at N+2, and the tile testbench counts 3 cycles to the edge after it.

From release 1.2 an error flag also travels the congestion path. It passes the ``live`` register as the enable does, so a flag set at edge F shows on ``cong_out`` two edges later, is in every table at F+4 and reaches the allocator at F+8. That is six cycles after ``cong_out`` shows it, within the congestion budget, so routes in every tile leave an error port within the budget and return by the same path after the clear.

The testbenches report the latencies as ``decision_latency_cycles`` and ``congestion_latency_cycles`` from the sustained workload, together with ``decisions_per_port_cycle`` and ``credit_updates_per_port_cycle``.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``congestion_collect``
     - Registers the 64 values after the clamps of tiles 4 to 7 and drives every tile's ``cong_in`` through buffer trees. It sits at the neck of the L, about 360 um from the farthest tile, so it needs no broadcast register stage.
   * - ``decision_register``
     - Registers ``dec_valid``, ``dec_port`` and ``dec_cand`` of all 64 ports after the clamps of tiles 4 to 7 and drives the decision outputs. It takes every cycle's values, clamped ones included, and is reset by ``core_rst_n`` to 0.
   * - ``power_sequencer``
     - Regulator handshake, clamp enable, fence, the group's resets and clock enables, and the top registers. Core domain, with the power-good input synchronized.
   * - isolation clamps
     - ``iso_clamp_low`` and ``iso_clamp_high`` (AND and OR gates) on every output of tiles 4 to 7, in always-on rows beside each tile's pin edge.
   * - ``ring_master``
     - Host port, access to the top registers through a handshake with the sequencer, and one bypass around tiles 4 to 7 as a group, switched between packets.
   * - clock gates
     - One ``clock_gate`` each for ``core_clk`` and ``ring_clk`` of the switched group, with ``scan_en`` as test enable.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 ps (shift 120 ps)
     - 8 ps
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``core_clk``
     - 10 ns
     - 120 ps
     - 8 ps

Both resets are synchronous to their own clocks, active low, and timed as ordinary inputs. Setup is signed off at SS 0.63 V 100 C and hold at SS and FF, with 5% on-chip variation.

Every level is signed off in three modes. The case analysis of each mode is set in the constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - 1.0 ns and 4.0 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``func_swoff``
     - 1.0 ns and 4.0 ns
     - As ``func``. At the top the sequencer's clamp enable, fence and ring bypass are held at 1 and both clock enables of the switched group at 0. A tile that stays on sees no change, so the tile reads the ``func`` constraints.
   * - ``shift``
     - both 10 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1, which releases the group's clamps and resets and enables its clocks

Port budgets
~~~~~~~~~~~~

The top's budgets are set by the switch around the unit. The top spends much of each cycle on wire: decisions of tile 5 travel about 300 um to the notch's west edge, port links of tiles 6 and 7 run along the east margin to the south edge, the switched tiles' outputs pass a clamp, and the resets fan out from the notch's inner corner to all eight tiles. We therefore split each budget unevenly. A tile output leaves a register beside its pin and must reach the pin within 200 ps of the clock, so the tile's output budget is 800 ps and the top keeps 300 ps of its own 500 ps. A tile input keeps the top's budget plus 100 ps for the run from the top pin, except the reset, which gets 250 ps. The top's flat timing checks the split on the routed design. Port budgets count from the mean clock arrival at the registers, so the top's clock tree lines the tiles' registers up with its own: delay buffers go in front of each tile clock pin and each leaf group of top registers until every group lies within about 10 ps of the latest at SS, a tile counted to its registers through its view's clock tree path (about 170 ps for ``core_clk``). The balance works on placement estimates, so the ECO at SS measures each tile again on the extracted wires and delays any tile whose registers land more than 10 ps before the mean arrival. Tiles that land late are left as they are, and the port links on the west edge, whose wires are only about 12 um long, each take a fixed BUFx2 behind their port buffer so that their hold at FF does not rest on how late tiles 0 to 3 land.

Decisions do not fit this split. In the top flow's run through clock tree synthesis, a decision of tile 5 (``u_tile5`` to ``dec_cand[138]``) left the tile about 234 ps after the mean clock arrival and took 409 ps over about 300 um of buffered wire to the notch edge, where the split leaves about 250 ps (slack -159.4 ps at SS). Decisions therefore pass the top's decision register. The run from a tile to that register is a whole core cycle inside the top, and the top's 500 ps output budget applies from the register to the notch pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top
     - Tile
     - Left inside the tile
   * - ``req_*`` inputs
     - input 400 ps
     - input 500 ps
     - 470 ps
   * - ``cred_*``, ``tx_*``, ``ack_*``
     - input 450 ps
     - input 550 ps
     - 420 ps
   * - ``core_rst_n``
     - input 400 ps
     - input 650 ps
     - 320 ps
   * - ``req_ready``, ``link_*``, ``dec_*``
     - output 500 ps
     - output 800 ps
     - 170 ps
   * - ``ring_cmd_*``, ``ring_rsp_*``, tile ``ring_in_*``, ``ring_out_*``
     - 1.6 ns each way
     - 1.7 ns each way
     - 2.18 ns
   * - tile ``cong_out``
     - none (internal)
     - output 700 ps
     - 270 ps
   * - tile ``cong_in``
     - none (internal)
     - input 500 ps
     - 470 ps

The time left inside is the period less the budget and the setup uncertainty. The congestion ports face the top's own registers. ``cong_out`` leaves a quantizer register and has 700 ps to pass its clamp and reach the collect register, and the collect register drives every ``cong_in`` across up to 360 um within 500 ps of its clock edge. On the routed tile, decisions leave 148 ps, port links 132 ps and congestion 197 ps after the mean clock arrival at SS.

Timing exceptions
~~~~~~~~~~~~~~~~~

Exceptions are limited to crossings between ``ring_clk`` and ``core_clk`` and the sequencer's static enables. Every crossing is bounded to one core period (1.0 ns, ignoring clock latency) with hold unchecked, instead of being timed between unrelated clocks.

.. list-table::
   :header-rows: 1

   * - Path
     - Level
     - Reason
   * - Ring node's held command fields and request into ``core_clk``
     - tile
     - The fields are held from before the request rises until the acknowledge returns, and the core side takes them two synchronizer stages after the request.
   * - Configuration acknowledge, read data and error into ``ring_clk``
     - tile
     - Held from the acknowledge until the request falls, and taken two synchronizer stages after the acknowledge.
   * - Ring master's held access fields, request, bypass state and ``ring_rst_n`` into ``core_clk``
     - top
     - As in the tile. The request, bypass state and reset enter only through synchronizers.
   * - Sequencer's acknowledge, bypass request and force (its clamp enable), and the group's ring clock enable and ring release into the first stages of their ``ring_clk`` synchronizers
     - top
     - These signals enter ``ring_clk`` only through the synchronizers.
   * - Sequencer's read data and error into the ring master's response registers
     - top
     - Held from the acknowledge until the request falls, and taken after the acknowledge has passed its synchronizer.
   * - Clamp enable into the scan inputs of tiles 5 to 7 and ``scan_out[17]``, through the scan clamps of the switched ring chain
     - top
     - The chain shifts only in ``shift``, where ``scan_mode`` holds the clamps open, and in the functional modes ``scan_en`` leaves these inputs unselected.
   * - ``pwr_sw_good`` into its synchronizer, and ``pwr_sw_req``
     - top
     - Static enables of the board regulator, without a clock.

The clamp enable into the clamps, the fence and the group's core reset are not exceptions. They switch while the group's outputs are live, so they are ordinary ``core_clk`` paths in ``func``. Each reset input is timed as an ordinary input of its own clock.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is a landscape rectangle of 1.5:1 on M1 to M6. The utilization target of 52% is the routed figure (cells and taps over the core, without fill and decap). Scan, repair and the clock tree add 8 to 24% to the synthesized area, so we size the outline from the first trial route. The table gives the outline from the current estimate of 3,100 um² of synthesized cells.

.. list-table::
   :header-rows: 1

   * - Growth after synthesis
     - Routed cell area
     - Core at 52%
     - Outline
   * - 0%
     - 3,100 um²
     - 5,962 um²
     - 95 x 63 um
   * - 8%
     - 3,348 um²
     - 6,438 um²
     - 98 x 66 um
   * - 16%
     - 3,596 um²
     - 6,915 um²
     - 102 x 68 um
   * - 24%
     - 3,844 um²
     - 7,392 um²
     - 105 x 70 um

With six candidates the synthesized area is 3,206 um² (24,035 cells at the flow's fixed 8 threads). The outline script allows 13% for scan, repair and the clock tree, which gives 108.97 x 72.63 um, and the routed tile fills 51.2% of its core (the closing sign-off run, ``runs/closure.rst``). The first routed tile, at 3,226 um² synthesized, was 109.35 x 72.90 um at 52.1%. The estimates below are kept to show how the sizes scale.

Pins
~~~~

Port-link pins are on the west edge in port order. Decisions, congestion, broadcast, ring, scan, clocks, resets and ``tile_id`` are on the north edge. We count a slot as every second routing track of the edge's pin layers, to leave the neighbours for pin access. The west edge uses the horizontal layers M4 and M6 and the north edge the vertical layer M5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Slots on the built 108.97 x 72.63 um tile
     - Use
   * - West
     - M4, M6
     - 744 (93 a port)
     - 1,320
     - 56%
   * - North
     - M5
     - 346
     - 1,135
     - 30%

The north edge carries 80 decision pins, 24 ``cong_out``, 192 ``cong_in``, 36 ring, 7 scan, 4 clock and reset, and 3 ``tile_id``. Inside, data flows from the west band (credit, retry, quantizer and request registers) through the selectors and the table to the decision registers along the north edge.

Die and tile slots
~~~~~~~~~~~~~~~~~~

The top places tiles in slots of one tile plus a 10 um channel, in two columns of up to six rows. Channels are 10 um, under the 12 um limit.

::

   row  column 0                  column 1
    5   tile 0  AON  ports 0-7
    4   tile 1  AON  ports 8-15    notch (allocator)
    3   tile 2  AON  ports 16-23
   --------------------------------------------------- notch south edge
    2   tile 3  AON  ports 24-31   top logic
    1   tile 4  SW   ports 32-39   tile 7  SW (mirrored)  ports 56-63
    0   tile 5  SW   ports 40-47   tile 6  SW (mirrored)  ports 48-55

.. list-table::
   :header-rows: 1

   * - Figure
     - 95 x 63 um tile
     - 102 x 68 um tile
     - Built, 108.97 x 72.63 um tile
   * - Margins (west, south, east, north)
     - 5, 5, 35, 10 um
     - 5, 5, 35, 10 um
     - 12.0, 5.2, 49.0, 10.2 um
   * - Die width: west margin + 2 tiles + channel + east margin
     - 240 um
     - 254 um
     - 290.5 um
   * - Die height: 5 + 6 tiles + 5 channels + 10
     - 443 um
     - 473 um
     - 509.2 um
   * - Notch (45% of the width, 50% of the height)
     - 108 x 221 um
     - 114 x 237 um
     - 130.7 x 254.6 um (45.00%, 50.00%)
   * - West leg: column 0 and a strip along the notch
     - 132 um (strip 32 um)
     - 140 um (strip 33 um)
     - 159.8 um (strip 38.8 um)
   * - Notch south edge, in the channel between rows 2 and 3
     - y = 221 um (channel 214 to 224)
     - y = 237 um (channel 229 to 239)
     - y = 254.6 um

Column 0 sends its port links straight out of the west edge. Tiles 6 and 7 are mirrored so that their port links face the east margin, which carries their wires to the south edge. At 4 candidates that is 1,200 wires on 2,248 vertical tracks of M3, M5 and M7 in a 35 um margin, 53% used. With 6 candidates it is 1,488 wires, which filled 70% of the 35 um margin and left routing errors at the south pin block in a trial route, so the east margin is 49 um. Channels came out at 11.5 um between the columns and 11.6 um between rows, under the 12 um limit. Decisions of column 0 leave the north edges into the row channels and reach the notch's west edge, with M7 over column 0 as the vertical route. Tiles 6 and 7 send their decisions north through the top-logic slot to the notch's south edge. The broadcast trunk runs on M7 over column 0. Each broadcast bit's loads in column 0 hang from a buffer of their own just east of the column, placed in the four channels above the switched rectangle in turn, because trees built by placement alone ran every bit's branch for tiles 4 to 7 through the channel above tile 4 and overflowed it. The ring master sits at the north end of the strip, next to the ring pins. Its placement region leaves the strip's west side, as wide as the north margin, to other cells, so that the cells of the north margin's exit are not pushed into the margin.

The switched group is one rectangle (rows 0 and 1 of both columns), so VDD_SW straps and bumps cover only those tiles. Every top row is on VDD, and no top cell is placed inside the rectangle (the channel between rows 0 and 1 is blocked). The clamps for decisions, congestion, ring and scan outputs sit in the channel between rows 1 and 2, where the die narrows, reached over tiles 4 and 7 on M7 from tiles 5 and 6. The clamps for port-link outputs sit in the west margin (tiles 4 and 5) and the east margin (tiles 6 and 7). Every clamp stands just outside its tile, across the edge from its pin, and the wire from the pin to it carries no buffer, because a buffer there would sit on VDD with a floating input while VDD_SW is off.

The west margin is 12 um rather than the plan's 5 um. Every port that switches needs a buffer beside its pin, and column 0 brings 4,464 port links to the west edge, 10.2 per um. Their buffers and the hold buffers of the links into the tiles filled a 5 um margin and overflowed global routing there.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fix found after the base layers are made needs new metal and via masks only. The spares are added to each level's routed database by a script that moves no other cell (``eco/spare.tcl``).

A group holds 11 spare cells and the two tie cells that hold their inputs. The gates are the kit's smallest of their kind, which the flow's libraries hold but bar from synthesis and repair, because a group then fits the tile's utilization target of 52% and more groups find a free run of their width. A fix that has to drive a long net takes the buffer. The flop is the design's own scan flop. Every cell is RVT except the XOR, whose RVT views disagree between the SS and FF corners (the top bars that cell for the same reason).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied
   * - Inverter
     - ``INVxp33_ASAP7_75t_R``
     - 2
     - low
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
   * - 2-input NAND
     - ``NAND2xp33_ASAP7_75t_R``
     - 2
     - high
   * - 2-input NOR
     - ``NOR2xp33_ASAP7_75t_R``
     - 2
     - low
   * - 2x2 AND-OR-invert
     - ``AOI22xp33_ASAP7_75t_R``
     - 1
     - low
   * - 2x2 OR-AND-invert
     - ``OAI22xp33_ASAP7_75t_R``
     - 1
     - high
   * - 2-input XOR
     - ``XOR2xp5_ASAP7_75t_L``
     - 1
     - low
   * - Scan flop, as the design's registers
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - low, ``CLK`` included
   * - Tie high and tie low
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     -

The tie-high cell holds the 8 NAND and OAI inputs and the tie-low cell the other 17, so every output is static. Outputs are left open. The flop's clock is tied low as well, so it draws no clock power and stays off the scan chains with its scan enable and scan input tied low. Sign-off reads it as a constant register, not an unclocked one. A trial that clocked each spare flop from the nearest leaf of ``core_clk`` instead added sinks to the trees of both levels, moved the top's mean clock arrival and with it every port budget, and left the top's views 23 ps short of setup, so the release ties the clock.

A group is 4.27 um wide and one row high. It goes whole into a run of free sites where one lies within 3 um of its planned centre, in the order NAND, OAI, tie high, tie low, inverters, buffer, NOR, AOI, XOR and flop, so that each tie cell sits beside the inputs that it holds. Elsewhere it goes in two pieces on nearby runs. Short tie nets push few routed nets aside, and the router moved fewer than one existing net a group at either level.

Cells are named ``spare_g<N>_<kind>_<k>`` and ``spare_g<N>_tiehi`` / ``spare_g<N>_tielo``, and the tie nets ``spare_g<N>_tie_high`` and ``spare_g<N>_tie_low``, with groups numbered from the lower left in bands of 20 um.

A group must lie within 20 um (Manhattan, from a logic cell's centre to the centre of the group's bounding box) of every logic cell of its level and sit on that cell's supply, and spare and tie cells together must make up 1 to 3% of the level's own placed instances (fill, decap, taps and the tiles left out).

- Tile: a 5 x 4 grid on the core (21.4 x 17.6 um), one group beside each port's credit, retry and quantizer registers and one in each port's selector, and one more where the grid left a cell out of reach: 37 groups and 481 cells (1.67% of 28,781). The farthest logic cell lies 19.1 um from a group, and the tile's utilization rises from 51.2% to 51.8%.
- Top: every top row is on VDD, so every group is too. The top's 27,006 cells spread thinly over the margins, the channels, the strip and the top-logic slot, and covering all of them within 20 um takes more groups than the 3% share allows (at least 75 on release 1.3's layout of the top). The top therefore takes the 62 groups that 3% allows (806 cells, 2.98%), placed first within reach of every register and gate of the top logic, the sequencer, the ring master, the clamps and the collect and decision registers, and then where they reach the most buffers. Every register and gate of the top then lies within 20 um of a group, and the 1,916 cells beyond it are all buffers and inverters, most of them repair, hold and port buffers in the margins, the farthest 75.3 um away. No group stands within a tile's halo, in the switched rectangle, in the column gap's clock region or within two rows of an isolation clamp.

Power
-----

Domains
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Supply
     - Contents
   * - ``PD_AON``
     - VDD, VSS
     - The top's own logic, the clamps, and tiles 0 to 3
   * - ``PD_SW``
     - VDD_SW, VSS
     - Tiles 4 to 7

The UPF states both domains, the supply states (VDD on, VDD_SW on or off), and the isolation of every ``PD_SW`` output in the parent, clamped to 0 except ``cong_out`` to 1 (the value 7), active high, under the sequencer's clamp and fence enables and, for the ring outputs, a copy of the ring master's bypass register (``ring_clamp``). The clamps are written in the RTL, and the UPF names them as that isolation so that the checks find every output covered. The switch is the board's regulator, so the design has no switch cells. Both domains run at the same voltage and need no level shifters, and no state is retained. Inputs of a switched tile need no isolation, because the receiving gates have no supply while it is off.

Power sequencing
~~~~~~~~~~~~~~~~

The sequencer's states, outputs and registers are given in the interface specification, section Switched group and power sequencing. In outline:

- Power-up requests VDD_SW, waits for the synchronized power good and ``SETTLE`` cycles (1,024 at reset, about 1 us), runs the group's clocks for 32 cycles with resets held, releases the clamps, releases the resets for 16 cycles, and then lets the ring master leave bypass between packets. Software then programs the ports and enables them by the enable sequence of the interface specification (section Credit counters).
- Power-down fences the group for ``DRAIN`` cycles (64 at reset, at least 8), enters ring bypass, asserts resets and clamps for 4 cycles, stops the clocks for 4 cycles and drops the request. The request stays low for at least 16 cycles and until power good is seen low, by the handshake of the interface specification, before a new power-up raises it.

The 32 clocked cycles of ``CLOCK`` give every flop of the group at least three ``ring_clk`` edges in reset before the clamps release, since synchronous resets need clock edges. The group's ring clock gate opens only after ``clock_enable`` has passed its two-stage ``ring_clk`` synchronizer, so the first gated ring edge comes 8 to 12 ns after ``CLOCK`` starts, and 12 to 16 ns when the first stage resolves late. At least four gated ring edges therefore fall before ``UNCLAMP`` at 32 ns, and three with one more edge lost. The tiles' core side leaves reset at the edge after ``RELEASE`` starts, 34 ns after ``CLOCK`` starts. Each ring node's request is 0 from its first gated edge, and the core side's request synchronizer shows that two core edges later, at most 18 ns after ``CLOCK`` starts, which leaves 16 core edges before the core side can take a request. The 16 cycles after the release cover the group's ring reset release through its two-stage ``ring_clk`` synchronizer (at most 12 ns) before the ring master rejoins the group.

IR drop
~~~~~~~

The limit is a static drop of 3% on each rail at 1.25 times full-load power. Static drop scales with current, so the limit is 2.4% at the full-load workload that sign-off runs. The tile's grid hangs from the top's, so their drops add, and we share the limit between the levels. Drop and power are judged at SS, where leakage is 8 to 19 times typical.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at full load
     - At 0.63 V
     - Equivalent at 1.25 x full load
   * - Tile
     - 0.6%
     - 3.8 mV
     - 0.75%
   * - Top
     - 1.8%
     - 11.3 mV
     - 2.25%
   * - Sum
     - 2.4%
     - 15.1 mV
     - 3.0%

The tile's grid uses M1 and M2 rails and M5 and M6 straps, with its pins on M6. The top adds M7 straps over the tiles and an M8 and M9 mesh under bumps on a 50 um array, with VDD_SW bumps only over tiles 4 to 7. The mesh has a 2.0 um strap of each net every 10 um on both layers, the layers' widest straps. With one 1.6 um strap every 25 um the top's drop read 2.55% (VDD), 3.60% (VDD_SW) and 2.47% (VSS) against its 1.8% share. VDD must also meet the limit with VDD_SW off, which a script of the project checks at SS.

Test
----

Scan flops replace every flop except the synchronizer stages. A chain stays in one power domain and on one clock, so the chains fall into four groups: always-on core, always-on ring, switched core and switched ring. The time to load a chain is set by the longest one, so no chain may hold more than 2,000 flops, and the longest chain of a group may be at most 10% longer than the shortest of the same group. Every chain has its own ``scan_in`` and ``scan_out`` at the top. The top joins tile chains only among tiles 0 to 3, together with its own flops, or among tiles 4 to 7.

A tile has three chains, stitched in the layout by location. Its 2,993 ``core_clk`` flops are cut at the median x into a west half (chain 0) and an east half (chain 1), whose lengths differ by at most one, and chain 2 holds the 66 ``ring_clk`` flops. Each half is ordered in a snake over bands of its area.

The top has 18 chains. Each core chain of a tile is a top chain of its own. The top's 931 ``core_clk`` flops are shared out evenly over the ends of the eight core chains of tiles 0 to 3, nearest tile pin first, and its 140 ``ring_clk`` flops follow tile 3's ring chain. The ring chains of tiles 4 to 7 are joined through their clamps. The lengths below are those of the stitch in the layout.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Clock
     - Contents
     - Length
   * - 0 to 7
     - ``PD_AON``
     - ``core_clk``
     - Chain 2t + c is core chain c of tile t (t = 0 to 3), then 116 or 117 top flops
     - 1,612 to 1,614
   * - 8
     - ``PD_AON``
     - ``ring_clk``
     - Ring chains of tiles 0 to 3, then the top's ring flops
     - 405
   * - 9 to 16
     - ``PD_SW``
     - ``core_clk``
     - Chain 2t + c + 1 is core chain c of tile t (t = 4 to 7), through its clamp
     - 1,496 or 1,497
   * - 17
     - ``PD_SW``
     - ``ring_clk``
     - Ring chains of tiles 4 to 7, each through its clamp
     - 264

The spare flops are on no chain. Their scan enable, scan input and clock are tied low, so they never shift, and the chain counts above leave them out. The longest chain holds 1,614 flops, so a load takes 16.1 us at 100 MHz. Shift runs both clocks at 100 MHz. The static ``scan_mode`` input forces the sequencer's outputs to clamps and fence released, clocks enabled, resets released and the supply request held, so shifting never toggles the group's power controls. The group's clock gates take ``scan_en`` as test enable.

The capture registers of every timing exception above are listed in the integration notes for masking in at-speed pattern generation. A pattern that captures the response of an unconstrained path fails at a voltage set by a path that timing never closed, and sets a false Vmin. *Debugging and Preventing Abnormally High Vmin during Logic Scan Test Bring-up* (master's thesis, National Taiwan University, 2025) traces the outlier patterns of a high Vmin to exactly that (section 3.6, Debugging Attempt No.5: Unconstrained Paths), and prevents it by masking those capture flip-flops before patterns reach the tester (section 4.1, Pre-silicon Method). Its section 6.2 (Capturing Responses of Unconstrained Paths) notes that masks can be lost on the way to the pattern tool, so the list is kept with the constraints that it comes from.

Retry protocol model
--------------------

The retry protocol is model-checked in Murphi. Two models run with ``make -C model model``. Both use 3-bit sequence numbers and a replay depth of 4, which keeps the real ratio of 128 in 256 and is the smallest size at which a window wraps while replays and acknowledgements collide.

- The message model has a sender with its replay buffer, a channel of two slots each way that can lose or corrupt any flit and lose any ACK or NAK, and an in-order receiver.
- The pipeline model runs the tracker cycle by cycle as the interface specification gives it: ``link_tx_allow`` registered with the in-flight launch, the window checks against the occupancy before the edge, a launch and an ACK or NAK at one edge, and the replay request registered at the NAK's edge. Around it are the link layer's transmit side, one wire stage each way and the receiver.

Both check that the receiver takes every flit once and in order, that the replay buffer never holds more than the depth, that the tracker's ``next_seq`` and ``oldest`` agree with the link, and that from every state the link can drain with every flit delivered and acknowledged. An ACK or NAK outside the tracker's window is an error, because a working link must never send one.

We had to decide the link partner's behaviour, which the interface specification leaves to the link layer:

- The receiver takes only the expected flit. It answers a corrupted flit, or one past the expected flit, with a NAK, and may repeat that NAK while it waits. It answers a duplicate with an ACK and may hold back an ACK for a later one to cover.
- The link layer frees its replay buffer on the ACK or NAK that the tracker accepts. It restarts from its oldest flit on its own replay timer, which may fire at any time, and such replays pass the tracker as ``tx_replay`` launches.
- A replay request restarts the link at ``link_replay_seq``. If an ACK in the same cycle has already freed that flit, the link restarts from its oldest flit instead. An ACK during a replay skips the flits it frees.

.. list-table::
   :header-rows: 1

   * - Model
     - NAK range
     - States
     - Rules fired
     - Time
     - Result
   * - message
     - 0 to occupancy - 1 (first draft)
     - under 1,000
     - under 4,000
     - under 1 s
     - counterexample
   * - pipeline
     - 0 to occupancy - 1 (first draft)
     - under 3,000
     - under 25,000
     - under 1 s
     - counterexample
   * - message
     - 0 to occupancy
     - 143,968
     - 894,880
     - 2 s
     - pass
   * - pipeline
     - 0 to occupancy
     - 91,249
     - 4,056,066
     - 37 s
     - pass

Times are on two threads. The failing runs stop at their first error, so their counts vary from run to run. Both models also report how often they reach the collisions that matter (a launch counted with an ACK or a NAK, a NAK during a replay, a full replay buffer, a wrapped sequence number), and each is reached thousands of times. A depth of 8 in 8 sequence numbers, and ``link_tx_allow`` without the in-flight term, each fail at once.

Findings
~~~~~~~~

- **NAK naming next_seq.** With the NAK range of the first draft (0 to the occupancy minus 1), both models fail. After reset, with the port enabled and a depth of 4, the link launches flit 0 (``tx_replay`` = 0) and the receiver takes it but holds back its ACK. The link's timer replays flit 0 (``tx_replay`` = 1) and the wire corrupts the copy. The receiver answers with a NAK and ``ack_seq`` = 1, its next expected flit. The tracker sees it with ``next_seq`` = 1 and ``oldest`` = 0, outside the range 0 to 0, so it drops the NAK and sets ``STATUS.ack_window`` on a healthy link, and the acknowledgement it carries is lost until the next timer replay. With the range 0 to the occupancy (the ACK's range) both models pass. A NAK at ``next_seq`` then acknowledges every flit and asks for a replay from ``next_seq``, which also recovers a new flit ``next_seq`` corrupted in flight. The interface specification takes that range, so ``make -C model model`` passes, and ``make -C model model NAK_AT_NEXT_ACCEPTED=false`` shows the counterexample again.
- **Replay request for a freed flit.** In the pipeline model a NAK with ``ack_seq`` = s followed in the next cycle by an ACK past s (the receiver took s from a timer replay in between) gives a replay request for s at the edge that frees s. The tracker is right, but the link must restart from its oldest flit. This is the link-layer rule above, and the testbench's link model must follow it.

Each finding is a test of the tile testbench. For the first, after reset and enable with depth 4, the testbench launches one new flit, then replays it in the next cycle, then drives ``ack_valid`` = 1, ``ack_nak`` = 1, ``ack_seq`` = 1 in a later cycle, and checks the outcome that the interface specification gives. For the second, it launches flits 0 and 1, drives a NAK with ``ack_seq`` = 0 in cycle M and an ACK with ``ack_seq`` = 1 in cycle M+1, and checks a replay request for 0 at edge M+1, ``oldest`` = 1 at edge M+2, no ``STATUS.ack_window``, and every flit delivered once.

The models leave out credits and VCs, the port enable and resets, changes of the depth register, and a faulty receiver's out-of-window ACK, whose drop and flag the tile testbench covers. The channel never reorders, since a link is point to point.

Special cases
-------------

Reset of one clock domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exact rules are in the interface specification, section Resets of one domain alone. Power control and the sequencer are reset only when both resets are asserted together, so a reset of one domain alone never powers the group down or changes its clamps, bypass or supply request.

- A reset of ``core_clk`` alone clears every tile register, counter and sequence number and every port enable, so software must program the limits again and set the enables. Readback shows every port disabled. The collect register takes 7 for every port. A ring access waiting on a tile's core side completes after the reset ends.
- A reset of ``ring_clk`` alone resets the ring master and nodes. The command in flight gets no response and the host sends it again. Tile registers are kept. The group's ring nodes wait for their synchronized release.
- While a domain is in reset its ports accept nothing (every ready and valid is 0 and congestion is 7), and the first transfer in the first cycle after the reset ends is taken normally at the rated clocks.

The link layer outside must be brought back in step before software enables a port again, since the tile keeps no credit or sequence state across a core reset.

Switched tile
~~~~~~~~~~~~~

The values that a switched tile shows to the rest of the switch, at the top's side of its clamps:

.. list-table::
   :header-rows: 1

   * - Phase
     - Sequencer states
     - Valids, ready, credits, replay, decisions, ``ring_out_valid``, ``scan_out``
     - Congestion at the collect register
     - Ring
   * - Off
     - ``OFF``, ``POWER_UP``
     - 0 (clamped)
     - 7 (clamped and fenced)
     - bypassed
   * - Powered and clamped
     - ``SETTLE``, ``CLOCK``
     - 0 (clamped), while the clocks drive every flop into reset
     - 7
     - bypassed
   * - In reset, unclamped
     - ``UNCLAMP``
     - 0, the tile's own reset values, so the clamp release changes no output
     - 7
     - bypassed
   * - Released, fenced
     - ``RELEASE``
     - ``req_ready`` 0 (fence), link outputs 0 (ports disabled), no decisions
     - 7
     - bypassed, the group's ring nodes leaving reset, its ring outputs clamped until the master leaves bypass
   * - Joined
     - ``JOIN``, ``ON``
     - ``req_ready`` 1 and decisions 4 cycles after each request. Link outputs stay 0 until software enables each port.
     - 7 until each port is enabled
     - the master leaves bypass between packets

Until software enables a port of the group, its congestion stays 7, so no route picks it. The decision outputs pass the top's decision register after the clamps, so they show the values above one edge after the other outputs.

Power-down under traffic
~~~~~~~~~~~~~~~~~~~~~~~~

The fence forces the group's values to 7 at the collect register and holds the group's ``req_ready`` at 0. The group's ports read 7 at the allocator from the sixth edge after the fence starts, and accepted requests drain within four cycles. The fence lasts at least 8 cycles before bypass, resets and clamps, so no decision sampled after the clamps assert names a port of the group.

Loss of VDD_SW without a request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If power good falls in any state from ``SETTLE`` to ``BYPASS``, the sequencer goes to ``ISOLATE`` at the first edge after the synchronizer shows the loss. Clamps and fence assert at that edge, bypass is forced at once, and ``lost`` is set. The forced bypass overrides the rule that bypass switches between packets. The ring master discards any partial packet, answers the outstanding tile command in the ring with one error response unless its response has already arrived, and discards the old packet by its tag if it returns. Every command gets exactly one response. The group's ring outputs are clamped from a copy of the master's bypass register, which loads with it on ``ring_clk``, so no ring register of the master or of the group's nodes takes a beat that a clamp cuts between its edges. The ring clamps therefore assert up to 4 ``ring_clk`` cycles after the others.

The board must keep VDD_SW in range until the clamps hold every output. The warning time follows from the synchronizer:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - Fall to the first synchronizer edge
     - 1 core cycle
   * - Extra cycle for a metastable first stage
     - 1 core cycle
   * - Second synchronizer stage
     - 1 core cycle
   * - Sequencer state and clamp enable register
     - 1 core cycle
   * - Clamp enable net and clamp gate, about 250 um buffered (estimate)
     - 0.5 ns
   * - Total at 1.0 GHz
     - 4.5 ns
   * - Ring clamps: the forced bypass through the ring master's synchronizer, with a metastable first stage, and the copy of its bypass register that drives the ring clamps
     - 4 ``ring_clk`` cycles more (16 ns)
   * - Ring clamps, total at the rated clocks
     - 20.5 ns

The interface specification asks for 100 ns. That leaves 79.5 ns of margin at the rated clocks, and still holds with a core clock as slow as 48 MHz during bring-up. With a slower core clock the board must keep VDD_SW in range for 4 core cycles and 16.5 ns after power good falls. Decisions sampled in the five cycles after the clamps assert can still name a port of the group, but the clamped ``link_vc_avail`` of that port lets no flit launch.
