Run A2: placement of the RTL at commit df04835
==============================================

Run A2 took revision A from the RTL of commit df04835 (``WQ_DEPTH`` 3, a 12-entry result queue, the count field mask
by shift) through synthesis, floorplan, scan swap, global placement, scan stitching and detailed placement. The
constraints and flow scripts are those of commit 6951ae6, unchanged since. It was run with ``make place`` at 8 threads
on 2026-12-20 and took 35 minutes.

It gives the placed figures that the README reports. Setup is met with +68.4 ps at SS with ideal clocks, against the
target of no worse than -50 ps, so no RTL path is changed before the clock tree.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - A1
     - A2
   * - Cells at synthesis (13 macros included)
     - 53,013
     - 55,676
   * - Flip-flops at synthesis
     - 18,175
     - 18,690
   * - Cell and macro area, synthesized and placed (um2)
     - 16,068 and 17,740
     - 16,404 and 18,141
   * - Die (um)
     - 245.808 x 153.630
     - 248.400 x 155.250
   * - Utilization, synthesized and placed
     - 45.0% and 49.2%
     - 45.0% and 49.2%
   * - SLVT share, synthesized and placed
     - 16.3% and 10.7%
     - 12.4% and 10.7%
   * - Scan chains on ``clk`` and ``pclk`` (flops)
     - 368 to 369, and 87
     - 379 to 380, and 87
   * - Setup WNS and TNS, ideal clocks (ps)
     - +66.7 and 0
     - +68.4 and 0
   * - Hold WNS, ideal clocks (ps)
     - -12.8
     - -13.1
   * - Global placement: time, routability passes, overflowed tiles
     - 679 s, 15, 893
     - 506 s, 5, 640

The tool's own lines:

.. code-block:: text

   Outline: die 248.400 x 155.250 um, core 244.080 x 150.930 um
   Utilization on the synthesized netlist: 44.9%
   Scan swap: 18675 flops swapped to SDFH, 8 synchronizer flops kept plain
   Scan stitch: 18588 core flops in 49 chains, 87 APB flops in one chain
   [INFO GPL-1005] Routability final weighted congestion: 1.0046
   check_placed: pass            (func: 0 unconstrained endpoints; shift: 0, and 25784 behind clock gates held open)
   pass  scan chains: 50 chains, clk 379 to 380 flops, pclk 87, limit 500
   pass  SLVT share: 6527 of 61215 cells, 10.7%
   check_floorplan: pass

``signoff run --early`` on the globally placed database passes all five of its checks (lock, placement, exceptions,
constrained, sdc) with SIGNOFF PARTIAL, after the scan ports and the shift mode got port limits in
``signoff/hje.toml``. Before that change it failed ``sdc`` on those ports.

Worst setup path
----------------

As in A1, the worst path runs from ``m_axis_tready`` through the two-entry output stage to a port register, now
``m_axis_tlast``. The larger result queue did not move it.

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_egress.m_axis_tlast$_SDFFE_PN0P_
                         500.0  500.0 v input external delay
        7   12.0   61.2   58.3  669.5 v _66027_/Y (AO32x2_ASAP7_75t_SL)
       50   31.8  101.8   75.3  744.8 v place7490/Y (BUFx3_ASAP7_75t_L)
        2    1.7   27.0  104.9  849.7 v _84015_/Y (OA211x2_ASAP7_75t_R)
                                933.2   data required time
                                 68.4   slack (MET)

Global placement without its routability mode
---------------------------------------------

Global placement's routability mode took most of A1's placement time. A floorplan of commit 0a6d3cf, whose RTL
differs from A2's only in the count field mask, was therefore placed once with ``GPL_ROUTABILITY_DRIVEN = 0``, and it
and A1's placement were routed globally on M2 to M7 without a clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Routability mode on
     - Off
   * - Global placement time
     - 506 s (A2)
     - 467 s
   * - Setup WNS after global placement
     - +71.0 ps (A2)
     - +48.8 ps
   * - Global route overflow, extra iterations
     - 0, 8 (A1's placement)
     - 0, 4

Both route without overflow at about 16% of the routing resources. The mode saved little time in A2 and gave 22 ps
more slack, so it stays on. The global route of A1's placement is the evidence that the placer's congestion figure
above 1.0 does not become routing overflow. The A1 route was of its detailed placement, the other of a global
placement, so the comparison of extra iterations is rough.

Not checked in this run
-----------------------

Clock tree, routing, parasitics, the ``shift`` mode's timing and hold after repair were not run. Timing is with
ideal clocks and placement parasitics. The macro timing rests on the macros' typical-only Liberty, derated by 10%, so
its figures are estimates.

.. image:: a2-placed.png
   :width: 600

The picture shows cells by unit: bump units and count memories green, scatter yellow, bank tiles and banks cyan, probe
and directory magenta, egress red, ingress blue.
