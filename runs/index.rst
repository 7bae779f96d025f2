Runs
====

Each row is one flow run of revision A at 1.0 GHz. Setup and hold are the worst slacks at placement with ideal clocks
and placement parasitics, setup at SS and hold over SS and FF. Overflow is the global placer's count of routing tiles
over capacity. Area is the cell and macro area at the last stage reached. Figures through the macros rest on their
typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 12 10 10 12 8 12

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tiles)
     - DRC
     - Area (um2)
   * - A1
     - 10cd1d9 with an 8-entry result queue
     - detailed placement
     - +66.7
     - 0
     - -12.8
     - 893
     - not run
     - 17,740
   * - A2
     - df04835
     - detailed placement
     - +68.4
     - 0
     - -13.1
     - 640
     - not run
     - 18,141

Clock tree, routing and GDS of revision A. For A2R, setup and hold are the flow's final report with its own
extraction, and DRC is the router's count after its last iteration. For A3 and A6, which stopped in or before detailed
route, they are the repair's own figures with global-route parasitics, and DRC is the router's marker count. For A4, A5
and from R1 on they come from ``scripts/report_timing.tcl`` with the flow's extraction read at each corner, after the
repair on the routed database, and from R4 on one corner a session. From R1 on the last column counts the hold
buffers of the repair at global route; the routed repair added none up to R5 but one delay cell in R4's B. Sign-off's figures for R1 and R2 are in their records. Overflow is that of global route. The
last column counts hold buffers. Sign-off's figures for A4 and A5 are in their records.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 12 10 10 12 8 12

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tiles)
     - DRC
     - Hold buffers
   * - A2R
     - 5ddc81b
     - GDS
     - +25.9
     - 0
     - -10.3
     - 0
     - 0
     - 14,853
   * - A3
     - 7bf2462
     - global route
     - +7.1
     - 0
     - +5.0
     - 0
     - not run
     - 9,241
   * - A4
     - c549c9d
     - GDS
     - +14.9
     - 0
     - +1.0
     - 0
     - 0
     - 5,385
   * - A5
     - RTL 6830a87, flow c08902d
     - GDS
     - +17.0
     - 0
     - -6.4
     - 0
     - 0
     - 4,583
   * - A6
     - 50fdc5e
     - detailed route (cut)
     - +0.4
     - not measured
     - met
     - 0
     - not reached
     - 575
   * - R1 A
     - 997df4a (release 1.0)
     - GDS, sign-off
     - +3.8
     - 0
     - +1.4
     - 0
     - 0
     - 872
   * - R2 A
     - 77fa321 (release 1.1)
     - GDS, sign-off (SIGNOFF PASS)
     - +22.9
     - 0
     - +1.9
     - 0
     - 0
     - 820
   * - R4 A
     - df766e3 to 9c695a3
     - GDS, sign-off of power, IR, slack, clocks and electrical only
     - +26.8
     - 0
     - +6.0
     - 0
     - 0
     - 283
   * - R5 A
     - RTL a2969bd, sign-off a6a8724
     - GDS, sign-off (SIGNOFF PASS)
     - +2.7
     - 0
     - +6.0
     - 0
     - 0
     - 985

Revision B. For B6, overflow is that of global route, setup and hold are the repair's own figures at global route,
DRC is the router's marker count, and the last column counts hold buffers. R1 is reported as in revision A's table:

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 12 10 10 12 8 12

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tiles)
     - DRC
     - Area (um2)
   * - B1
     - df04835
     - detailed placement
     - +29.4
     - 0
     - -12.8
     - 628
     - not run
     - 18,111
   * - B2
     - c549c9d
     - detailed placement
     - +24.9
     - 0
     - not measured
     - 628
     - not run
     - 18,115
   * - B3
     - RTL 6830a87, flow bba99ba
     - global route (stopped)
     - +82.7
     - 0
     - not measured
     - 860
     - not run
     - not measured
   * - B6
     - 50fdc5e
     - detailed route (cut)
     - +0.7
     - not measured
     - met
     - 0
     - not reached
     - 566 hold buffers
   * - R1 B
     - 997df4a (release 1.0)
     - GDS, sign-off
     - +4.0
     - 0
     - +1.2
     - 0
     - 0
     - 1,155 hold buffers
   * - R2 B
     - 77fa321 (release 1.1)
     - GDS, sign-off (SIGNOFF PASS)
     - +25.9
     - 0
     - +1.4 func, -3.1 shift (sign-off: +0.6 in both)
     - 0
     - 0
     - 747 hold buffers
   * - R4 B
     - df766e3 to 9c695a3
     - routed repair (stopped in the buffer repair's incremental route)
     - 0 or better (two-corner repair session)
     - 0
     - 0 or better (two-corner repair session)
     - 0
     - 0
     - 912 hold buffers
   * - R5 B
     - RTL a2969bd, sign-off a6a8724
     - GDS, sign-off (SIGNOFF PASS)
     - +22.3
     - 0
     - +6.0
     - 0
     - 0
     - 779 hold buffers

The layout pictures are written by ``scripts/layout_picture.tcl`` and reduced to 60% and 64 colours with
ImageMagick's ``convert``. The script opens the viewer itself, so it is run as ``xvfb-run -a openroad -no_init
scripts/layout_picture.tcl`` with ``HJE_PICTURE_DB`` and ``HJE_PICTURE`` set, and without ``-gui``, which leaves the
script waiting.

Records:

.. toctree::
   :maxdepth: 1

   a1-placement
   a2-placement
   b1-placement
   a2r-layout
   a4-layout
   b2-placement
   a5-layout
   a6-b6-tree
   release-1.0
   r2-leaf-buffers
   release-1.1
   r4-tree-power
   r5-apb-handshake
