Run R5: both revisions from the repaired APB handshake
======================================================

Run R5 lays out both revisions again from the RTL of commit a2969bd, which repairs the APB handshake around a core
reset (design review DR-15). It started on 2026-12-23 at 03:31 in a clean clone of a2969bd with ``build/`` empty, as
one ``make signoff SIGNOFF_ARGS=--record``, with the flow of release 1.2's first run R4 (``runs/r4-tree-power.rst``)
unchanged: 8 threads for each placement and 7 for each revision's tree, routing and repair, side by side on 15
cores. During detailed routing the clone was moved forward to commit a6a8724, whose two later commits change only the
bench, its sign-off entry and documents, so that the views (their ``MANIFEST`` names a6a8724) and sign-off used them.
The whole run took 3 h 14 min and ended without an error.

Cause and fix
-------------

The completer judged a forwarded access by its two-flop copy of the core reset state and ended it with ``PSLVERR``
as soon as that copy showed a reset, while the register block's side of the handshake was cleared by the same reset
and took any request still raised at the release. A short core reset around the start of a write therefore let the
core perform the write after its release while the completer answered ``PSLVERR``, a reset just after the core had
performed a write also gave ``PSLVERR``, and a request still raised at the release could be performed twice.

Now the completer ends a forwarded access only on the acknowledge, the register block's two handshake flip-flops take
no core reset, and one flip-flop captured with the request records whether the core was in reset. A refused access
writes nothing and returns 0 with the error flag. The completer still refuses an access at once, without a request,
while its copy shows the core in reset.

The bench's two new runs, first on the RTL before the change (commit ccc7f85) and then on a2969bd:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sweep (accesses)
     - Before: OKAY / PSLVERR, violations
     - After: OKAY / PSLVERR, violations
   * - ``reset_window``, reset ending near the start of an ``H3_COL4`` write (84)
     - 0 / 84, 84
     - 36 / 48, 0
   * - ``reset_window``, the same for a CTRL write of 1 (84)
     - 0 / 84, 168
     - 36 / 48, 0
   * - ``reset_window``, 500 ns reset falling 0 to 10 ns after the start of an ``H3_COL4`` write (41)
     - 1 / 40, 31
     - 32 / 9, 0
   * - ``reset_pulses``, pulses of 0.3 to 0.9 ns over two accesses (306)
     - 289 / 17, 16
     - 296 / 10, 0
   * - ``reset_pulses``, pulses of 2.5 to 8.5 ns over two accesses (234)
     - 187 / 47, 28
     - 210 / 24, 0
   * - ``reset_pulses``, release of a 100 ns reset near the start of an access (83)
     - 38 / 45, 0
     - 38 / 45, 0

A CTRL violation counts twice when both the register and ``s_axis_tready`` show the write. All twelve earlier runs
pass on both. The two-state bench cannot show whether read data is stable while the completer samples it, so that
part of the repair rests on the RTL's order of loads (read data, error flag and acknowledge load at one edge).

Synthesis and placement
-----------------------

The synthesized netlist has 55,642 cells and 16,404.5 um2 with the memories (release 1.1: 55,813), so the outline
is unchanged: revision A 248.400 x 155.250 um, revision B 248.400 x 139.590 um.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A
     - B
   * - Spread at SS after the tree (M5 estimates)
     - 402.9 to 440.9 ps, 38.0 ps
     - 395.9 to 457.0 ps, 61.0 ps
   * - Hold cells after the tree
     - 3,990
     - 3,996
   * - Global route: overflow, hold buffers
     - 0 at 20.86%, 985
     - 0 at 23.97%, 779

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
     - 23,702; 4,683; 3,454; 166; 8; 6; 2; 2; 0
     - 1 h 30 min
     - 564,231 um, 767,062 vias
   * - B
     - 23,116; 3,997; 3,147; 192; 17; 1; 1; 0
     - 1 h 25 min
     - 567,754 um, 763,904 vias

Repair on the routed database
-----------------------------

.. code-block:: text

   A  Route ECO: before repair, 0 setup and 0 hold violations, 0 slew violations
   A  Route ECO: 29508 cells moved to RVT with 50 ps of setup slack or more
   A  Route ECO: 22847 cells stay in RVT; 10876 LVT, 53789 RVT, 3907 SLVT
   A  Route ECO: 33 cells moved to RVT for hold, 0 to SLVT for setup, 5 drivers to SLVT for slew
   A  Route ECO: after repair, 0 setup and 0 hold violations, 0 slew violations
   A  Buffer ECO: 0 delay cells inserted
   B  Route ECO: before repair, 0 setup and 2 hold violations, 0 slew violations
   B  Route ECO: 29534 cells moved to RVT with 50 ps of setup slack or more
   B  Route ECO: 23513 cells stay in RVT; 10139 LVT, 54279 RVT, 3529 SLVT
   B  Route ECO: 18 cells moved to RVT for hold, 0 to SLVT for setup, 0 drivers to SLVT for slew
   B  Route ECO: after repair, 0 setup and 0 hold violations, 0 slew violations
   B  Buffer ECO: 0 delay cells inserted

A's leakage recovery took 16 take-back passes, B's 4. Neither revision needed a buffer or delay cell on the routed
database, so neither routed again.

Final timing and tree
---------------------

.. image:: r5-a-final.png
   :alt: Revision A after routing, run R5, units in colour

.. image:: r5-b-final.png
   :alt: Revision B after routing, run R5, units in colour

Sign-off's worst paths (its own extraction, one corner at a time):

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Slack
     - Path
   * - A, setup func SS
     - +2.7 ps
     - ``u_seq.phase_probe`` to ``u_bank_tile4.u_bank.u_macro/wd_in[46]``
   * - A, hold at FF, both modes
     - +6.0 ps
     - ``u_ingress.build_tuple[55]`` to ``u_bump0.read_tuple_q[55]``
   * - B, setup func SS
     - +22.3 ps
     - ``u_probe.probe_hold`` to ``u_bank_tile4.u_bank.u_macro/addr_in[2]``
   * - B, hold at FF, both modes
     - +6.0 ps
     - ``u_egress.spare_data_q[58]`` to ``u_egress.spare_data_q[64]/SI``

The flow's own report (``scripts/report_timing.tcl``) gives the same worst slacks: setup at SS +2.7 ps (A) and
+22.3 ps (B), hold at FF +6.0 and +6.0 ps. A's setup margin is thin because the routed repair works to a setup margin
of 2 ps and then moves every cell with 50 ps of slack or more to RVT. That path ends at a bank's data input, whose
timing rests on the memories' typical-only Liberty, so it is an estimate.

Insertion at the registers (``scripts/report_tree.tcl``, the flow's extraction, one corner a session):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - A
     - B
   * - SS
     - 354.6 to 400.4 ps, spread 45.8 ps, mean 375.1 ps
     - 347.5 to 420.8 ps, spread 73.3 ps, mean 384.3 ps
   * - TT
     - 256.0 to 291.5 ps, spread 35.5 ps, mean 271.7 ps
     - 249.3 to 313.2 ps, spread 63.9 ps, mean 277.7 ps
   * - FF
     - 199.9 to 231.7 ps, spread 31.8 ps, mean 214.8 ps
     - 196.4 to 254.0 ps, spread 57.6 ps, mean 218.9 ps

Cells by kind
-------------

``scripts/report_cells.tcl`` on the final databases (standard cells without taps and fill):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - A
     - B
   * - Logic, registers, clock gates
     - 32,966, 18,687, 156
     - the same
   * - Clock tree, buffers, ties
     - 1,964, 3,992, 91
     - 1,983, 3,926, 91
   * - Hold cells: scan, between registers, into memories, ports
     - 4,958: 988, 3,293, 299, 378
     - 4,829: 1,081, 2,922, 443, 383
   * - All standard cells, area
     - 62,814, 11,480.1 um2
     - 62,638, 11,461.3 um2
   * - LVT, RVT, SLVT share
     - 8.1%, 85.7%, 6.2%
     - 7.7%, 86.7%, 5.6%

Sign-off S5
-----------

``signoff run --record`` on both final databases side by side at 7 jobs each, from 06:23 to 06:48:

.. code-block:: text

   SIGNOFF PASS hje: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hje_b: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The lock check had nothing to compare because the clone lay outside the folder that holds the locked limits, so the
limits files were not compared in this run (CI compares them on every landing). The project's own checks passed in
the same run: scan shift through all 50 chains (89 s for A, 86 s for B), the floorplan, scan and Vt check, the
four-state reset check, the pin comparison of B against A (629 pins, west, east and south in place), and the bench
figures of the RTL and both final netlists (4.000, 3.842, 1.000 and 10 in every column). All 13 views of each
revision were written and read back.

Against release 1.1 (run R2's sign-off S3, which release run R3 repeated):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - A, 1.1 / R5
     - B, 1.1 / R5
   * - Setup func at SS / TT / FF (ps)
     - +22.9 / +146.7 / +207.2, and +2.7 / +145.2 / +193.6
     - +25.9 / +158.6 / +213.1, and +22.3 / +138.1 / +188.6
   * - Hold at SS / TT / FF, both modes (ps)
     - +13.4 / +7.4 / +1.9, and +21.4 / +11.7 / +6.0
     - +16.5 / +8.6 / +0.6, and +21.3 / +13.2 / +6.0
   * - Port registers about the mean, SS / TT / FF (ps)
     - 36.6 / 29.1 / 27.3, and 22.4 / 16.7 / 13.7
     - 26.1 / 19.5 / 18.9, and 27.6 / 21.0 / 16.4
   * - Clock-pin slew at TT (ps, limit 60)
     - 54.7, and 40.5
     - 47.2, and 53.6
   * - Electrical slew, worst pin (ps, limit 320)
     - 301.8, and 294.3
     - 314.6, and 295.8
   * - Power at the workload, TT (mW)
     - 100.4, and 99.67
     - 100.4, and 99.64
   * - Static IR drop, VDD / VSS
     - 1.88% / 2.70%, and 1.74% / 2.68%
     - 1.61% / 2.87%, and 1.79% / 2.84%
   * - Standard cells, area
     - 63,952, 11,755 um2, and 62,814, 11,480 um2
     - 64,262, 11,786 um2, and 62,638, 11,461 um2
   * - SLVT share (floorplan check)
     - 9.1%, and 5.7%
     - 9.2%, and 5.2%

Open and unchecked
------------------

- R5 is a record run, not a release run: the clone was moved forward during the run, and its sign-off did not
  compare the locked limits. A release needs ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of the
  landed commit with ``build/`` empty, inside the project's usual folder so that the lock check runs.
- A's setup margin at SS is +2.7 ps, on a path into a memory whose timing is an estimate.
- Sign-off's gate-level simulation runs the twelve runs of ``design.json``, so it does not run the two new runs.
  They were run by hand on the gate-level bench that sign-off S5 built for each final netlist (its ``bench`` binary
  with the runs' arguments and the seed of its first run), and both pass on both revisions with the RTL's counts,
  for example ``reset ending near E0, H3_COL4 writes: 84 accesses, 36 OKAY, 48 PSLVERR, 0 violations``. This is not
  part of ``make signoff``.
