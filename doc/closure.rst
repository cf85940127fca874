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

Layout of run 11 (commit 3c1860d), rebuilt unchanged from a clean clone by
``make signoff RELEASE=1`` (run 17, commit 60223b7; same DEF) and signed off
there with the release bars: SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup slack, worst mode and corner
     - +0.008 ns (func, slow), TNS 0
     - run 17; TNS from the flow's final timing
   * - hold slack, worst mode and corner
     - +0.094 ns (func, fast), TNS 0
     - run 17
   * - global route, gcells over capacity
     - 189 (open, see below)
     - run 08 (run 11 repairs run 08's routed database)
   * - detailed route, router violations
     - 0
     - run 17
   * - DRC (main rules), LVS
     - clean, clean
     - run 17
   * - static IR drop
     - 0.179% VDD, 0.052% VSS (limit 2%)
     - run 17
   * - power on the workload
     - 148.2 mW
     - run 17

ECO revisions
-------------

Both were made in the same clean clone after the base (``runs/07_release.rst``).
``eco2`` was made there again with the read-out's own valid selection
(``runs/06_late_changes.rst``, fourth attempt); its figures below are those
of run 25 at commit c7274a5, whose layout a build from an empty folder
repeats (same DEF).

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco1`` (run 19, commit 60223b7)
     - ``eco2`` (run 25, commit c7274a5)
   * - sign-off
     - SIGNOFF PASS with the release bars (run 19)
     - SIGNOFF PASS with the release bars (run 25; the record is run 23's)
   * - setup slack, worst mode and corner, TNS
     - +0.008 ns (func, slow), 0
     - +0.008 ns (func, slow), 0
   * - hold slack, worst mode and corner
     - +0.094 ns (func, fast)
     - +0.094 ns (func, fast)
   * - router violations after the incremental route
     - 0
     - 0
   * - global route
     - incremental on the base's routes, 95 nets rerouted
     - incremental on eco1's, 2,111 nets rerouted
   * - DRC (main rules), LVS
     - clean, clean
     - clean, clean
   * - static IR drop, power
     - 0.179%, 148.2 mW
     - 0.179%, 148.4 mW
   * - cells added, removed, resized, moved (limit 1,553 each)
     - 37, 21, 5, 1
     - 780, 0, 0, 0
   * - new flops
     - 2, on existing leaves and chains
     - none
   * - equivalence with the patched RTL
     - proved (equivalence checker, sign-off's equiv and rtl)
     - proved (equivalence checker, sign-off's equiv and rtl)

The second change needs the selected slot's valid bit at each of the 96
transmit pins. The base's read-out already selects each half's valid bit in a
subtree of its own, in synthesis's shape. The change is written as a netlist
(``eco/2_keep_previous/netlist.py``): each half's valid bit as a tree over
the count, the half that is read, ``valid | ~live``, and a 2-input
multiplexer that loads the output register only then. The patch stage takes
278 nets of the read-out that agree with that tree wherever it is seen and
copies the rest, 730 cells; repair adds 50 buffers. Three earlier attempts
gave 11,283 cells copied, 7,713 added with 4,488 removed (run 15), and 2,727
added (runs 20 and 22); all four are in ``runs/06_late_changes.rst``.

Open items
----------

* The clock tree measures 400.8 ps of register skew and 2.549 ns of insertion
  at the slow corner against the specification's 150 ps and 1.6 ns (run 17,
  ``scripts/clock_report.tcl``; 399.3 ps and 2.549 ns in ``eco2``). Three
  tree attempts missed both. The east clock pin lies 4.9 mm from the
  farthest register, which sets a floor of about 1.9 ns.
* Global route leaves 189 gcells over capacity, after three attempts. The
  detailed router clears them with no violation.
* Two control mutants of a schedule SRAM's read enable during an AHB-Lite
  write survive, because no port sees that read.
* The kit's extra DRC rules and the density rules were not run.

The records are ``runs/05_closure.rst``, ``runs/06_late_changes.rst`` and
``runs/07_release.rst``.
