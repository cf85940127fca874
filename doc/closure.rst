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
designed lead). Figures come from whole sign-off runs (``signoff run``)
with ``--record`` of each revision (``eco2``'s on 8 cores, run 37, after
run 35 at the default parallelism ran out of memory) and a run with the
release bars of each revision on a layout rebuilt from an empty build
folder (runs 34, 39 and 40). Figures marked as the flow's own come from its
final timing at sign-off's corners with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - base (runs 30 and 34)
     - ``eco1`` (runs 33 and 39)
     - ``eco2`` (runs 37 and 40)
   * - sign-off
     - SIGNOFF PASS, 29 checks (``--record``); SIGNOFF PASS, 30 checks (``--release``)
     - SIGNOFF PASS, 30 checks (``--record``); SIGNOFF PASS, 31 checks (``--release``)
     - SIGNOFF PASS, 30 checks (``--record``); SIGNOFF PASS, 31 checks (``--release``), both on 8 cores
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
     - 0.167%
     - 0.167%
   * - DRC (main rules), LVS
     - clean, clean
     - clean, clean
     - clean, clean
   * - global route, gcells over capacity
     - 361 at the flow's stage; 283 on a fresh global route of the routed revision (open)
     - 543 on a fresh global route of the routed revision (open)
     - 578 on a fresh global route of the routed revision (open)
   * - detailed route, router violations
     - 0
     - 0
     - 0
   * - cells added, removed, resized, moved (sign-off's limit 1,601 each)
     -
     - 44, 19, 9, 3
     - 688, 0, 3, 0
   * - balanced-register skew, insertion at the slow corner (clock report)
     - 531.5 ps, 3.262 ns (open)
     - 531.7 ps, 3.262 ns (open)
     - 528.5 ps, 3.262 ns (open)

A late change's stage routes its new and moved nets incrementally on the
routes of the revision before it, which gives no overflow figure of its own.
``make report-overflow`` therefore drops a routed revision's detailed routes
and routes it again globally with the flow's layers, adjustments and
timing, without writing the database. On the base this gives 283 gcells
against the stage's 361; the routed database differs from the stage's by
the antenna and timing repairs made after it. The late changes' figures are
higher. Their worst tiles are the west edge (x 0 um, y 400 to 600 um, as on
the base but with 51 gcells in place of 31) and two tiles in the centre
(x 1,800 to 2,000 um, y 1,100 um) that the base's worst list does not
contain, crossed by the schedule SRAMs' data registers, the crossbar picks
and the sequencer's lane selects (``make report-overflow``, six worst
tiles).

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
* Global route leaves gcells over capacity on every revision (figures
  above). The detailed router clears them with no violation.
* Two control mutants of a schedule SRAM's read enable during an AHB-Lite
  write and two of clock gate enables survive, because no port sees their
  effect. The mutants that remove the resets of ``u_sequencer.entry_s3`` and
  of a transmit pin's slot counter are equivalent (README, section Open
  items) and survive where their proofs do not finish in time, as on
  ``eco1`` in run 33.
* On ``eco1`` and ``eco2`` the first change's two flops fill one
  alignment-loop clock leaf to its 8 loads.
* The kit's extra DRC rules and the density rules were not run.

The records are ``runs/08_power.rst`` and ``runs/09_release.rst`` for
release 1.1, and
``runs/05_closure.rst``, ``runs/06_late_changes.rst`` and
``runs/07_release.rst`` for release 1.0.
