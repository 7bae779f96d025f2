Run R4: tree balance, power and area recovery
=============================================

Run R4 takes both revisions from the same synthesized netlist and the same placements as release 1.1 through a
changed tree stage and a changed repair on the routed database, to GDS, views and sign-off. It is one ``make signoff
SIGNOFF_ARGS=--record`` of commit df766e3, started on 2026-12-22 at 16:02 in a checkout whose ``build/`` held only
the placements of the same commit (made at 14:58 by ``make places``). Both revisions ran side by side at 7 threads
each on 15 cores. Two commits changed ``flow/route_eco.tcl`` while detailed routing ran, before the repair on the
routed database started (7ef7c4e judges every cell before the first swap, 9c695a3 allows up to 20 take-back
passes), so that stage ran with the script of 9c695a3. The run was stopped at 20:03, before B's end and before the
views and sign-off; revision A's sign-off checks below ran on their own. The synthesized netlist ``1_2_yosys.v`` has SHA-256 ``bc161ffc...60eecfd8``; synthesis, floorplan
and placement scripts and their inputs are those of release 1.1 (commit 77fa321), unchanged since.

What release 1.1 spent
----------------------

The 1.1 tree stage was built again in this checkout (work areas ``a0`` and ``b0``, the flow of df766e3 with 1.1's tree
settings) and repeats R2's tree-stage log lines (A: 1,995 hold violations before the repair after the tree and 104
after, as in R2). Its tree database shows where the spread, the power and the hold cells came from.

- The tree builder takes the root cell (``-root_buf``) also for the top buffers of every clock gate's own tree, about
  eight for each of the 156 gates. As ``BUFx16f`` these 1,108 buffers drove about nine registers each, and they put
  the gated registers ahead of the free ones (mean 399.6 against 414.8 ps at SS on estimates in A).
- The builder added 1,309 dummy loads (A), inverters and buffers up to ``CKINVDCx12`` whose only job is to load
  the leaves evenly, 11 of them SLVT. With the root buffers they made 3,005 cells on the clock tree (693 um2) in A.
- The free leaves at the west end of the register tree hang on two ``BUFx8`` branch buffers
  (``clkbuf_5_0_0_clk_regs`` and ``clkbuf_5_2_0_clk_regs``) that drive eight to ten leaves each along the west edge,
  and end the latest (up to 441 ps at SS on estimates).
- The repair after the tree added 4,037 hold cells in A and 4,437 in B (``HB4xp67``), and global route another 820
  and 747 (R2). By cause at the tree, in A: 2,573 between registers, 744 on scan paths, 339 into memories and 381 on
  port paths.

The same report at TT with default activities (``report_power``, not the workload) put 12.3 mW on the clock group of
A's 1.1 tree and 10.2 mW with a ``BUFx12`` root and no dummy loads; with every register in RVT the clock group fell
to 8.8 mW and the sequential group from 32.3 to 28.3 mW. These figures only rank the options: the workload's gating
keeps the real figures far lower (sign-off: 6.05 and 8.55 mW in 1.1).

The changes
-----------

- ``CTS_ARGS``: ``-root_buf BUFx12_ASAP7_75t_L`` (was ``BUFx16f``) and ``-dont_use_dummy_load``. Quick trees of
  revision A on the same placement, SS, estimates, spread of register insertion: 90.1 ps with 1.1's settings, 86.8 ps
  without dummy loads, 79.8 ps with a ``BUFx12`` root as well, 125.2 ps with ``BUFx8`` and 128.9 ps with ``BUFx4``.
  ``-balance_levels`` changed nothing.
- ``flow/clock_balance.tcl``, sourced by ``flow/cts_repair.tcl`` after the split of slow clock pins: a branch buffer
  whose leaf ends more than 20 ps after the mean becomes a ``BUFx16f``, and a gate or free leaf whose earliest
  register lies more than 20 ps ahead of the mean gets a ``BUFx4`` at its clock input while its latest stays within
  20 ps after the mean with 15 ps added, in up to three passes. The split of slow pins now comes before it, since its
  buffer adds a stage that the balance must see.
- ``flow/route_eco.tcl``: a recovery pass first moves every cell off the clock network whose pins all keep 50 ps of
  setup slack to RVT, registers included, and takes back swaps on paths that then end under 25 ps of setup, registers
  whose own hold leaves a path under the hold target, and cells whose output slews past 250 ps. The hold target of
  the repair on the routed database is 6 ps (was 1 ps), and its slew repair works to 300 ps (the Liberty limit is
  320 ps). It also prints how far the two-corner session's reference register lies from each corner's mean.
- ``scripts/report_timing.tcl`` now times one corner a session and reads the constraints after the parasitics, as
  sign-off does, so that the port budgets count from the same reference register.
- New reports: ``4_tree_{slow,fast}.log`` (``scripts/report_tree.tcl`` on the tree database, estimates with clock
  wires on M5), ``4_cells.log`` and ``6_cells.log`` (``scripts/report_cells.tcl``: cells by kind and hold cells by
  cause).

Clock tree
----------

.. code-block:: text

   A  Clock tree: clkbuf_5_2_0_clk_regs to BUFx16f_ASAP7_75t_L, for 20 registers of clkbuf_leaf_71_clk_regs up to +27.2 ps after the mean
   A  Clock tree: clkbuf_5_0_0_clk_regs to BUFx16f_ASAP7_75t_L, for 16 registers of clkbuf_leaf_260_clk_regs up to +26.3 ps after the mean
   A  Clock tree: balance pass 1, mean arrival 439.6 ps, 30 groups delayed by a buffer
   A  Clock tree: balance pass 2, mean arrival 443.6 ps, 11 groups delayed by a buffer
   A  Clock tree: balance pass 3, mean arrival 444.1 ps, 2 groups delayed by a buffer
   A  Clock tree: port registers after balancing, 426 port registers within 17.7 ps of the mean arrival 444.3 ps of 18590 registers
   A  Clock tree: 1688 hold violations before repair
   A  Clock tree: 0 hold violations after repair
   B  Clock tree: 6 branch buffers to BUFx16f_ASAP7_75t_L (clkbuf_5_13_0, 5_14_0, 5_16_0, 5_25_0, 5_26_0, 5_30_0)
   B  Clock tree: balance pass 1, mean arrival 449.8 ps, 23 groups delayed by a buffer
   B  Clock tree: balance pass 2, mean arrival 453.4 ps, 6 groups delayed by a buffer
   B  Clock tree: port registers after balancing, 426 port registers within 14.5 ps of the mean arrival 454.3 ps of 18590 registers
   B  Clock tree: 1956 hold violations before repair
   B  Clock tree: 101 hold violations after repair

The tree report on the tree database (estimates, clock wires on M5, one corner a session), 1.1's tree against R4's:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - A, 1.1
     - A, R4
     - B, 1.1
     - B, R4
   * - Insertion at SS, spread (range)
     - 81.3 ps (359.6 to 440.9)
     - 60.9 ps (378.9 to 439.7)
     - 111.4 ps (353.7 to 465.0)
     - 51.6 ps (402.1 to 453.8)
   * - Gated / free registers at SS, spread
     - 73.3 / 51.1 ps
     - 60.9 / 33.2 ps
     - 111.4 / 67.5 ps
     - 51.6 / 38.8 ps
   * - Insertion at FF, spread
     - 56.1 ps
     - 45.1 ps
     - 66.6 ps
     - 37.3 ps
   * - Port registers about the mean, SS / FF
     - 36.9 / 30.2 ps
     - 15.4 / 22.8 ps
     - 12.7 / 8.5 ps
     - 14.6 / 11.2 ps
   * - Worst clock-pin slew at SS
     - 58.9 ps
     - 49.8 ps
     - 58.9 ps
     - 55.3 ps
   * - Memories' clock pins about the mean at SS
     - +7.9 to +45.9 ps
     - -5.6 to +30.3 ps
     - +17.2 to +42.4 ps
     - +3.4 to +29.6 ps
   * - Cells on the clock tree (area)
     - 3,005 (693.0 um2)
     - 1,933 (436.4 um2)
     - 3,044 (688.1 um2)
     - 1,987 (440.4 um2)
   * - Hold cells after the tree
     - 4,037
     - 3,678
     - 4,437
     - 3,881
   * - Standard cells after the tree (area)
     - 63,115 (11,688.8 um2)
     - 61,684 (11,395.5 um2)
     - 63,440 (11,718.9 um2)
     - 61,827 (11,414.4 um2)

A's earliest register at SS (``u_bank_tile3.read_row_q[3]``) sits behind the probe gate of bank tile 3, whose three
split pins end late, so the balance could not delay that gate.

Global route
------------

.. code-block:: text

   A  Clock routing: rule clock_trunk on 486 nets
   A  Total          4792648        966086           20.16%             0 /  0 /  0
   A  [INFO RSZ-0032] Inserted 283 hold buffers.
   B  Clock routing: rule clock_trunk on 531 nets
   B  Total          4215956       1010691           23.97%             0 /  0 /  0
   B  [INFO RSZ-0032] Inserted 912 hold buffers.

No overflow in either revision (R2: 20.26% and 23.94%). Global route added 283 hold buffers in A (R2: 820) and 912
in B (R2: 747), because B's repair after the tree left 101 endpoints (R2: 70). Congestion after global route,
revision A and revision B, drawn as in R2:

.. image:: r4-a-congestion.png
   :alt: Global-route congestion of run R4, revision A

.. image:: r4-b-congestion.png
   :alt: Global-route congestion of run R4, revision B

Detailed route
--------------

Both revisions side by side at 7 threads each. This machine routed about twice as slowly as the one of run R2 (R2:
1 h 9 min and 1 h 11 min for the same eight passes).

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Revision
     - Router markers after each pass
     - Time
     - Wire
   * - A
     - 29,143; 4,419; 3,243; 174; 5; 1; 0
     - 2 h 10 min
     - 544,714 um, 747,467 vias
   * - B
     - 29,985; 4,179; 3,190; 181; 5; 4; 4; 0
     - 2 h 11 min
     - 567,495 um, 760,084 vias

Repair on the routed database
-----------------------------

.. code-block:: text

   A  Route ECO: port budgets on clk count from u_bank_tile5.g_lane[2].g_entry[0].entry_tuple_q[15]$_DFF_P_/CLK, +0.04 ps from the mean at slow
   A  Route ECO: port budgets on clk count from u_bank_tile5.g_lane[2].g_entry[0].entry_tuple_q[15]$_DFF_P_/CLK, -0.01 ps from the mean at fast
   A  Route ECO: before repair, 4 setup and 4 hold violations, 0 slew violations
   A  Route ECO: before recovery, 30144 LVT, 31762 RVT, 5862 SLVT
   A  Route ECO: 27894 cells moved to RVT with 50 ps of setup slack or more
   A  Route ECO: recovery pass 1, 5498 cells back to their flavour
   A  Route ECO: recovery pass 2, 95 cells back to their flavour
   A  Route ECO: recovery pass 3, 18 cells back to their flavour
   A  Route ECO: recovery pass 4, 0 cells back to their flavour
   A  Route ECO: 22283 cells stay in RVT; 10664 LVT, 54045 RVT, 3059 SLVT
   A  Route ECO: after recovery, 4 setup and 0 hold violations, 0 slew violations
   A  Route ECO: 24 cells moved to RVT for hold, 21 to SLVT for setup, 0 drivers to SLVT for slew
   A  Route ECO: after repair, 0 setup and 0 hold violations, 0 slew violations
   A  Buffer ECO: 0 delay cells inserted
   B  Route ECO: port budgets on clk count from u_bump0.bump_tuple[16]$_DFF_P_/CLK, -0.01 ps from the mean at slow
   B  Route ECO: port budgets on clk count from u_bump0.bump_tuple[16]$_DFF_P_/CLK, +0.00 ps from the mean at fast
   B  Route ECO: before repair, 13 setup and 0 hold violations, 0 slew violations
   B  Route ECO: 26843 cells moved to RVT with 50 ps of setup slack or more
   B  Route ECO: 22396 cells stay in RVT; 10236 LVT, 55010 RVT, 2925 SLVT
   B  Route ECO: 8 cells moved to RVT for hold, 63 to SLVT for setup, 2 drivers to SLVT for slew
   B  Route ECO: after repair, 0 setup and 0 hold violations, 0 slew violations
   B  Buffer ECO: 1 delay cells inserted
   B  Buffer ECO: wires of 2 nets removed

The repair sessions load both corners with scan_en free, so their setup figures include scan paths at the core
period; the 4 and 13 setup misses before repair are of that kind, and the functional report below is clean. The slower
RVT cells removed every hold miss that A had before repair. The reference register that the two-corner session picks
lies within 0.04 ps of each corner's mean, so one session with both corners counts the port budgets from the same
point as sign-off, within 0.1 ps. R2's -3.1 ps in shift mode against sign-off's +0.6 ps came from the old timing
report instead, which read the constraints before the parasitics and so chose its reference register on a tree with
no wires.

Final timing and tree, revision A
---------------------------------

.. image:: r4-a-final.png
   :alt: Revision A after routing, run R4, units in colour

``scripts/report_timing.tcl`` on the final database with the flow's extraction, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Mode
     - Slack
     - Path
   * - func
     - setup +26.8 ps at SS
     - ``u_bank_tile1.queue_read_q[5]`` to ``u_bank_tile1.u_bank.u_macro/wd_in[62]``: cells 855.2 ps, wires 31.8 ps,
       launch clock 384.4 ps, capture clock 385.1 ps at the bank's clock pin
   * - func
     - hold +6.0 ps at FF
     - ``u_probe.probe_row[38]`` to ``u_scatter.credit_q[58]/SI``: cells 30.3 ps, wires 0.2 ps, launch clock 188.0
       ps, capture clock 191.2 ps
   * - shift
     - setup +596.6 ps at SS
     - ``u_core_reset_sync.sync_rst_n`` to ``u_apb.u_core_running_sync.meta_q/D``, against the 1 ns bound of the
       crossing (R2: +684.5 ps)
   * - shift
     - hold +6.0 ps at FF
     - the same path as in func

Insertion at the registers (``scripts/report_tree.tcl``, the flow's extraction, one corner a session) against run R2:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - R2 (release 1.1)
     - R4
     - Gated / free registers, R4
   * - SS
     - 315.5 to 389.4 ps, spread 74.0 ps
     - 326.2 to 389.4 ps, spread 63.2 ps, mean 366.3 ps
     - 63.2 / 42.4 ps
   * - TT
     - 228.5 to 288.9 ps, spread 60.4 ps
     - 234.7 to 290.7 ps, spread 56.0 ps, mean 264.8 ps
     - 46.8 / 43.4 ps
   * - FF
     - 182.5 to 234.7 ps, spread 52.2 ps
     - 184.6 to 239.3 ps, spread 54.7 ps, mean 209.2 ps
     - 40.6 / 45.6 ps

What remains of the spread at SS lies behind the clock gates: the earliest register is
``u_bank_tile3.read_row_q[7]`` behind the probe gate of bank tile 3, whose three split pins end late and keep the
balance from delaying that gate, and the latest are entry registers of bank tile 2. The free registers span 42.4
ps, from ``u_regs`` to the west ``u_ingress`` registers.

Cells by kind
-------------

``scripts/report_cells.tcl`` on the final database (standard cells without taps and fill; sign-off counts the same
cells):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - A, release 1.1
     - A, R4
   * - Logic (from synthesis)
     - 33,122
     - 33,122
   * - Registers and clock gates
     - 18,686 and 156
     - 18,686 and 156
   * - Clock tree (with dummy loads)
     - 3,005
     - 1,933
   * - Buffers (synthesis and repair)
     - 4,018 after the tree
     - 4,074
   * - Hold cells
     - 4,857 (4,037 after the tree, 820 at global route)
     - 3,948 at the end (3,678 after the tree; global route inserted 283)
   * - Hold cells by cause: scan, between registers, into memories, ports
     - 744, 2,573, 339, 381 after the tree
     - 800, 2,432, 304, 412
   * - All standard cells, area
     - 63,952, 11,754.8 um2 (sign-off)
     - 62,010, 11,427.3 um2
   * - LVT, RVT, SLVT share
     - SLVT 9.1% (sign-off)
     - 7.9%, 87.2%, 5.0%

1.1's counts by kind after the tree come from its tree stage built again here (``a0``); its final database was not
kept, so its counts at the end are the tree's plus the 820 hold buffers of R2's global route.

Sign-off, revision A
--------------------

``signoff run signoff/hje.toml --only power,ir,slack,clocks,electrical`` on A's final database (SIGNOFF PARTIAL,
all five checks passed). The whole sign-off, the views and the project's own checks did not run in R4.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - A, release 1.1 (R2, S3)
     - A, R4
   * - Power at the workload, TT
     - 100.4 mW
     - 99.49 mW
   * - Memories (``macro_power_mw``)
     - 82.5 mW
     - 82.47 mW
   * - Logic (total less memories)
     - 17.9 mW
     - 17.02 mW
   * - Clock, sequential, combinational
     - 6.05, 8.55, 3.33 mW
     - 5.56, 8.28, 3.17 mW
   * - Leakage (memories included)
     - 1.83 mW
     - 1.744 mW
   * - Setup func at SS / TT / FF
     - +22.9 / +146.7 / +207.2 ps
     - +26.8 / +145.0 / +205.7 ps
   * - Setup shift at SS
     - +684.5 ps
     - +596.6 ps
   * - Hold at SS / TT / FF, both modes
     - +13.4 / +7.4 / +1.9 ps
     - +24.3 / +12.6 / +6.0 ps
   * - Port registers about the mean, SS / TT / FF
     - 36.6 / 29.1 / 27.3 ps
     - 33.5 / 25.9 / 30.1 ps
   * - Clock-pin slew at TT
     - 54.7 ps
     - 38.4 ps
   * - Electrical slew, worst pin
     - 301.8 of 320 ps
     - 299.5 of 320 ps (``_86037_/C2`` at SS)
   * - Static IR drop, VDD / VSS
     - 1.88% / 2.70%
     - 1.91% / 2.69%

The flow's own report and sign-off agree on A's worst hold at FF (+6.0 ps in both) and worst setup at SS (+26.8 ps).
Sign-off's power splits into internal 57.25 mW, switching 5.50 mW and leakage 1.74 mW; the memories' part is their
Liberty power plus the limits' 3.0 mW for each ``fakeram_256x64`` and 2.0 mW for each ``fakeregfile_128x64`` (35
mW), so the IR drop was analysed at 99.49 mW.

Revision B at the end of the session
------------------------------------

Revision B's repair on the routed database ended clean (above), and its buffer repair inserted one delay cell and
routed its two nets again. That incremental detailed route runs the router's first pass over the whole block, and
after 13 minutes it stood at 60% with 817 markers when the run was stopped, so B has no final database, final
reports or sign-off from R4.

Targets of release 1.2, after R4
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Release 1.1
     - R4, A
     - State
   * - Register insertion spread at SS, at most 50 ps
     - 74.0 ps (A), 108.8 ps (B)
     - 63.2 ps
     - not met; B 51.6 ps on the tree's estimate
   * - Hold at FF at least +5 ps, both modes
     - +1.9 ps (A), +0.6 ps (B)
     - +6.0 ps, flow and sign-off equal
     - met in A
   * - Fewer hold cells
     - 4,857 (A)
     - 3,948
     - met in A
   * - Logic power at most 16.1 mW, clock and leakage lower
     - 17.9 mW; 6.05 and 1.83 mW
     - 17.02 mW; 5.56 and 1.744 mW
     - not met (5% of the 10%); clock and leakage lower
   * - Fewer cells and less cell area, SLVT share no higher
     - 63,952, 11,754.8 um2, 9.1%
     - 62,010, 11,427.3 um2, 5.0%
     - met in A (cell area from the project's report)
   * - Setup at SS at least +15 ps in func
     - +22.9 ps
     - +26.8 ps
     - met in A
   * - Electrical slew at most 300 ps
     - 301.8 ps (A), 314.6 ps (B)
     - 299.5 ps
     - met in A
   * - IR drop within the limit
     - 1.88% / 2.70%
     - 1.91% / 2.69%
     - met in A

Open after R4
-------------

- Revision B from its buffer repair on, and both revisions' whole sign-off, views and project checks.
- The spread at SS in A (63.2 ps). Next: the gates behind which the earliest registers sit keep late split pins, so
  the split should move those pins to an earlier branch rather than add a stage, and the balance should work on the
  routed tree's figures, whose order differs from the estimate's (the estimate gave 60.9 ps in A and 51.6 ps in B).
- The logic's power (17.02 mW against 16.1 mW). The clock group fell by 0.49 mW and leakage by 0.09 mW; the
  registers, 18,686 of them at about 0.5 fF of clock pin each, set most of the sequential and clock power, and no
  change here touched their clock pins' toggling. Candidates are the leaf buffers' size (``BUFx12`` for about nine to
  twenty pins) and the registers' flavour where the setup floor of the recovery allows.


Byte differences between runs R2 and R3
---------------------------------------

The release run R3 repeated R2's placement and tree databases byte for byte, while its global-route and final
databases differed in a few bytes with every figure equal. The global-route stage of revision B was run twice in this
checkout from one tree database (1.1's settings, 7 threads each, one after the other) and the two databases compared.
They differed in the same way: 74,036,517 against 74,036,489 bytes. Their DEF dumps, all 707,301 route guides, every
net, instance, marker and property are equal, and so are the SDC, the guide file, the reports and the logs but for
elapsed time. The difference lies only in the pin-access data that the stage stores for the cells: 116 access points
of the two buffer types that its repair inserts are stored in another order, 20 of those buffers carry their pattern
numbers swapped in pairs with the same access coordinates, and one run lists the seven pins of one cell
(``_86253_``) twice among the users of its access points, which is the 28 bytes. With the cells' access data removed
from both, the two files are equal byte for byte.

Detailed routing works out pin access again in a session of its own and writes its own data back, and global route
uses only the access coordinates, which are equal. The difference is therefore not a source of non-repeatable
results, as far as the OpenROAD sources read show; detailed routing was not run on the pair to prove it.
