Runs 17 to 25: rebuild from a clean clone and release runs
==========================================================

How it was run
--------------

The repository was cloned at commit 60223b7 into a new folder whose
``build`` linked to an empty folder, and ``make signoff RELEASE=1`` ran
there: layout on 8 threads, sign-off on the machine's cores, nothing else
heavy beside a sign-off run. ``RELEASE=1`` gives every sign-off run the
release bars (``signoff run --release``), under which an open item fails;
each revision's run has its own output folder (``build/signoff-full``,
``build/signoff-eco1``, ``build/signoff-eco2``).

While the base's sign-off ran, before any late change stage, the clone was
fast-forwarded to commit 8cacbcc (the second change written as a netlist,
and the stage's rewiring), whose edits touch no input of the base flow. While
eco2's sign-off ran, before eco2's own checks, it was fast-forwarded to
244cb04 (the floorplan check on routed layouts). The run therefore spans
three commits; each step names the one it ran at. Runs 21 and 22 ran later
in the same clone, at d8d807e and dbd20b0.

The CI script (``.ci/run``, which runs ``make ci``) passed in a fresh clone of
88efcff with an empty home folder, in 16 minutes.

Base revision (run 17, commit 60223b7)
--------------------------------------

The flow rebuilt the base from RTL to GDS in six minutes. Its final DEF is
the same file as run 11's (same MD5 sum), so the flow repeats exactly.

The release sign-off ended SIGNOFF PASS, 30 checks passed, in 48 minutes
(``excerpts/17_signoff_base_release.txt``): setup +0.008 ns (func, slow),
hold +0.094 ns (func, fast), power 148.2 mW, static drop 0.179%, DRC and LVS
clean, record within 2% of ``signoff.csv``. These are run 12's figures.

Own checks, all run by the target:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (``check-floorplan``)
     - pass
   * - route check (``check-route``)
     - pass: 0 router violations, setup +0.004 ns, hold +0.096 ns (flow), no limit violator
   * - scan shift simulation
     - pass: 48 chains, 25,098 flops, 549 shifts
   * - four-state simulation
     - pass
   * - utilization
     - pass: 56.45% at the start of placement, 60.71% routed
   * - clock report (``check-clocks``)
     - fails as listed in ``signoff/pending``: 400.8 ps of skew, 2.549 ns of insertion (slow)
   * - grid current density
     - pass: 29.2% of the limit at most (Metal1, VDD)
   * - spare clock loads
     - pass
   * - equivalence of the routed netlist with the RTL
     - pass

``make views REVISION=base`` then wrote and checked the hand-off views of
this layout in the clone: all nine checks passed (LEF, netlist, Liberty at
both corners, each written in a session of its own, SPEF at both corners,
SDC of the three modes).

Revision eco1 (run 19)
----------------------

The stage (commit 60223b7) made the same DEF as run 13 (same MD5 sum): 37
cells added, 21 removed, 5 resized, 1 moved as sign-off counts them. When
revision 2 started at 8cacbcc, make ran the eco1 stage again because its
scripts had changed; it wrote the same DEF, netlist and database.

The release sign-off ended SIGNOFF PASS, 31 checks passed, frozen and the
four 1% goals included (``excerpts/19_signoff_eco1_release.txt``): setup
+0.008 ns, hold +0.094 ns, power 148.2 mW.

Own checks: scan shift (48 chains, 25,100 flops, 550 shifts) and four-state
passed. The floorplan check stopped with 'cannot run' on the routed DEF (a
wire method that OpenROAD lacks), so the spare-load and clock checks of the
same rule did not run. Commit 244cb04 mended the check (seen to fail on a
copy of the DEF with one net moved to TopMetal1). ``make eco-checks N=1``
then ran in the clone at d8d807e: floorplan and scan targets met, spare
loads on every leaf of the loop and the lane registers, and the clock report
with the two misses that ``signoff/pending`` lists (400.8 ps, 2.549 ns). The
routed netlist is equivalent to the patched RTL (``make eco1-equiv``).

Revision eco2 (run 20, commit 8cacbcc)
--------------------------------------

The stage wrote the second change as a netlist beside the read-out
(``runs/06_late_changes.rst``): 2,727 cells added, none removed, 5 resized,
1 moved, 10,857 nets rerouted, no router violation; setup +0.004 ns and hold
+0.090 ns in the flow's own timing. The stage's limit check failed
(``revision 2: 2727 cells added or moved, limit 1553``), and make went on to
sign-off as the target intends.

The release sign-off ended SIGNOFF FAIL with 28 checks passed
(``excerpts/20_signoff_eco2_release.txt``). It failed on the cells-added goal
(2,727 against 1,553), on the record, because no run had written eco2's row
yet, and on the frozen check's pending row, which no longer applied: the
frozen check itself passed every item. Setup +0.008 ns, hold +0.097 ns,
power 153.3 mW, static drop 0.179%, DRC and LVS clean, and sign-off's
``equiv`` and ``rtl`` checks passed.

Own checks (commit 244cb04): scan shift (48 chains, 25,100 flops, 550
shifts), four-state, floorplan and scan targets and spare loads passed; the
clock report shows the listed misses (376.0 ps, 2.550 ns); the routed
netlist is equivalent to the patched RTL (``make eco2-equiv``, the
equivalence checker's proof in settled mode).

The mutant check passed with 29 of 30 mutants caught. The survivor is in
logic that both revisions share: a transmit counter that steps back from 0
with the mutant goes to 63 instead of its ratio less one. The base bench's
step for it (ratios 1 to 3, all-ones data, a late frame sync) relies on a
wrong slot sending 0, which in ``eco2`` holds the previous bit instead, also
1 under all-ones data. Commit dbd20b0 changed that step in the second
change's bench only: slot ratio-1 of the ratio-2 and ratio-3 pins sends a
valid 0, one dropped strobe leaves slot 0 (a 1) on the pins, and a muted
period makes every counter step back from 0. In partial runs
(``--only bench`` and ``--only mutants``) sign-off's bench then passed 16 of
16 runs on the eco2 RTL (and the base bench, unchanged, 16 of 16), and the
mutant check caught 30 of 30, this one by the ratios run.

Runs 21 and 22: eco2 with ``--record``
--------------------------------------

Run 21, a whole sign-off of eco2 with ``--record`` in the clone at d8d807e,
was stopped by the machine running out of memory after 30 minutes (power,
slack, electrical, frozen and gatesim had passed), because bench and
mutant runs of the second change's bench ran beside it. Run 22 repeated it
at dbd20b0, with the strengthened bench and nothing beside it, and ended
SIGNOFF OPEN in 49 minutes (``excerpts/22_signoff_eco2_record.txt``): 29
checks passed, and the only failure is the cells-added goal that
``signoff/pending`` lists (2,727 against 1,553). Mutants 30 of 30 and
control 18 of 20, bench 16 of 16, gatesim, equiv, rtl and frozen passed,
setup +0.008 ns, hold +0.097 ns, power 153.3 mW. Its figures are eco2's rows
in ``signoff.csv``.

Revision eco2 again (runs 23 to 25)
-----------------------------------

The second change was made again with the read-out's own valid selection
(``06_late_changes.rst``, fourth attempt). In the same clone, at the files of
commit a4a009a, make ran eco1's stage again (its script had changed); it
wrote the same DEF and database as run 19 (same MD5 sums). eco2's stage
then added 780 cells. The clone was fast-forwarded to 4993740 (the frozen
table and the pending file), its working tree clean, for runs 23 and 24.

Run 23 (``--record``) ended SIGNOFF PASS, 30 checks, and wrote eco2's rows of
``signoff.csv`` (commit c7274a5). Run 24, with the release bars in its own
output folder (``build/signoff-eco2-release``), ended SIGNOFF PASS, 31
checks, the record within 2% included, in 49 minutes
(``excerpts/24_signoff_eco2_release.txt``).

A build of 4993740 in a new clone with an empty build folder (``make eco
N=2``: base flow, eco1 and eco2 stages) then gave the same base and eco1
databases but another eco2 DEF, one connection apart: the stage's choice
between two equally good nets followed the interpreter's hash seed
(``06_late_changes.rst``). Commit 29cab88 fixed the order. In the clean
clone at c7274a5 make ran both stages again: eco1's DEF was once more the
same as run 19's, and eco2's DEF the same file as the empty folder's (same
MD5 sum), so the stage now repeats in two folders. ``make eco-frozen N=2``
wrote the same frozen table.

Run 25, with the release bars, on that layout at c7274a5 (working tree
clean, own output folder ``build/signoff-eco2-release``) ended SIGNOFF PASS,
31 checks, the record within 2% of run 23's rows included, in 58 minutes
(the CI run below shared the machine for its first 13)
(``excerpts/25_signoff_eco2_release.txt``): frozen 780 added, 0 removed, 0
resized, 0 moved, 2,111 nets rerouted; equiv and rtl passed; bench 16 of 16,
mutants 30 of 30 and control 18 of 20; setup +0.008 ns (func, slow), hold
+0.094 ns (func, fast), power 148.4 mW, static drop 0.179% (VDD) and 0.052%
(VSS), DRC (main rules) and LVS clean.

Own checks on run 25's layout (``make -k eco-checks eco-equiv N=2``, commit
c7274a5): scan shift passed through 48 chains with 25,100 flops (550
shifts), four-state passed, floorplan and scan targets met, spare loads on
every leaf of the loop and the lane registers; the clock report shows the
two misses that ``signoff/pending`` lists (399.3 ps of skew, 2.549 ns of
insertion at the slow corner), so that target exits with an error as on the
other revisions; the equivalence checker proved the routed netlist equal to
the patched RTL (settled mode, EQUIVALENT). The same checks on run 23's
layout had given the same results.

The base's own checks ran again in the clone at 4993740, with the floorplan
check of 244cb04: floorplan and scan targets, route check, scan shift (48
chains, 25,098 flops), four-state, utilization, spare clock loads and grid
current density passed, as in run 17; the clock report was not run again
(its inputs have not changed since run 17).

The CI script (``.ci/run``) passed in a fresh clone of c7274a5 with an empty
home folder, in 23 minutes, part of them beside run 25 and the own checks.

Hand-off views
--------------

``make views`` ran in the clone for each revision. The base's views were
written and checked at 60223b7. Those of ``eco1`` and ``eco2`` failed at
first, because the views target looked for the base's database name in a
late change's folder. Commit 88efcff mended that, and both then passed all
nine checks, with 155,396 and 158,123 instances in the netlists and the same
783 LEF pins as the base.

For the later ``eco2`` layouts, ``make views REVISION=eco2`` ran again in the
clone, at 4993740 for run 23's and at c7274a5 for run 25's, and passed all
nine checks each time: 156,176 instances in the
netlist, the same 783 LEF pins, both Liberty models with 781 pins (each
written in a session with only its corner loaded), SPEF at both corners with
every loaded net annotated, and the SDC of the three modes read without
warnings.
