Integration notes
=================

These notes are for the chip team that places ``cru_top``. The ports, registers and cycle rules are in *Interface of the credit, retry and congestion unit*, and the floorplan, clocking and power plan in the specification.

Hand-off views
--------------

``make signoff`` rebuilds both levels from the RTL and writes every view under ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - GDS
     - ``build/tile-flow/cru_tile.gds``
     - ``build/top-flow/cru_top.gds`` (tile merged)
   * - LEF abstract
     - ``build/tile-flow/handoff/cru_tile.lef``
     -
   * - Liberty (SS, TT, FF, one corner a session)
     - ``build/tile-flow/handoff/cru_tile_{SS,TT,FF}.lib``
     -
   * - Netlist
     - ``build/tile-flow/handoff/cru_tile.v``
     - ``build/top-flow/cru_top.v``
   * - SPEF
     - ``build/tile-flow/handoff/cru_tile_{SS,TT,FF}.spef``
     - ``build/top-flow/cru_top_{SS,FF}.spef``
   * - SDC
     - ``constraints/cru_tile/`` (``views.sdc`` for the Liberty views)
     - ``constraints/cru_top/``
   * - UPF
     - ``upf/cru_tile.upf``
     - ``upf/cru_top.upf``

The tile's Liberty views were written from constraints without port drivers, because a driver in the view adds its delay to every arc and hides hold at the top.

Constraints
-----------

Each level has one SDC per mode. ``func_swoff`` at the top holds the clamp, fence and bypass registers at 1 and the switched group's clock enables at 0 by case analysis on the sequencer's flop outputs. In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.

The only timing exceptions are these, each with its reason above it in ``crossings.sdc``:

- crossings between ``ring_clk`` and ``core_clk`` (held register fields, request and acknowledge of the register handshakes, bypass request, force and state, the group's ring clock enable and release, and each reset into the other clock's synchronizer), bounded to 1.0 ns with ``set_max_delay -ignore_clock_latency`` and no hold check. A reset port's bound counts one core period after its own input delay and the mean clock arrival that the delay counts from, so it also holds in ``shift``, where the tester's delay is 3 ns;
- the sequencer's static enables to the board, ``pwr_sw_good`` into its synchronizer and ``pwr_sw_req`` out, bounded the same way.

The clamp and fence enables and the switched group's core reset are ordinary ``core_clk`` paths, because they switch while the group's outputs are live.

ATPG masking
------------

An at-speed pattern that captures the end of an unconstrained or relaxed path can fail at a supply where the chip works, which sets a false Vmin (*Debugging and Preventing Abnormally High Vmin during Logic Scan Test Bring-up*, sections 3.6 and 4.1). Mask these capture flops in every at-speed pattern:

- the first stage of every synchronizer (instances ``*u_sync*``, which are not scanned either);
- in each tile, the core-domain registers that the ring node's held command fields reach (``u_config.*`` register file and read data) and the ring node's response registers that the held read data reach;
- at the top, the sequencer's registers that the ring master's held fields reach, the ring master's registers that the sequencer's held read data reach, and the ring master's receive registers behind tile 7's clamped ring outputs.

Scan
----

The top has 18 chains, each within one power domain and one clock, with its own ``scan_in`` and ``scan_out``: 0 to 7 always-on ``core_clk`` (one core chain of tiles 0 to 3 each, then a share of the top's flops), 8 always-on ``ring_clk``, 9 to 16 switched ``core_clk`` (one core chain of tiles 4 to 7 each) and 17 switched ``ring_clk``. The longest holds 1,614 flops. Synchronizer stages are not scanned. Flops have an inverting scan output, so each chain inverts at every flop. ``make scan-sim`` traces every chain in the final netlists and shifts through it.

Clocks and resets
-----------------

Port budgets count from the mean clock arrival at the top's registers, as in the specification. The top's tree lines the tiles' registers up with its own: each tile clock pin and each leaf group of top registers gets delay buffers until every group's arrival at SS, a tile's counted to its registers through the tile view's ``max_clock_tree_path``, is within about 10 ps of the latest. The mean clock arrival at the top's registers is therefore 0.32 ns at SS, 0.24 ns at TT and 0.20 ns at FF on ``core_clk`` (0.23, 0.17 and 0.14 ns on ``ring_clk``), with 44 ps of skew, figures that the chip's clock tree must allow for at the ports (``runs/top-signoff.rst``).

Both resets are synchronous and timed as ordinary inputs. A joint power-on reset must hold ``core_rst_n`` and ``ring_rst_n`` low together for at least 12 ns, and a reset of one domain alone must start at least 4 core cycles after the other domain's reset ends (interface specification, section Resets of one domain alone).

Power
-----

VDD feeds the top and tiles 0 to 3, VDD_SW tiles 4 to 7, and VSS is shared. The tile's supply pins are on M6. The top's grid runs to an M8 and M9 mesh under bumps on a 50 um array, with VDD_SW bumps only over tiles 4 to 7. The board must keep VDD_SW in range for at least 100 ns after it drops ``pwr_sw_good`` without a request, so that the clamps assert before the group's outputs fail. No isolation or level-shifting cell is needed beyond the RTL's clamps. Each output of tiles 4 to 7 runs as a bare wire to its clamp, which sits just outside the tile across the edge from its pin, because a buffer ahead of the clamp would have a floating input with VDD_SW off. The floorplan check's ``clamped`` item holds the layout to that.

Known limits of this release
----------------------------

The tile is signed off. The top is not: its last whole sign-off run failed only the IR check, where VSS missed the top's share of the limit, and the M7 straps moved since then pass the power and IR checks but have not had a whole run. The open items are listed in the README and in ``signoff/pending``.
