Run B1: first placement of revision B
=====================================

Run B1 placed revision B: run A2's synthesized netlist (commit df04835) in an outline of A2's width and 0.9 of its
height, with the same floorplan, pin, grid and scan scripts. It was run with ``make place-b`` at 8 threads on
2026-12-20 and took 31 minutes. The scan chains were stitched by place alone, as in A2.

It shows that one netlist and one set of scripts give both revisions. The pins do not move, the count memories fit in
their staggered columns, and setup still closes at placement.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - A2
     - B1
   * - Die (um)
     - 248.400 x 155.250
     - 248.400 x 139.590
   * - Utilization, synthesized and placed
     - 45.0% and 49.2%
     - 50.2% and 54.9%
   * - Cell and macro area, placed (um2)
     - 18,141
     - 18,111
   * - SLVT share, placed
     - 10.7%
     - 10.8%
   * - Scan chains on ``clk`` and ``pclk`` (flops)
     - 379 to 380, and 87
     - 379 to 380, and 87
   * - Setup WNS and TNS, ideal clocks (ps)
     - +68.4 and 0
     - +29.4 and 0
   * - Hold WNS, ideal clocks (ps)
     - -13.1
     - -12.8
   * - Global placement: time, overflowed tiles, weighted congestion
     - 506 s, 640, 1.00
     - 395 s, 628, 1.03

The tool's own lines:

.. code-block:: text

   Outline: die 248.400 x 139.590 um, core 244.080 x 135.270 um
   Utilization on the synthesized netlist: 50.2%
   Placed u_bump0.u_count.u_macro                  R0 at 26.784 2.256
   Placed u_bump3.u_count.u_macro                  R0 at 37.152 103.680
   pass  outline: die 248.400 x 139.590 um for the given 248.400 x 139.725
   pass  pin sides: 629 pins on their edges and layers
   check_floorplan: pass

The outline is the given height rounded down to whole rows. The count memories of lanes 0 and 3 sit 0.1 um inside
the core's south and north edges, as the specification derives for revision B.

Pin comparison
--------------

``make compare-pins`` on the placed databases of A2 and B1:

.. code-block:: text

   edge     pins  differ  order
   west      291       0  same
   east      147       0  same
   south     105       0  same
   north      86       0  same
   compare_pins: pass, west, east and south pins in place, north pins on B's north edge

Worst setup path
----------------

The worst path is the same as in A2, from ``m_axis_tready`` to the ``m_axis_tlast`` port register. The egress unit
spreads over a shorter east strip, the select net's buffer drives 59 loads in place of 50, and the path loses 39 ps.

.. code-block:: text

       59   46.1   97.3   84.4  776.8 v place7322/Y (BUFx5_ASAP7_75t_L)
        2    1.6   26.6  112.6  889.4 v _84015_/Y (OA211x2_ASAP7_75t_R)
                                933.5   data required time
                                 29.4   slack (MET)

Not checked in this run
-----------------------

Clock tree, routing, parasitics, the ``shift`` mode's timing and hold after repair, the bank field's density map
and the IR drop were not run. The feed points for revision B (``signoff/hje_b_power.toml``) come from this database
and have not yet been used. Timing through the macros rests on their typical-only Liberty and is an estimate.

.. image:: b1-placed.png
   :width: 600
