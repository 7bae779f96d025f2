Run B2: revision B placed on the new power grid
===============================================

Run B2 placed revision B again from revision A's netlist (commit df04835) with the flow scripts of run A4: M8 and M9
straps at 8 um per rail, and a port buffer on every ``scan_out`` port. It was run with ``make place-b NUM_CORES=3``,
because run A4's detailed route held 8 of the cores, so its placement is not the one that 8 threads give. The scan
chains are stitched branch by branch, as in A3 and A4.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - A4
     - B2
   * - Die (um)
     - 248.400 x 155.250
     - 248.400 x 139.590
   * - Utilization, synthesized and placed
     - 45.0% and 49.3%
     - 50.2% and 54.9%
   * - SLVT share, placed
     - 10.7%
     - 10.8%
   * - Scan chains on ``clk`` and ``pclk`` (flops)
     - 379 to 380, and 87
     - 379 to 380, and 87
   * - Chain links across clock nets
     - 1,541
     - 1,418
   * - Setup WNS after detailed placement, ideal clocks (ps)
     - +67.3
     - +24.9

.. code-block:: text

   compare_pins: pass, west, east and south pins in place, north pins on B's north edge
   VDD         9     9      0     144
   VSS         9     9      0     144

The pins of B2 match those of A4's placed database (``make compare-pins``), and its IR feed points were written again
for the new grid (``signoff/hje_b_power.toml``). Revision B has no clock tree or routing yet.

.. image:: b2-placed.png
   :alt: Revision B after detailed placement, run B2
