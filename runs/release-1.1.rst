Release run R3: release 1.1 from a clean checkout
=================================================

Run R3 is the release run of commit 77fa321. It started on 2026-12-22 at 02:55 in a clean clone of that commit
with ``build/`` empty, as one ``make signoff SIGNOFF_ARGS=--release``, and ran without interruption or change: 8
threads for each placement and 7 for each revision's tree, routing and repair, side by side on 15 cores, then both
revisions' views, ``signoff run --release`` on ``signoff/hje.toml`` and ``signoff/hje_b.toml`` against the record of
run R2's sign-off S3 in ``runs/signoff.csv``, and the project's own checks.

Repeat of run R2
----------------

The flow repeats exactly at a fixed thread count. R3's placed databases are byte for byte those of release run R1,
from which run R2 started, and its tree databases those of R2:

.. code-block:: text

   9d0a4820adeacb3d510ea99bff937c67  R3 and R1, revision A, 3_place.odb
   18edcfd3d7734164606a4619631aff88  R3 and R1, revision B, 3_place.odb
   600beb4b6ef81a4a1d8df261121bef7b  R3 and R2, revision A, 4_cts.odb
   0774a7ede61846db3c83ae33464307fd  R3 and R2, revision B, 4_cts.odb

The global-route databases differ from R2's in a few bytes (B's is 28 bytes shorter), while both logs give the same
figures: overflow 0 at 20.26% (A) and 23.94% (B), 820 and 747 hold buffers, worst hold 5.001 and 5.002 ps. The
cause of the byte difference was not looked for. Detailed routing then repeated R2 pass for pass and to the same
wire:

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Revision
     - Router markers after each pass
     - Time
     - Wire
   * - A
     - 29,598; 4,429; 3,253; 193; 6; 1; 1; 0
     - 1 h 21 min
     - 550,934 um, 782,879 vias
   * - B
     - 30,116; 4,180; 3,432; 114; 9; 2; 2; 0
     - 1 h 22 min
     - 570,523 um, 792,217 vias

The router took 11 minutes longer than in R2; for the first 16 minutes of R3's global route and detailed route, CI
ran beside it at the lowest priority.

The repairs on the routed database made the same 24 (A) and 40 (B) threshold-voltage swaps and no buffer, and the
final timing report (worst slack and worst paths in each mode) and the tree report at SS, TT and FF give R2's
figures to the last digit (``runs/r2-leaf-buffers.rst``). The final databases differ from R2's in their bytes, as the
global-route databases already did; what differs was not looked for.

Sign-off S4, the release
------------------------

The views of both revisions were written and read back (13 views each), and ``signoff run --release`` ran on both
final databases side by side at 7 jobs each, from 05:25; the whole run ended at 05:46, 2 h 51 min after it started:

.. code-block:: text

   SIGNOFF PASS hje: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hje_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s        (each revision, against runs/signoff.csv)

Every item of every check gives the text of sign-off S3 (run R2) but the folder named in the mutants check, so the
figures of ``runs/r2-leaf-buffers.rst`` are those of release 1.1. The DRC deck's windows were not compared item by
item. The project's own checks in the same run passed on both final databases: scan shift through all 50 chains
(92 s for A, 86 s for B), the floorplan, scan and Vt check, the four-state reset check (no unknown control output
from ``clk`` cycle 26 to 666), the pin comparison of B against A, and the bench figures of the RTL and both final
netlists.
