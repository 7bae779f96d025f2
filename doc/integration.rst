Integration notes
=================

Salinas-HJE is delivered as a hard block for the accelerator's top level, which places 16 copies behind the
decompress-and-filter stages. This page tells you what the block needs from the chip around it and what you can rely
on at its boundary. The behaviour at the ports is given in :doc:`interface` and the floorplan in
:doc:`specification`.

Views
-----

The block is built flat from its own checkout with OpenROAD-flow-scripts and the ASAP7 platform. ``make final`` takes
revision A to a GDS, and ``make views`` writes the hand-off views into ``build/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``hje_top.lef``
     - Abstract with the pins and the obstructions of the used layers
   * - ``hje_top_slow.lib``, ``hje_top_fast.lib``
     - Timing models at SS and FF, each written in a session that holds only that corner's libraries
   * - ``hje_top.v``
     - Final netlist without physical-only cells
   * - ``hje_top.spef``
     - The flow's extraction of the routed block
   * - ``hje_top_slow.sdc``, ``hje_top_fast.sdc``
     - The functional constraints that each model was written with

The models are written without the driving cells of ``constraints/interface.sdc``, because the chip times its own
drivers and a driving cell on the clock port would be counted into every arc. With those ideal inputs the block's own
input hold paths read about 16 ps worse than in sign-off, which keeps the drivers. The port budgets count from the
registers' mean clock arrival. Each corner's SDC gives it as ``-reference_pin`` of one register of the final netlist
whose arrival at that corner is nearest the mean, as the view writer measured it on the routed tree, so the file reads
without any project script. The two corners pick different registers, which is why there are two files. A netlist
change that renames those registers breaks the files. The GDS is ``6_final.gds`` in the layout work area.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Revision A
   * - Die
     - 248.400 x 155.250 um (1.600:1), long side west to east
   * - Core margin
     - 2.16 um on each side
   * - Macros inside
     - 9 ``fakeram_256x64`` and 4 ``fakeregfile_128x64``
   * - Signal layers
     - M1 to M7. Pins are on M4 (west, east) and M5 (north, south)
   * - Power
     - VDD and VSS straps on M8 and M9. M9 is the block's power pin layer

The die is sized at synthesis, so it is fixed with the RTL. The figures above are those of run A5 (see the runs
table).

Clocks and resets
-----------------

Drive ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz from unrelated sources. The block times ``clk`` from its own pin, so
the chip's clock tree must bring ``clk`` to the south pin at x about 77 um with the latency you plan for the
neighbouring blocks. The port budgets below count from the mean clock arrival at the block's port registers, not from
the pin.

``rst_n`` and ``presetn`` may be asserted and released at any time relative to either clock. Each reaches only its own
two-flop synchronizer. A reset of one domain alone is allowed in mid-traffic, as described in :doc:`interface`.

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

Every output leaves a flip-flop and every input is captured at the port, except the handshake inputs
``s_axis_tvalid``, ``s_axis_tlast`` and ``m_axis_tready``, which also pass a few gates to their own interface's
handshake flip-flops. Drive each input with the strength of ``BUFx2_ASAP7_75t_R`` or more.

Pins
----

West and east pins lie in the lower 85% of their edges, in lane order with lane 0 southmost. The APB pins and ``irq``
are centred on the north edge at x about 77 um. The clocks, resets, ``scan_en`` and the 50 scan chains are on the
south edge. For the next stepping, revision B keeps the west, east and south pins where they are, and the APB pins
follow the lowered north edge at the same x positions.

Scan
----

The block has 50 chains. Chains 0 to 48 shift on ``clk`` and chain 49 on ``pclk``, at 100 MHz in the ``shift`` mode
(``scan_en`` at 1). Each chain holds at most 500 flip-flops and inverts once per flip-flop. Hold ``scan_en`` at 0 in
functional mode.

Power
-----

The block expects the chip's bumps of 16 um on a 40 um grid, alternating VDD and VSS, to land on its M9 straps. It
draws 100.5 mW at the workload (run A5, sign-off's figure, which counts each memory's Liberty power and the 3.0 and
2.0 mW of the limits on top). The static drop inside the block
is limited to 3% of the supply on each rail. The whole 3% is the block's own, so the chip's grid above M9 needs its own
budget.

Measured figures
----------------

Run A5 gives a clock insertion delay of 373 to 492 ps at SS to the register clock pins (mean 425 ps, the tree
script's figure) and a mean register arrival of 371 ps at SS in sign-off. The port registers of ``clk`` spread by up
to 61.2 ps at SS against the limit of 50 ps, because the west input registers of ``u_ingress`` sit on one late clock
branch. Hold at FF misses by 2.0 ps on five of those inputs inside the block, so until this is repaired the chip
must give ``s_axis_tdata`` at least that much more hold at the block's pins. The workload draws 100.5 mW at TT, of
which the memories take about 82 mW, and the static drop is 1.99% on VDD and 2.70% on VSS. Timing through the macros
rests on their typical-only Liberty, derated by 10%, so every figure that includes them is an estimate.
