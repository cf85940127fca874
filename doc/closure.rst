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
Sign-off figures come from a whole sign-off run (``signoff run``) of each
revision on run 61's layouts: the base's and ``eco2``'s with the present
bench (runs 66 and 67), ``eco1``'s with the bench before commit 2309f72,
which added the last part of ``test=core_reset`` (run 63). Figures
marked as the flow's own come from its final timing at sign-off's corners
with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ``eco1``
     - ``eco2``
   * - sign-off
     - SIGNOFF PASS, 29 checks (run 66)
     - SIGNOFF PASS, 30 checks (run 63)
     - SIGNOFF PASS, 30 checks (run 67)
   * - setup slack, worst mode and corner
     - +0.111 ns
     - +0.111 ns
     - +0.110 ns (flow's own +0.063 ns)
   * - hold slack, worst mode and corner
     - +0.100 ns
     - +0.100 ns
     - +0.102 ns
   * - power on the workload (goal 125.0 mW)
     - 101.14 mW
     - 101.18 mW
     - 101.29 mW
   * - static IR drop (limit 2%)
     - 0.170%
     - 0.170%
     - 0.170%
   * - DRC (main rules), LVS
     - clean, clean
     - clean, clean
     - clean, clean
   * - global route, gcells over capacity (release 1.1 on a fresh global route: 283, 543, 578)
     - 361 at the flow's stage (the laid-out base); 247 on a fresh global route of the routed revision (open)
     - 324 on a fresh global route of the routed revision (open)
     - 558 on a fresh global route of the routed revision (open)
   * - detailed route, router violations
     - 0
     - 0
     - 0
   * - cells added, removed, resized, moved by the revision's own stage (limit 1% of the instances)
     - 25, 2, 2, 0 (the mend, placement round 8)
     - 48, 17, 19, 1 (round 0)
     - 685, 0, 1, 0 (round 4)
   * - balanced-register skew, insertion at the slow corner (clock report; release 1.1's skew 531.5, 531.7, 528.5 ps)
     - 530.9 ps, 3.262 ns (open)
     - 531.1 ps, 3.262 ns (open)
     - 527.4 ps, 3.262 ns (open)
   * - alignment broadcast reserve (1.2 ns, flow's own)
     - 2.005 ns
     - 1.332 ns
     - 1.334 ns

A late change's stage routes its new and moved nets incrementally on the
routes of the revision before it, which gives no overflow figure of its own.
``make report-overflow`` therefore drops a routed revision's detailed routes
and routes it again globally with the flow's layers, adjustments and
timing, without writing the database. On the base this gives 247 gcells
against the stage's 361. The figure judges a layout only roughly: one
buffer added to release 1.1's routed base moved it from 283 to 596, 387 or
596 gcells, depending on the net (run 53), and a shift of the mend's cells
by one gcell moved it between 312 and 628 (run 57). Each change stage
therefore runs in placement rounds and keeps the first round whose count,
skew, reserve and own timing meet their limits (``scripts/eco_rounds.sh``);
the counts above are at or below release 1.1's by that choice. On every
revision the worst
tiles are on the west edge (x 0 um, y 500 to 1,400 um), crossed by the
clock trunk's branches, the scan inputs and the transmit lane registers,
and at the capture column's read data (x 700 um, y 700 to 900 um).

The base's clock tree (clock report on run 61's layout, slow corner; the
figures of release 1.1's layout of run 29 but for the skew, 531.5 ps
there):

.. list-table::
   :header-rows: 1

   * - row
     - figure
     - target
   * - skew of the balanced core registers (25,010)
     - 530.9 ps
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
* ``eco2``'s placement round moves its transmit logic one gcell from its
  loads, and the flow's final setup slack there is +0.063 ns, where run
  52's ``eco2`` had +0.116 ns; sign-off's worst setup slack is +0.110 ns
  (runs 64 and 67).
* Two control mutants of a schedule SRAM's read enable during an AHB-Lite
  write and one of the crossbar select gate's enable survive, because no
  port sees their effect. The mutants that remove the resets of
  ``u_sequencer.entry_s3`` and of a transmit pin's slot counter are
  equivalent (README, section Open items) and survive where their proofs
  do not finish in time, as on ``eco1`` in run 33 and for
  ``u_sequencer.entry_s3`` on the base and ``eco2`` in runs 66 and 67.
* The kit's extra DRC rules and the density rules were not run, and no
  run with the release bars was made of release 1.2.

The record of release 1.2 is ``runs/11_strobe_grid.rst``, with its layouts'
route and skew figures in ``runs/12_route_and_skew.rst``, the bench's last
core reset part and the base's and ``eco2``'s sign-off with it in
``runs/13_reset_address.rst``, and that of its
first acquisition mend ``runs/10_acquisition.rst``. The records are
``runs/08_power.rst`` and ``runs/09_release.rst`` for release 1.1, and
``runs/05_closure.rst``, ``runs/06_late_changes.rst`` and
``runs/07_release.rst`` for release 1.0.
