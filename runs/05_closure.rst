Runs 05 to 08: closure of the base revision by class
====================================================

The RTL stayed at f1edd13. Each run below went from synthesis (or from the
clock tree, where only the tree stage changed) to the routed, repaired
database and its final views, on 8 threads. Figures are the flow's own, in
func mode at sign-off's corners: the slow corner with the extraction's
capacitance times 1.12, the fast one times 0.88.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - gcells over capacity after global route
     - setup (ns), worst class
     - hold, fast (ns)
   * - 05
     - 2a87e3e
     - corners as sign-off, ties among their loads, free channels, read-back strip
     - 194
     - -0.088, capture read of bank 11
     - +0.094
   * - 06a
     - b45bdfa
     - capture read registers one clock buffer later
     - 186
     - -0.023, capture read of bank 11
     - +0.099
   * - 06b
     - b45bdfa and routability-driven placement
     - placement unchanged (identical log), stopped at the clock tree
     - not routed
     -
     -
   * - 06c
     - b45bdfa, placement density 0.56, read-back strip 100 um
     - stopped after global route
     - 284
     - -0.368 at the clock tree stage, raw reset
     -
   * - 07
     - 2d47e9c without the schedule read delay
     - reset synchroniser nearer its pin, SRAM-only leaves one level up
     - 173
     - -0.062, schedule read of SRAMs 6 and 7
     - +0.097
   * - 08
     - 2d47e9c
     - read registers of both SRAM kinds one clock buffer later
     - 189
     - +0.004, capture read of bank 7
     - +0.102

Every run routed with 0 router violations. Run 08's routed database, repaired
once more as run 11, is the base revision that run 12 signed off.

Well rules at the SRAM edges
----------------------------

``signoff run --only drc`` on the run-04a layout (rows 3.84 um and one row
short of the macros, pairs 4 um apart) found no marker. Its only failures
were the three pending rows, which then listed nothing
(``excerpts/05_drc_run04a.txt``, 2,350 s). The rows were removed.

Constant nets
-------------

The 11 slow RESET_B pins of run 04 hung on one constant-high net that
``rebuffer2281`` drove across the die. The cause was earlier than the tie
repair: timing-driven global placement had already buffered the two
synthesized tie nets, which held 25,083 loads (the reset pins of the flops
without reset, and tied SRAM pins), through 4,929 buffers and inverters. Tie
repair then gave each buffer its own tie and left the trees behind it.

``flow/constants.tcl`` now takes every buffer and inverter tree off a
constant before any repair and gives the loads tie cells placed among them,
at most 8 loads within 30 um in bands of four rows. ``flow/report_ties.tcl``
reports, at placement and after routing, the tie count, the largest fanout and
the longest tie net, and fails on any buffer or inverter on a constant net.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04a
     - run 08
   * - tie cells
     - 3,869
     - 7,676
   * - buffers and inverters on constant nets
     - 4,929 (before tie repair)
     - 0
   * - largest tie fanout, longest tie net
     - 1 (behind the buffers: 7 to 11 loads a buffer)
     - 8, 113.1 um

Routing overflow
----------------

Run 04a left 542 gcells over capacity. Its congestion report
(``scripts/congestion_summary.py``) showed three places: the mouths of the
bank channels, the strip between the core's west edge and the bank column,
and the mouth of the middle schedule channel. Reading the cells and nets
there showed the cause of the first two. The channels' pin rows had no
blockage, and global placement filled their far west ends with lane, ratio
and transmit registers, whose nets then ran through the mouths and up the
west strip. The third was the schedule read-back mux, whose 614 cells stood
at the middle channel's mouth and drew the read data of all ten SRAMs to it.

Three attempts:

1. Run 05: soft blockages over whole channels and over the west strip, and
   the read-back mux in a 60 um strip along the schedule column. 542 to 194
   gcells (186 in run 06a, 189 in run 08).
2. Run 06b: routability-driven global placement. The placer's own estimate
   found nothing to relieve, and the placement came out identical, so the
   run was stopped.
3. Run 06c: placement density 0.62 to 0.56 and a 100 um read-back strip.
   284 gcells, worse, so both were taken back.

A fourth try held the 192 lane registers in a region over the whole transmit
band, because those of lanes 0 and 2 stood below the bank column in run 07.
The router's placer keeps every other cell out of a region, so the band lost
its frame buffers and global route failed with 20,000 gcells over capacity.

The 189 gcells left lie at the west strip's south end (transmit lane bits of
lanes 0 and 2), between the sequencer and the schedule column (receive ratio
registers of the register file) and at the schedule channel mouths. The
detailed router clears all of them with no violation. The target of no
overflow stays open (``route-overflow`` in ``signoff/pending``).

Setup at sign-off's parasitics
------------------------------

Sign-off extracts with the platform's rules and scales capacitance by 1.12
for the slow corner and 0.88 for the fast one (the rules are nominal only).
``flow/corners.tcl`` does the same from global placement on: the estimate's
layer values are scaled per corner, and after routing the nominal SPEF is
written with its capacitance unit scaled. The routed repair stage
(``flow/routed_timing.tcl``) repairs setup and hold against those
parasitics, reroutes only the nets whose pins changed, and checks the route
again, so ``make signoff`` runs one sign-off per revision. On the run-05
layout the flow's extraction and OpenROAD's, which sign-off uses, gave the
same totals (32.9 and 33.0 Mohm, 2,253 and 2,233 pF).

What the scaling uncovered was the SRAM reads. A read takes 5.3 ns from the
macro's clock at the slow corner, and where the tree gave the SRAMs a leaf of
their own their clock came up to 150 ps after their read registers' (banks
10 and 11, schedule SRAMs 6 and 7). Leaves that drive only SRAM clock pins
now take their clock one level higher where the net there has a spare load,
and all 1,408 read registers take their clock through one more buffer, out
of the slack behind them (0.50 ns into the crossbar, 0.23 ns into the bank
addresses). The raw reset missed its one-period bound by up to 0.16 ns with
the synchroniser at the centre, so the synchroniser moved three tenths of
the way toward the reset pin (``reset_in`` +0.264 ns in run 08).

Hold
----

The flow repairs hold at the fast corner with a 0.1 ns margin at the clock
tree and global route and 0.05 ns after routing. Fast-corner hold after
routing was +0.094, +0.099, +0.097 and +0.102 ns in runs 05 to 08.

Alignment broadcast reserve
---------------------------

The path report of run 04a showed the broadcast's 4.3 ns of data delay in
eleven levels of ``sg13g2_buf_1`` and ``sg13g2_inv_2``, from the loop's
registers to the 576 counter flops, because repair had only met the period.
The flow SDC now bounds the broadcast by the period less the 1.2 ns reserve
(``set_max_delay`` in flow mode only, set to 0 by the late change's own
stage), so repair keeps the reserve. The ``align_broadcast`` class after
routing: 2.044 ns (run 05), 2.142 ns (run 06a), 1.961 ns (run 07) and
1.752 ns (run 08, from ``u_align.late_entry`` to a transmit counter).

Clock tree
----------

Three attempts on the run-04a placement, each through the clock tree stage
with its repair and measured by ``scripts/clock_report.tcl`` at the slow
corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - attempt
     - insertion, first to last (ns)
     - register skew (ps)
     - setup after the tree stage
   * - stock builder, leaves of 7, skew bound 150 ps
     - 2.450 to 2.852
     - 402
     - -0.409 ns
   * - 1: own trunk of five ``sg13g2_buf_16`` from the pin to the core centre, builder below
     - 2.069 to 2.423
     - 354
     - not run
   * - 2: clock nets above the leaves on Metal4 and Metal5 with a double-width rule,
       ``sg13g2_buf_16`` root, cells of 4 to 16, SRAM taps searched near their leaf
     - 1.906 to 2.343
     - 437
     - +0.037 ns
   * - 3: attempt 2 with a skew bound of 80 ps
     - 2.423 to 2.685
     - 262
     - not run

None met the specification's 150 ps and 1.6 ns. The floor for insertion
follows from the pin's place: the farthest register is 4.9 mm (Manhattan)
from the east clock pin, and the measured trunk cost is 0.35 ns a millimetre
at the slow corner (0.795 ns for 2.26 mm in five ``sg13g2_buf_16`` stages).
That is 1.7 ns of wire before the leaf stage (0.18 ns), about 1.9 ns in all,
while fanout alone would need only five levels (25,030 sinks at 7 a leaf,
then 8 a level). 1.6 ns would need the clock pin nearer the core centre. The
base keeps the stock builder. Attempt 2 was faster but had more skew, and
its clock layer setting was not routed. After routing, run 08's tree
measured 2.148 to 2.549 ns and 400.9 ps at the slow corner (156.5 ps at the
fast one) with the flow's corner parasitics.

The 196 ps in the run-03 clock tree log and the 413 ps from sign-off's
layout measure different things. Decomposed on run 04's tree:

.. list-table::
   :header-rows: 1

   * - step
     - register skew (ps)
   * - the builder's own figure
     - 151
   * - the timer, same tree, placement parasitics, no derates
     - 151
   * - after the SRAM clock pins move up (they load the upper nets)
     - 307
   * - routed, the flow's nominal extraction
     - 289
   * - routed, sign-off's maximum RC
     - 363

The tree builder reports its skew before the SRAM pins move and on estimated
wires. The SRAM moves and the maximum RC add most of the rest. Derates play
no part: the clock report sets them to 1.0. Since run 08, the 1,408 read
registers, which take their clock one buffer late on purpose, also count in
the report's skew.

Sign-off
--------

Run 09, the whole sign-off of the run-08 layout, passed slack in every mode
and corner (+0.008 ns) and failed electrical on three cable input buffers
(``sg13g2_buf_1``) that drive the long wire to the first cable stage: 320.6,
306.8 and 301.5 fF against 300 fF at the slow corner. The flow's own report of
violators had shown two of them, and nothing read it. The run was then stopped
by the machine running out of memory, with layout jobs beside it, before DRC,
LVS and the record. Run 10 tried ``sg13g2_buf_1`` as the read clock delay and
was worse (-0.012 ns, 314 gcells), so it was dropped.

Run 11 repaired run 08's routed database again with ``repair_design`` on the
corner parasitics (5% margin on slew and capacitance: 6 cells resized, 2
buffers), and the route check now fails on any limit violator. Run 12, the
whole sign-off of run 11 with nothing else running, ended SIGNOFF PASS
(``excerpts/12_signoff_base.txt``):

.. list-table::
   :header-rows: 1

   * - figure (run 12)
     - value
   * - setup, hold (worst mode and corner)
     - +0.008 ns (func, slow), +0.094 ns (func, fast)
   * - register skew, clock latency (sign-off's figures)
     - 393 ps, 2.30 ns
   * - port skew
     - 171 ps
   * - power, static IR drop
     - 148.2 mW, 0.179% (VDD), 0.052% (VSS)
   * - router violations, DRC, LVS
     - 0, clean, clean
   * - utilization, placed cells
     - 60.7%, 155,358

Not run or not checked
----------------------

The clock tree attempts were not routed. The own checks of the base were run
on run 06a's layout (scan shift, four-state, utilization: pass; clock report:
the two listed misses) and on run 11 (route check: pass; grid current density from run 12's currents:
pass, at most 29.2% of the limit on a Metal1 rail; equivalence of the routed
netlist with the RTL: pass; scan shift through all 48 chains and the
four-state simulation: pass; floorplan and scan targets on its placement,
which is run 07's: all met). The utilization check was not run again on
run 11.
