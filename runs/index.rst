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

Revision B:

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

Records:

.. toctree::
   :maxdepth: 1

   a1-placement
   a2-placement
   b1-placement
