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

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco1`` (run 19, commit 60223b7)
     - ``eco2`` (runs 20 and 22, commit 8cacbcc)
   * - sign-off
     - SIGNOFF PASS with the release bars (run 19)
     - not signed off: cells added over the 1% limit (run 20 with the release bars; run 22: SIGNOFF OPEN, only this goal fails)
   * - setup slack, worst mode and corner, TNS
     - +0.008 ns (func, slow), 0
     - +0.008 ns (func, slow), 0
   * - hold slack, worst mode and corner
     - +0.094 ns (func, fast)
     - +0.097 ns (func, fast)
   * - router violations after the incremental route
     - 0
     - 0
   * - global route
     - incremental on the base's routes, 95 nets rerouted
     - incremental on eco1's, 10,857 nets rerouted
   * - DRC (main rules), LVS
     - clean, clean
     - clean, clean
   * - static IR drop, power
     - 0.179%, 148.2 mW
     - 0.179%, 153.3 mW
   * - cells added, removed, resized, moved (limit 1,553 each)
     - 37, 21, 5, 1
     - 2,727, 0, 5, 1
   * - new flops
     - 2, on existing leaves and chains
     - none
   * - equivalence with the patched RTL
     - proved (equivalence checker, sign-off's equiv and rtl)
     - proved (equivalence checker, sign-off's equiv and rtl)

The second change needs the selected slot's valid bit at each of the 96
transmit pins. Synthesis of the base reads bit and valid through one AND-OR
tree a pin, so no valid multiplexer exists to tap. The change is written as a
netlist beside that tree (``eco/2_keep_previous/netlist.py``): a tree of
4-input multiplexers selects one of the pin's 52 valid bits, and a 2-input
multiplexer holds the output register, 22 cells a pin. With the buffers that
repair adds for the reading half and the count bits, that is 2,727 cells,
against 1,553. Built of the library's multiplexers the selection alone needs
about 1,632 cells, so the limit cannot be met this way. Two patches of the
RTL, copied from synthesis, had given 11,283 cells, and 7,713 added with
4,488 removed. ``eco2`` is delivered from its routed database in this state
and is listed in ``signoff/pending``.

Open items
----------

* The clock tree measures 400.8 ps of register skew and 2.549 ns of insertion
  at the slow corner against the specification's 150 ps and 1.6 ns (run 17,
  ``scripts/clock_report.tcl``; 376.0 ps and 2.550 ns in ``eco2``). Three
  tree attempts missed both. The east clock pin lies 4.9 mm from the
  farthest register, which sets a floor of about 1.9 ns.
* Global route leaves 189 gcells over capacity, after three attempts. The
  detailed router clears them with no violation.
* ``eco2`` adds 2,727 cells against the 1% limit of 1,553, after three
  attempts.
* Two control mutants of a schedule SRAM's read enable during an AHB-Lite
  write survive, because no port sees that read.
* The kit's extra DRC rules and the density rules were not run.

The records are ``runs/05_closure.rst``, ``runs/06_late_changes.rst`` and
``runs/07_release.rst``.
