Runs 17 to 22: rebuild from a clean clone and release runs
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

Hand-off views
--------------

``make views`` ran in the clone for each revision. The base's views were
written and checked at 60223b7. Those of ``eco1`` and ``eco2`` failed at
first, because the views target looked for the base's database name in a
late change's folder. Commit 88efcff mended that, and both then passed all
nine checks, with 155,396 and 158,123 instances in the netlists and the same
783 LEF pins as the base.
