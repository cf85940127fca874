Piddock-TDM closure note
========================

Piddock-TDM release 1.1 is delivered in three revisions with the function,
pins, outline, macro places and grid of release 1.0. The base revision has
neither late change, ``eco1`` carries the alignment hold and ``eco2`` both
changes of the specification's section Late changes. Each late change is a
scripted stage on the routed database of the revision before it, with the
clock tree, macros, grid and pins unchanged. Release 1.1 adds the clock
gates of commit 2fada91 and a clock tree built by the project's script (an
own trunk to the centre of the sinks, the builder below it, SRAMs on a
designed lead). Figures come from sign-off runs (``signoff run``): a whole
run of the base, and runs of the checks that a late change moves (frozen
figures, equivalence, RTL, slack, electrical limits, power, goals) for
``eco1`` and ``eco2``. Figures marked as the flow's own come from its final
timing at sign-off's corners with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 30, whole)
     - ``eco1`` (run 31, partial)
     - ``eco2`` (run 32, partial)
   * - sign-off
     - SIGNOFF PASS, 29 checks (``--record``)
     - SIGNOFF FAIL: 6 of the 7 checks passed; goals could not judge throughput and die area, whose checks were not in the run (power and frozen-figure goals passed)
     - SIGNOFF FAIL: 6 of the 7 checks passed; goals could not judge throughput and die area, whose checks were not in the run (power and frozen-figure goals passed)
   * - setup slack, worst mode and corner
     - +0.111 ns
     - +0.111 ns
     - +0.109 ns
   * - hold slack, worst mode and corner
     - +0.100 ns
     - +0.100 ns
     - +0.100 ns
   * - power on the workload (goal 125.0 mW)
     - 101.05 mW
     - 101.09 mW
     - 101.21 mW
   * - static IR drop (limit 2%)
     - 0.167%
     - not run
     - not run
   * - DRC (main rules), LVS
     - clean, clean; 0.167%
     - not run
     - not run
   * - global route, gcells over capacity (the flow's own)
     - 361 (open)
     - incremental on the base's routes, 108 nets rerouted
     - incremental on ``eco1``'s, 1,899 nets rerouted
   * - detailed route, router violations
     - 0
     - 0
     - 0
   * - cells added, removed, resized, moved (limit 1,599 and 1,600 each)
     -
     - 44, 19, 9, 3
     - 688, 0, 3, 0
   * - balanced-register skew, insertion at the slow corner (clock report)
     - 531.5 ps, 3.262 ns (open)
     - 531.7 ps, 3.262 ns (open)
     - 528.5 ps, 3.262 ns (open)

The base's clock tree (clock report on run 29's layout, slow corner):

.. list-table::
   :header-rows: 1

   * - row
     - figure
     - target
   * - skew of the balanced core registers (25,008)
     - 531.5 ps
     - 150 ps (open)
   * - insertion, latest register and mean
     - 3.262 ns, 3.012 ns
     - 1.6 ns (open)
   * - SRAM leads against their channels' registers (deliberate offset)
     - 0.83 to 1.93 ns, 15 of 22 within 0.8 to 1.5 ns
     - 0.8 ns at least, for the SRAMs' hold times (open above 1.5 ns)
   * - capture SRAM read path: slack, reconvergence credit
     - +0.976 ns, 0.091 ns (release 1.0: +0.004 ns, 0.115 ns)
     -
   * - schedule SRAM read path: slack, reconvergence credit
     - +1.084 ns, 0.146 ns (release 1.0: +0.073 ns, 0.068 ns)
     -
   * - clock buffers and inverters, clock gates, largest fanout
     - 5,594, 1,858, 7 (release 1.0: 7,783, 608, 8)
     - fanout 8
   * - fabric clock skew, insertion
     - 8.7 ps, 0.474 ns
     - 150 ps, 1.6 ns

The SRAMs now lead their read registers, so each read path gained close to
1 ns; the one-buffer-late read clocks of release 1.0 are gone. The tree is
slower than release 1.0's: the SRAM clock taps reach up to the trunk and
load it with their wires, and the builder keeps branches behind clock gates
within about 0.5 ns of the rest.

Open items
----------

* The clock tree misses the specification's 150 ps of skew and 1.6 ns of
  insertion (figures above) after three tree attempts
  (``runs/08_power.rst``); the floor from measured stages is about 1.7 ns
  for a free register and 2.0 ns behind a clock gate. Seven SRAMs lead by
  more than the intended 1.5 ns.
* Global route leaves 361 gcells over capacity on the base. The detailed
  router clears them with no violation.
* Two control mutants of a schedule SRAM's read enable during an AHB-Lite
  write survive, because no port sees that read. The mutant that removes the
  reset of ``u_sequencer.entry_s3`` is equivalent (README, section Open
  items) and may survive where its proof does not finish in time.
* The kit's extra DRC rules and the density rules were not run.

The records are ``runs/08_power.rst`` for release 1.1, and
``runs/05_closure.rst``, ``runs/06_late_changes.rst`` and
``runs/07_release.rst`` for release 1.0.
