synth-entries: scoreboard entries against the cell count
========================================================

The first synthesis of the full RTL gave 67,974 cells against the planned
48,000 (``place-01``). The old-PC copies of S3 to S6 were then removed by
writing the PC macros under their bit mask and carrying lane masks through the
search, and ``SB_ENTRIES`` was chosen within the accepted 4 to 8. Three trial
syntheses of the same RTL, with the synthesis script of ``tools/`` at SS, set
the parameter's default in a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - ``SB_ENTRIES``
     - cells
     - registers
     - area with macros
   * - 4
     - 59,586
     - 10,916
     - 14,133.5 um2
   * - 6
     - 63,498
     - 11,652
     - 14,688.7 um2
   * - 8
     - 68,020
     - 12,356
     - 15,282.8 um2

Each entry costs about 2,100 cells, as the plan expected. Four entries come
nearest the plan and were kept; the count stays about 23% over it. The issue
rate does not depend on the setting: the sustained workload gives 27.211
G lane-ops/s at 4. Synthesis of the frozen RTL at 4 entries gives 59,039 cells
(``route-02``).
