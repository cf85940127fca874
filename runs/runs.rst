Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router DRC
     - cell area (um2)
   * - 01
     - c2e2459
     - synthesis
     - +0.06 (estimate)
     - 0
     -
     -
     -
     - 2,340,000 (32 slots)
   * - 02
     - 94c66d7
     - placement
     - +0.173
     - 0
     - -0.55 (ideal clocks)
     - 23% of the die (trial)
     -
     - 2,450,000 with scan
   * - 03
     - 4d45481
     - detailed route, GDS
     - +0.010
     - 0
     - +0.086 (fast)
     - 341 gcells
     - 0
     - 2,811,398
   * - 04
     - 4d45481
     - whole sign-off
     - -0.271
     - -2.095
     - +0.012
     - 341 gcells
     - 0
     - 2,811,398
   * - 04a
     - 4e9bd5b
     - detailed route, timing repair
     - +0.052
     - 0
     - +0.004 (fast)
     - 542 gcells
     - 0
     - 2,810,157

Slack is the slow corner in func mode: placement parasitics for run 02,
extracted parasitics for run 03, sign-off's parasitics (maximum RC at the
slow corner) for runs 04 and 04a. Hold for run 03 is the fast corner with
extracted parasitics. Run 01's slack is the synthesis estimate at 32 slots.
