Run A4: first full pass, placement to GDS and sign-off
=====================================================

Run A4 placed the RTL of commit df04835 again and took it through the clock tree, routing, the repair on the routed
database, the GDS and one whole ``signoff run signoff/hje.toml``. Its flow scripts are those of commit c549c9d
(``make place`` in ``build/orfs``, then ``make final`` in ``build/full/orfs``, 8 threads). Four changes since run A2R
went into it at once:

- M8 and M9 straps at 8 um per rail instead of 12, and feed points along each strap under a pad.
- A port buffer on every ``scan_out`` port, which the stitch now inserts.
- The HB delay cells freed for the hold repair after the tree, and a hold margin of 5 ps before routing.
- A repair on the routed database that swaps threshold voltages and so keeps every wire.

Placement
---------

.. code-block:: text

   Scan stitch: 18588 core flops in 49 chains, 87 APB flops in one chain
   Scan stitch: 1541 links between flops on different clock nets
   pass  outline: die 248.400 x 155.250 um, 1.600:1
   pass  synthesized utilization: 45.0% (cells and macros over the core), expected 44.5 to 45.5
   pass  placed utilization: 49.3%, 4.2 points over synthesis
   pass  scan chains: 50 chains, clk 379 to 380 flops, pclk 87, limit 500
   pass  SLVT share: 6528 of 61269 cells, 10.7%

Setup with ideal clocks and placement parasitics was +71.0 ps after global placement and +67.3 ps after detailed
placement (``3_detailed_place.rpt``). All 50 ``scan_out`` ports are now driven by a ``BUFx2``, where 49 of them were
driven straight from a flop in A2R.

Clock tree
----------

.. code-block:: text

   Clock tree: 18594 register clock pins, late arrival 400.3 to 472.3 ps, mean 441.0 ps, worst slew 58.6 ps
   Clock tree: 2432 hold violations before repair
   Clock tree: 176 hold violations after repair

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (SS unless stated)
     - A3
     - A4
   * - Worst clock-pin slew (ps)
     - 98.2
     - 58.6
   * - Hold misses before repair
     - 2,520
     - 2,432
   * - Hold buffers after the tree's repair
     - 8,644 (``BUFx2``)
     - 4,593 (``HB4xp67``)
   * - Hold misses after the tree's repair
     - 0
     - 176, worst -43.1 ps
   * - Setup WNS after the tree's repair (M5 estimate)
     - +19.3
     - -3.7

The database holds 4,593 ``HB4xp67`` hold buffers after the tree, although the repair's RSZ-0032 line reports 35.
The 176 misses left are the write-data pins of the bank memory in tile 6. At FF its clock arrives at 322.5 ps,
through its own ``BUFx12`` 37.8 um from the nearest register leaf, while a launching register behind an entry gate is
clocked at 245.7 ps, and the memory asks for 50 ps of hold. The repair after global route closed them.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              757652        235918           31.14%             0 /  0 /  0
   M3             1073955        329823           30.71%             0 /  0 /  0
   M4              827290        187640           22.68%             0 /  0 /  0
   M5              873651         96770           11.08%             0 /  0 /  0
   M6              628460        105679           16.82%             0 /  0 /  0
   M7              637168          3021            0.47%             0 /  0 /  0
   Total          4798176        958851           19.98%             0 /  0 /  0
   [INFO RSZ-0046] Found 389 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 792 hold buffers.

There is no overflow on any layer, at 20.0% of the resources. The repair with a slew margin of 15% inserted 30
buffers on 16 nets, met setup with +3.9 ps and hold with +5.0 ps against its 5 ps margin. The stage took 28 minutes.

.. image:: a4-congestion.png
   :alt: Global-route congestion of run A4; the memories are dark because their obstructions fill M1 to M4

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29141.
   [INFO DRT-0199]   Number of violations = 4450.
   [INFO DRT-0199]   Number of violations = 3124.
   [INFO DRT-0199]   Number of violations = 127.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 559438 um.
   Total number of vias = 757274.
   Elapsed time: 1:28:22[h:]min:sec. CPU time: user 38151.96 sys 515.18 (729%). Peak memory: 15067544KB.

The router ended without violations after 88 minutes, 18 more than A2R took. Its wire is 10% longer (559,438 against
509,096 um), mostly on M2 to M4.

Repair on the routed database
-----------------------------

``flow/route_eco.tcl`` extracts the routed block, reads the SPEF at each corner, and swaps cells between LVT, RVT and
SLVT. These share footprints and pins, so no wire moves and no second route is needed. A first version inserted hold
buffers and routed again. On A2R's routed database the router then started over on all 74,000 nets (932,703
violations at the first check), so that version was dropped.

.. code-block:: text

   Route ECO: before repair, 0 setup and 22 hold violations, 0 slew violations
   Route ECO: hold pass 1, 40 endpoints under 1 ps, 41 cells moved to RVT
   Route ECO: after repair, 0 setup and 0 hold violations, 0 slew violations

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Own extraction, both corners
     - A2R routed
     - A4 routed
     - A4 after repair
   * - Setup WNS (ps)
     - +33.0
     - +14.9
     - +14.9
   * - Hold WNS (ps), misses
     - -15.1, 812
     - -6.0, 22
     - +1.0, 0
   * - Pins over the slew limit
     - 34
     - 0
     - 0

The A2R column is a trial of the same script on A2R's routed database, run before A4 reached it: 1,583 cells went to
RVT and hold rose to -12.4 ps with 58 misses. The 58 left are scan inputs driven straight from the previous flop,
with no data cell between to slow down.

Final database
--------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - A4 final
   * - Cells and macros, fill and taps excluded
     - 63,989 and 13
   * - Cell and macro area, utilization of the core
     - 19,179 um2, 52.1%
   * - Hold buffers
     - 5,385 (4,589 ``HB4xp67``, 796 ``BUFx2``)
   * - SLVT share
     - 11.0%
   * - Flow's static IR drop, VDD and VSS (vectorless, SS)
     - 26.4 mV (4.20%) and 29.2 mV (4.64%)
   * - Stages (8 threads)
     - tree 7 min, global route 28, detailed route 88, repair 10, final report 18

.. image:: a4-final.png
   :alt: Revision A after routing, run A4, with the units in colour

Sign-off
--------

``make signoff`` ran whole on this database: the stages were up to date, so it wrote the hand-off views and ran
``signoff run signoff/hje.toml -j 8 -D work=build/full/orfs`` (49 minutes) and the project's own checks.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 236 s
   FAIL  lvs          6 of 7 items passed, 652 s
   FAIL  electrical   13 of 15 items passed, 1030 s
   FAIL  slack        48 of 49 items passed, 1039 s
   PASS  power        4 of 4 items passed, 1150 s
   PASS  gatesim      24 of 24 items passed, 1475 s
   OPEN  ir           1 of 2 items passed, 1878 s
   FAIL  rtl          3 of 6 items passed, 2000 s
   PASS  clocks       16 of 16 items passed, 2087 s
   FAIL  drc          2 of 8 items passed, 2345 s
   FAIL  routing      4 of 20 items passed, 2942 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hje (not signed off): 21 passed; failed: rtl, routing, drc, lvs, slack, electrical, record; open: ir

Timing closed at every corner in both modes. ``slack`` and ``electrical`` failed only because the pending rows for
hold, slew and the ``scan_out`` port buffers no longer had anything under them. They were removed.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst slack, sign-off (ps)
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +14.9
     - +151.3
     - +206.5
   * - Hold, ``func``
     - +12.1
     - +7.1
     - +1.0
   * - Setup, ``shift``
     - +626.7
     - +731.7
     - +793.5
   * - Hold, ``shift``
     - +12.1
     - +7.1
     - +1.0
   * - Port skew at the port registers, ``clk``
     - 38.8 (limit 50)
     - 27.2
     - 20.6

The worst setup path runs from ``u_seq.phase_probe`` to the write data of bank memory 4. The worst hold path at FF is
``u_bump0.bump_tuple[18]`` to ``u_scatter.g_stage[1].tuple_q[18]``. The worst clock-pin slew is 56.1 ps at TT
(limit 60). Power at the workload is 100.5 mW.

.. code-block:: text

   pass drop/VDD 2.2874 % (at most 3), 16 mV at u_bump2.u_count.u_macro (30.964, 96.624)
   fail drop/VSS 3.2866 % (at most 3), 23 mV at u_bump3.u_count.u_macro (41.332, 133.968)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static IR drop, sign-off
     - A2R
     - A4
   * - VDD
     - 7.13%, 49.9 mV
     - 2.29%, 16.0 mV
   * - VSS
     - 4.77%, 33.4 mV
     - 3.29%, 23.0 mV

The denser M8 and M9 straps and the feed points along them took VDD under the limit. VSS still misses at the
north-west count memory, where the worst-case bump grid puts no VSS bump within 40 um; it stands in
``signoff/pending``.

LVS, DRC and routing failed on one cause. The repair on the routed database extracted parasitics and then saved the
database, and after extraction the database keeps only 634 of the router's 116,227 patches. The router's checker then
found 7,502 corner-spacing markers on M2 to M7, the GDS lacked 302 of the database's shapes, and the deck found
missing M2 enclosures of V1 (18,154 markers) and spacing on M2 and M3. The routing check says as much:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The repair now writes its swaps to a file, and ``flow/route_eco_apply.tcl`` applies them to the detailed-routed
database in a session of its own (commit 9fcacdf). The rebuilt database's DEF holds all
116,227 patches, and timing is unchanged (+14.9 ps setup, +1.0 ps hold in ``6_timing``).

``rtl`` compares the final netlist with the RTL. It fails on 15 ``m_axis_tkeep`` outputs, 1,359 registers and 74
inputs of bank memory 6. 60 registers of the RTL (``queue_write_q`` and ``queue_count_q`` of bank tiles 4 to 6) and
37 of the netlist have no partner, and the check's random runs find next-state differences on 450 registers of bank
tiles 4 and 5. The bench passes on the same final netlist (``gatesim``, 24 of 24), and ``equiv`` proves the final
netlist equal to the synthesized one. The cause is not yet known. The netlist was synthesized before commit
df04835, which changed only how ``hje_bump`` and ``hje_prefix`` write the field mask, and the failing registers lie
elsewhere. The check's own advice is to keep register names through synthesis, which needs a new synthesis and layout.

``record`` needs a first row in ``runs/signoff.csv``, written by a run with ``--record``.

The project's own checks on the final database: the scan shift simulation passes on all 50 chains (18,675 flops, 444
shift cycles), the four-state reset check passes, and the pins match revision B's placement. The floorplan check
stopped on the final database, because it counted fill and used a wire call that odb lacks. After the fix it passes
with 52.5% final utilization without fill and SLVT at 10.1%.

Second whole run
----------------

``make signoff SIGNOFF_ARGS=--record`` then ran whole on the rebuilt database (40 minutes for the sign-off command).
It wrote the first row of ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 683 s
   PASS  electrical   13 of 13 items passed, 890 s
   PASS  slack        48 of 48 items passed, 902 s
   OPEN  ir           1 of 2 items passed, 1816 s
   PASS  routing      5 of 5 items passed, 1883 s
   PASS  drc          3 of 3 items passed, 2419 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hje (not signed off): 26 passed; open: rtl, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

LVS, DRC and the routing check pass. Timing, power and IR figures are those of the first run, since only the router's
patches differ. What stays open is the VSS drop and the RTL comparison, both in ``signoff/pending``. The DRC deck ran
on 80 of the die's 400 windows, and 66,810 markers lie in 17 rules that stock blocks also break, which the check
does not judge.

The project's own checks in the same ``make signoff`` pass on the rebuilt database: the scan shift simulation through
all 50 chains, the four-state reset check, the floorplan check (52.5% final utilization without fill, SLVT 10.1%, no
signal on M8 or M9) and the pin comparison with revision B. ``make signoff`` ended with exit status 0.
