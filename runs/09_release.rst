Runs 33 on: whole and release runs of release 1.1
==================================================

How it was run
--------------

Runs 33 and 35 ran in the project's build folder on the layouts of run 29.
Run 34 ran in a clone of commit c0e4d83 whose ``build`` linked to an empty
folder. There the steps of ``make signoff RELEASE=1`` that come before the
first sign-off (``make gds power-sources``, then each late change's stage,
frozen table and limits) ran first, beside run 33, in 43 minutes. The
clone's final DEF files are the same files as the project folder's (MD5
sums 09c8ca51 for the base, 5835efc7 for ``eco1``, 28e0fa9a for ``eco2``),
and the frozen tables and limits that the clone wrote again equal the
committed ones (its working tree stayed clean). The GDS files differ in
their time stamps only.

The sign-off steps of the target then ran one at a time instead of as one
``make`` call, so that each run could start as soon as the one before it
ended and the own checks could share the first minutes of the next run.
The commands are those of the target.

A whole run takes 84 to 95 minutes on this machine, against 48 to 58 for
release 1.0's runs, and every check is slower (in run 34 bench 174 s
against 70 s, mutants 1,911 s against 474 s). Its memory use reached 44.4
GiB of the machine's 47.2 GiB in run 33, sampled every 30 seconds after
the clone's build had ended, so one sign-off ran at a time.

Run 33: ``eco1``, whole, with ``--record``
------------------------------------------

SIGNOFF PASS, 30 checks passed, in 94 minutes
(``excerpts/33_signoff_eco1_record.txt``). The run wrote ``eco1``'s rows of
``signoff.csv``. Cell area, wire length, timed endpoints and synthesized
cells had still been release 1.0's there, 1.4% to 2.4% away from 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco1``, run 31 (partial)
     - ``eco1``, run 33 (whole)
   * - setup, hold (worst mode and corner)
     - +0.111 ns, +0.100 ns
     - +0.111 ns, +0.100 ns
   * - power on the workload
     - 101.09 mW
     - 101.09 mW
   * - cells added, removed, resized, moved (limit 1,601 each)
     - 44, 19, 9, 3
     - 44, 19, 9, 3
   * - bench, coverage
     - not run
     - 16 of 16 runs, 100% lines and branches
   * - mutants, control mutants
     - not run
     - 28 of 30, 16 of 20
   * - DRC (main rules), LVS, static drop
     - not run
     - clean, clean, 0.167% (VDD) and 0.080% (VSS)
   * - router violations, wire length
     - not run
     - 0, 13.82 m

Two mutants survived the mutant check, which still passed (93.3% against
85%). Both remove a reset: ``u_sequencer.entry_s3``, listed since release
1.0, and ``u_tx.g_pin[17].count``, a transmit pin's slot counter, which the
draw of this revision reached for the first time in a recorded run. The
counter's mutant is equivalent. The boundary pulse is the transmit restart
itself, so the counter loads 0 on the same edge that sets ``tx_live`` from
``running``, and ``tx_data`` loads 0 while ``tx_live`` is 0. A stale count
therefore never reaches a port. In run 34 the same draw on the base proved
both mutants equivalent within the check's time, so each survives only where
its proof runs out of time. Both stand in ``signoff/pending``.

Run 34: base, release bars, clean clone
---------------------------------------

SIGNOFF PASS, 30 checks passed, in 84 minutes
(``excerpts/34_signoff_base_release.txt``). The record check compared all 19
of the base's figures with run 30's rows and found each within 2%: setup
+0.111 ns, hold +0.100 ns, power 101.05 mW, cell area 2,887,360 um2, wire
length 13.82 m. The mutant check caught 30 of 30 with 6 more proved
equivalent, and 16 of 20 control mutants, whose four survivors are the two
listed schedule SRAM read enables and the two listed clock gate enables.
DRC (main rules) and LVS are clean and the static drop is 0.167%. The
release run leaves the kit's extra DRC rules out at this size, and no fault
is configured for it.

The base's own checks then ran in the clone with the target's command
(``make -k check-floorplan check-route check-scan check-four-state
check-utilization check-clocks check-grid-em check-leaves equiv-final``),
beside the first 24 minutes of run 35:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - pass
   * - route check
     - pass: 0 router violations, setup +0.116 ns, hold +0.090 ns (flow), no limit violator
   * - scan shift simulation
     - pass: 48 chains, 25,098 flops, 549 shifts
   * - four-state simulation
     - pass
   * - utilization
     - pass: 56.69% at the start of placement
   * - clock report
     - fails on the rows that ``signoff/pending`` lists: 531.5 ps of skew, 3.262 ns of insertion, seven SRAM leads over 1.5 ns (slow corner); read paths +0.976 and +1.084 ns
   * - grid current density
     - pass: 29.1% of the limit at most (Metal1, VSS)
   * - spare clock loads
     - pass
   * - equivalence of the routed netlist with the RTL
     - pass (EQUIVALENT)

The target exits with an error because of the clock report, as in release
1.0.

Run 35: ``eco2``, whole, with ``--record``, out of memory
----------------------------------------------------------

The run started as run 34 ended, with nothing else running after the
base's own checks had finished 24 minutes in. After 51 minutes the kernel
stopped one of sign-off's processes for lack of memory (``Out of memory:
Killed process ... (python3) ... anon-rss:19577472kB``), and the run ended
with no verdict and no record. Used memory had reached 44.6 GiB at 45
minutes and 47.2 GiB, the whole machine, at 51 minutes. The base and
``eco1`` had peaked at 44.4 GiB at about the same point of their runs, and
``eco2`` has 688 more cells.

The 16 checks that had ended all passed: lock, design, size, bench (16 of
16 runs), structure, coverage, placement, equiv, antenna, rtl, frozen (7
of 7 items), crossings, grid, gatesim, mutants and power. The mutant check
caught 29 of 30 (4 more proved equivalent) and 16 of 20 control mutants.
Its survivors are ``u_sequencer.entry_s3``'s reset and the four listed
control mutants, and this time the transmit slot counter's reset mutant was
proved equivalent. Macros, parasitics, slack, corners, electrical, timing
audits, DRC, LVS, IR drop and routing did not end, and ``eco2``'s rows of
``signoff.csv`` other than power, setup, hold and period are still release
1.0's.

Run 36: ``eco2``, whole, with ``--record`` on 8 cores, stopped
---------------------------------------------------------------

Run 35 was repeated with ``signoff run -j 8``, so that fewer checks run at
once. Used memory peaked at 39.9 GiB (57 minutes in), against 47.2 GiB in
run 35. The run was stopped by hand after 107 minutes, at the end of the
session's time, with only the routing check still running. Every check
that had ended passed: lock, design, size, structure, bench (16 of 16),
coverage, equiv, rtl, frozen, placement, grid, antenna, power, LVS, macros,
DRC (main rules), gatesim, parasitics, electrical, slack, corners,
crossings, mutants, exceptions, clocks, constrained, sdc and IR drop. It
wrote no verdict and no record, because it never ended. A whole run of
``eco2`` on 8 cores therefore fits in memory and takes over 107 minutes.

Runs 37 on: another machine
---------------------------

From run 37 on the project ran on another machine with the same tool
versions (``tools/README.rst``), 15 cores and 47 GiB of memory, whose build
folders started empty. ``make gds power-sources``, then each late change's
stage, frozen table and limits rebuilt all three revisions in 10 minutes,
in the project's folder and, beside it, in a second clone of commit
9af26ef. Both gave the final DEF files of run 29 again (MD5 sums 09c8ca51,
5835efc7 and 28e0fa9a), and the frozen tables and limits that they wrote
equal the committed ones (both working trees stayed clean). Used memory
was sampled every 30 seconds, with the three processes that held the most.

Run 37: ``eco2``, whole, with ``--record`` on 8 cores
-----------------------------------------------------

``signoff run signoff/piddock_tdm_eco2.toml --record -j 8``: SIGNOFF PASS,
30 checks passed, in 54 minutes (``excerpts/37_signoff_eco2_record.txt``).
Used memory peaked at 39.8 GiB, 28 minutes in, while the clock reports and
hand-off views of the late changes ran in the second clone; one of
sign-off's python3 processes held 16 to 19 GiB from the eighth minute to
the end. The run wrote ``eco2``'s rows of ``signoff.csv``; four of them
had still been release 1.0's: cell area 2,856,500 um2 (now 2,896,470),
synthesized cells 121,844 (now 120,809), timed endpoints 171,988 (now
175,738) and wire length 13.58 m (now 13.89 m).

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco2``, run 32 (partial)
     - ``eco2``, run 37 (whole)
   * - setup, hold (worst mode and corner)
     - +0.109 ns, +0.100 ns
     - +0.109 ns, +0.100 ns
   * - power on the workload
     - 101.21 mW
     - 101.21 mW
   * - cells added, removed, resized, moved (limit 1,601 each)
     - 688, 0, 3, 0
     - 688, 0, 3, 0
   * - bench, coverage
     - not run
     - 16 of 16 runs, 100% lines and branches
   * - mutants, control mutants
     - not run
     - 30 of 30 (5 more proved equivalent), 16 of 20
   * - DRC (main rules), LVS, static drop
     - not run
     - clean, clean, 0.167% (VDD) and 0.080% (VSS)
   * - router violations, wire length
     - not run
     - 0, 13.89 m

The four control survivors are the two listed schedule SRAM read enables
and the two listed clock gate enables. Both reset mutants that survived
elsewhere for lack of time were proved equivalent in this run.

Run 38: ``eco1``, release bars, stopped
---------------------------------------

``signoff run signoff/piddock_tdm_eco1.toml --release -j 8`` in the second
clone (commit 9af26ef). Eleven checks had passed (lock, design, size,
structure, bench, coverage, grid, equiv, frozen, rtl, antenna) when, 18
minutes in, the kernel stopped its sign-off process for lack of memory.
A dry run of ``make signoff`` (``make -n``), meant to print the target's
commands, had started a second, whole sign-off of the base in the project's
folder: ``make -n`` still runs a recipe line that calls ``$(MAKE)``, and the
target's recipe is one such line. Used memory reached 40.3 GiB with both
running. The base's run was stopped too, and neither wrote a verdict.

Run 39: ``eco1``, release bars, on 8 cores
------------------------------------------

Run 38 again, alone: ``signoff run signoff/piddock_tdm_eco1.toml --release
-j 8`` in the second clone, whose layout was rebuilt from an empty build
folder at commit 9af26ef. SIGNOFF PASS, 31 checks passed, in 56 minutes
(``excerpts/39_signoff_eco1_release.txt``); used memory peaked at 41.6
GiB. The record check compared all 19 of ``eco1``'s figures with run 33's
rows and found each within 2%: setup +0.111 ns, hold +0.100 ns, power
101.09 mW, cell area 2,887,736 um2, wire length 13.82 m. The mutant check
caught 30 of 30 with 6 more proved equivalent, so both reset mutants that
survived in run 33 were proved equivalent here, and 16 of 20 control
mutants, whose four survivors are the two listed schedule SRAM read
enables and the two listed clock gate enables. DRC (main rules) and LVS are
clean and the static drop is 0.167% (VDD) and 0.080% (VSS).

``eco1``'s and ``eco2``'s own checks ran in the second clone at commit
9af26ef with the target's commands (``make -k eco-checks eco-equiv
N=1`` and ``N=2``), beside the first minutes of run 37:

.. list-table::
   :header-rows: 1

   * - check
     - ``eco1``
     - ``eco2``
   * - scan shift simulation
     - pass: 48 chains, 25,100 flops, 550 shifts
     - pass: 48 chains, 25,100 flops, 550 shifts
   * - four-state simulation
     - pass
     - pass
   * - floorplan targets
     - pass
     - pass
   * - spare clock loads
     - fails, as listed: one alignment-loop leaf holds 8 loads
     - fails, as listed: one alignment-loop leaf holds 8 loads
   * - equivalence of the routed netlist with the patched RTL
     - pass
     - pass

The target's ``eco-checks`` recipe stops at the spare-load check, so the
clock report of each late change ran on its own (``make check-clocks`` with
the revision's database and parasitics). It fails on the rows that
``signoff/pending`` lists and gives run 29's figures again: balanced-group
skew 531.7 ps (``eco1``) and 528.5 ps (``eco2``), insertion 3.262 ns, seven
SRAM leads over 1.5 ns; the read paths +0.976 ns (capture, 0.091 ns of
reconvergence credit) and +1.084 ns (schedule, 0.146 ns). ``make views``
then built and checked the hand-off views of all three revisions, and every
view check passed.

Run 40: ``eco2``, release bars, on 8 cores
------------------------------------------

``signoff run signoff/piddock_tdm_eco2.toml --release -j 8`` in the second
clone, brought to commit 092fc6c for run 37's rows of ``signoff.csv`` (the
later commits changed records, documents, the list of open items and the
``make signoff`` target's parallelism; the layout was not rebuilt and is
run 29's). SIGNOFF PASS, 31 checks passed, in 64 minutes
(``excerpts/40_signoff_eco2_release.txt``); used memory peaked at 40.1
GiB. The record check compared all 19 of ``eco2``'s figures with run 37's
rows and found each within 2%: setup +0.109 ns, hold +0.100 ns, power
101.21 mW, cell area 2,896,470 um2, wire length 13.89 m. The mutant check
caught 30 of 30 with 5 more proved equivalent, and 16 of 20 control
mutants, whose four survivors are the listed ones. DRC (main rules) and LVS
are clean and the static drop is 0.167% (VDD) and 0.080% (VSS).

With runs 34, 39 and 40 every revision of release 1.1 has passed the
release bars on a layout rebuilt from an empty build folder.
