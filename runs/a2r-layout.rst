Runs A2R and A3: first clock trees, routing and GDS
===================================================

Run A2R took run A2's placed database through the project's clock tree script, timing repair at both corners and
global route, with the stages of commit 5ddc81b (``make final`` at 8 threads, 2026-12-20). Run A3 placed the RTL again
with the scan chains stitched branch by branch (commit 7bf2462, ``make place`` into ``build/a3``) and took it through
the same clock tree and global route with a hold margin of 5 ps in place of 0. A2R went on through detailed
routing, fill, the final report and the GDS. A3 was stopped at the start of detailed routing to free the cores for
CI.

Clock tree
----------

The SRAM clock pins are taken off the root before the tree is built and hung afterwards on the register tree, each
through its own ``BUFx12`` driven from the net above the nearest register leaf. Clock wires are estimated on M5.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (SS unless stated)
     - A2R
     - A3
   * - Register clock pins
     - 18,594
     - 18,594
   * - Register insertion delay, late edge (ps)
     - 400.1 to 470.0, mean 439.8
     - 401.8 to 472.3, mean 438.5
   * - SRAM clock pins (ps)
     - 450 to 485
     - about the same
   * - Worst clock-pin slew (ps)
     - 96.6
     - 98.2
   * - Buffers driving registers
     - 261
     - 261
   * - Hold margin of the repair (ps)
     - 0
     - 5
   * - Hold misses before repair, worst (ps)
     - 8,494, -97.9
     - 2,520, -83.9
   * - Hold buffers inserted
     - 13,357
     - 8,644
   * - Hold misses after repair
     - 117, worst -16.6 ps
     - 0
   * - Setup WNS after repair (M5 estimate)
     - +17.6
     - +19.3

.. code-block:: text

   Clock tree: 18594 register clock pins, late arrival 400.1 to 470.0 ps, mean 439.8 ps, worst slew 96.6 ps
   Clock tree: 8494 hold violations before repair
   [INFO RSZ-0032] Inserted 13357 hold buffers.
   Clock tree: 117 hold violations after repair

A3, stitched branch by branch:

.. code-block:: text

   Scan stitch: 1541 links between flops on different clock nets
   Clock tree: 2520 hold violations before repair
   [INFO RSZ-0032] Inserted 8644 hold buffers.
   Clock tree: 0 hold violations after repair

Hold repair
-----------

In A2R, 6,300 of the 8,500 hold misses before repair were scan inputs (SI) of flops whose chain neighbour hung on
another clock branch. Two thirds of the chain links joined flops on different clock nets. Stitching the chains branch
by branch (A3) cut those links from 12,390 to 1,541, the misses before repair from 8,494 to 2,520 at a stricter margin,
and the hold buffers by a third. 8,644 hold buffers are still about 14% of the cells. The remaining misses have not yet been sorted by
kind, so the next change waits for that count.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              757438        218755           28.88%             0 /  0 /  0
   M3             1073955        320105           29.81%             0 /  0 /  0
   M4              827290        167227           20.21%             0 /  0 /  0
   M5              873651         79982            9.15%             0 /  0 /  0
   M6              628460         86825           13.82%             0 /  0 /  0
   M7              637851          1736            0.27%             0 /  0 /  0
   Total          4798645        874630           18.23%             0 /  0 /  0

A2R's route has no overflow. ASAP7 has no antenna rules, so there is no antenna repair. The repair after global route met
setup with +29.8 ps and left hold at -0.41 ps (TNS -0.89 ps), adding 1,496 hold buffers. It took 38 minutes, of which
pin access took 13 and the hold repair 16.

A3's global route also has no overflow, at 20.0% of the resources with the longer scan wiring. Its repair then met
setup with +7.1 ps and hold with +5.0 ps against its 5 ps margin, with 597 more hold buffers.

Detailed route and GDS (A2R)
----------------------------

Detailed routing took 70 minutes at 8 threads and ended without violations. The final report, with the flow's own
extraction, gives the figures below. Its IR drop is the flow's vectorless estimate at SS (135 mW), not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - A2R final
   * - Router violations after the last iteration
     - 0
   * - Signal wire length, vias
     - 509,096 um, 751,577
   * - Cell and macro area (fill excluded), utilization
     - 19,894 um2, 54%
   * - Setup WS and TNS (flow's report, SS)
     - +25.9 ps, 0
   * - Hold WS and TNS (flow's report)
     - -10.3 ps, -1,262 ps
   * - Clock buffers and inverters, clock gates
     - 2,114 and 885, 156
   * - Flow's static IR drop, VDD and VSS (vectorless, SS)
     - 30.3 mV (4.82%) and 33.6 mV (5.33%)

.. code-block:: text

       Completing 100% with 0 violations.
   Elapsed time: 1:10:33[h:]min:sec. CPU time: user 29798.37 sys 463.00 (714%). Peak memory: 15114308KB.
   Total wire length = 509096 um.
   finish__timing__setup__ws 25.9421
   finish__timing__hold__ws -10.2551
   Percentage drop  : 4.82 %

Routing added hold misses that the repair after global route did not foresee (TNS -1,262 ps). The flow's IR drop is
over the 3% limit with its own power and feed model; sign-off's figure, from the workload's activity at the typical
corner and the feed points of ``signoff/hje_power.toml``, decides.

Sign-off on the A2R layout
--------------------------

``signoff run signoff/hje.toml -D work=build/full/orfs --only ...`` was run by groups on the final database. The
crossings check first failed on one entry, which named the raw ``rst_n`` where the core-running synchronizer takes
the synchronized reset; with the entry corrected (commit 57828c3) it passes.

Each group ran in its own session with its own output folder. Figures are sign-off's, with its own extraction and
5% derates.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Check
     - Verdict
     - Figure or finding
   * - size, structure
     - pass
     - 55,825 cells in the synthesized netlist
   * - crossings
     - pass
     - after the entry was corrected (6 of 6 items)
   * - gatesim
     - pass
     - all 12 bench runs on the synthesized and the final netlist, 24 of 24 items
   * - placement, macros, grid, routing
     - pass
     - die 38,564 um2, core 36,839 um2, signal wire 509,100 um; antenna not applicable
   * - parasitics, corners
     - pass
     -
   * - power
     - pass
     - 4 of 4 items
   * - lvs
     - pass
     - 7 of 7 items
   * - slack, setup
     - pass
     - func +25.7 ps at SS, +136 ps at TT, +196 ps at FF
   * - slack, hold
     - fail
     - -0.8 ps at SS (1 endpoint), -6.1 ps at TT (11), -9.7 ps at FF (734 endpoints, 1.09 ns in all), mostly scan
       inputs, in both modes
   * - electrical
     - fail
     - 11 to 23 pins over the Liberty slew limit of 0.32 ns (worst 0.339 ns at SS), and the 49 ``clk`` ``scan_out``
       ports driven straight from a flop with no port buffer
   * - ir
     - fail
     - 7.13% on VDD (49.9 mV at the count memory of lane 0) and 4.77% on VSS, at 100.5 mW from the workload's
       activity, against 3%
   * - clocks, sdc, constrained, exceptions, drc
     - not finished
     - still running when this record was written

.. code-block:: text

   FAIL  slack        42 of 48 items passed, 990 s
           fail hold/func/FF: -0.009741 ns (at least 0), scan_in[8] to u_scatter.g_stage[3].tuple_q[12]$_DFF_P_/SI;
                734 of 38675 endpoints miss, by 1.091 ns in all
   FAIL  electrical   6 of 13 items passed, 979 s
           fail slew/func/SS: 11 pins over; worst place8358/A 0.3388 ns (at most 0.32)
           fail port_buffers: 49 ports meet logic with no buffer or pad between: scan_out[0], ...
   PASS  gatesim      24 of 24 items passed, 1004 s
   PASS  lvs          7 of 7 items passed, 422 s

The IR drop is worst at the west edge, where the count memories sit and where, at the worst-case bump origin of
``scripts/power_sources.py``, two VDD bumps cover no VDD strap. The workload draws 100.5 mW, about twice the 50 to
55 mW that the grid was sized for (estimate).

The misses stand in ``signoff/pending``. The hold misses call for a hold ECO on the routed database, the slew misses
for a repair after routing, and the ``scan_out`` ports for a port buffer that the scan stitch keeps.

Findings for the next pass
--------------------------

- Clock-pin slew reached 96.6 ps (A2R) and 98.2 ps (A3) at SS. Only 24 of 18,607 register clock pins were over 60 ps,
  all registers of bank tile 2's probe stages on one leaf net spanning about 50 um. Smaller clusters, a slew target for
  the tree builder and leaving out its dummy loads did not lower it. Since commit 48d000a, ``cts_repair.tcl`` moves
  pins over 60 ps to a ``BUFx4`` at their centre. Run again on A3's placement, the tree then has a worst slew of
  58.7 ps with the same latency spread and the same 2,520 hold misses before repair. That tree was not routed.
- The port registers of the output stage are clocked about 46 ps before the mean register arrival, so the
  ``m_axis_tready`` paths lose that much of their budget. The worst func path after the tree, timed with the platform's
  clock wire estimate, is -3.9 ps on ``m_axis_tlast``.
- 8,644 hold buffers (A3) are still too many.
- The ``report_timing.tcl`` figures after the tree use placement wire estimates (51 ohm/um on clock wires), so they
  differ from the repair's own figures on M5. Routed timing needs the extracted parasitics per corner.

Not checked in these runs
-------------------------

For A3, everything after global route. For A2R, the sign-off checks not listed above. Both runs use typical-only
macro Liberty, derated by 10%, so every figure through a macro is an estimate.
