Integration notes
=================

Salinas-HJE is delivered as a hard block for the accelerator's top level, which places 16 copies behind the
decompress-and-filter stages. It comes in two revisions from one frozen RTL and one synthesized netlist. Revision A is
the base outline. Revision B is 10% lower, so that the filter block to the north can take a strip along the north
edge. This page tells you what the block needs from the chip around it and what you can rely on at its boundary. The
behaviour at the ports is given in :doc:`interface` and the floorplan and clocking in :doc:`specification`.

Views
-----

The block is built flat from its own checkout with OpenROAD-flow-scripts and the ASAP7 platform. ``make final-a`` and
``make final-b`` take the revisions to GDS, and ``make views-a`` and ``make views-b`` write the hand-off views into
``build/views`` and ``build/views_b``. Each directory holds the same 13 files and a ``MANIFEST`` with the size and
SHA-256 of each. ``make views-check`` reads every view back in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - File
     - Contents
     - Read back by
   * - ``hje_top.gds``
     - Layout, with the standard cells and the memory abstracts merged
     - KLayout
   * - ``hje_top.odb``, ``hje_top.def``
     - Routed database and its DEF
     - OpenROAD ``read_db``, ``read_def``
   * - ``hje_top.lef``
     - Abstract with the pins and the obstructions of the used layers
     - OpenROAD ``read_lef``
   * - ``hje_top.v``
     - Final netlist without physical-only cells
     - ``read_verilog`` and ``link_design``
   * - ``hje_top_slow.lib``, ``hje_top_fast.lib``
     - Timing models at SS and FF, each written in a session that holds only that corner's libraries
     - ``read_liberty``
   * - ``hje_top_slow.spef``, ``hje_top_fast.spef``
     - The flow's extraction of the routed block. The kit has one rule set, so both files hold the same extraction
     - ``read_spef`` on the linked netlist
   * - ``hje_top_func_slow.sdc``, ``hje_top_func_fast.sdc``, ``hje_top_shift_slow.sdc``, ``hje_top_shift_fast.sdc``
     - Constraints of each mode and corner, which read without any project script
     - ``read_sdc`` in a plain session

The models are written without the driving cells of ``constraints/interface.sdc``, because the chip times its own
drivers and a driving cell on the clock port would be counted into every arc. With those ideal inputs the block's own
input hold paths read worse than in sign-off, which keeps the drivers. On the views of run A4 the difference was about
16 ps.

The port budgets count from the registers' mean clock arrival. Each SDC gives that arrival as ``-reference_pin`` of
one register of the final netlist whose arrival at that corner is nearest the mean, as the view writer measured it on
the routed tree. Each mode and corner picks its own register, which is why there are four files. A netlist change that
renames those registers breaks the files, and the read-back then fails.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision A
     - Revision B
   * - Die
     - 248.400 x 155.250 um (1.600:1), 38,564 um2
     - 248.400 x 139.590 um, 34,674 um2
   * - Core margin
     - 2.16 um on each side
     - 2.16 um on each side
   * - Macros inside
     - 9 ``fakeram_256x64``, 4 ``fakeregfile_128x64``
     - the same, placed again for the lower outline
   * - Signal layers
     - M1 to M7
     - M1 to M7
   * - Pins
     - M4 on the west and east edges, M5 on the north and south edges
     - the same

West and east pins lie in the lower 85% of revision A's edges, in lane order with lane 0 southmost. The APB pins and
``irq`` are centred on the north edge, and ``clk`` lies on the south edge, both at x 77.6 um. ``pclk``, the resets,
``scan_en`` and the ``pclk`` chain's scan pins sit beside ``clk``, and the scan pins of the 49 ``clk`` chains are spread
over the rest of the south edge, under the south bank row too. Revision B keeps every west, east and south pin at the
same position, on the same layer and in the same order, and its APB pins and ``irq`` follow the lowered north edge in
the same order and at the same x. ``make compare-pins`` compares the two final databases pin by pin.

Clocks and resets
-----------------

Drive ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz from unrelated sources. In functional mode ``clk`` must run at least
four times as fast as ``pclk``, because after an APB reset the completer relies on the acknowledge of a dropped request
falling before it takes the next access. The block times ``clk`` from its own pin, so the chip's clock tree must bring
``clk`` to that pin with the latency you plan for the neighbouring blocks. Both revisions have their own tree, so their
insertion delays differ a little (see "Measured in run R5"). The views' constraints of each revision give its measured
reference registers. The port budgets count from the mean clock arrival at the block's registers, not from the pin.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Either may be asserted and released at any time
relative to either clock. Each reaches only its own two-flop synchronizer, and the synchronized reset clears the port
handshake flip-flops at once, so no port accepts a transfer while the logic behind it is in reset. A reset of one domain
alone is allowed in mid-traffic, as described in :doc:`interface`. Keep ``clk`` running while ``presetn`` is asserted,
because the register block's handshake flip-flops have no reset and clear only on ``clk`` edges after the APB reset has
dropped the request.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Ports
     - Edge
     - Time outside the block
     - Load the block drives
   * - ``s_axis_*``
     - west
     - 0.4 ns, both directions
     - 4 fF
   * - ``m_axis_*``
     - east
     - 0.5 ns, both directions
     - 10 fF
   * - APB4 and ``irq``
     - north
     - 5 ns, both directions
     - 4 fF

Every output leaves a flip-flop and every input is captured at the port, except the handshake inputs ``s_axis_tvalid``,
``s_axis_tlast`` and ``m_axis_tready``, which also pass a few gates to their own interface's handshake flip-flops. The
block is timed with each input driven by ``BUFx2_ASAP7_75t_R``. A stronger driver reduces the hold margin at the inputs,
so it needs a flat check of hold at the block's input ports. The budgets also assume that the decompressor abuts the
west edge, and that the aggregation block's inputs across the channel on the east add no more than 10 fF. The port
registers of each edge are clocked within 50 ps of the mean at every corner, so the budgets hold for the chip's clock at
the block's pin plus the insertion delay below.

Scan
----

The block has 50 chains. Chains 0 to 48 shift on ``clk`` and chain 49 on ``pclk``, at 100 MHz in the ``shift`` mode
(``scan_en`` at 1). Each chain holds at most 500 flip-flops and inverts once per flip-flop. Hold ``scan_en`` at 0 in
functional mode. The scan ports keep a budget of 0.5 ns outside the block in both modes.

Power and grid
--------------

The block's grid runs from M1 to M9. Its VDD and VSS pins are the M9 straps, 1.6 um wide at a pitch of 8 um per rail.
M8 carries straps of the same size, and both layers are for power only. The chip is expected to land its bumps of
16 um on a 40 um grid, alternating VDD and VSS, on the M9 straps of the matching rail, and the IR-drop analysis feeds
each rail at the points of its M9 straps under each bump's pad (``signoff/hje_power.toml`` and
``signoff/hje_b_power.toml``, written by ``make power-sources``). A chip that lands its bumps elsewhere must
analyse the drop again.

The static drop inside the block is limited to 3% of the supply on each rail. The block is flat, so that 3% is
entirely its own, and the chip's grid above M9 needs a budget of its own. The analysis counts each memory's Liberty
power and adds the 3.0 mW of each ``fakeram_256x64`` and the 2.0 mW of each ``fakeregfile_128x64`` on top, so it runs
at more power than the specification's estimate of 50 to 55 mW. That is the stricter case.

Memories
--------

The 13 memories are the platform's ``fakeram_256x64`` and ``fakeregfile_128x64``. Both have one typical Liberty view
only (clock to output 218 ps, setup and hold 50 ps), and the block derates them by 10% at every corner. Timing through
the memories, and every figure that includes it, is therefore an estimate. The register file's kit model has other
ports than its LEF, so the project writes its own (``rtl/models/fakeregfile_128x64.sv``). Their layouts are abstracts,
so the GDS holds no memory contents.

Measured in run R5
------------------

Figures of run R5 (RTL of commit a2969bd, sign-off at a6a8724) on the final databases. Insertion is the clock arrival
at the registers' clock pins from the ``clk`` pin, from ``scripts/report_tree.tcl`` with the flow's extraction, one
corner a session. The port-register spread and the ``pclk`` means are sign-off's, over every register on a port path.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Revision A
     - Revision B
   * - ``clk`` insertion at SS: range, mean
     - 354.6 to 400.4 ps, 375.1 ps
     - 347.5 to 420.8 ps, 384.3 ps
   * - ``clk`` insertion at TT: range, mean
     - 256.0 to 291.5 ps, 271.7 ps
     - 249.3 to 313.2 ps, 277.7 ps
   * - ``clk`` insertion at FF: range, mean
     - 199.9 to 231.7 ps, 214.8 ps
     - 196.4 to 254.0 ps, 218.9 ps
   * - ``clk`` port registers about the mean, SS / TT / FF
     - 22.4 / 16.7 / 13.7 ps (520 registers)
     - 27.6 / 21.0 / 16.4 ps (522 registers)
   * - ``pclk`` insertion, mean of the port registers at SS / TT / FF
     - 147.0 / 104.4 / 81.7 ps
     - 150.6 / 106.4 / 83.3 ps
   * - Reference registers (``-reference_pin`` of the views' constraints)
     - ``clk``: ``u_scatter.g_stage[6].tuple_q[59]`` (func, SS), ``u_bank_tile5.g_lane[1].g_entry[0].entry_tuple_q[1]``
       (func, FF), ``u_bank_tile5.queue_write_q[1]`` (shift, SS), ``u_ingress.build_tuple[130]`` (shift, FF);
       ``pclk``: ``u_apb.prdata[24]`` at SS, ``u_apb_reset_sync.sync_rst_n`` at FF
     - ``clk``: ``u_scatter.g_stage[7].tuple_q[13]`` (func, SS), ``u_egress.queue_q[363]`` (func, FF),
       ``u_ingress.second_crc_q[61]`` (shift, SS), ``u_regs.h3_col[219]`` (shift, FF); ``pclk``:
       ``u_apb.u_irq_sync.sync_out`` at SS, ``u_apb.apb_wdata[24]`` at FF
   * - Worst register clock-pin slew at TT (limit 60 ps)
     - 40.5 ps
     - 53.6 ps
   * - Power at the workload, TT (memories at their Liberty power plus the limits' 3.0 and 2.0 mW); the IR drop
       below was analysed at this figure
     - 99.67 mW
     - 99.64 mW
   * - Of that, the memories: Liberty power, and the limits' 3.0 mW for each ``fakeram_256x64`` and 2.0 mW for each
       ``fakeregfile_128x64``
     - 82.49 mW: 47.49 and 35.0 mW
     - 82.49 mW: 47.49 and 35.0 mW
   * - Of that, the logic: clock, sequential, combinational (leakage included)
     - 17.19 mW: 5.65, 8.30 and 3.25 mW
     - 17.16 mW: 5.64, 8.27 and 3.25 mW
   * - Static IR drop of the block's own grid, VDD / VSS
     - 1.74% (12.1 mV) / 2.68% (18.8 mV)
     - 1.79% (12.5 mV) / 2.84% (19.9 mV)

Known limits
------------

- Figures through the memories rest on their typical-only Liberty, derated by 10%, and are estimates.
- Both revisions end SIGNOFF PASS in run R5, a record run of the RTL of commit a2969bd. Release 1.1 (commit 77fa321)
  also ends SIGNOFF PASS but has the APB fault that a2969bd repairs (a write next to a short core reset can end with
  ``PSLVERR`` and still take effect).
- In run R5, hold at FF is met by 6.0 ps in both revisions over every path, the input ports included. Inside a chip
  the block's hold can read a few ps worse than alone (see Port budgets).
- In run R5, setup at SS is met by 2.7 ps in revision A, on a path into a bank memory whose timing is an estimate.
- The IR-drop analysis assumes the bump grid above. A different bump grid needs a new analysis.
