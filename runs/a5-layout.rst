Run A5: names kept through synthesis, count-memory grid, sign-off
=================================================================

Run A5 synthesized the RTL of commit 6830a87 and took it from synthesis to the GDS and one whole ``make signoff``. Its
flow scripts are those of commit bba99ba (``make place`` in ``build/orfs``, then ``make final`` in ``build/full/orfs``,
8 threads). Two changes since run A4 went into it:

- The 27 small register arrays of the RTL are packed, and ``m_axis_tkeep`` comes from one register. A4's ``rtl``
  comparison had left 60 RTL and 37 netlist registers unpaired, because the arrays were inferred as memories and the
  flow's synthesis merged their words otherwise than the comparison's reading did.
- The count memories get their own power grid, with M5 straps at 1.08 um per pair.

RTL comparison
--------------

In A4's synthesized netlist, the write-queue selects of bank tile 4 were named ``queue_write_q[0][0..5]`` and
``queue_write_q[1][0..5]``, two words of six bits, where the RTL has four words of three, and four of their flops had
no name at all (``_86549_`` to ``_86552_``). Yosys reads each unpacked register array (``logic [2:0] queue_write_q
[4]``) as a memory, and the flow's synthesis and the comparison's reading then map those memories with different passes.
A packed array is a plain vector to every reader. After the change, a first reading of the new netlist lists no
memory, and every flop carries its RTL name (``u_bank_tile4.queue_write_q[11]``).

The comparison was run on the new synthesis before any layout (``signoff run signoff/hje.toml --only rtl`` with the
floorplan database as the final netlist, 450 s):

.. code-block:: text

   FAIL  rtl          7 of 10 items passed, 450 s
           fail pending/outputs: nothing fails under the pending row hje:rtl:outputs: remove the row
           fail pending/registers: nothing fails under the pending row hje:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row hje:rtl:macros: remove the row
           note: not a full proof: 160 of 57520 compare points rest on 20000 random cycles

Every output, register and memory input is paired, and the three failures were the pending rows of A4, which were
then removed. The bench gives the same figures as before (hist 4.00, scatter 3.842, probe 1.00 keys a cycle, latency
10 cycles), and mutants (30 of 30, control 19 of 20) and coverage (100% of lines and branches) pass.

Count-memory grid
-----------------

A4's worst VSS drop, 23.0 mV against 21 mV, was at the north-west count memory, 4.7 mV above the cells beside it. The
core grid's M5 straps stand 5.4 um apart per pair, so over a register file 8.36 um wide each rail has one strap, and
the memory's current reaches M6 through that strap and its few cuts. ``flow/pdn.tcl`` now defines a macro grid for
``fakeregfile_128x64`` with M5 straps at 1.08 um per pair. On A4's floorplan, pdngen then put seven VDD and eight VSS
straps over ``u_bump3``'s memory, and its VDD and VSS shapes and cuts there rose from 64 each to 364 and 414.

Placement
---------

.. code-block:: text

   Scan stitch: 18584 core flops in 49 chains, 87 APB flops in one chain
   Scan stitch: 1237 links between flops on different clock nets
   pass  synthesized utilization: 45.0% (cells and macros over the core), expected 44.5 to 45.5
   pass  placed utilization: 49.2% without fill, 4.2 points over synthesis
   pass  scan chains: 50 chains, clk 379 to 380 flops, pclk 87, limit 500
   pass  SLVT share: 5858 of 61243 cells, 9.6%

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - A4
     - A5
   * - Synthesized cells, flip-flops
     - 55,825, 18,690
     - 55,813, 18,679
   * - Setup WNS after detailed placement, ideal clocks (ps)
     - +67.3
     - +60.2
   * - Global placement overflow (tiles)
     - 640
     - 612
   * - Chain links across clock nets
     - 1,541
     - 1,237

Clock tree
----------

.. code-block:: text

   Clock tree: 18590 register clock pins, late arrival 372.9 to 492.4 ps, mean 424.8 ps, worst slew 58.5 ps
   Clock tree: 1938 hold violations before repair
   Clock tree: 118 hold violations after repair

The repair after the tree left setup at +9.8 ps and hold at -32.3 ps (A4: -3.7 and -43.1 ps). The stage took 8.5
minutes.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              757617        231504           30.56%             0 /  0 /  0
   M3             1073955        314932           29.32%             0 /  0 /  0
   M4              827382        181974           21.99%             0 /  0 /  0
   M5              868351         84879            9.77%             0 /  0 /  0
   M6              628257        113743           18.10%             0 /  0 /  0
   M7              637091          2079            0.33%             0 /  0 /  0
   [INFO RSZ-0046] Found 464 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 775 hold buffers.

No layer overflows, at 19.4% of the resources. The repair met hold at +5.0 ps against its 5 ps margin and left setup
at +3.5 ps. The last hold misses were the write-data pins of bank memory 7 (-17.6 ps for most of the 480 rounds). The
stage took 31 minutes, 12.5 of them in pin access.

The congestion map shows the bank field between the two memory rows as the busiest region, with local peaks in the
channels between the bank memories, and no tile over capacity.

.. image:: a5-congestion.png
   :alt: Global-route congestion of run A5; the memories are dark because their obstructions fill M1 to M4

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27851.
   [INFO DRT-0199]   Number of violations = 4082.
   [INFO DRT-0199]   Number of violations = 3014.
   [INFO DRT-0199]   Number of violations = 136.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 542102 um.
   Total number of vias = 743468.

The router ended without violations after 8 iterations and 75 minutes (A4: 6 and 88), with 3% less wire than A4.

Repair on the routed database
-----------------------------

.. code-block:: text

   Route ECO: before repair, 13 setup and 49 hold violations, 39 slew violations
   Route ECO: hold pass 1, 60 endpoints under 1 ps, 70 cells moved to RVT
   Route ECO: hold pass 2, 33 endpoints under 1 ps, 0 cells moved to RVT
   Route ECO: setup pass 1, 14 endpoints under 2 ps, 32 cells moved to SLVT
   Route ECO: after repair, 0 setup and 27 hold violations, 37 slew violations

The first version of the repair, as run on A4, left the 13 setup endpoints at up to -9.9 ps: the write data of bank
memory 7 behind a hold buffer, and ``u_ingress.build_tuple``. A setup pass now follows the hold passes and moves the
data cells of each failing path to SLVT where the hold slack through the cell keeps 10 ps. It closed setup with 32
swaps (commit c08902d).

Two kinds of miss are beyond a threshold-voltage swap:

- Hold on 27 endpoints, down to -6.4 ps with the flow's extraction: inputs from ``s_axis_tdata`` into
  ``u_ingress.hash_key`` and ``port_payload``. Their leaf buffer ``clkbuf_leaf_25_clk_regs`` hangs on a branch net of
  42 fF whose routed wire adds 57 ps at FF, so these flops are clocked about 86 ps after the registers whose mean
  arrival the input budget counts from. Every cell on the paths is already RVT.
- Slew on 37 ``SE`` pins of bank tile 5, up to 364 ps against 320: one ``scan_en`` branch (85 loads in an 11 x 11 um
  patch) whose driver was already moved to SLVT.

Final database
--------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - A4
     - A5
   * - Cell and macro area, utilization of the core
     - 19,179 um2, 52.1%
     - 19,276 um2, 52%
   * - Setup WNS, flow's extraction (``6_timing``, ``func``, SS)
     - +14.9 ps
     - +17.0 ps
   * - Hold WNS, flow's extraction (``func``, ``shift``)
     - +1.0 ps, +1.0 ps
     - -6.4 ps, +1.4 ps
   * - Flow's static IR drop, VDD and VSS (vectorless, SS)
     - 4.20% and 4.64%
     - 5.40% and 4.36%
   * - Stages (8 threads)
     - tree 7 min, global route 28, detailed route 88, repair 10, final report 18
     - tree 8.5 min, global route 31, detailed route 75, repair 10, final report 17

The flow's own drop analysis feeds the grid from its top straps everywhere, unlike sign-off, which feeds it only
from the bump points. In a separate run of that analysis the worst VDD node moved from the cells at x 66 um, y 59 um
(A4) to the row ends just east of ``u_bump1``'s memory (x 49 um, y 73 um). Sign-off's drop, below, fell on both rails.

.. image:: a5-final.png
   :alt: Revision A after routing, run A5, with the units in colour

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran whole on this database. The stages were up to date, so it wrote the
hand-off views and ran ``signoff run signoff/hje.toml -j 8 -D work=build/full/orfs`` (47 minutes) and the project's
own checks. The pending list then held the hold and ``SE`` slew misses, which a run of ``slack``, ``electrical`` and
``ir`` alone had shown on the same database, and no longer the VSS drop, which that run passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 708 s
   OPEN  electrical   7 of 13 items passed, 949 s
   OPEN  slack        46 of 48 items passed, 963 s
   PASS  rtl          7 of 7 items passed, 1458 s
   PASS  power        4 of 4 items passed, 1733 s
   PASS  gatesim      24 of 24 items passed, 2158 s
   PASS  ir           2 of 2 items passed, 2288 s
   FAIL  clocks       11 of 16 items passed, 2356 s
   PASS  routing      5 of 5 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 2774 s
   PASS  mutants      2 of 2 items passed, 2795 s
   SIGNOFF FAIL hje (not signed off): 25 passed; failed: clocks; open: slack, electrical

The RTL comparison passes with every register and output paired, and the IR drop passes on both rails.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst slack, sign-off (ps)
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +17.0
     - +147.5
     - +207.3
   * - Hold, ``func``
     - +8.3
     - +4.9
     - -2.0
   * - Setup, ``shift``
     - +688.0
     - +783.0
     - +835.0
   * - Hold, ``shift``
     - +8.3
     - +4.9
     - -2.0
   * - Port skew at the port registers, ``clk``
     - 61.2 (limit 50)
     - 56.4
     - 53.6

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static IR drop, sign-off
     - A4
     - A5
   * - VDD
     - 2.29%, 16.0 mV
     - 1.99%, 13.9 mV
   * - VSS
     - 3.29%, 23.0 mV
     - 2.70%, 18.9 mV

.. code-block:: text

   pass drop/VDD 1.9857 % (at most 3), 13.9 mV at clkbuf_macro_3 (34.452, 73.71)
   pass drop/VSS 2.7006 % (at most 3), 18.9 mV at u_bump0.u_count.u_macro (30.964, 20.784)

What failed or stays open:

- Hold at FF, -2.0 ps on 5 of 38,667 endpoints in both modes: ``s_axis_tdata`` into ``u_ingress.hash_key`` and
  ``port_payload`` (pending, see the repair above).
- Port-register skew, 61.2 ps at SS, 56.4 ps at TT and 53.6 ps at FF against 50 ps, with 115 to 129 of the 521
  port registers over. These are the same west input registers, on the same late branch as the hold misses. The
  tree script's estimate had put the register pins at 373 to 492 ps, a wider spread than A4's 400 to 472 ps, and
  routing lengthened that branch further. A4 read 38.8 ps.
- Clock-pin slew of 104.4 ps at TT on ``u_apb_reset_sync.meta_q``, one ``pclk`` pin, against 60 ps. The
  synchronizer stands by the ``presetn`` pin on the south edge, but the tree hung it on the leaf net of the APB
  registers at the north edge, so its clock wire crosses the die. The clock script gives slow clock pins a buffer of
  their own only on ``clk``; ``pclk`` needs the same.
- Slew on 37 ``SE`` pins of bank tile 5 in every mode and corner, up to 364 ps against 320 ps (pending).

``clocks`` failed outside the pending list, so the verdict is SIGNOFF FAIL. Its five items were then added to
``signoff/pending``, and ``signoff run signoff/hje.toml --only clocks`` on the same database then ended at ``OPEN
clocks`` with each failing item under its row. The other 25 checks pass, the record was written to ``runs/signoff.csv``, and the DRC deck found
no violation on its 80 windows (67,574 markers lie in the rules that stock blocks also break, which the check does
not judge).

The project's own checks in the same ``make signoff`` pass: the scan shift simulation through all 50 chains (18,671
flops, 444 shift cycles), the four-state reset check, the floorplan check (52.3% final utilization without fill,
SLVT 9.2%, no signal on M8 or M9) and the pin comparison with revision B (run B3).

Repair with new cells, a trial
------------------------------

The misses above need cells that a threshold-voltage swap cannot give. ``flow/route_eco_buffers.tcl`` was tried on a
copy of this routed database (``make route-eco-buffers LAYOUT_HOME=build/full_eco/orfs``, here at 6 threads, 53
minutes). It holds every placed cell in place, lets
``repair_design`` split the ``SE`` branch, puts a ``HB1xp67`` delay cell ahead of each hold endpoint under 1 ps that
keeps 15 ps of setup, legalizes only the new cells, removes the wires of the nets whose pins changed, and routes again
from the incremental global route.

.. code-block:: text

   Buffer ECO: before repair, 0 setup and 27 hold violations, 37 slew violations
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   Buffer ECO: 33 delay cells inserted
   Buffer ECO: wires of 68 nets removed
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The router kept the other wires: 80 markers at its first check, against 932,703 when A2R's first trial routed every
net again, and none after four iterations. ``make final`` in the copy then gave, with the flow's extraction, setup
+17.0 ps and hold +1.1 ps in ``func`` (A5: -6.4 ps) and hold +1.4 ps in ``shift``. The repair is not yet a stage of
``make final``, and the trial's database has had no sign-off run, so sign-off's hold, port skew and slew on it are not
measured. A split of the late clock branch, which the port skew needs, is not part of it.

Revision B, run B3
------------------

Run B3 placed revision B from this run's netlist (``make place-b NUM_CORES=3``) and took it through the tree and
global route with ``make final LAYOUT_VARIANT=b`` at 6 threads. It was stopped during the repair at global route to
free the cores for revision A's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - A5
     - B3
   * - Die (um)
     - 248.400 x 155.250
     - 248.400 x 139.590
   * - Utilization, synthesized and placed
     - 45.0% and 49.2%
     - 50.2% and 54.9%
   * - Setup WNS after detailed placement, ideal clocks (ps)
     - +60.2
     - +82.7
   * - Global placement overflow (tiles)
     - 612
     - 860
   * - Register clock pins after the tree, SS (ps)
     - 373 to 492, mean 425
     - 395 to 502, mean 438
   * - Global route, usage and overflow
     - 19.4%, 0
     - 22.9%, 0 (M2 36.6%)

The pins of B3 match those of A5's final database.
