Release 1.4: power handshake, ring clamps and the CLOCK state
================================================================

Release 1.4 mends three faults of release 1.3 in the top's RTL, constraints and crossing waivers. The tile keeps release 1.3's database, whose DEF the build repeats byte for byte, and the top is laid out again from its corrected RTL with the unchanged top flow and then takes its spare cells as before.

Faults and fixes
----------------

- **Stale power good after a power-up asked for during a power-down.** ``OFF`` left for ``POWER_UP`` in the first cycle with ``group_on`` set, and ``pwr_sw_req`` is registered from the next state, so the request was low for one core cycle. ``POWER_UP`` then took the synchronizer's power good from before the fall, and ``SETTLE`` saw the fall one edge later as a loss. ``OFF`` now keeps the request low for at least 16 core cycles and until the synchronizer shows power good low, and the interface states the four-phase handshake that the board keeps.
- **Clamp enable into the ring master without a synchronizer.** The sequencer's ``clamp_q_channel`` switched the clamps of tiles 4 to 7's ring outputs at a ``core_clk`` edge. On a loss within the clamp net's skew of a ``ring_clk`` edge, the master, or tile 7's node for a beat from tile 6, could take a beat with its valid still high and some data bits already low. The ring outputs are now clamped by ``ring_clamp``, which is the master's own bypass register (on ``ring_clk``) with ``scan_mode`` held out, so no ring register samples a clamp that switches between its edges. The clamps follow the forced bypass at most 4 ``ring_clk`` cycles after the others, which the specification's warning table now adds.
- **Too few ring edges in reset.** ``CLOCK`` lasted 16 cycles, while the group's first gated ring edge comes 8 to 16 ns after it starts. ``CLOCK`` now lasts 32 cycles.

The crossing exceptions from ``core_clk`` into ``ring_clk`` now name their end points: the first stages of the synchronizers, the master's response registers, and the scan inputs of tiles 5 to 7 and ``scan_out[17]`` behind the switched ring chain's scan clamps. The qualified waiver of every ``clamp_q*`` crossing is gone, and the scan clamps have a static entry of their own.

Tests that fail before the fix
------------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.3's RTL
     - Release 1.4
   * - Top bench ``power_rewrite`` (simulator, seed 1, with release 1.3's ``power_sequencer.sv``)
     - ``pwr_sw_req low for 1.0 ns, the least is 16 core cycles``, ``pwr_sw_req rose before power good was seen low``, ``round 0: group not up again after group_on was written during the power-down``, ``BENCH FAIL``
     - ``BENCH PASS``: 16 rounds, 5 writes landing in the last cycle of ``STOP`` and 11 in ``OFF``
   * - Top bench power-up timing, run ``power_cycle`` with ``CLOCK`` at 16
     - ``group req_ready rose 51 edges after power good, expected about 67``, ``BENCH FAIL``
     - ``BENCH PASS``
   * - Sign-off's ``crossings`` check with release 1.4's entries
     - on release 1.3's final top: ``fail unlisted/func: 123 crossings with no [[crossing]] entry``, from ``u_power_sequencer.clamp_q_channel`` into ``u_ring_master`` (``rx_header_q``, ``rx_high_q``, ``rx_count_q``, ``phase_q``, ``rsp_valid_q``, ``rsp_data_q``, ``rsp_error_q``: 69) and the ring inputs of tiles 5 to 7 (54)
     - ``PASS crossings 9 of 9 items``, 0 unlisted in ``func`` and ``func_swoff``

All 12 runs of the top bench pass, the 30 drawn mutants and the 20 in control logic are caught, and line and branch coverage stay at 100% (``make spare-function-top``). One drawn mutant lies on a new line, ``ring_clamp`` with the bypass stuck at 1, and run ``host_errors,scan_mode`` catches it. The new ``OFF`` condition and timer draw none with the default seed, so their test is the table above.

The top laid out again
----------------------

The top's flow ran on the corrected RTL three times. The first layout clamped the group's ring outputs from the master's bypass register itself, which also selects the master's receive input, and its clock tree and hold repair went wrong. The ring clamps then took a copy of that register, which loads at the same edges (commit 33d215f), and that layout came out close to release 1.3's but missed sign-off's IR drop on VDD by a little more than release 1.3 had kept. The top's power grid then took an M7 pair at the west margin's row ends (commit 36e3247), and that layout is release 1.4's. A layout of the sequencer's fixes alone, with the ring clamps as in release 1.3, was run once to tell the changes apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Sequencer's fixes alone
     - First layout (clamps on the bypass register)
     - Clamps on its copy
     - Release 1.4 (and the west pair)
   * - Top's synthesized cells (the flow's count)
     - 4,254
     - 4,272
     - 4,280
     - 4,282
     - 4,282
   * - ``core_clk`` and ``ring_clk`` tree targets at SS
     - 431.6, 313.3 ps
     - 406.4, 327.2 ps
     - 407.3, 392.5 ps
     - 433.2, 324.7 ps
     - 398.3, 321.3 ps
   * - Ends under the hold margin at FF after the clock tree
     - 88
     - 111
     - 1,970
     - 205
     - 123
   * - Hold buffers in all stages
     - 4,864
     -
     - 7,766
     - 3,681
     - 3,668
   * - Tile 6 port links in its view before landing, after it
     - +29.8, +62.8 ps
     -
     - +2.4, +50.2 ps
     - +13.8, +62.2 ps
     - +21.6, +70.0 ps
   * - Flow's final timing, setup at SS and hold at FF
     - +21.6, +8.8 ps
     - +26.5, +7.1 ps
     - +4.4, +3.1 ps
     - +22.7, +6.4 ps
     - +33.6, +9.5 ps
   * - Top's own placed instances
     - 27,962
     -
     - 30,833
     - 26,838
     - 27,006
   * - Spare groups and cells, share
     - 64, 832, 2.98%
     -
     - 71, 923, 2.99%
     - 61, 793, 2.95%
     - 62, 806, 2.98%
   * - Sign-off's IR drop on VDD, top
     - 1.71%
     -
     - 2.34%
     - 1.86%
     - 1.67%
   * - Flat setup at SS in ``func``
     - +3.9 ps
     -
     - -29.8 ps
     - -10.9 ps
     - +19.0 ps

In the first layout the ends under the margin after the clock tree were mostly the requests and ACK sequence numbers into tiles 0, 2, 5 and 6 (``req_cand_port`` alone 1,070), and the FF repairs added 2,900 more hold buffers than release 1.3's. Its sign-off (clean checkout of commit 3ac53fd, stopped after the top's checks had reported) passed the tile whole and failed two items of the top:

::

   FAIL  electrical   18 of 19 items passed, 99 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_cmd_target[3]
   FAIL  ir           2 of 3 items passed, 467 s
           fail drop/VDD: 2.3367 % (at most 1.8), 14.7 mV at hold29584 (11.205, 22.95)

and its flat timing missed setup by 29.8 ps at SS on the links into tile 6. The sequencer's fixes alone kept release 1.3's figures, so the change that moved the layout was the ring clamps' enable. With the copy, the clamp enable no longer shares a net with the receive select. That layout's sign-off (clean checkout of commit 9cdc0ae, stopped after the top's IR) passed every check that had reported but one:

::

   FAIL  ir           2 of 3 items passed, 484 s
           fail drop/VDD: 1.8576 % (at most 1.8), 11.7 mV at hold32313 (11.205, 28.89)

and its flat timing missed setup by 10.9 ps at SS in ``func`` on the synchronous reset into the decision register. The hot spot lies at the west margin's row ends beside tile 5, where release 1.3 also had its worst VDD point (13.43 mV at 1.25 times full load, near (11.4, 22.9) um). The regular M7 pair of the margin lies 7 um away there, at x = 3.4 um, so the margin takes a pair of its own at x = 10.0 um. On the same basis (sign-off's IR check run alone, which leaves the tiles' currents out), the drop fell from 1.715% to 1.529%, and the worst point moved to the west edge.

Runs
----

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran on a fresh clone of commit 36e3247 with an empty home folder and both flows at 8 threads. It built release 1.1's tile, ECO 1 and the spare step on it, laid the top out from its RTL, took the spare step on the top, and signed off both spare levels, the tile first:

::

   SIGNOFF PASS cru_tile_spare: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cru_top_spare: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Both rows are recorded in ``runs/signoff.csv``. In the fresh clone ``lock`` found no locked originals to compare and was not applicable; ``signoff lock`` passes in the working checkout. The top's figures: setup +30.8 ps at SS in ``func``, +297.3 ps in ``shift``, hold +9.5 ps at FF, 77.2 mW with the tiles, IR drop VDD 1.67%, VDD_SW 1.46% and VSS 1.12%, 806 cells added and 148 nets routed again by the spare step, none moved, removed or resized. The own scripts ran in the same ``make signoff``:

- flat timing across the hierarchy, every mode at SS and FF (``PASS flat timing: every mode and corner meets setup and hold``): setup +19.0, +29.2 and +108.5 ps in ``func``, ``func_swoff`` and ``shift`` at SS, hold +10.1 ps at FF, hold on the port links at FF +11.8 ps (``func``) and +15.3 ps (``func_swoff``);
- the floorplan and scan target check, 18 items at the tile, all passed, and 35 at the top, of which ``spare/distance`` failed (``FAIL spare/distance: 1916 of 27006 logic cells lie over 20 um from a complete group on their supply, the worst rebuffer2948 (VDD) lies 75.33 um from the centre of group 59``), all of them buffers and inverters;
- the scan shift simulation of all 21 chains with the spare flops off the chains (``cru_top: 62 spare flops off the chains``), the cut chain and the shifting spare flop failing as they must;
- VDD with VDD_SW off (1.621% of the top, ``PASS VDD with VDD_SW off``) and the IR budget at 1.25 times full load (VDD 2.562%, VDD_SW 2.292%, VDD with VDD_SW off 2.496%, VSS 1.902%, ``IR BUDGET PASS``);
- the four-state reset check of both levels.

The run took 55 minutes, and make's exit status was 2, from the top's floorplan check alone. ``signoff run --release`` of each level then passed on the same build (``SIGNOFF PASS cru_tile_spare: 28 passed``, ``SIGNOFF PASS cru_top_spare: 30 passed``). ``make handoff`` on that build wrote and checked every view of both levels: the abstracts (1,090 tile pins, 6,717 top pins), all six timing views in corner order, the capture-mask list (5,949 registers and 2 ports) and the spare lists. The IR maps and the layout picture in ``doc/`` were drawn from that build.

Not run again: release 1.3's sign-off of the unchanged tile outside this run, the integer program of the spare reach on the new top, and the releases before 1.4, which build at commit 5fc67f7.

``.ci/run`` on a clean clone of commit c21b227 with an empty home folder passed in 5 min 57 s while the top's release run shared the machine.
