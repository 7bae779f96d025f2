Release run R1: both revisions from a clean checkout
====================================================

Run R1 is the release run of both revisions. It started on 2026-12-21 at 13:33 from a clean clone of commit d93d405
with ``build/`` empty, as ``make signoff``. The flow used 8 threads for each placement and 7 for each revision's tree,
routing and repair, side by side on 15 cores. Commits were taken into the clone while it ran, each before the stages
that read the changed files, and make restarted those stages from the saved databases:

- 29f8e06, during synthesis: the buffer repair takes the router's marker count from the router.
- 2a7ed85 and 64aac85, during detailed routing: two changes of the clock trunk rule (see below). Make restarted both
  revisions at global route, because ``flow/clock_route.tcl`` was the only changed input.
- The machine stopped at 19:15, during the third detailed route. ``make finals`` at 19:31 restarted detailed routing
  from the saved global-route databases of the third rule, with the same files.
- c22041d, after detailed routing: the buffer repair found nothing to repair in either revision and then stopped on a
  ``return`` outside a procedure, before the final stages. The fix ends the script in one place; the repair wrote
  the database unchanged.
- The sign-off command refuses ``--release`` and ``--record`` in one run ("write it in a run of your own"), so
  ``signoff run --record`` ran by itself on both final databases (sign-off S1, below). It failed only on clock-pin
  slew at TT, on one routed leaf in each revision.
- b0fb3dc, 3d4ad5e and 1b7e4de: a copy of the leaf buffer for slow clock pins in the buffer repair. The repair ran
  from the saved ``5_2_route_vt.odb`` three times (both revisions, then B alone, then both) and did not finish (see
  "Clock-pin slew" below).
- 997df4a: the copy is off again. The buffer repair ran once more and wrote both databases unchanged, and the final
  databases are byte for byte those of sign-off S1. ``make signoff SIGNOFF_ARGS=--release`` then ran from the
  same clone at this commit (sign-off S2), with the record of S1 in ``runs/signoff.csv``.

Every stage before global route ran from the files of d93d405, which equal those of 997df4a for those stages; every
stage from global route on ran from the files of 997df4a or from files that give the same databases. Release 1.0 is
commit 997df4a.

Placement
---------

Both placements repeat runs A5 and B3 exactly (same cell counts, chains and slack).

.. code-block:: text

   A  pass  outline: die 248.400 x 155.250 um, 1.600:1
   A  pass  synthesized utilization: 45.0% (cells and macros over the core), expected 44.5 to 45.5
   A  pass  placed utilization: 49.2% without fill, 4.2 points over synthesis
   A  pass  scan chains: 50 chains, clk 379 to 380 flops, pclk 87, limit 500
   A  detailed place report_worst_slack: worst slack max 60.16
   B  pass  outline: die 248.400 x 139.590 um for the given 248.400 x 139.725
   B  pass  synthesized utilization: 50.2% (cells and macros over the core), expected 45.0 to 51.5
   B  pass  placed utilization: 54.9% without fill, 4.7 points over synthesis
   B  detailed place report_worst_slack: worst slack max 82.67

Clock tree
----------

The tree stage repeats runs A6 and B6 (see their record): ``scan_en`` behind 878 and 865 leaf buffers, the APB reset
synchronizer at the centre of the APB registers, and the memories hung on the register tree.

.. code-block:: text

   A  Clock tree: port registers after balancing, 426 port registers within 37.1 ps of the mean arrival 434.5 ps of 18590 registers
   A  Clock tree: 1984 hold violations before repair, 105 after
   B  Clock tree: port registers after balancing, 426 port registers within 10.0 ps of the mean arrival 438.9 ps of 18590 registers
   B  Clock tree: 2598 hold violations before repair, 73 after

Global route and the trunk rule
-------------------------------

The trunk rule of run A6 (``flow/clock_route.tcl``) took three attempts in this run. Global route repeats itself at a
fixed thread count, so each attempt changed only the rule.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - Attempt
     - Rule
     - Nets on the rule, A and B
     - Global route, A
     - Global route, B
     - Detailed route, A
   * - 1
     - double width and spacing on every clock net that drives a clock buffer or gate
     - 1,519 and 1,561
     - 0 overflow, 21.2%; setup +0.44, hold +5.0 ps; 575 hold buffers
     - 0 overflow, 25.3%; setup +0.74, hold +5.0 ps; 566 hold buffers
     - 99,755 markers after the first pass (59 min); stopped
   * - 2
     - double width and spacing, only on nets whose sinks are all clock buffers or gates
     - 450 and 505
     - 0 overflow, 20.2%; setup -0.94 (one endpoint), hold +4.4 ps; 517 hold buffers
     - 0 overflow, 23.9%; setup +0.21, hold +4.9 ps; 750 hold buffers
     - 44,504, 13,037, 11,222, 6,189 and 4,835 markers after five passes (2 h 10 min); stopped
   * - 3
     - double spacing at the default width, on the same nets
     - 450 and 505
     - 0 overflow, 20.2%; setup +0.26, hold +3.2 ps; 872 hold buffers
     - 0 overflow, 23.9%; setup +0.12, hold +2.1 ps; 1,155 hold buffers
     - 29,846 markers after the first pass (24 min), none rect-only; 0 after nine passes (1 h 23 min)

Run A5, without the rule, had 27,851 markers after the first pass and none after eight passes in 75 minutes.

In attempt 1 the rule also covered 1,069 leaf nets that drive registers beside a clock gate, with 9,449 register
clock pins. Their double spacing at the pins filled M2 to M4 with spacing, end-of-line and short markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 99755.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      188   8618      0   7176      0   6619      0   1734      0    183      0     11
   Rect Only            0  15849      0   5508      0   4082      0   4097      0    130      0      0
   Short                0   5793    304   4645    104   1929     65    595     15    174      4      1
   eolKeepOut           0  12000      0   2817      0   3091      0    767      0    146      0     12

The specification keeps leaves on the default rule, so attempt 2 gave the rule only to nets whose sinks are all
clock buffers or gates. Its router converged slowly, and after five passes 4,054 of the 4,835 markers were
rect-only, on the trunk's layers M4 and M5 and at the buffers' pins on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4835.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       11     28     86      0    290      0     77      0     15
   Rect Only            0    482    173      0   1379      0   1942      0     78
   Short                0     19     20      0     26      0      3      0      4

A wire of double width meets default-width vias and pin segments of the same net in shapes that are not rectangles,
which the kit forbids. The rect-only count fell only from 4,655 to 4,054 between the fourth pass and the fifth, so the
route was stopped. The platform already keeps these nets on M4 to M7 in global route (the database's clock layers are 4 to 7),
at the default width, which is what the tree's M5 estimate assumes. Attempt 3 keeps the double spacing, against
coupling, and drops the double width. Its first pass in revision A ended near run A5's count, with no rect-only
marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29846.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      166    715      0   1866      0    968      0    374      0     54      0      2
   Short                0   2871    129    972     30    717     57    220     14    107      2      1
   eolKeepOut           0   7899      0   1116      0   1104      0    165      0     24      0      6

Global route of attempt 3 needed more hold buffers than attempt 2 (872 against 517 in A, 1,155 against 750 in B),
and its hold after repair is 3.2 and 2.1 ps against the 5 ps margin. After detailed routing the threshold-voltage
repair on the routed database took up the rest (below).

Congestion after global route of attempt 3, the rule of the release, revision A and revision B. The picture script
routes each saved global-route database again with the layer settings it keeps (at 3 threads, against the flow's 7),
so the map is of a route with the same settings rather than the flow's own:

.. image:: r1-a-congestion.png
   :alt: Global-route congestion of run R1, revision A, attempt 3

.. image:: r1-b-congestion.png
   :alt: Global-route congestion of run R1, revision B, attempt 3, with the bank rows 15 um closer

Detailed route
--------------

Third rule, both revisions side by side at 7 threads each, restarted at 19:31:

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Revision
     - Router markers after each pass
     - Time
     - Wire
   * - A
     - 29,846; 4,559; 3,063; 216; 13; 4; 3; 3; 0
     - 1 h 23 min
     - 547,764 um, 758,187 vias
   * - B
     - 29,530; 4,187; 3,046; 153; 1; 0
     - 1 h 21 min
     - 566,391 um, 770,101 vias

Run A5, without the rule, took 75 minutes and eight passes.

Repair on the routed database
-----------------------------

The threshold-voltage repair (``flow/route_eco.tcl``) extracts the routed database and swaps cells between LVT, RVT
and SLVT twins, which keeps every wire:

.. code-block:: text

   A  Route ECO: before repair, 3 setup and 1 hold violations, 0 slew violations
   A  Route ECO: 3 cells moved to RVT for hold, 19 to SLVT for setup, 0 drivers to SLVT for slew
   A  Route ECO: after repair, 0 setup and 0 hold violations, 0 slew violations
   B  Route ECO: before repair, 12 setup and 0 hold violations, 0 slew violations
   B  Route ECO: 1 cells moved to RVT for hold, 67 to SLVT for setup, 0 drivers to SLVT for slew
   B  Route ECO: after repair, 0 setup and 0 hold violations, 0 slew violations

The buffer repair (``flow/route_eco_buffers.tcl``) then had nothing to do:

.. code-block:: text

   A  Buffer ECO: before repair, 0 setup and 0 hold violations, 0 slew violations
   A  Buffer ECO: 0 delay cells inserted
   A  Buffer ECO: no cell added or changed, database written as it was
   B  (the same three lines)

Final timing and tree
---------------------

``scripts/report_timing.tcl`` on each final database with the flow's extraction read at each corner: the worst setup
path at SS and the worst hold path at FF in each mode, split into cells, wires and clock.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 72

   * - Rev.
     - Mode
     - Slack
     - Path
   * - A
     - func
     - setup +3.8 ps
     - ``u_bank_tile6.queue_read_q[6]`` to ``u_bank_tile6.u_bank.u_macro/wd_in[15]``: cells 848.3 ps, wires 77.1 ps,
       launch clock 382.5 ps, capture clock 408.9 ps at the bank's clock pin
   * - A
     - func
     - hold +1.4 ps
     - ``u_egress.queue_q[879]`` to ``u_egress.queue_q[1144]/SI``: cells 29.9 ps, wires 0.2 ps, launch clock 194.5 ps,
       capture clock 196.5 ps
   * - A
     - shift
     - setup +681.1 ps
     - ``u_core_reset_sync.sync_rst_n`` to ``u_apb.u_core_running_sync.meta_q/D``: cells 253.4 ps, wires 44.4 ps,
       launch clock 391.3 ps, capture clock 159.4 ps (``pclk``)
   * - A
     - shift
     - hold +1.2 ps
     - ``s_axis_tdata[252]`` to ``u_ingress.port_payload[124]/D``: cells 64.8 ps, wires 4.4 ps, input delay and port
       187.3 ps, capture clock 215.3 ps
   * - B
     - func
     - setup +4.0 ps
     - ``u_seq.phase_probe`` to ``u_bank_tile1.u_bank.u_macro/wd_in[3]``: cells 790.4 ps, wires 104.3 ps, launch
       clock 402.7 ps, capture clock 409.0 ps at the bank's clock pin
   * - B
     - func
     - hold +1.2 ps
     - ``u_bump2.read_tuple_q[43]`` to ``u_bump2.bump_tuple[43]/D``: cells 44.0 ps, wires 1.0 ps, launch clock
       196.7 ps, capture clock 202.9 ps
   * - B
     - shift
     - setup +724.0 ps
     - ``u_core_reset_sync.sync_rst_n`` to ``u_apb.u_core_running_sync.meta_q/D``: cells 236.2 ps, wires 21.2 ps,
       launch clock 395.0 ps, capture clock 158.7 ps (``pclk``)
   * - B
     - shift
     - hold +3.3 ps
     - ``u_egress.queue_q[402]`` to ``u_egress.queue_q[914]/SI``: cells 28.9 ps, wires 0.1 ps, launch clock 195.0 ps,
       capture clock 198.1 ps

The tree report (``scripts/report_tree.tcl``, one corner a session, extracted parasitics) on the final databases,
for the 18,590 registers on ``clk``. Port registers are those of the west inputs, east outputs and their handshakes
(426); sign-off's ``clocks`` check takes every register on a port path (521 in A, 522 in B) and gives its own
spread in the next section.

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
     - 303.4 to 392.5 ps (89.1)
     - 358.0 ps
     - within 32.7 ps
     - 69.7 ps
   * - A
     - TT
     - 218.1 to 290.9 ps (72.8)
     - 260.1 ps
     - within 30.2 ps
     - 67.6 ps
   * - A
     - FF
     - 173.0 to 236.7 ps (63.7)
     - 207.6 ps
     - within 28.5 ps
     - 68.1 ps
   * - B
     - SS
     - 310.7 to 419.0 ps (108.3)
     - 368.0 ps
     - within 25.4 ps
     - 67.3 ps
   * - B
     - TT
     - 224.0 to 306.2 ps (82.2)
     - 266.6 ps
     - within 19.4 ps
     - 64.1 ps
   * - B
     - FF
     - 178.6 to 245.4 ps (66.8)
     - 212.4 ps
     - within 15.2 ps
     - 64.4 ps

Against run A5 (373 to 492 ps at SS, 119 ps), revision A's spread at SS fell to 89 ps. What remains is the gated
branches: at SS the 5,082 free registers spread over 50.8 ps (340.0 to 390.8 ps) and the 13,508 gated registers
over 89.1 ps, earliest in ``u_scatter`` and latest in ``u_bank_tile2``. The tree builder balances gated against free
branches only coarsely, and the memories, hung on the register tree, add their own branches. Revision B's lower
outline moves the bank rows closer to the centre row, and its gated spread at SS is 108 ps.

The trunk rule made the routed tree the built one: the tree stage estimated the port registers of A within 37.1 ps
of the mean at SS, and the routed tree has them within 32.7 ps (A5: 61.2 ps in sign-off).

Sign-off S1
-----------

``signoff run --record`` on both final databases, side by side at 6 jobs each, 21 minutes for A and 20 for B, with
run A5's rows still in ``signoff/pending``:

.. code-block:: text

   SIGNOFF FAIL hje (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF FAIL hje_b (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

In revision A, ``slack`` and ``electrical`` failed only because run A5's pending rows (hold at FF, ``SE`` slew)
had nothing left under them, and ``clocks`` also on A5's port-skew rows. The one real miss in both revisions:

.. code-block:: text

   A  fail slew/func/TT: 67.588 ps (at most 60), u_bump2.bump_tuple[7]$_DFF_P_/CLK; 8 of 18686 pins over
   B  fail slew/func/TT: 64.146 ps (at most 60), u_bump1.write_bucket_q[3]$_DFF_P_/CLK; 9 of 18686 pins over

(and the same in ``shift`` mode). Each revision's slow pins sit on one leaf of a bump unit's write gate, driven by a
BUFx16f: ``clknet_3_6__leaf_u_bump2.u_write_gate.gated_clk`` in A (16 loads, up to 69.7 ps at SS) and
``clknet_3_2__leaf_u_bump1.u_write_gate.gated_clk`` in B (10 loads, up to 67.3 ps at SS). The tree stage splits
clock pins over 60 ps at SS on placement estimates (in A it moved 8 pins of this leaf to ``clknet_split_3``); the
routed wire of the rest ended slower than the estimate.

Everything else passes in both revisions:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Revision A
     - Revision B
   * - Setup, ``func``, SS / TT / FF
     - +3.8 / +142.6 / +201.5 ps
     - +4.0 / +155.9 / +210.9 ps
   * - Hold, ``func`` and ``shift``, SS / TT / FF
     - +16.1 / +7.4 / +1.4 ps
     - +15.8 / +8.1 / +1.2 ps
   * - Port-register spread about the mean, ``clk``, SS / TT / FF
     - 37.3 / 30.2 / 28.5 ps (521 registers, none over 50)
     - 37.3 / 27.6 / 22.1 ps (522 registers, none over 50)
   * - Port-register spread, ``pclk``, SS
     - 3.9 ps (88 registers)
     - 2.3 ps (87 registers)
   * - Clock insertion, mean at SS; register skew
     - 358.0 ps; 89.1 ps
     - 368.0 ps; 108.3 ps
   * - Electrical (Liberty slew, capacitance)
     - pass; worst slew 299 ps at SS against 320
     - pass
   * - Cells placed; cell area; utilization
     - 64,000; 11,759.6 um2; 52.6%
     - 64,688; 11,816.2 um2; 58.8%
   * - Wire
     - 547,765 um
     - 566,392 um
   * - Power at the workload, TT
     - 100.4 mW
     - 100.4 mW
   * - Static IR drop, VDD / VSS
     - 1.88% (13.2 mV) / 2.70% (18.9 mV)
     - 1.61% (11.3 mV) / 2.87% (20.1 mV)
   * - DRC deck, router, LVS
     - 0 violations; 0; pass
     - 0 violations; 0; pass
   * - Gate-level simulation, equivalence
     - 24 of 24; 6 of 6
     - 24 of 24; 6 of 6

Utilization here is sign-off's (cells and macros over the core, fill excluded, at the final stage).

Clock-pin slew
--------------

The buffer repair was given a step that copies the leaf buffer of every clock pin over 55 ps at SS onto the same
parent net and moves those pins to the copy, placed at their centre, so that their insertion keeps its number of
stages (b0fb3dc). It covered 7 leaves in A and 3 in B:

.. code-block:: text

   A  Buffer ECO: 13 clock pins of clknet_3_6__leaf_u_bump2.u_write_gate.gated_clk up to 69.7 ps moved to a copy of
      clkbuf_3_6__f_u_bump2.u_write_gate.gated_clk (BUFx16f_ASAP7_75t_L) on clknet_2_3_0_u_bump2.u_write_gate.gated_clk
   A  Buffer ECO: 7 clock leaves split
   B  Buffer ECO: 9 clock pins of clknet_3_2__leaf_u_bump1.u_write_gate.gated_clk up to 67.3 ps moved to a copy of
      clkbuf_3_2__f_u_bump1.u_write_gate.gated_clk (BUFx16f_ASAP7_75t_L) on clknet_0_u_bump1.u_write_gate.gated_clk
   B  Buffer ECO: 3 clock leaves split

Three tries, each from the saved ``5_2_route_vt.odb``:

1. b0fb3dc, both revisions: B stopped at its second leaf, whose name holds brackets that the database escapes. A
   chose 36 delay cells for hold after the copies, whose new nets had no parasitics yet; its incremental route had
   1,477 and 1,306 markers after two passes, reported DRT-1231 on ``u_regs.access_wdata[27]/SE`` at the start of
   the third, and was stopped.
2. 3d4ad5e, revision B: the leaf found through the timing graph. It chose 20 delay cells the same way, removed the
   wires of 40 nets, and had 1,383 markers after the first pass; stopped to take the next change.
3. 1b7e4de: hold chosen before the copies (0 delay cells), 20 nets rerouted in A and 9 in B. The incremental detailed
   route had 1,438 and 1,299 markers in A and 1,369 and 1,264 in B after two passes, and then stopped with DRT-1231
   on pins it had not touched: ``u_regs.access_wdata[27]/SE`` in A and
   ``u_bank_tile3.g_lane[0].g_entry[0].entry_tuple_q[26]/D`` in B.

The router's first pass walks the whole block, about 10 minutes a pass here, and the markers did not fall fast
enough to finish within the run, so the copy is off (997df4a) and the miss stays in ``signoff/pending`` for both
revisions.

A change that keeps every wire was tried by timing analysis alone, after S2: the leaf's driver swapped to its SLVT
twin (``scripts/probe_leaf_vt.tcl``, ``replace_cell`` in a session on the final database with the flow's extraction
at TT, nothing written back). The worst pin went
from 67.6 to 66.5 ps in A (8 pins still over 60) and from 64.1 to 63.4 ps in B (8 over). The slew is the leaf
wire's, not the driver's, so the swap was not applied. The next change is in the tree stage: split at 50 ps instead of 60, so that the routed wire leaves the pins
under the limit. That needs the tree and routing again, about four hours on this machine, and was not run.

Hand-off views
--------------

``make views-both`` in the release run wrote the views of both revisions from their final databases, each mode and
corner in a session of its own. Their ``MANIFEST`` files:

.. code-block:: text

   # hje_top hand-off views in build/views
   # Written by checkout 997df4a
   # file                          bytes  sha256
   hje_top.gds                 136182264  932582b0ab17460fad8f00f11cc9b7b3813228e7b9387c84050e01151913ed97
   hje_top.odb                 230456775  c61be356914f2153d9c294f13ac964c643e94f9e33d642be7d55b33a06c1e413
   hje_top.def                 126270202  40b439061f04c2ba42da65a46e9d19b7a5a6d5fa43bc50accec38612201b2bb4
   hje_top.lef                    102138  66d661b5809e0241edd81f9bd3b706e862f7bf51aba514f2a2f3ccbbba62a713
   hje_top.v                     9849044  6ff391927730b8f65243a656064ea0405343b90560149bb14af7db6f3f3c095d
   hje_top_slow.lib               480061  aa9ac18a96d3b29f1d4430414ba24e7ba6512a9dc52cebfe013b1301f64e4cce
   hje_top_fast.lib               479158  69994782b186d5139abbfc9e58d5074cf7597ba6433b851191fb17efe75c33cc
   hje_top_slow.spef           134805741  1b1cb25890c8e45e1d21e36d548822563a9040ca71b201d6ada382c18a81dc28
   hje_top_fast.spef           134805741  1b1cb25890c8e45e1d21e36d548822563a9040ca71b201d6ada382c18a81dc28
   hje_top_func_slow.sdc            5135  f919518b3195494fc130afa0cdec28eebe482ff0fa827f879d6a19d13c0347e3
   hje_top_func_fast.sdc            5116  3d43b7d3b7f05145471198a26ea35b555f863e47e77ea47d5c0f79d601ca8211
   hje_top_shift_slow.sdc           5140  6a278148389e043f7b0f822509d860866c25315a4992ea7b3dcad71eabfb2b48
   hje_top_shift_fast.sdc           5139  4717f174296f3254ba6a60db7be643a05d2c110a8c3b6007972dce6bf28fcff7

.. code-block:: text

   # hje_top hand-off views in build/views_b
   # Written by checkout 997df4a
   # file                          bytes  sha256
   hje_top.gds                 127413588  835885710f3244f5eee1fb74d6d4bc99f254a8b015f06dfc07492b5d045ff29f
   hje_top.odb                 201617748  16ba39150b2599b089607adda39827833614af33a2be19011dc3a3207469b86a
   hje_top.def                 115169325  5fb53d2c9c1b3b2b29ef24fc60120051ddb5786ad6774ea63a7551f20eb48ec4
   hje_top.lef                    102138  93cc730b76ea8ac60e4d70b429cf4fecdc44000e59c0308bb590c653ed167873
   hje_top.v                     9913491  33c46d592e2d5240430e68fb08630ce0159e9d95fa28c5256ac5865e7e340f4a
   hje_top_slow.lib               480505  e516a3c0de67a17540e38fe09ae1460ddf67533ff4ccc26cdf21c0e26982d3fa
   hje_top_fast.lib               479394  d290f6c609f44cc1d8a2afc9efa6356035296698c3ed354cdabdde9597ff8631
   hje_top_slow.spef           134265095  abafe253e97d60ca56841d7920f3e4bcc830b3530d091ded9bb593e9b998c4ab
   hje_top_fast.spef           134265095  abafe253e97d60ca56841d7920f3e4bcc830b3530d091ded9bb593e9b998c4ab
   hje_top_func_slow.sdc            5109  a200bbabc4a7f495824e0846fb30eb3f0f68bd7e693be0064d3a2b1b13e3afd8
   hje_top_func_fast.sdc            5102  59176bde5da58a07caed64940f37fb4c377f97af7b2f00a4571fbe22a3d3e54c
   hje_top_shift_slow.sdc           5144  79de21c25a4c9b91058cd9b266dedf30122f8e68942b34698722693ee4f50b31
   hje_top_shift_fast.sdc           5145  393d6c117499a514f2f3ed16c3ece5fbbdf89ef479f80251d4728d6e8d711608

The GDS and SPEF files carry the time they were written, so their SHA-256 changes from one run to the next. In
revision A the database, DEF, LEF, netlist, Liberty and SDC files have the SHA-256 of those written from the same
database before S1; revision B's earlier files were not kept.
``make views-check`` read every view back in a plain OpenROAD session of its own (KLayout for the GDS):

.. code-block:: text

   read_views: hje_top.gds read by klayout: top cell hje_top 248.400 x 155.250 um, 204 cells, 42 layers (3 s)
   read_views: hje_top.odb read by openroad read_db: block hje_top, die 248.400 x 155.250 um, 597494 instances, 64132 nets, 631 pins (3 s)
   read_views: hje_top.def read by openroad read_def: block hje_top, die 248.400 x 155.250 um, 597494 instances, 64132 nets, 631 pins (5 s)
   read_views: hje_top.lef read by openroad read_lef: macro hje_top 248.400 x 155.250 um, 631 pins (0 s)
   read_views: hje_top.v read by openroad read_verilog and link_design at the slow corner: 64013 instances, 629 ports (7 s)
   read_views: hje_top_slow.lib read by openroad read_liberty: library hje_top_slow, cell hje_top with 641 pins (0 s)
   read_views: hje_top_fast.lib read by openroad read_liberty: library hje_top_fast, cell hje_top with 641 pins (0 s)
   read_views: hje_top_slow.spef read by openroad read_spef on the netlist at the slow corner, 64130 nets, 1181 drivers unannotated (21 s)
   read_views: hje_top_fast.spef read by openroad read_spef on the netlist at the fast corner, 64130 nets, 1181 drivers unannotated (22 s)
   read_views: hje_top_func_slow.sdc read by openroad read_sdc on the netlist at the slow corner: clocks clk 1000 ps, pclk 10000 ps (6 s)
   read_views: hje_top_func_fast.sdc read by openroad read_sdc on the netlist at the fast corner: clocks clk 1000 ps, pclk 10000 ps (7 s)
   read_views: hje_top_shift_slow.sdc read by openroad read_sdc on the netlist at the slow corner: clocks clk 10000 ps, pclk 10000 ps (6 s)
   read_views: hje_top_shift_fast.sdc read by openroad read_sdc on the netlist at the fast corner: clocks clk 10000 ps, pclk 10000 ps (7 s)
   read_views: all 13 views read

Revision B's read-back reads the same 13 files (248.400 x 139.590 um, 64,701 netlist instances, 64,834 nets). The
SPEF leaves 1,181 drivers (A) and 1,165 (B) unannotated; which nets they drive was not examined in this run.

Sign-off S2, the release
------------------------

``make signoff SIGNOFF_ARGS=--release`` ran at 997df4a from 23:10 to 23:48 (38 minutes). It ran the buffer repair
again (unchanged databases, see above), the final stages, the timing and tree reports and the views of both
revisions, read the views back, ran the sign-off command on both revisions side by side at 7 jobs each (16 and 17
minutes), and then the project's checks. Its verdicts:

.. code-block:: text

   SIGNOFF FAIL hje (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hje_b (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

``clocks`` fails on the clock-pin slew at TT of sign-off S1 (67.588 and 64.146 ps), which stands in
``signoff/pending``; a release allows nothing open, so the pending rows count as failures. Every other check passes
in both revisions, with the figures of S1. ``record`` passes 19 of 19 items against ``runs/signoff.csv``, which S1
wrote from the same databases. The DRC check notes that its deck ran on 80 of revision A's 400 windows (70 of B's
350), drawn by seed, and that 68,560 markers in A (62,106 in B) lie in 18 (17) rules that stock blocks break too and
that it does not judge; the judged rules have no violation.

The project's checks on both final databases all pass: the scan shift through all 50 chains (74 s each), the
floorplan, scan and Vt check (A 52.6% routed, SLVT 9.1%; B 58.8%, 9.2%; 629 pins on their edges and layers in both),
the four-state reset check, and the pin comparison of the two final databases:

.. code-block:: text

   Revision A: build/full/.../6_final.odb, die 248.400 x 155.250 um, 629 signal pins
   Revision B: build/full_b/.../6_final.odb, die 248.400 x 139.590 um, 629 signal pins
   edge     pins  differ  order
   west      291       0  same
   east      147       0  same
   south     105       0  same
   north      86       0  same
   compare_pins: pass, west, east and south pins in place, north pins on B's north edge

On a copy of revision A's final database with one west pin a track higher and one APB pin at another x
(``make compare-pins-bad-input PINS_A=.../6_final.odb``, run after S2), the comparison fails as it should:

.. code-block:: text

   bad input pins_moved.py: a west pin one track higher and an APB pin at another x
   FAIL  west s_axis_tdata[5]: position and layer differ, A M4 (0.000 2.496)-(0.084 2.520), B M4 (0.000 2.544)-(0.084 2.568)

The bench figures of the RTL and both final netlists, from the sign-off's bench and gate-level simulation logs (four
starts for each netlist):

.. code-block:: text

   figure                       RTL                    A                      B
   hist_tuples_per_cycle        4.000                  4.000                  4.000
   scatter_tuples_per_cycle     3.842                  3.842                  3.842
   probe_keys_per_cycle         1.000                  1.000                  1.000
   probe_latency_cycles         10                     10                     10
   workload_partition_latency   10 10                  10 10                  10 10
   latency_partition_latency    10 10                  10 10                  10 10
   bench_figures: PASS, every netlist gives the figures of RTL

Final layouts, revision A and revision B:

.. image:: r1-a-final.png
   :alt: Revision A after routing, run R1

.. image:: r1-b-final.png
   :alt: Revision B after routing, run R1, with the bank rows closer together
