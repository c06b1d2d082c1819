Design review
=============

The architecture was reviewed before design work by working concrete cases through it and recomputing its budgets. Every row below is a fault shown by a failing case, with the fix now in the design and the test or run that covers it. Rows 1 to 10 come from the first review, which covered ordinary operation, limits and mode changes, and budgets. Rows 11 to 15 come from a second review of the power, reset, retry and exception rules, where the cases were worked on paper and nothing was run. Row 16 changes the architecture after the top's first layout, and its case is a failing path of that layout. Rows 17 to 21 come from a review of that change and of the top's clock balance, port buffers, margins and reset crossing bounds, where the cases were worked from the requirements, the plan and the change alone. Row 22 comes from a review of test time after the RTL freeze, and its fix is a later RTL change. Rows 23 to 28 come from the review of ECO 1 (section Review of ECO 1, after release 1.1). Rows 29 to 31 come from cases worked cycle by cycle through release 1.3's power sequencer, clamps and crossing constraints, and their fixes are release 1.4.

Severity A blocks a requirement or sign-off. Severity B costs a redesign later.

.. list-table::
   :header-rows: 1
   :widths: 4 34 5 34 23

   * - Row
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Covered by
   * - 1
     - With ports 32 to 63 clamped to 7, a saturated live port also reads 7. Ties go to the lower index, and a smaller hop bias makes a dead port cheaper outright (port 12 at 3 + 6 loses to dead port 44 at 7 + 0).
     - A
     - 7 only means unavailable. The quantizer saturates at 6, S2 drops candidates at 7, and a request with none left gets ``dec_cand`` = 7.
     - Top bench ``group_off`` with biases that make a dead port cheapest, asserting that no decision names a port at 7. Tile bench ``route``.
   * - 2
     - Limits loaded at reset cannot be programmed, since the ring reaches a tile only after its reset. A core reset alone with 40 flits outstanding reloads full credit, so 104 credits exist for 64 slots, or the 7-bit count wraps and the VC deadlocks.
     - A
     - Counters hold outstanding flits from 0, and available credit is the limit minus the count. Enables reset to 0 and hold ``link_vc_avail`` at 0, so software writes the limits and then enables. A return below 0 is dropped and flagged.
     - Tile bench ``core_reset`` with flits outstanding and late returns, and ``registers`` with a limit change under traffic. Top bench ``power_cycle``, programming after power-up.
   * - 3
     - The credit and replay loops take two cycles. With 2 credits the link launches 3 flits and the count wraps to 127. ``link_tx_allow`` lets the occupancy reach the depth plus one, and a per-flit replay pointer sends sequence 10 twice.
     - A
     - Available credit and ``link_tx_allow`` subtract the launch that may be in flight. The replay request is a one-cycle restart point. The interface specification states the loop.
     - Tile bench ``loops`` at 1 and 2 credits and at full replay depth, with a scoreboard that never lets credit fall below 0. The retry models.
   * - 4
     - A core reset alone set the core-domain sequencer to off, so it bypassed the ring mid-packet (the master then waits forever), dropped the supply request and clamped live tiles. The group's ring reset was released unsynchronized mid-packet, and tile 4 decoded a data beat as a header.
     - A
     - Power state is reset only by both resets together. The ring master owns the bypass, switches it between packets, holds tile 4's ``ring_in_valid`` at 0 while bypassed and answers a bypassed target with an error. The group's ring reset is synchronized to ``ring_clk``, and ring beats mark the header.
     - Top bench ``core_reset`` and ``ring_reset``, each mid-traffic with ring reads in flight to tiles 2 and 6, then an access in the first cycle after the reset ends.
   * - 5
     - Scan shift toggled the sequencer's flops. A 0011 flush clamped the switched chain half the time, pulsed ``pwr_sw_req`` low and could stop the group's clock. One pair of scan ports cannot keep chains within one domain and one clock.
     - A
     - The static ``scan_mode`` input forces clamps released, clocks enabled, resets released and the supply request held, set by case analysis in ``shift``. The group's clock gates take ``scan_en`` as test enable. Four chain groups, each with its own ports.
     - Scan shift simulation through every chain with a 0011 flush. Top bench ``scan_mode``. Timing run in ``shift`` with its case analysis.
   * - 6
     - When power good fell without a request, power-down waited for an idle ring before clamping. With a read of tile 6 outstanding the ring never idles, and for at least 5 cycles a floating congestion of 0 made the dead ports the cheapest everywhere.
     - B
     - Clamps and bypass assert in the first cycle after the power-good synchronizer, the ring master answers with errors, ``lost`` is set, and the specification derives the board's warning time.
     - Top bench ``power_lost``, dropping ``pwr_sw_good`` mid-traffic with a ring read outstanding, with assertions on the clamp timing and on no decision to ports 32 to 63 from the sixth edge after the clamps. An unexpected loss cannot be fenced ahead, so decisions sampled in the first five edges can still name the group's ports (95 in that run); the board's warning time keeps the group powered over that window.
   * - 7
     - Per-tile broadcast registers added a cycle but no reach, since they sat a few um from the table register, and their 1,536 short paths were the worst hold case. Congestion latency was counted to the decision register but request latency to the allocator.
     - B
     - No broadcast stage, so the collect register drives the tile tables. Both latencies count to the allocator's sampling edge (request 3 of 4 and congestion 5 of 6 then, 4 of 4 and 6 of 6 since row 16).
     - Tile and top bench ``workload`` (``decision_latency_cycles``, ``congestion_latency_cycles``). Timing run, flat across the hierarchy, for collect-to-table setup and hold.
   * - 8
     - Always-on cells were placed in the channel between rows 0 and 1, inside the switched rectangle that has only VDD_SW. Either VDD shorts to VDD_SW, or clamps and flops lose their supply when VDD_SW is off.
     - A
     - No top cell inside the switched rectangle (placement blockage) and every top row on VDD. Clamps go in the channel between rows 1 and 2 and in the west and east margins.
     - Floorplan check script (no top instance inside the rectangle, clamp locations). Grid and LVS in the top's sign-off run.
   * - 9
     - The IR split assumed typical-corner power. Leakage at SS is 8 to 19 times typical, so a typical reading of exactly 2.4% becomes 3.25% at SS and 1.25 times full load.
     - A
     - Power and IR are judged at SS at both levels.
     - Sign-off power and IR runs at both levels. The project's script for VDD with VDD_SW off, at SS.
   * - 10
     - Sizing the tile at 52% of the synthesized area leaves no room for scan, repair and clock tree (8 to 24% more), so the routed tile lands at 56 to 64%.
     - B
     - 52% is the routed figure. The outline is derived from the synthesized area with the growth measured on the routed tile, and the die follows from it. With six candidates the routed tile is 109.35 x 72.90 um at 52.1%.
     - Floorplan check script (utilization of the routed tile). The run record of the trial route that sets the outline.
   * - 11
     - At power-down the clamps assert at edge P but reach the allocator at P+5, so up to 128 decisions made in between can name dead ports.
     - A
     - The sequencer's ``FENCE`` state forces the group's congestion to 7 at the collect register and holds the group's ``req_ready`` at 0 for at least 8 cycles (``DRAIN``) before bypass, resets and clamps.
     - Top bench ``power_down_busy``.
   * - 12
     - A reset of one domain alone powers the group down or corrupts credit state.
     - A
     - Power control and the sequencer are reset only by the joint reset. Every tile register (limits, enables) is in the core domain and a core reset clears it, so software programs and enables the ports again. Readback shows them disabled. A core reset holds the tile's register acknowledge and starts no access, because a reset just after an access landed made the tile carry it out again (a read returned the reset value, a write was redone).
     - Top bench ``core_reset`` and ``ring_reset``. Tile bench ``core_reset`` and ``ring_reset``. Tile and top bench ``access_reset``, which move the reset's first edge over the core edges after an access.
   * - 13
     - The meaning of ``ack_seq`` was open, and a receiver that reports its last good flit hangs the link.
     - A
     - ``ack_seq`` names the next expected flit for both ACK and NAK, with exact accepted ranges (interface specification, section Retry tracker).
     - Tile bench ``acknak``. The retry models.
   * - 14
     - The clamp enable was excepted from timing, though it switches while the group's outputs are live.
     - A
     - The clamp enable, the fence and the group's core reset are sequencer registers timed as ordinary ``core_clk`` paths in ``func``. Exceptions are kept for ring and core crossings, enables that change only while the group is clamped and in reset, and the power-good synchronizer.
     - Timing run in ``func`` at the top. Each clamp region has its own copy of the clamp and fence registers, so the paths stay short.
   * - 15
     - Losing VDD_SW during a ring access to the group hangs the host port.
     - A
     - A forced bypass overrides the between-packets rule. The ring master discards any partial packet, answers the outstanding command with exactly one error, and discards the stale packet by its tag. A command to tiles 0 to 3 is still served there, so the master holds ``ring_cmd_ready`` at 0 until its response has passed tile 3, since the next command was dropped by the busy node.
     - Top bench ``power_lost`` and ``host_errors``. Top bench ``bypass_stale``, with the next command at once after the error.
   * - 16
     - Decisions of the far tiles miss setup at SS in the top flow's run through clock tree synthesis: ``u_tile5`` to ``dec_cand[138]`` has a slack of -159.4 ps. The tile's output leaves about 234 ps after the mean clock arrival, and about 300 um of buffered wire from tile 5's north edge to the notch edge takes 409 ps, where the port budget leaves about 250 ps.
     - A
     - A top register stage (``decision_register``) on ``dec_valid``, ``dec_port`` and ``dec_cand`` of all 64 ports, after the clamps and reset by ``core_rst_n``. The run from a tile to it is a whole cycle inside the top. It uses the spare stage of both paths, so request latency is 4 of 4 and congestion latency 6 of 6, and every port has the same decision latency.
     - Top bench runs, which check a latency of exactly 4 on every decision and a congestion latency of at most 6 (``workload`` measures 4 and 6), and decision outputs at 0 in reset and from the edge after the clamps. Top sign-off run of ``runs/top-route-2.rst``, where the decision outputs are no longer among the worst paths.

   * - 17
     - Without placement regions for the port-link clamps, repair can put buffers between a switched tile's output and its clamp. With VDD_SW off those buffers sit on VDD with floating inputs (crowbar current, and drop on VDD).
     - A
     - The outputs of tiles 4 to 7 are bare nets that no repair may buffer, and each clamp is placed just outside the tile across the edge from its pin and kept there.
     - Floorplan check item ``clamped`` in ``make signoff``. It passes on the current layout and failed on the earlier one, where 917 outputs drove buffers.
   * - 18
     - The notch came out at 44.99% of the width, 16 nm short of the allocator's 45%, because its edge was rounded to the nearest site.
     - B
     - The notch edges round outward to the site and row grid.
     - Floorplan report and floorplan check item ``notch`` (45.00% and 50.00% in the closing run).
   * - 19
     - The joint reset is seen through synchronizers. A core reset that starts within 2 to 3 core cycles after a ring reset ends still looks joint and resets the power state, and a core reset shorter than a ring period can pass unseen on the ring side.
     - B
     - The interface specification requires a joint reset of at least 3 ``ring_clk`` cycles and 4 ``core_clk`` cycles, and at least 4 core cycles between a reset of one domain and the end of the other's. The ring master's bypass has no reset and follows the sequencer, because a ring reset 4 ns after a core reset looked joint to it and bypassed the powered group.
     - Top bench ``reset_minimum``: a joint reset of exactly three ring cycles, and a reset of each domain alone exactly 4 ns after the other's ends, each followed by an access in its first cycle.
   * - 20
     - With a 400 ps input budget, ``core_rst_n`` must reach every core register across the die within the rest of one cycle, which an estimate from the plan's wire delays puts at its limit.
     - B
     - None needed on the measured layout. The reset is timed as an ordinary input in every mode.
     - Top sign-off run (slack check), where the reset paths meet at SS.
   * - 21
     - The clock balance makes the top's insertion delay about 130 ps longer, which comes out of the chip's budget at the ports if the chip's tree does not allow for it.
     - B
     - The integration notes give the insertion delay, and the run records give the measured latency.
     - Top sign-off run, check ``clocks`` (insertion delay and skew at every corner), whose figures the integration notes give in section Clocks and resets.
   * - 22
     - With one chain per group the always-on core chain held 4 x 2,993 tile flops and 931 top flops, 12,903 in all, so one load took 129 us at 100 MHz. The specification now asks for no chain over 2,000 flops and for the chains of a group within 10% of each other.
     - A
     - The tile has two core chains, cut by location into halves of 1,496 and 1,497 flops, and one ring chain. The top has 18 chains: each core chain of a tile is its own, the top's core flops are shared out over the eight always-on core chains, and the ring chains are joined within tiles 0 to 3 and within tiles 4 to 7. The longest chain holds 1,614 flops.
     - Floorplan check items ``scan/length`` and ``scan/group_*`` on both levels, with the case of uneven chains that must fail, and the scan shift simulation of every chain.

The first review also recomputed, and found to close, the request pipeline timing, the port and decision widths, the west and north pin counts, the die and notch proportions, the M7 capacity over column 0, the buffered wire delay against the 400, 450 and 500 ps budgets, and the east margin's track count (about 53%). With six candidates the east margin carries 1,488 port links instead of 1,200, which filled 70% of its tracks and left routing errors at the south pin block in a trial route, so it was widened from 35 um to 49 um.

Review of ECO 1, after release 1.1
----------------------------------

ECO 1 makes a port with an error flag set report congestion 7, and it changes the architecture after release 1.1, so it was reviewed in the same way. There was one reader, who had the requirements, the plan with the change, and the interface and specification of release 1.1. The review found four faults of severity A and two of severity B. It found none in scan, the timing exceptions, hold or equivalence, and the congestion budget holds for an error flag as the specification derives it (section Latency budgets).

.. list-table::
   :header-rows: 1
   :widths: 4 34 5 34 23

   * - Row
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Covered by
   * - 23
     - The clear rule returned a port that still had a flag. With ``ack_window`` set, a clear that lands at edge C while a new out-of-window ACK arrives in cycle C-1 leaves the flag set, but the plan returned the computed value at C+2. A clear of one of two set flags did the same.
     - A
     - The computed value returns at C+2 only if, after edge C, the port is enabled and all three flags are 0.
     - Tile bench ``error_clear``, a clear with another flag still set. Tile bench ``error_race`` (row 28).
   * - 24
     - Re-enabling no longer returns a port to routing. A driver of release 1.1 disables, reprograms and re-enables port 9 without writing ``STATUS``. The stale flag keeps the port at 7, and no new flag tells software why.
     - A
     - The enable sequence clears ``STATUS`` before it sets the enable. This is the one change to software's sequences, and the interface specification and the integration notes state it.
     - Tile bench ``error_reenable``, a re-enable with a flag still set and then the clear.
   * - 25
     - The frozen targets forbade the fill removal that the ECO needs. Every free site of the released tile holds fill or decap, so with fill locked the new gates have no site, and removing fill broke the target that no cell of the released database is removed.
     - A
     - Fill is removed only where the new gates go, and the rest of each gap is filled again. Sign-off's frozen placement item leaves fill cells out, so the removal breaks no target, and an exception for a removed fill cell would match no change and fail the check. The tile ECO's configuration therefore lists none and gives the reason, and the ECO's report of changes names every fill cell it removed.
     - The tile ECO's sign-off check ``frozen`` (no cell moved or removed) and its goals on the frozen figures.
   * - 26
     - If the change lived only in the ECO patch, the interface in the repository would not describe the delivered block, and a bench written from it would expect routes to keep choosing an error port.
     - A
     - The interface and the specification are edited in place and name release 1.2 wherever a rule changed. The patch in ``eco/`` carries only the RTL, the reference model and both testbenches.
     - The interface and the specification at release 1.2. Tile bench ``error_flags``, each flag alone in mid-traffic. Top bench ``error_route``, in which routes leave an error port within the congestion budget and return after the clear.
   * - 27
     - Two of the planned runs cannot run in the tile bench, which has no clamp and drives the tile's congestion table itself.
     - B
     - The case of a flag at the clamp edge and the case of a request in the first cycle after the port returns move to the top bench.
     - Top bench ``error_clamp``, a flag on a port of tiles 4 to 7 at the clamp edge. Top bench ``error_return``, a request in the first cycle after the port returns.
   * - 28
     - A run cannot aim a clear and an error at the same edge, because the edge at which a ring write lands cannot be predicted. RTL in which the clear wins passes a single try.
     - B
     - The race is repeated with identical ring timing and the error at every offset at which the write can land. Exactly one offset must keep the port at 7 throughout.
     - Tile bench ``error_race``.
   * - 29
     - ``group_on`` is written 1 while the group isolates or stops, and the board drops power good in the cycle after ``pwr_sw_req`` falls. ``OFF`` leaves at once, so the request is low for 1 ns, ``POWER_UP`` takes the power good from before the fall, and ``SETTLE`` then sees the fall as a loss: ``PWR_STATUS`` reads 0xE0 and the group stays off.
     - A
     - A four-phase handshake (interface specification, Switched group and power sequencing). The request stays low for at least 16 core cycles and until the sequencer sees power good low, and the board must drop power good after the request falls and hold it low until the request rises.
     - Top bench ``power_rewrite``, 16 power-downs with ``group_on`` written from the last cycle of ``STOP`` into ``OFF`` and a board that drops power good in the cycle after the request falls. The handshake is checked at every rise of the request in every top run.
   * - 30
     - The sequencer's clamp enable switches the clamps of the group's ring outputs at a ``core_clk`` edge. A loss within the clamp net's skew of the ``ring_clk`` edge that takes a response's last beat gives the master a normal response with wrong data, or two responses, or none. The same holds for a beat that tile 6 passes to tile 7. The crossing constraints bounded every path from the clamp enables into ``ring_clk``, and the crossing waiver called them qualified.
     - A
     - The group's ring outputs are clamped from a copy of the ring master's bypass register, on ``ring_clk``. The crossing exceptions and waivers name their end points, with a reason for each group.
     - Sign-off's crossing check with the listed crossings only: on release 1.3's top it reports 123 crossings from the clamp enable into the master's receive registers and the ring inputs of tiles 5 to 7, and on release 1.4's top none (``runs/release-1.4.rst``).
   * - 31
     - ``CLOCK`` lasts 16 cycles, but the group's first gated ring edge comes 8 to 16 ns after it starts, so the ring flops see one or two edges in reset before ``UNCLAMP``. When the ring enable synchronizer resolves late, a tile's core side leaves reset at the edge at which its request synchronizer still shows a ring node's power-up request, and can carry out a write of random fields.
     - A
     - ``CLOCK`` lasts 32 cycles, which gives at least three gated ring edges in reset with a late stage and 16 core edges of margin for the core side (specification, Power sequencing).
     - Top bench, every run that powers the group up: ``req_ready`` must rise 47 to 56 edges plus ``SETTLE`` after power good.
