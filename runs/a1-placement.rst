Run A1: first full placement at WQ_DEPTH 3
==========================================

Run A1 took revision A from the RTL through synthesis, floorplan, scan swap, global placement, scan stitching and
detailed placement at 1.0 GHz with the SS libraries. Its RTL is that of commit 10cd1d9 except for an 8-entry result
queue (the commit has 12). It was run with ``make place`` at 8 threads on 2026-12-20.

It decided two things. The design closes setup at placement with margin, so no RTL path needs rework before the clock
tree. ``WQ_DEPTH`` stays at 3, the smallest depth that meets the scatter rate (see :doc:`../doc/specification`, section
Sizing parameter WQ_DEPTH).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - A1
   * - Cells at synthesis (13 macros included)
     - 53,013
   * - Flip-flops at synthesis
     - 18,175
   * - Cell and macro area at synthesis
     - 16,068 um2
   * - Die
     - 245.808 x 153.630 um, 1.600:1
   * - Utilization, synthesized and placed
     - 45.0% and 49.2%
   * - SLVT share, synthesized and placed
     - 16.3% and 10.7%
   * - Scan chains
     - 49 on ``clk`` of 368 to 369 flops, 1 on ``pclk`` of 87
   * - Setup WNS and TNS, placed, ideal clocks
     - +66.7 ps, 0 ps
   * - Hold WNS, placed, ideal clocks
     - -12.8 ps (repaired after the clock tree)
   * - Global placement routing overflow
     - 893 tiles (0.77%), weighted congestion 1.05

The tool's own lines:

.. code-block:: text

   Scan swap: 18160 flops swapped to SDFH, 8 synchronizer flops kept plain
   Scan stitch: 18073 core flops in 49 chains, 87 APB flops in one chain
   [INFO GPL-1005] Routability final weighted congestion: 1.0513
   Took 679 seconds: global_placement -density 0.6 ... -routability_driven -timing_driven
   check_placed: pass            (func: 0 unconstrained endpoints; shift: 0, and 25784 behind clock gates held open)
   check_floorplan: pass

Worst setup path
----------------

The worst path starts at ``m_axis_tready`` and ends at the ``m_axis_tdata`` port register. It is the two-entry output
stage, which ``m_axis_tready`` moves directly. It spends its 500 ps input budget and then 380 ps inside the block, with
the select net buffered to 49 loads.

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_egress.m_axis_tdata[4]$_DFFE_PP_
                         500.0  500.0 v input external delay
        6   13.8   67.2   60.0  586.4 v input142/Y (BUFx2_ASAP7_75t_L)
       12   13.5   64.3   62.9  692.6 v _60899_/Y (AO32x2_ASAP7_75t_SL)
       49   31.4  104.4   71.9  764.5 v place6562/Y (BUFx3_ASAP7_75t_L)
        1    0.6   23.8   92.2  856.7 v _64177_/Y (OA211x2_ASAP7_75t_SL)
                                946.5   data required time
                                 66.7   slack (MET)

Every other ``clk`` endpoint has more slack. The crossings bounded to one core period have at least 507 ps of slack.

Congestion
----------

Global placement spent 1,393 of its 1,744 iterations in its routability mode. It inflated cells and went back to
its snapshot 15 times while the weighted congestion stayed between 1.05 and 1.10, with under 1% of the tiles
overflowed. This mode sets most of the placement time (11 minutes), and so most of the time that CI needs. The
overflow is not yet located on the map. The global route of the first full pass will show whether it matters for
routing.

Not checked in this run
-----------------------

Clock tree, routing, parasitics, the ``shift`` mode's timing and hold after repair were not run. Timing is with
ideal clocks and placement parasitics. The macro timing rests on the macros' typical-only Liberty, derated by 10%, so
its figures are estimates.

.. image:: a1-placed.png
   :width: 600
