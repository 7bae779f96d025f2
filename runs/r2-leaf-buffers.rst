Run R2: leaf buffers at their sinks
===================================

Run R2 takes both revisions again from the placed databases of the release run R1 through the tree, routing, the
repairs on the routed database, GDS, views and sign-off, with one change in the tree stage: a clock buffer that lies
further than 15 um from the centre of its sinks moves there (commit f8f7b18). It started on 2026-12-22 at 00:25 in
the clone of run R1, whose ``build/`` still held R1's databases, as ``make finals``; make restarted both revisions at
the tree stage because ``flow/cts_repair.tcl`` had changed, and kept R1's placements, whose recipes and input files
are the same. Both revisions ran side by side at 7 threads each on 15 cores. A copy of R1's whole ``build/`` was kept
aside for the comparisons below.

Cause of R1's clock-pin slew misses
-----------------------------------

Run R1 missed the 60 ps clock-pin slew limit at TT on one leaf in each revision (see the release record). The table
compares every net that drives register clock pins in R1's tree database (SS, placement estimates, the flow's
clock-wire setting) with R1's final database (TT, the flow's extraction), written by ``make probe-leaf-geometry``
(``scripts/probe_leaf_geometry.tcl``); the layers come from the final DEF by ``scripts/probe_net_layers.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 10 8 12 24

   * - Rev.
     - Leaf net
     - Estimate at SS
     - Routed at TT
     - Sinks
     - Driver to sinks' centre
     - Routed wire
   * - A
     - ``clknet_3_6__leaf_u_bump2.u_write_gate.gated_clk`` (BUFx16f)
     - 54.1 ps
     - 67.6 ps
     - 16
     - 35.4 um
     - 93.2 um: M2 6.7, M3 13.4, M4 17.5, M5 32.2, M6 23.5
   * - B
     - ``clknet_3_2__leaf_u_bump1.u_write_gate.gated_clk`` (BUFx16f)
     - 30.2 ps
     - 64.1 ps
     - 10
     - 27.8 um
     - 91.3 um: M2 6.6, M3 35.9, M4 2.6, M5 31.7, M6 14.5

Both leaves are the last buffer of a small gated tree, which the tree builder leaves at its H-tree tap while the
registers lie 28 to 35 um away in a box of 20 x 5 and 23 x 11 um. The global router keeps only clock nets without
register sinks on M4 to M7 (the platform's clock layers); a leaf net takes the signal layers from M2, and these two
ran 20 and 42 um on M2 and M3, where the wire is 1.8 to 2.4 times as resistive as on M5. The estimate then says
little: over all leaves the routed slew at TT was 0.79 of the estimate at SS in the median, but 1.62 (A) and 2.12
(B) of it at the worst, and estimating clock wires on M3 instead (``PROBE_CLOCK_LAYER=M3``) gave R1's B leaf 26.6 ps
at TT. That is why run R1's third attempt, a tree split at 50 ps on estimates, would not have caught the B leaf.

Geometry does. In R1's final databases the leaves whose driver lay within 15 um of their sinks' centre reached at
most 52.8 ps (A) and 45.4 ps (B) at TT, while both misses and the next worst leaves (55.9 ps in A, 51.6 ps in B) had
their driver 22 to 38 um away: 37 leaves in A and 52 in B lay further than 15 um.

The change
----------

``flow/cts_repair.tcl`` now walks every clock net after the tree is built, on every clock, and moves a buffer that
drives register clock pins to the centre of its sinks when it lies more than ``HJE_CLOCK_LEAF_REACH_UM`` (15 um)
from it. Its input net, a branch with the clock rule on M4 to M7 and only buffers as sinks, takes the length. The
legalization that follows the memories' clock buffers places the moved buffers. The split of slow pins at 60 ps on
estimates, the port-register balancing and the rest of the stage are as in R1.

Clock tree
----------

.. code-block:: text

   A  Clock tree: 38 leaf buffers moved to their sinks (reach 15.0 um)
   A  Clock tree: clkbuf_3_6__f_u_bump2.u_write_gate.gated_clk moved 35.4 um to the centre of its 16 sinks on clknet_3_6__leaf_u_bump2.u_write_gate.gated_clk
   A  Clock tree: port registers after balancing, 426 port registers within 36.9 ps of the mean arrival 434.7 ps of 18590 registers
   A  Clock tree: 3 pins of clknet_3_7_0_u_bank_tile3.probe_clk over 60 ps moved to clknet_split_0
   A  Clock tree: 18590 register clock pins, late arrival 387.5 to 471.8 ps, mean 434.7 ps, worst slew 58.9 ps
   A  Clock tree: 1995 hold violations before repair, 104 after
   B  Clock tree: 53 leaf buffers moved to their sinks (reach 15.0 um)
   B  Clock tree: clkbuf_3_2__f_u_bump1.u_write_gate.gated_clk moved 27.8 um to the centre of its 10 sinks on clknet_3_2__leaf_u_bump1.u_write_gate.gated_clk
   B  Clock tree: port registers after balancing, 426 port registers within 9.8 ps of the mean arrival 439.1 ps of 18590 registers
   B  Clock tree: 3 pins of clknet_3_3_0_u_bank_tile2.probe_clk over 60 ps moved to clknet_split_0
   B  Clock tree: 18590 register clock pins, late arrival 381.2 to 501.2 ps, mean 439.1 ps, worst slew 58.9 ps
   B  Clock tree: 2584 hold violations before repair, 70 after

The moved buffers are the last buffers of gated trees (bump write gates and read clocks, probe clocks of the bank
tiles, arrival and entry gates of bank tiles 5 to 7) and, in B, one register leaf (``clkbuf_leaf_108_clk_regs``,
20.4 um). The split of slow pins, which took 32 pins on four nets in R1's A and 16 on two in R1's B, now takes 3 pins
in each, since the moved leaves are no longer slow on estimates either. Estimated insertion at SS spreads over 84.3
ps in A (R1: 103.2) and 120.0 ps in B (R1: 115.1); the hold repair after the tree left about the same count as in R1
(104 and 70 against 105 and 73).

Global route
------------

.. code-block:: text

   A  Clock routing: rule clock_trunk on 448 nets
   A  Total          4792644        970876           20.26%             0 /  0 /  0
   A  repair_timing setup: final WNS 0.162 ps; hold: 820 hold buffers, final 5.001 ps
   B  Clock routing: rule clock_trunk on 504 nets
   B  Total          4215955       1009316           23.94%             0 /  0 /  0
   B  repair_timing setup: final WNS 0.241 ps; hold: 747 hold buffers, final 5.002 ps

No overflow in either revision, and timing met at global route, so detailed routing started (R1: 20.2% and 23.9%,
872 and 1,155 hold buffers). Congestion after global route, revision A and revision B, drawn as in R1 (the picture
script routes each saved global-route database again, at 1 thread):

.. image:: r2-a-congestion.png
   :alt: Global-route congestion of run R2, revision A

.. image:: r2-b-congestion.png
   :alt: Global-route congestion of run R2, revision B

Detailed route
--------------

Both revisions side by side at 7 threads each:

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Revision
     - Router markers after each pass
     - Time
     - Wire
   * - A
     - 29,598; 4,429; 3,253; 193; 6; 1; 1; 0
     - 1 h 9 min
     - 550,934 um, 782,879 vias
   * - B
     - 30,116; 4,180; 3,432; 114; 9; 2; 2; 0
     - 1 h 11 min
     - 570,523 um, 792,217 vias

Right after detailed routing, with the SPEF that the threshold-voltage repair extracts from the routed database,
``make probe-leaf-geometry`` at TT gave the worst register clock pin 54.7 ps in A (``clknet_leaf_44_clk_regs``, a
register leaf 7.2 um from its sinks' centre, 51.6 ps in R1) and 47.2 ps in B (``clknet_3_6_0_u_bank_tile1.probe_clk``).
R1's two misses fell from 67.6 to 16.7 ps (A) and from 64.1 to 16.0 ps (B), with their drivers 0.5 um from their
sinks' centre.

Repair on the routed database
-----------------------------

.. code-block:: text

   A  Route ECO: before repair, 1 setup and 0 hold violations, 0 slew violations
   A  Route ECO: 1 cells moved to RVT for hold, 23 to SLVT for setup, 0 drivers to SLVT for slew
   A  Route ECO: after repair, 0 setup and 0 hold violations, 0 slew violations
   B  Route ECO: before repair, 6 setup and 0 hold violations, 0 slew violations
   B  Route ECO: 1 cells moved to RVT for hold, 39 to SLVT for setup, 0 drivers to SLVT for slew
   B  Route ECO: after repair, 0 setup and 0 hold violations, 0 slew violations
   A  Buffer ECO: before repair, 0 setup and 0 hold violations, 0 slew violations
   A  Buffer ECO: no cell added or changed, database written as it was
   B  (the same two lines)

Final timing and tree
---------------------

``scripts/report_timing.tcl`` on each final database with the flow's extraction read at each corner, both corners in
one session: the worst setup path at SS and the worst hold path at FF in each mode.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 72

   * - Rev.
     - Mode
     - Slack
     - Path
   * - A
     - func
     - setup +22.9 ps
     - ``u_probe.probe_hold`` to ``u_bank_tile0.u_bank.u_macro/addr_in[0]``: cells 827.6 ps, wires 63.0 ps, launch
       clock 379.7 ps, capture clock 396.4 ps at the bank's clock pin
   * - A
     - func
     - hold +1.9 ps
     - ``u_scatter.g_stage[2].tuple_q[80]`` to ``u_scatter.g_stage[2].tuple_q[89]/SI``: cells 31.7 ps, wires 0.3 ps,
       launch clock 176.0 ps, capture clock 182.4 ps
   * - A
     - shift
     - setup +684.5 ps
     - ``u_core_reset_sync.sync_rst_n`` to ``u_apb.u_core_running_sync.meta_q/D``: cells 254.4 ps, wires 40.2 ps,
       launch clock 391.1 ps, capture clock 163.2 ps (``pclk``)
   * - A
     - shift
     - hold +2.4 ps
     - ``s_axis_tdata[252]`` to ``u_ingress.port_payload[124]/D``: cells 66.9 ps, wires 4.4 ps, input delay and port
       187.5 ps, capture clock 216.0 ps
   * - B
     - func
     - setup +25.9 ps
     - ``u_bank_tile6.queue_read_q[7]`` to ``u_bank_tile6.u_bank.u_macro/wd_in[52]``: cells 837.3 ps, wires 61.4 ps,
       launch clock 393.1 ps, capture clock 420.6 ps at the bank's clock pin
   * - B
     - func
     - hold +1.4 ps
     - ``u_bump2.read_tuple_q[40]`` to ``u_bump2.bump_tuple[40]/D``: cells 41.9 ps, wires 0.1 ps, launch clock
       199.3 ps, capture clock 201.9 ps
   * - B
     - shift
     - setup +728.1 ps
     - ``u_core_reset_sync.sync_rst_n`` to ``u_apb.u_core_running_sync.meta_q/D``: cells 232.0 ps, wires 20.9 ps,
       launch clock 378.3 ps, capture clock 159.7 ps (``pclk``)
   * - B
     - shift
     - hold -3.1 ps
     - ``s_axis_tdata[243]`` to ``u_ingress.port_payload[115]/D``: cells 35.8 ps, wires 4.3 ps, input delay and port
       190.7 ps, capture clock 190.6 ps

The flow's report and sign-off differ on B's input path ``s_axis_tdata[243]``: the flow gives -3.1 ps in shift mode
and at least +1.4 ps in func mode, sign-off +0.6 ps in both modes at FF (below). The flow's report loads SS and FF
in one session. The port budgets count from the register that the sign-off helper's ``at_mean_arrival`` picks, and
its source shows that with several corners loaded it takes the register nearest the mean at all of them, while
sign-off, with one corner a session, takes the register nearest that corner's mean; the input budgets then count from
different registers. That reading of the source is the likely cause; it was not measured. Sign-off's figure is the
one judged; the margin is thin and is listed as open in the README.

The tree report (``scripts/report_tree.tcl``, one corner a session, extracted parasitics) on the final databases,
for the 18,590 registers on ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 8 8 26 14 22 22

   * - Rev.
     - Corner
     - Register insertion
     - Mean
     - Port registers about the mean
     - Worst register clock-pin slew
   * - A
     - SS
     - 315.5 to 389.4 ps (74.0)
     - 357.4 ps
     - within 31.7 ps
     - 60.3 ps
   * - A
     - TT
     - 228.5 to 288.9 ps (60.4)
     - 259.7 ps
     - within 29.1 ps
     - 54.7 ps
   * - A
     - FF
     - 182.5 to 234.7 ps (52.1)
     - 207.3 ps
     - within 27.3 ps
     - 52.4 ps
   * - B
     - SS
     - 311.0 to 419.8 ps (108.8)
     - 366.0 ps
     - within 11.3 ps
     - 55.3 ps
   * - B
     - TT
     - 223.9 to 306.0 ps (82.1)
     - 265.2 ps
     - within 9.4 ps
     - 47.2 ps
   * - B
     - FF
     - 178.3 to 244.3 ps (66.1)
     - 211.1 ps
     - within 9.7 ps
     - 44.9 ps

Sign-off limits the clock-pin slew at TT only; A's worst pin at SS is 60.3 ps. Against R1, A's spread at SS fell
from 89.1 to 74.0 ps: at SS the 5,082 free registers spread over 50.1 ps (339.3 to 389.4 ps) and the 13,508 gated
registers over 71.7 ps (315.5 to 387.1 ps), earliest in ``u_scatter``. In B the gated registers still spread over
108.8 ps (311.0 to 419.8 ps), latest in ``u_bank_tile2``; the moves shorten leaves, and leave the tree builder's coarse
balance of gated against free branches as it was.

Sign-off S3
-----------

``make signoff SIGNOFF_ARGS=--record`` in the same clone at commit d3c6197, which removed the clock-pin slew rows from
``signoff/pending`` (none is left): the placements and finals were up to date, the views of both revisions were
written and read back, and ``signoff run --record`` ran on both final databases side by side at 7 jobs each, 02:10 to
02:50 with the views:

.. code-block:: text

   SIGNOFF PASS hje: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hje_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record went to ``runs/signoff.csv`` (commit 77fa321). Sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision A
     - Revision B
   * - Setup, func, SS / TT / FF
     - +22.9 / +146.7 / +207.2 ps
     - +25.9 / +158.6 / +213.1 ps
   * - Hold, func and shift, SS / TT / FF
     - +13.4 / +7.4 / +1.9 ps
     - +16.5 / +8.6 / +0.6 ps
   * - Worst hold path at FF
     - ``u_scatter.g_stage[2].tuple_q[80]`` to ``tuple_q[89]/SI``
     - ``s_axis_tdata[243]`` to ``u_ingress.port_payload[115]/D``
   * - Setup, shift, SS
     - +684.5 ps
     - +728.1 ps
   * - ``clk`` port registers about the mean, SS / TT / FF
     - 36.6 / 29.1 / 27.3 ps (521 registers, bar 50)
     - 26.1 / 19.5 / 18.9 ps (522 registers)
   * - Clock-pin slew at TT (limit 60 ps)
     - 54.7 ps at ``u_prefix.dir_wdata[10]``, 0 of 18,686 pins over
     - 47.2 ps at ``u_bank_tile1.cmp_payload[29]``, 0 over
   * - Electrical slew (limit 320 ps) and capacitance
     - 301.8 ps at SS, 0 pins over; 15.6 fF at most
     - 314.6 ps at SS, 0 pins over; 15.0 fF at most
   * - Cells placed, utilization routed
     - 63,952; 52.6%
     - 64,262; 58.7%
   * - Wire, vias, router violations
     - 547,865 um, 757,977, 0
     - 567,328 um, 766,383, 0
   * - DRC deck
     - 80 of 400 windows, 0 judged violations (68,668 markers in 18 rules not judged)
     - 70 of 350 windows, 0 judged violations (62,045 markers in 17 rules not judged)
   * - LVS, routing
     - pass: 0 opens of 64,084 nets, 0 shorts
     - pass: 0 opens of 64,410 nets, 0 shorts
   * - IR drop, VDD / VSS (limit 3%)
     - 1.88% (13.2 mV) / 2.70% (18.9 mV)
     - 1.61% (11.3 mV) / 2.87% (20.1 mV)
   * - Power at the workload, TT
     - 100.4 mW
     - 100.4 mW
   * - Equivalence, gate-level simulation
     - 6 of 6, 24 of 24
     - 6 of 6, 24 of 24

The project's own checks in the same run passed on both final databases: scan shift through all 50 chains (A 112 s,
B 124 s), the floorplan, scan and Vt check, the four-state reset check, the pin comparison of B against A, and the
bench figures of the RTL and both final netlists (hist 4.000, scatter 3.842, probe 1.000, probe latency 10).

Hand-off views
--------------

``make views-both`` in sign-off S3 wrote the views of both revisions from their final databases, each mode and corner
in a session of its own. Their ``MANIFEST`` files:

.. code-block:: text

   # hje_top hand-off views in build/views
   # Written by checkout d3c6197
   # file                          bytes  sha256
   hje_top.gds                 136135396  769c78b5a9076caf8f53820bcd031f508bd18c25fc7c04a91b9e06b5c068a6e6
   hje_top.odb                 230431146  31d2609c56d5316ceafe803f9ebe1ff205fbbf837d8417a12ada4ef050bf478f
   hje_top.def                 126251149  bdaa81c5557aeb16a4b0e66ba06e7095e30d5c96d8a9d47aabc193407ce4df48
   hje_top.lef                    102138  66d661b5809e0241edd81f9bd3b706e862f7bf51aba514f2a2f3ccbbba62a713
   hje_top.v                     9845810  86fc290c1412e2e66eb66d6355bde7308d85bb1f38f0d39b71391006eb539862
   hje_top_slow.lib               480076  857ada6ec354c3b1e269efc1b467d067dd3a59f709f05971d65d3b9e0e3aed6c
   hje_top_fast.lib               479088  db99a90d7c420dba2607fa1a06bcf5e7d072f8c707415e1a15029c36ca6154fa
   hje_top_slow.spef           134767549  2059e5370de86ef131bdc61a356bcde1538b11853c528b671af01b029efe59c2
   hje_top_fast.spef           134767549  2059e5370de86ef131bdc61a356bcde1538b11853c528b671af01b029efe59c2
   hje_top_func_slow.sdc            5108  561fffb73b379c61aad1721e15591ba9393aa4e20438f22f3217f9bacbf212c6
   hje_top_func_fast.sdc            5108  f2c30cca2ae69c0a2265f28f6d92968f876bfbe6d6dc452a5a10fbd090fc16cb
   hje_top_shift_slow.sdc           5147  33bc01d087928060fe65cb5d4afcaed8d63d92a4cf20d5b19adf053b71f342e6
   hje_top_shift_fast.sdc           5139  998116e489dc7c94a02312f6f81a8150945b17b50f63ac8f197fdfc2e789040f

.. code-block:: text

   # hje_top hand-off views in build/views_b
   # Written by checkout d3c6197
   # file                          bytes  sha256
   hje_top.gds                 127069994  9e6aca9b1068301a80bad6d3fdc1a50d36c7f99c2ba760f43c866d476236d032
   hje_top.odb                 201338750  67bbe49e4bf629a0166ba6ded50b5ea4e48a2d4a7de9878c67f59a7afb6f0bc0
   hje_top.def                 114913105  f655473310cba5496a207006f1744144b1bcbda68b53ef012f64dd3d82c41db2
   hje_top.lef                    102138  93cc730b76ea8ac60e4d70b429cf4fecdc44000e59c0308bb590c653ed167873
   hje_top.v                     9879912  be3ce4ab197cdd0815c7c0913472d9573276f4d87df7c86f0f1e2d7f74efc426
   hje_top_slow.lib               480507  48e7ef99b8af2508bddc2661e6e81987d3c47af8b78bd73ddab217e828c4e756
   hje_top_fast.lib               479328  12dee4587d14bf9b3dbf456b9704f02b5c87446783039e9e3cdbb67a530120ea
   hje_top_slow.spef           133599232  856ba0a057cbab36bb406563a6935ceaa38f9936eb5e5e72841e64be48b96059
   hje_top_fast.spef           133599232  856ba0a057cbab36bb406563a6935ceaa38f9936eb5e5e72841e64be48b96059
   hje_top_func_slow.sdc            5111  a9653cd5f47d2df7428bcf2f3574ff150cbc9cd5d891c36a1bcc1e5c013b58c1
   hje_top_func_fast.sdc            5110  de95a78ddb50a37350a309e6de22c99f67becad516985e2409c2ab63e674f442
   hje_top_shift_slow.sdc           5136  a1d483084252ca126da58d7a3d625f516d46958ebf7ee8293e41969d56c8f73f
   hje_top_shift_fast.sdc           5140  f7fc6b7c0917a586eaf28cbba127ed2963e7bf586d4f488fdf929b0fba4a6864

``make views-check`` read every view back in a plain OpenROAD session of its own (KLayout for the GDS), revision A:

.. code-block:: text

   read_views: reading 13 views in build/views
   read_views: hje_top.gds read by klayout: top cell hje_top 248.400 x 155.250 um, 202 cells, 42 layers (5 s)
   read_views: hje_top.odb read by openroad read_db: block hje_top, die 248.400 x 155.250 um, 597596 instances, 64084 nets, 631 pins (3 s)
   read_views: hje_top.def read by openroad read_def: block hje_top, die 248.400 x 155.250 um, 597596 instances, 64084 nets, 631 pins (9 s)
   read_views: hje_top.lef read by openroad read_lef: macro hje_top 248.400 x 155.250 um, 631 pins (0 s)
   read_views: hje_top.v read by openroad read_verilog and link_design at the slow corner: 63965 instances, 629 ports (7 s)
   read_views: hje_top_slow.lib read by openroad read_liberty: library hje_top_slow, cell hje_top with 641 pins (1 s)
   read_views: hje_top_fast.lib read by openroad read_liberty: library hje_top_fast, cell hje_top with 641 pins (0 s)
   read_views: hje_top_slow.spef read by openroad read_spef on the netlist at the slow corner, 64082 nets, 1181 drivers unannotated (28 s)
   read_views: hje_top_fast.spef read by openroad read_spef on the netlist at the fast corner, 64082 nets, 1181 drivers unannotated (27 s)
   read_views: hje_top_func_slow.sdc read by openroad read_sdc on the netlist at the slow corner: clocks clk 1000 ps, pclk 10000 ps (10 s)
   read_views: hje_top_func_fast.sdc read by openroad read_sdc on the netlist at the fast corner: clocks clk 1000 ps, pclk 10000 ps (12 s)
   read_views: hje_top_shift_slow.sdc read by openroad read_sdc on the netlist at the slow corner: clocks clk 10000 ps, pclk 10000 ps (10 s)
   read_views: hje_top_shift_fast.sdc read by openroad read_sdc on the netlist at the fast corner: clocks clk 10000 ps, pclk 10000 ps (8 s)
   read_views: all 13 views read

Revision B's read-back reads the same 13 files (248.400 x 139.590 um, 64,275 netlist instances, 64,408 nets in the
SPEF, 1,165 drivers unannotated against A's 1,181). The GDS and SPEF files carry the time they were written, so their
SHA-256 changes from one run to the next.

Release run
-----------

Commit 77fa321 adds the record of S3 to ``runs/signoff.csv``. Its release run, R3, is one ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout; see its own record.
