Interface of the credit, retry and congestion unit
==================================================

The unit is seen at two levels. ``cru_top`` is the block that chip integration places, and ``cru_tile`` is the hardened partition that ``cru_top`` holds eight times. Tile ``k`` serves global ports ``8k`` to ``8k+7``. This document gives every port, register and rule that a testbench needs, as they stand in release 1.4. Port-indexed buses are packed with port 0 in the least significant field, and a field of ``W`` bits for port ``p`` is ``bus[p*W +: W]``. Per-candidate fields are packed by port and then by candidate, so candidate ``c`` of port ``p`` is at index ``p*CANDIDATES + c``.

``CANDIDATES`` is set in ``cru_pkg`` and is 6.

Timing conventions
------------------

Every signal except ``pwr_sw_good`` is synchronous to one clock and is sampled on its rising edge. Edges are numbered per clock. "At edge N" means the value a register takes at edge N, which the outside world can sample at edge N+1. An input "in cycle N" is the value present before edge N+1, which the unit samples at edge N+1.

Both resets are synchronous and active low. A reset is "asserted at edge R" when the reset input is low at edge R. It "ends at edge E" when E is the first edge at which the reset input is sampled high again. Registers take their reset values at every edge at which the reset is sampled low. A domain is in reset after every edge at which its reset is sampled low, up to the edge at which the reset ends.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``core_clk``
     - both
     - 1.0 GHz core clock. Everything but the ring side runs on it.
   * - ``ring_clk``
     - both
     - 250 MHz register-ring clock, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - both
     - Synchronous reset of the ``core_clk`` domain.
   * - ``ring_rst_n``
     - both
     - Synchronous reset of the ``ring_clk`` domain.
   * - ``tile_id[2:0]``
     - tile
     - Tile number, tied at the top. The tile answers ring commands to target ``tile_id``.

Port links
----------

All port-link signals are on ``core_clk``. Each port has eight virtual channels (VCs).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width per port
     - Dir
     - Meaning
   * - ``cred_valid``, ``cred_vc``
     - 1, 3
     - in
     - The downstream switch returns one credit on VC ``cred_vc``.
   * - ``tx_valid``, ``tx_vc``, ``tx_replay``
     - 1, 3, 1
     - in
     - The link launches one flit on VC ``tx_vc``. ``tx_replay`` is 1 for a retransmission from the replay buffer.
   * - ``ack_valid``, ``ack_nak``, ``ack_seq``
     - 1, 1, 8
     - in
     - Acknowledge (``ack_nak`` = 0) or negative acknowledge (``ack_nak`` = 1) from the receiver.
   * - ``link_vc_avail``
     - 8
     - out
     - Bit ``v`` is 1 when the link may launch one flit on VC ``v`` in the next cycle.
   * - ``link_tx_allow``
     - 1
     - out
     - 1 when the link may launch one new (not replayed) flit in the next cycle.
   * - ``link_replay_valid``, ``link_replay_seq``
     - 1, 8
     - out
     - One-cycle replay request. The link restarts transmission at sequence ``link_replay_seq``, which resets to 0 and holds its last value while ``link_replay_valid`` is 0.

The link layer is outside the block and takes one cycle each way. It samples ``link_vc_avail`` and ``link_tx_allow`` at edge N+1 (the value registered at edge N) and, if it launches, drives ``tx_valid`` in cycle N+1, which the unit counts at edge N+2. So one launch can be in flight that the counters do not yet show. The outputs below subtract it.

Credit counters
~~~~~~~~~~~~~~~

Each port holds, for each VC, a 7-bit count of outstanding flits ``out[v]`` (flits launched and not yet returned) and a programmed limit ``limit[v]`` (register ``LIMIT``). Every launch, new or replayed, takes one credit. The receiver returns one credit for every flit it receives, kept or discarded.

At each edge, for each VC of an enabled port:

- A launch on ``v`` adds one. A return on ``v`` subtracts one. Both on the same VC in the same cycle leave the count unchanged, unless the count is 0.
- A return on a VC whose count is 0 is an underflow: the return is dropped and ``STATUS.cred_underflow`` is set. A launch in the same cycle on the same VC is still counted, so the count becomes 1.
- A launch on a VC whose count is already 127 is dropped and ``STATUS.overrun`` is set. The drop concerns the count only. The retry tracker still numbers the flit. A launch and a return on that VC in one cycle leave it at 127 and also set ``STATUS.overrun``. A launch on a VC that had ``link_vc_avail`` low two cycles earlier is counted normally and also sets ``STATUS.overrun``.
- ``link_vc_avail[v]`` registered at edge N is 1 when ``limit[v] - out[v] - inflight[v] > 0``, where ``out[v]`` is the count taken at edge N and ``inflight[v]`` is 1 if ``link_vc_avail[v]`` was 1 at edge N-1, else 0. The subtraction is signed, so a limit below the count gives 0.

A disabled port (``PORT_CTRL.enable`` = 0) holds every count at 0, drives ``link_vc_avail`` and ``link_tx_allow`` to 0, and ignores returns, launches, ACKs and NAKs without flagging them. Enabling a port starts from zero counts. Software writes the limits first, then writes ``STATUS`` with 1 in bits [2:0] to clear the three error flags, and then sets the enable. The clear is part of the sequence from release 1.2, because a flag left from before the port was disabled now holds its congestion value at 7 (section Congestion value). A value written to any tile register (a limit, depth or enable, ``QUANT_WEIGHT``, ``THRESH`` or ``HOP_BIAS``) is used by the tile's logic from the edge after the register loads it. Because the write crosses from ``ring_clk``, that edge cannot be predicted from the host port, so a testbench must accept either value around a write. A new limit below the count drives the VC's ``link_vc_avail`` to 0 until returns bring the count below the limit.

The deficit of a port is the sum of ``out[v]`` over its eight VCs (0 to 1016).

Retry tracker
~~~~~~~~~~~~~

Sequence numbers are 8 bits and wrap. Each port keeps ``next_seq`` (the sequence of the next new flit) and ``oldest`` (the oldest flit not yet acknowledged). Occupancy is ``next_seq - oldest`` modulo 256. Both reset to 0, and both are held at 0 while the port is disabled.

- A launch with ``tx_replay`` = 0 is a new flit with sequence ``next_seq``, and ``next_seq`` advances by one. A launch with ``tx_replay`` = 1 changes neither.
- ``ack_seq`` always names the next flit that the receiver expects. An ACK with ``ack_seq`` = s acknowledges every flit before s. It is accepted when ``(s - oldest) mod 256`` lies from 0 to the occupancy, and sets ``oldest`` to s. A NAK with ``ack_seq`` = s acknowledges every flit before s and asks for a replay from s. It is accepted when ``(s - oldest) mod 256`` lies from 0 to the occupancy, the same range as an ACK, sets ``oldest`` to s, and drives ``link_replay_valid`` = 1 and ``link_replay_seq`` = s for one cycle, registered at the same edge. An ACK or NAK outside its range is dropped and sets ``STATUS.ack_window``. A receiver that reports the last good flit instead of the next expected one is not supported.
- The window check uses the occupancy before the edge. A new flit launched in the same cycle is not yet in the window.
- The effective depth is ``PORT_CTRL.depth``, taken as 128 when it is larger. ``link_tx_allow`` registered at edge N is 1 when ``occupancy + inflight < depth``, where the occupancy is taken at edge N and ``inflight`` is 1 if ``link_tx_allow`` was 1 at edge N-1, else 0.
- Replayed launches need no ``link_tx_allow``, since the replay buffer already holds them. They still need ``link_vc_avail``.
- A NAK while an earlier replay is still running is accepted by the same rule, and the link restarts from the new point.
- A NAK with s equal to ``next_seq`` acknowledges every flit and still requests a replay from s. It arises when the receiver has taken every flit and then sees a corrupted copy of a replayed one, and it recovers a new flit s that is corrupted in flight.

The link layer keeps to these rules, which the testbench's link model follows:

- It frees replay-buffer entries only on an ACK or NAK that the tracker accepts.
- It has its own replay timer, which restarts transmission from its oldest held flit, so a lost flit or a lost NAK cannot stop the link.
- A replay request for a flit that has just been freed restarts from the link's oldest held flit, and an ACK during a replay skips the flits that it frees.

Congestion value
~~~~~~~~~~~~~~~~

Each port's congestion value is 3 bits. Values 0 to 6 rank a live port, which is a port that is enabled and has all three error flags of ``STATUS`` (``cred_underflow``, ``overrun``, ``ack_window``) at 0. 7 means unavailable: the port is disabled or has an error flag set, its tile is in reset, or the top has clamped it off. The quantizer computes

    ``score = QUANT_WEIGHT * deficit + occupancy``

and the value is the number of the six thresholds ``THRESH[i]`` with ``score >= THRESH[i]`` (0 to 6). ``cong_out`` at edge k+2 is computed from the counters taken at edge k if the port was live after edge k, and is 7 otherwise. It is also 7 while the tile is in reset. A port that is disabled therefore reads 7 from the second edge after the enable clears.

From release 1.2 the error flags take a port out of routing in the same way. In release 1.1 they had no effect on the congestion value.

- A flag set at edge F gives ``cong_out`` = 7 from edge F+2.
- A clear of ``STATUS`` that lands at edge C returns the computed value at edge C+2 only if, after edge C, the port is enabled and all three flags are 0. A clear that leaves another flag set keeps the port at 7.
- A flag that is set and cleared in the same cycle stays set (section Tile registers), so a clear that lands at the same edge as a new error of that kind keeps the port at 7.
- A port that is enabled while a flag is still set, such as one disabled and enabled again without the clear, stays at 7 until a clear lands that leaves every flag at 0.

The flags change only the congestion value. The port's counters, its retry tracker, its link outputs and its own route requests go on as for any enabled port.

Route requests and decisions
----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width per port
     - Dir
     - Meaning
   * - ``req_valid``
     - 1
     - in
     - A head flit asks for a route.
   * - ``req_ready``
     - 1
     - out
     - The port accepts a request in this cycle.
   * - ``req_cand_valid``
     - ``CANDIDATES``
     - in
     - Candidate ``c`` is offered.
   * - ``req_cand_port``
     - 6 per candidate
     - in
     - Global output port of candidate ``c``.
   * - ``req_cand_hops``
     - 2 per candidate
     - in
     - Hop class of candidate ``c``, which indexes the hop-bias table.
   * - ``dec_valid``
     - 1
     - out
     - A decision for the allocator.
   * - ``dec_port``
     - 6
     - out
     - Chosen output port, or 0 with no route.
   * - ``dec_cand``
     - 3
     - out
     - Index of the chosen candidate, or 7 (no route).

A request is accepted at edge N when ``req_valid`` and ``req_ready`` are both 1 in cycle N-1. ``req_ready`` is 1 in every cycle outside reset, so each port accepts one request per cycle. The tile registers its decision on its ``dec_*`` ports at edge N+2. The top registers every decision once more, after the clamps of tiles 4 to 7, so ``cru_top`` shows it from edge N+3 and the allocator samples it at edge N+4. The request latency is therefore 4 cycles at the top, which is the limit, and 3 cycles from a tile's ports. ``dec_valid`` is 1 for exactly one cycle per accepted request, in order, per port. ``dec_port`` and ``dec_cand`` hold the last decision while ``dec_valid`` is 0, and reset to 0. A request in the cycle before an edge at which ``core_rst_n`` is low is lost, since that edge resets the pipeline.

The top's decision register takes the clamped values of tiles 4 to 7, so a clamped port shows ``dec_valid``, ``dec_port`` and ``dec_cand`` at 0 from the edge after the clamps assert. The decision that it registered at the clamp edge itself is a valid decision and reaches the allocator.

The selector reads the tile's congestion table at edge N+1, so every candidate is judged on the table as it stood after edge N. For each offered candidate, with ``g`` = ``cong_table[req_cand_port]``:

- a candidate with ``g`` = 7 is dropped;
- the cost of the others is ``g + HOP_BIAS[req_cand_hops]`` (0 to 21);
- the decision is the candidate of least cost, ties going to the lower candidate index.

With no offered candidate left, the decision has ``dec_valid`` = 1, ``dec_cand`` = 7 and ``dec_port`` = 0 (no route). Disabled ports of the requesting tile do not stop requests. A port's enable governs its link side only.

Congestion broadcast
--------------------

``cong_out`` (tile, 8 x 3 bits) is registered in the quantizer. The top registers all 64 values in its collect register and drives them to every tile's ``cong_in`` (64 x 3 bits). The tile registers ``cong_in`` into its table at the next edge. A value registered on ``cong_out`` at edge M is in the collect register at M+1, in every table at M+2, in S1 at M+3, in a tile's decision at M+4, in the top's decision register at M+5 and at the allocator at M+6, so the congestion latency is 6 cycles, which is the limit.

At the tile level ``cong_in`` is an input, and the tile's table holds ``cong_in`` taken one edge earlier. The table resets to 7 for every port.

Register ring
-------------

The host reaches every register through ``cru_top``'s host port on ``ring_clk``. One command is outstanding at a time.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Dir
     - Meaning
   * - ``ring_cmd_valid``, ``ring_cmd_ready``
     - 1, 1
     - in, out
     - A command is taken at an edge where both are 1. ``ring_cmd_ready`` is 0 from then until the response.
   * - ``ring_cmd_write``
     - 1
     - in
     - 1 for a write, 0 for a read.
   * - ``ring_cmd_target``
     - 4
     - in
     - 0 to 7 a tile, 8 the top's own registers. 9 to 15 answer with an error.
   * - ``ring_cmd_addr``, ``ring_cmd_data``
     - 8, 32
     - in
     - Register address and write data.
   * - ``ring_rsp_valid``
     - 1
     - out
     - One cycle per command, carrying the response. The host must always accept it.
   * - ``ring_rsp_data``, ``ring_rsp_error``
     - 32, 1
     - out
     - Read data (the written data for a write), and 1 for an error.

A command gets exactly one response. An error response is given for a target from 9 to 15, for a target 4 to 7 while the switched group is bypassed, for an address that the target does not decode, and for a command outstanding when the group is forced into bypass. Error responses carry data 0.

At the rated clocks a command taken at edge A gets its response as follows:

.. list-table::
   :header-rows: 1

   * - Command
     - ``ring_rsp_valid`` registered at edge
   * - A tile, switched group joined
     - A+19
   * - A tile, switched group bypassed
     - A+15
   * - Target 8
     - A+4
   * - A target that the master answers with an error itself (9 to 15, or 4 to 7 while bypassed)
     - A

The time is the same for every tile, because every packet goes round the whole ring. A tile access crosses to ``core_clk`` and back twice (the request's rise and fall), and target 8 once. Each crossing takes three ``core_clk`` cycles on the core side, so a slower ``core_clk`` lengthens both, and a synchronizer stage that resolves a cycle late adds one cycle of its clock.

Ring links between nodes (tile level ``ring_in_*`` and ``ring_out_*``) carry 16-bit beats. A packet is three beats on consecutive cycles, with ``ring_*_first`` = 1 on the header beat only:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [15:14]
     - kind: 0 command, 1 response, 2 error response
   * - 0
     - [13]
     - write
   * - 0
     - [12]
     - tag, which the master toggles for each command
   * - 0
     - [11:8]
     - target
   * - 0
     - [7:0]
     - address
   * - 1
     - [15:0]
     - data[31:16]
   * - 2
     - [15:0]
     - data[15:0]

A tile node forwards every beat with one ``ring_clk`` cycle of latency, except a command packet whose target equals ``tile_id``. That packet is held in the node while the access crosses to ``core_clk`` through a request and acknowledge handshake, and the node then sends the response packet (same tag, write bit, target and address, kind 1 or 2, data as the response) on three consecutive cycles, once the core side's acknowledge has fallen again. ``ring_cmd_ready`` rises at the edge after the response. A node drops beats until it sees a header after its ring reset ends, so a node that leaves reset mid-packet waits for the next header. A node in reset drives ``ring_out_valid`` = 0.

Only one packet is in the ring at a time, so the ring has no backpressure. The order is the master, tiles 0 to 3, then tiles 4 to 7 as one group, then the master again. While the group is bypassed, the master takes tile 3's output, and tile 4's ``ring_in_valid`` is held at 0.

Tile registers
--------------

All tile registers are in the ``core_clk`` domain, written and read through the handshake, and reset by ``core_rst_n``. A write lands at the third ``core_clk`` edge after the ``ring_clk`` edge at which the ring node raises its request: the two synchronizer stages take the request at the first and second edge, and the register loads at the third. Where a ``core_clk`` edge falls on that ``ring_clk`` edge, the count may start at either. From release 1.3 the reference model applies a write at exactly that edge, as the RTL does in simulation. In silicon the first stage can resolve a cycle late, so a write lands no later than the fourth edge. Unlisted addresses give an error response and change nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00 + 2p + h
     - ``LIMIT``
     - four 7-bit fields at [6:0], [14:8], [22:16], [30:24]
     - 0
     - Credit limits of port p, VCs 4h to 4h+3. Software writes at most 64.
   * - 0x10 + p
     - ``PORT_CTRL``
     - [0] enable, [15:8] depth
     - 0
     - Port enable and replay depth. A depth above 128 is taken as 128 and reads back as written.
   * - 0x18
     - ``QUANT_WEIGHT``
     - [2:0]
     - 0
     - Deficit weight.
   * - 0x19
     - ``HOP_BIAS``
     - four 4-bit fields at [3:0], [7:4], [11:8], [15:12]
     - 0
     - Hop bias for hop class 0 to 3.
   * - 0x1A + i
     - ``THRESH``
     - [12:0] threshold 2i, [28:16] threshold 2i+1
     - 0x1FFF each
     - The six congestion thresholds, i = 0 to 2.
   * - 0x20 + p
     - ``STATUS``
     - see below
     - 0
     - Port status. Writing 1 to a sticky bit clears it.
   * - 0x28 + 2p + h
     - ``OUTSTANDING``
     - four 7-bit fields as in ``LIMIT``
     - 0
     - Read only. Outstanding counts of port p, VCs 4h to 4h+3.

``STATUS`` bits: [0] ``cred_underflow`` (sticky), [1] ``overrun`` (sticky), [2] ``ack_window`` (sticky), [6:4] congestion value, [15:8] occupancy, [23:16] ``next_seq``, [31:24] ``oldest``. A sticky flag that is set and cleared in the same cycle stays set. From release 1.2 any set flag holds the port's congestion value at 7 (section Congestion value). A write to a read-only field is ignored without an error.

Unused bits read as 0. A read takes every field of the register at one ``core_clk`` edge. A write response returns the data as written.

Top registers
-------------

Target 8. They live in the power sequencer, on ``core_clk``, and are reset only when ``core_rst_n`` and ``ring_rst_n`` are asserted together, so a reset of one domain alone leaves them and the switched group as they were.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``PWR_CTRL``
     - [0] ``group_on``
     - 0
     - Software asks for the switched group on (1) or off (0).
   * - 0x01
     - ``PWR_STATUS``
     - [3:0] state, [4] power good (as the synchronizer shows it), [5] ``lost`` (sticky), [6] bypass (the ring master's state, synchronized), [7] clamp (before the ``scan_mode`` forcing)
     - see states
     - Read only, except that writing 1 to bit 5 clears ``lost``.
   * - 0x02
     - ``SETTLE``
     - [15:0]
     - 1024
     - The sequencer enters ``SETTLE`` at the edge after the synchronizer shows power good and stays ``SETTLE`` cycles in it. 0 acts as 1.
   * - 0x03
     - ``DRAIN``
     - [15:0]
     - 64
     - Core cycles of the fence before power-down goes on. Values below 8 are taken as 8 and read back as written.

A new value of ``SETTLE`` or ``DRAIN`` applies at once, also to a running count, and one at or below the count already reached ends the state at the next edge. Unused bits read as 0.

Switched group and power sequencing
-----------------------------------

Tiles 4 to 7 are on VDD_SW. The sequencer runs on ``core_clk`` and takes ``pwr_sw_good`` through a two-stage synchronizer. Its states and outputs are:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - ``pwr_sw_req``
     - Clocks
     - Resets
     - Clamps
     - Fence
     - Leaves when
   * - 0
     - ``OFF``
     - 0
     - stopped
     - held
     - on
     - on
     - ``group_on`` = 1, after at least 16 cycles and once the synchronizer shows power good at 0
   * - 1
     - ``POWER_UP``
     - 1
     - stopped
     - held
     - on
     - on
     - power good (or ``group_on`` = 0, back to ``OFF``)
   * - 2
     - ``SETTLE``
     - 1
     - stopped
     - held
     - on
     - on
     - ``SETTLE`` cycles
   * - 3
     - ``CLOCK``
     - 1
     - running
     - held
     - on
     - on
     - 32 cycles
   * - 4
     - ``UNCLAMP``
     - 1
     - running
     - held
     - off
     - on
     - 1 cycle
   * - 5
     - ``RELEASE``
     - 1
     - running
     - released
     - off
     - on
     - 16 cycles
   * - 6
     - ``JOIN``
     - 1
     - running
     - released
     - off
     - off
     - the ring master has left bypass
   * - 7
     - ``ON``
     - 1
     - running
     - released
     - off
     - off
     - ``group_on`` = 0
   * - 8
     - ``FENCE``
     - 1
     - running
     - released
     - off
     - on
     - ``DRAIN`` cycles
   * - 9
     - ``BYPASS``
     - 1
     - running
     - released
     - off
     - on
     - the ring master is in bypass
   * - 10
     - ``ISOLATE``
     - 1
     - running
     - held
     - on
     - on
     - 4 cycles
   * - 11
     - ``STOP``
     - 1
     - stopped
     - held
     - on
     - on
     - 4 cycles, then ``OFF``

Bypass is requested in every state but ``JOIN``, ``ON`` and ``FENCE``. The ring master switches only while no command is outstanding, and ``BYPASS`` and ``JOIN`` last until the sequencer sees it switch. At the rated clocks, once no command is outstanding, that takes about 11 to 15 core cycles from the edge that enters the state. Up to 3 ``ring_clk`` cycles are spent in the master's synchronizer and switch, and 3 ``core_clk`` cycles in the sequencer's synchronizer and state register, so a slower ``core_clk`` lengthens it. A synchronizer stage that resolves a cycle late adds one cycle of its clock. The fence forces the group's congestion values to 7 at the top's collect register, holds the group's ``req_ready`` at 0 and gates the group's ``req_valid`` inside the top, so that no new decision in any tile names a port of the group, while decisions already made drain. The clamps force every output of tiles 4 to 7 to its safe value: ``cong_out`` to 7, and every other output (valids, ready, credits, replay, decisions, ring and scan outputs) to 0. ``link_vc_avail`` and ``link_tx_allow`` are then 0 for ports 32 to 63. The ring outputs are clamped on ``ring_clk`` whenever the ring master is in bypass, and the others in the states that the table gives.

Power-down walks ``FENCE``, ``BYPASS``, ``ISOLATE`` and ``STOP``. Ports of the group read 7 at the allocator from the sixth edge after the fence starts, and the fence lasts at least 8 cycles, so no decision sampled after the clamps assert names a port of the group. ``pwr_sw_req`` falls only after the group is clamped, in reset and without clocks, so the board may turn VDD_SW off once it has fallen.

The request and power good form a four-phase handshake with the board:

- ``pwr_sw_req`` falls at the edge that enters ``OFF``. It stays 0 for at least 16 core cycles (16 ns at the rated clock), and until the synchronizer shows ``pwr_sw_good`` at 0. Only then, with ``group_on`` = 1, does the sequencer enter ``POWER_UP`` and raise it again.
- After ``pwr_sw_req`` falls, the board must drop ``pwr_sw_good`` and hold it at 0 until the request rises again, even when it keeps VDD_SW on.
- The board raises ``pwr_sw_good`` only while ``pwr_sw_req`` is 1, once VDD_SW is in range.

``POWER_UP`` therefore never takes a power good from before the request fell. A ``group_on`` written 1 while the group powers down is kept, and the group powers up again once ``OFF`` has seen the handshake.

If power good falls in any state from ``SETTLE`` to ``BYPASS`` while ``pwr_sw_req`` is 1, the sequencer goes to ``ISOLATE`` at the first edge after the synchronizer shows the loss. Clamps and fence assert at that edge, bypass is forced at once, ``lost`` is set and ``group_on`` is cleared, so the group stays off until software asks again. The loss wins over a software write of ``group_on`` or of ``lost`` in the same cycle. A forced bypass overrides the rule that bypass switches between packets. The ring master then discards any partial packet, answers the outstanding command with one error response if it was a tile command in the ring, and discards the old packet if it returns later. A command whose path does not pass the group, because the master was already in bypass, or whose response has already reached the master, is answered normally. A command to tiles 0 to 3 that gets the error may still have been carried out. An access to target 8 in progress completes normally. A returning packet is taken only when its kind is a response and its tag, write bit, target and address match the outstanding command. After the error response for a command to tiles 0 to 3, ``ring_cmd_ready`` stays 0 until the old response has passed tile 3, so that the next command never meets it in the ring.

The board must keep VDD_SW within its operating range for at least 100 ns after ``pwr_sw_good`` falls without a request. Clamps assert at most 4 core cycles after the fall, and the ring clamps at most 4 ``ring_clk`` cycles after those, when the forced bypass has passed the ring master's synchronizer. The rest is margin for the synchronizers and the clamp wiring.

While ``scan_mode`` is 1 the sequencer's outputs are forced to clamps and fence released, clocks enabled, resets released and ``pwr_sw_req`` held at 1, whatever its state. The ring bypass is not forced.

Resets of one domain alone
--------------------------

- ``core_rst_n`` alone: every ``core_clk`` register of every tile takes its reset value. Counters, sequence numbers, limits, enables and sticky flags are cleared, so every port is disabled and must be programmed again. The top's collect register takes 7 for every port. The sequencer, its registers and the switched group's power state are unchanged. A ring access that is waiting on a tile's core side waits until the reset ends and is then carried out, so a write can land after the reset. An access that was carried out before the reset is not carried out again, and a read returns the value read before the reset.
- ``ring_rst_n`` alone: the ring master and every ring node take their reset values, except the ring master's bypass state and its synchronizers from the sequencer, which have no reset and follow the sequencer, so that bypass keeps matching the group's power state. The command in flight gets no response, and the host must send it again. A write that had reached the core side stays done. Tile registers, the sequencer and the switched group are unchanged. The group's ring nodes stay in reset until the group's ring reset release passes its synchronizer again.
- The sequencer sees ``ring_rst_n`` through a two-stage ``core_clk`` synchronizer and takes the two resets low together for the joint reset. A joint (power-on) reset must hold both ``core_rst_n`` and ``ring_rst_n`` low together for at least 3 ``ring_clk`` cycles and at least 4 ``core_clk`` cycles, so that every ring register takes a reset edge and the sequencer sees the pair. A reset of one domain alone must begin at least 4 ``core_clk`` cycles after a reset of the other domain ends, because until then the sequencer still sees the other reset through its synchronizer and takes the pair for a joint reset.
- While a domain is in reset its ports accept nothing: ``req_ready``, every valid and ``ring_cmd_ready`` are 0, and congestion is 7.
- The top's decision register is reset by ``core_rst_n`` at the same edges as the tiles. ``dec_valid``, ``dec_port`` and ``dec_cand`` are 0 at every edge at which ``core_rst_n`` is sampled low, and stay 0 until the first decision after the reset.
- The first request, credit return, launch or ring command in the first cycle after the reset ends is taken normally. For a ring command after a ring reset alone this holds at the rated clocks. With a slower ``core_clk``, such as 40 MHz in bring-up, the host waits at least 4 ``core_clk`` cycles after the ring reset ends before it sends the next command.

Scan
----

.. list-table::
   :header-rows: 1

   * - Signal
     - Level
     - Meaning
   * - ``scan_en``
     - both
     - Shift enable. Also the test enable of the top's clock gates.
   * - ``scan_mode``
     - top
     - Static test mode. Forces the sequencer's outputs as above.
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - tile
     - Chains 0 (west half) and 1 (east half) on ``core_clk``, chain 2 on ``ring_clk``.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - top
     - Always-on ``core_clk``. Chain 2t + c is core chain c of tile t (t = 0 to 3), followed by a share of the top's core flops.
   * - ``scan_in[8]``, ``scan_out[8]``
     - top
     - Always-on ``ring_clk``: ring chains of tiles 0 to 3, then the top's ring flops.
   * - ``scan_in[16:9]``, ``scan_out[16:9]``
     - top
     - Switched ``core_clk``. Chain 2t + c + 1 is core chain c of tile t (t = 4 to 7), through its clamp.
   * - ``scan_in[17]``, ``scan_out[17]``
     - top
     - Switched ``ring_clk``: ring chains of tiles 4 to 7, each through its tile's clamp.

In the RTL every ``scan_out`` of both levels is 0, and the chains are stitched in the layout. Synchronizer stages are not scanned.
