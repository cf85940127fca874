Piddock-TDM closure note
========================

Piddock-TDM release 1.2 is delivered in three revisions with the pins,
outline, macro places, grid and clock tree of release 1.1. The base
revision has neither late change, ``eco1`` carries the alignment hold and
``eco2`` both changes of the specification's section Late changes. Release
1.2 mends the alignment loop's acquisition as a scripted stage on release
1.1's routed base (``make mend``), and each late change is a scripted stage
on the routed database of the revision before it, with the clock tree,
macros, grid and pins unchanged. Release 1.1 added the clock gates of commit
2fada91 and a clock tree built by the project's script (an own trunk to the
centre of the sinks, the builder below it, SRAMs on a designed lead).
Figures come from a whole sign-off run (``signoff run``) of each revision:
the base's on 8 cores with the bench of before ``test=acquire`` and
``test=ratio_stop`` (run 45), and ``eco1``'s and ``eco2``'s with
``--record`` on 6 cores (runs 47 and 48). Figures marked as the flow's
own come from its final timing at sign-off's corners with the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 45)
     - ``eco1`` (run 47)
     - ``eco2`` (run 48)
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack, worst mode and corner
     - +0.111 ns
     - +0.111 ns
     - +0.109 ns
   * - hold slack, worst mode and corner
     - +0.100 ns
     - +0.100 ns
     - +0.100 ns
   * - power on the workload (goal 125.0 mW)
     - 101.14 mW
     - 101.16 mW
     - 101.29 mW
   * - static IR drop (limit 2%)
     - 0.167%
     - 0.167%
     - 0.167%
   * - DRC (main rules), LVS
     - clean, clean
     - clean, clean
     - clean, clean
   * - global route, gcells over capacity
     - 361 at the flow's stage (the laid-out base); 588 on a fresh global route of the routed revision (open)
     - 311 on a fresh global route of the routed revision (open)
     - 662 on a fresh global route of the routed revision (open)
   * - detailed route, router violations
     - 0
     - 0
     - 0
   * - cells added, removed, resized, moved by the revision's own stage (limit 1% of the instances)
     - 18, 4, 7, 0 (the mend)
     - 37, 17, 4, 1
     - 690, 0, 4, 0
   * - balanced-register skew, insertion at the slow corner (clock report)
     - 531.5 ps, 3.262 ns (open)
     - 531.7 ps, 3.262 ns (open)
     - 528.6 ps, 3.262 ns (open)
   * - alignment broadcast reserve (1.2 ns, flow's own)
     - 1.317 ns
     - 1.197 ns (open)
     - 1.194 ns (open)

A late change's stage routes its new and moved nets incrementally on the
routes of the revision before it, which gives no overflow figure of its own.
``make report-overflow`` therefore drops a routed revision's detailed routes
and routes it again globally with the flow's layers, adjustments and
timing, without writing the database. On the base this gives 588 gcells
against the stage's 361; the routed database differs from the stage's by
the antenna and timing repairs made after it and by the mend. The figure
moves by a few hundred gcells between revisions that differ by a few
hundred cells (311 on ``eco1``, 662 on ``eco2``), so it judges a layout
only roughly. On every revision the worst tiles are on the west edge
(x 0 um, y 500 to 1,400 um), crossed by the clock trunk's branches, the
scan inputs and the transmit lane registers, and in the centre (x 1,500 to
2,000 um, y 1,100 um), crossed by the schedule SRAMs' data registers, the
crossbar picks and the sequencer's lane selects (``make report-overflow``,
six worst tiles, run 44).

The base's clock tree (clock report on run 44's layout, slow corner; the
same figures as on release 1.1's layout of run 29):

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
* The alignment broadcast keeps 1.197 ns of setup slack on ``eco1`` and
  1.194 ns on ``eco2`` against the reserve of 1.2 ns (figures above); the
  mend's copied cone reaches it through three gates.
* Two control mutants of a schedule SRAM's read enable during an AHB-Lite
  write and one of the crossbar select gate's enable survive, because no
  port sees their effect. The mutants that remove the resets of
  ``u_sequencer.entry_s3`` and of a transmit pin's slot counter are
  equivalent (README, section Open items) and survive where their proofs
  do not finish in time, as on ``eco1`` in run 33.
* The base's whole sign-off run judged the bench of before ``test=acquire``
  and ``test=ratio_stop``.
* The kit's extra DRC rules and the density rules were not run, and no
  run with the release bars was made of release 1.2.

The record of release 1.2 is ``runs/10_acquisition.rst``. The records are
``runs/08_power.rst`` and ``runs/09_release.rst`` for release 1.1, and
``runs/05_closure.rst``, ``runs/06_late_changes.rst`` and
``runs/07_release.rst`` for release 1.0.
