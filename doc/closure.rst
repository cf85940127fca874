Piddock-TDM closure note
========================

Piddock-TDM is delivered in two revisions. The base revision has neither late
change. Revision ``eco2`` carries both: the alignment hold and the previous-bit
rule of the specification's section Late changes. Revision ``eco1``, the
alignment hold alone, is the step between them. Each late change is a
scripted stage on the routed database of the revision before it, with the
clock tree, macros, grid and pins unchanged. Figures come from sign-off runs
(``signoff run``, whole) unless marked as the flow's own, which times at
sign-off's corners with the flow's extraction.

Base revision
-------------

Layout of run 11 (commit 3c1860d), signed off by run 12: SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup slack, worst mode and corner
     - +0.008 ns (func, slow), TNS 0
     - run 12; TNS from the flow's final timing
   * - hold slack, worst mode and corner
     - +0.094 ns (func, fast), TNS 0
     - run 12
   * - global route, gcells over capacity
     - 189 (open, see below)
     - run 08 (run 11 repairs run 08's routed database)
   * - detailed route, router violations
     - 0
     - run 12
   * - DRC (main rules), LVS
     - clean, clean
     - run 12
   * - static IR drop
     - 0.179% VDD, 0.052% VSS (limit 2%)
     - run 12
   * - power on the workload
     - 148.2 mW
     - run 12

ECO revisions
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco1`` (run 13, commit b2b9fcf)
     - ``eco2`` (run 15, commit 8c6175c)
   * - sign-off
     - SIGNOFF PASS (run 16, whole sign-off)
     - not signed off: over the 1% limit of frozen figures
   * - setup slack, TNS (flow's final timing, func, slow)
     - +0.004 ns, 0
     - +0.004 ns, 0
   * - hold slack (flow's final timing, func, fast)
     - +0.096 ns
     - +0.092 ns
   * - router violations after the incremental route
     - 0
     - 0
   * - global route
     - incremental on the base's routes, 95 nets rerouted
     - incremental, 23,045 nets rerouted
   * - cells added, removed, resized, moved (limit 1,553 each)
     - 37, 21, 5, 0
     - 7,713, 4,488, 83, 1
   * - new flops
     - 2, on existing leaves and chains
     - none

The second change needs a valid multiplexer at each of the 96 transmit pins
(about 1,200 cells in synthesis). The late change stage copies the changed
registers' cones from a fresh synthesis of the patched RTL, and that synthesis
restructures the whole transmit read-out, so most of it is replaced rather
than kept. ``eco2`` is delivered from its routed database in this state and is
listed in ``signoff/pending``.

Open items
----------

* The clock tree measures 400.9 ps of register skew and 2.549 ns of insertion
  at the slow corner against the specification's 150 ps and 1.6 ns (run 08).
  Three tree attempts missed both. The east clock pin lies 4.9 mm from the
  farthest register, which sets a floor of about 1.9 ns.
* Global route leaves 189 gcells over capacity, after three attempts. The
  detailed router clears them with no violation.
* Two control mutants of a schedule SRAM's read enable during an AHB-Lite
  write survive, because no port sees that read.
* The kit's extra DRC rules and the density rules were not run.

The records are ``runs/05_closure.rst`` and ``runs/06_late_changes.rst``.
