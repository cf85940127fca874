Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router DRC
     - cell area (um2)
   * - 01
     - c2e2459
     - synthesis
     - +0.06 (estimate)
     - 0
     -
     -
     -
     - 2,340,000 (32 slots)
   * - 02
     - 94c66d7
     - placement
     - +0.173
     - 0
     - -0.55 (ideal clocks)
     - 23% of the die (trial)
     -
     - 2,450,000 with scan
   * - 03
     - 4d45481
     - detailed route, GDS
     - +0.010
     - 0
     - +0.086 (fast)
     - 341 gcells
     - 0
     - 2,811,398
   * - 04
     - 4d45481
     - whole sign-off
     - -0.271
     - -2.095
     - +0.012
     - 341 gcells
     - 0
     - 2,811,398
   * - 04a
     - 4e9bd5b
     - detailed route, timing repair
     - +0.052
     - 0
     - +0.004 (fast)
     - 542 gcells
     - 0
     - 2,810,157
   * - 05
     - 2a87e3e
     - final views
     - -0.088
     - -2.563
     - +0.094 (fast)
     - 194 gcells
     - 0
     - 2,843,698
   * - 06a
     - b45bdfa
     - final views
     - -0.023
     - -0.088
     - +0.099 (fast)
     - 186 gcells
     - 0
     - 2,854,699
   * - 06b
     - b45bdfa, routability-driven placement
     - placement (identical, stopped)
     -
     -
     -
     -
     -
     -
   * - 06c
     - b45bdfa, density 0.56
     - global route
     - -0.368 (tree stage)
     -
     -
     - 284 gcells
     -
     -
   * - 07
     - 2d47e9c without the schedule read delay
     - final views
     - -0.062
     - -1.617
     - +0.097 (fast)
     - 173 gcells
     - 0
     - 2,847,928
   * - 08
     - 2d47e9c
     - final views
     - +0.004
     - 0
     - +0.102 (fast)
     - 189 gcells
     - 0
     - 2,846,115
   * - 09
     - 2d47e9c
     - whole sign-off of run 08, stopped by lack of memory after slack and electrical
     - +0.008 (sign-off)
     -
     -
     -
     -
     - electrical failed: 3 input buffers over 300 fF
   * - 10
     - 2d47e9c, sg13g2_buf_1 read clock delay
     - final views
     - -0.012
     - -0.012
     - +0.049 (fast)
     - 314 gcells
     - 0
     - 2,849,401
   * - 11
     - 3c1860d
     - final views (routed repair of run 08 with slew and capacitance)
     - +0.004
     - 0
     - +0.096 (fast)
     - 189 gcells (run 08)
     - 0
     - 2,846,137
   * - 12
     - 3c1860d
     - whole sign-off of run 11: SIGNOFF PASS
     - +0.008
     - 0
     - +0.094
     - 189 gcells (run 08)
     - 0
     - 2,846,137
   * - 13
     - b2b9fcf
     - late change eco1 on run 11, final views
     - +0.004
     - 0
     - +0.096 (fast)
     -
     - 0
     -
   * - 14
     - b2b9fcf
     - whole sign-off of eco1, stopped by lack of memory after frozen and power; run again
     -
     -
     -
     -
     -
     -
   * - 15
     - 8c6175c
     - late change eco2 on run 13, final views; over the 1% limit
     - +0.004
     - 0
     - +0.092 (fast)
     -
     - 0
     -
   * - 16
     - b2b9fcf
     - whole sign-off of eco1 (run 13): SIGNOFF PASS
     - +0.004 (flow)
     - 0
     - +0.096 (flow)
     -
     - 0
     -
   * - 17
     - 60223b7, clean clone
     - ``make signoff RELEASE=1``: base rebuilt to GDS (same DEF as run 11), release sign-off: SIGNOFF PASS
     - +0.008
     - 0
     - +0.094
     - 189 gcells
     - 0
     - 2,846,137
   * - 18
     - 8cacbcc (before commit), scratch, 4 threads
     - eco2 written as a netlist, on eco1: first try fails sign-off's rtl check (reading half complemented), second passes rtl and equiv
     - +0.004 (flow)
     - 0
     - +0.090 (flow)
     -
     - 0
     -
   * - 19
     - 60223b7, clean clone
     - eco1 stage (same DEF as run 13) and release sign-off: SIGNOFF PASS
     - +0.008
     - 0
     - +0.094
     -
     - 0
     - 2,846,349
   * - 20
     - 8cacbcc, clean clone
     - eco2 netlist change on run 19 (2,727 cells added), release sign-off: SIGNOFF FAIL on the cells-added goal, the record and a stale pending row
     - +0.008
     - 0
     - +0.097
     -
     - 0
     - 2,918,528
   * - 21
     - d8d807e, clean clone
     - whole sign-off of eco2 with --record, stopped by lack of memory after power (bench runs beside it)
     -
     -
     -
     -
     -
     -
   * - 22
     - dbd20b0, clean clone
     - whole sign-off of eco2 with --record and the bench of dbd20b0: SIGNOFF OPEN, only the listed cells-added goal fails
     - +0.008
     - 0
     - +0.097
     -
     - 0
     - 2,918,528
   * - 23
     - a4a009a (stage, files before the commit, same bytes), 4993740 (sign-off), clean clone
     - eco2 stage with the read-out's own valid selection (780 cells added), whole sign-off with --record: SIGNOFF PASS
     - +0.008
     - 0
     - +0.094
     -
     - 0
     - 2,856,502
   * - 24
     - 4993740, clean clone
     - release sign-off of run 23's eco2 layout (a layout that the stage made under some hash seeds only): SIGNOFF PASS, 31 checks
     - +0.008
     - 0
     - +0.094
     -
     - 0
     - 2,856,502
   * - 25
     - c7274a5, clean clone
     - eco2 stage again with the seed-independent choice (same DEF as a build from an empty folder), release sign-off: SIGNOFF PASS, 31 checks
     - +0.008
     - 0
     - +0.094
     -
     - 0
     - 2,856,508
   * - 26
     - a1575cd, clean clone
     - release 1.0 rebuilt, power check only: 148.18 mW
     -
     -
     -
     - 189 gcells
     -
     -
   * - 27
     - 5316334 with the first 1.1 RTL (not committed)
     - first netlist of release 1.1 on the 1.0 flow, to GDS, eco1 and eco2 stages (42 and 758 cells added), power check only: 129.31 mW
     - +0.109
     - 0
     - +0.095
     - 420 gcells
     - 0
     -
   * - 28
     - e2970e2 to a94b6b9, separate build folders
     - clock tree attempts 1 to 3 at placement, leaf slew aims, band density and raw reset builds (``08_power.rst``); power check of one build: 103.31 mW
     - -0.097 to +0.116
     -
     - +0.074 to +0.101
     - 283 to 1,289 gcells
     - 0
     -
   * - 29
     - a94b6b9, 8ece440
     - release 1.1 base to GDS (8ece440 renames the raw reset's nets only), eco1 and eco2 stages (44 and 688 cells added)
     - +0.116
     - 0
     - +0.090
     - 361 gcells
     - 0
     - 2,887,360
   * - 30
     - 2966f3e (layout of 8ece440)
     - base, whole sign-off with --record: SIGNOFF PASS, 29 checks, 101.05 mW
     - +0.111
     - 0
     - +0.100
     - 361 gcells
     - 0
     - 2,887,360
   * - 31
     - 2966f3e
     - eco1, sign-off of frozen, equiv, rtl, slack, electrical, power and goals with --record: SIGNOFF FAIL on goals it could not measure, 101.09 mW, 44 cells added
     - +0.111
     -
     - +0.100
     -
     - 0
     -
   * - 32
     - 2966f3e
     - eco2, the same checks: SIGNOFF FAIL on goals it could not measure, 101.21 mW, 688 cells added
     - +0.109
     -
     - +0.100
     -
     - 0
     -
   * - 33
     - c0e4d83 (layout of run 29)
     - eco1, whole sign-off with --record: SIGNOFF PASS, 30 checks, 101.09 mW; mutants 28 of 30 (a new equivalent survivor, the transmit slot counter's reset), control 16 of 20
     - +0.111
     - 0
     - +0.100
     - 543 gcells (fresh global route of the routed revision)
     - 0
     - 2,887,736
   * - 34
     - c0e4d83, clean clone
     - base rebuilt from an empty build folder (same DEF as run 29), release sign-off: SIGNOFF PASS, 30 checks, record within 2% of run 30's rows
     - +0.111
     - 0
     - +0.100
     - 283 gcells (fresh global route of the routed revision)
     - 0
     - 2,887,360
   * - 35
     - 8e8867c (layout of run 29)
     - eco2, whole sign-off with --record: stopped by lack of memory after 51 minutes, no verdict; the 16 checks that had ended passed (mutants 29 of 30, control 16 of 20)
     -
     -
     -
     - 578 gcells (fresh global route of the routed revision)
     -
     -
   * - 36
     - 0bceeab (layout of run 29)
     - eco2, whole sign-off with --record on 8 cores: peak 39.9 GiB; stopped by hand after 107 minutes with only routing left, every ended check passed; no verdict
     -
     -
     -
     - 578 gcells (fresh global route of the routed revision)
     -
     -
   * - 37
     - 9af26ef (eco2 rebuilt from an empty build folder, same DEF as run 29)
     - eco2, whole sign-off with --record on 8 cores: SIGNOFF PASS, 30 checks, 101.21 mW, 54 minutes, peak 39.8 GiB; mutants 30 of 30, control 16 of 20
     - +0.109
     - 0
     - +0.100
     - 578 gcells (fresh global route of the routed revision)
     - 0
     - 2,896,470
   * - 38
     - 9af26ef, second clone
     - eco1, release sign-off on 8 cores: stopped for lack of memory after 18 minutes, when a second sign-off had been started beside it; the 11 checks that had ended passed; no verdict
     -
     -
     -
     -
     -
     -
   * - 39
     - 9af26ef, second clone (eco1 rebuilt from an empty build folder, same DEF as run 29)
     - eco1, release sign-off on 8 cores: SIGNOFF PASS, 31 checks, record within 2% of run 33's rows, 101.09 mW; mutants 30 of 30, control 16 of 20
     - +0.111
     - 0
     - +0.100
     - 543 gcells (fresh global route of the routed revision)
     - 0
     - 2,887,736
   * - 40
     - 092fc6c, second clone (eco2 layout of run 39's build)
     - eco2, release sign-off on 8 cores: SIGNOFF PASS, 31 checks, record within 2% of run 37's rows, 101.21 mW; mutants 30 of 30, control 16 of 20
     - +0.109
     - 0
     - +0.100
     - 578 gcells (fresh global route of the routed revision)
     - 0
     - 2,896,470
   * - 41
     - a280bf4
     - base, new layout of the mended RTL: stopped at global route, 2,755 gcells over capacity (limit 1,000)
     -
     -
     -
     - 2,755 gcells
     -
     -
   * - 42
     - a280bf4, with the flow changes later committed in 5bc63e8
     - base, mend on the routed base with the receive band's strobe register: -2.177 ns before repair, +0.025 ns after, broadcast starts outside the loop; not taken further
     - +0.025
     -
     -
     - 361 gcells (the laid-out base)
     - 0
     -
   * - 43
     - 46053b9, 5bc63e8
     - base, mend with the loop's own strobe register: 18 cells added; the new register fills a clock leaf (spare-load check fails)
     - +0.086
     - 0
     - +0.090
     - 361 gcells (the laid-out base)
     - 0
     - 2,887,554
   * - 44
     - 6c0daa4
     - base, eco1 and eco2 built on the mended base; new flops keep a spare load on their leaves; eco1 and eco2 end 3 and 6 ps short of the broadcast reserve
     - +0.116
     - 0
     - +0.090
     - 588, 311, 662 gcells (fresh global route of the routed revisions)
     - 0
     - 2,887,569
   * - 45
     - 6c0daa4, bench of before the new tests
     - base, whole sign-off on 8 cores: SIGNOFF PASS, 30 checks, record within 2% of run 30's rows, 101.14 mW; mutants 29 of 30, control 16 of 20
     - +0.111
     - 0
     - +0.100
     -
     - 0
     - 2,887,569
   * - 46
     - 8ff3ce9
     - eco1, whole sign-off with ``--record`` on 8 cores: stopped for lack of memory after 37 minutes (44.4 GiB in use); the 15 checks that had ended passed; no verdict
     -
     -
     -
     -
     -
     -
   * - 47
     - 8ff3ce9
     - eco1, whole sign-off with ``--record`` on 6 cores: SIGNOFF PASS, 30 checks, 101.16 mW; mutants 30 of 30, control 17 of 20
     - +0.111
     - 0
     - +0.100
     - 311 gcells (fresh global route of the routed revision, run 44)
     - 0
     - 2,887,884
   * - 48
     - e064bf6
     - eco2, whole sign-off with ``--record`` on 6 cores: SIGNOFF PASS, 30 checks, 101.29 mW; mutants 30 of 30, control 17 of 20
     - +0.109
     - 0
     - +0.100
     - 662 gcells (fresh global route of the routed revision, run 44)
     - 0
     - 2,896,583
   * - 49
     - b10b0ba with an uncommitted RTL change
     - base, mend with an acquisition register beside the frame sync register: the broadcast again through three copied gates, 1.317 ns of reserve; dropped
     - +0.114
     - 0
     - +0.090
     - 300 gcells (fresh global route of the routed base)
     - 0
     -
   * - 50
     - 256062b
     - base, mend with the grid check ahead of the frame sync register: the patch script closed a loop through the frame_sync input buffer and stopped
     -
     -
     -
     -
     -
     -
   * - 51
     - 256062b with 89106a1's input-buffer change alone
     - base, eco1 and eco2: 1.982 ns of broadcast reserve on the base; eco1 1.177 ns, as its repair ran on estimated wires
     - +0.116
     - 0
     - +0.090
     -
     - 0
     -
   * - 52
     - 89106a1
     - base, eco1 and eco2 on the grid-check mend, repaired with 0.1 ns above the reserve: 1.982, 1.302 and 1.304 ns of reserve
     - +0.116
     - 0
     - +0.090
     - 657, 523, 511 gcells (fresh global route of the routed revisions)
     - 0
     - 2,887,692
   * - 53
     - 89106a1
     - fresh global route of release 1.1's routed base with one buffer added on one of three nets: 596, 387 and 596 gcells against 283 without it
     -
     -
     -
     - 283 to 596 gcells
     -
     -
   * - 54
     - 46c1097
     - base, whole sign-off with ``--record`` on 6 cores, the bench before 2309f72: SIGNOFF PASS, 29 checks, 101.14 mW; mutants 30 of 30, control 17 of 20
     - +0.111
     - 0
     - +0.100
     - 657 gcells (fresh global route of the routed revision, run 52)
     - 0
     - 2,887,692
   * - 55
     - a3d5fc4
     - eco1, whole sign-off with ``--record`` on 6 cores, the bench before 2309f72: SIGNOFF PASS, 30 checks, 101.17 mW; mutants 30 of 30, control 17 of 20
     - +0.111
     - 0
     - +0.100
     - 523 gcells (fresh global route of the routed revision, run 52)
     - 0
     - 2,888,124
   * - 56
     - b2c41db
     - eco2, whole sign-off with ``--record`` on 6 cores, the bench before 2309f72: SIGNOFF PASS, 30 checks, 101.30 mW; mutants 30 of 30, control 17 of 20
     - +0.109
     - 0
     - +0.100
     - 511 gcells (fresh global route of the routed revision, run 52)
     - 0
     - 2,896,835
   * - 57
     - a932d18
     - run 52's layouts built again on a new machine (same DEFs); probes of the fresh global route and of eco1's skew
     - +0.116
     - 0
     - +0.090
     - 657, 523, 511 gcells; 312 to 628 with the mend's cells one gcell away
     - 0
     - 2,887,692
   * - 58
     - 4845e03's wire rule alone
     - base, eco1 and eco2 with nets that only gain pins keeping their wires: skew 531.4, 531.6, 528.4 ps
     -
     -
     -
     - 300, 264, 303 gcells
     - 0
     -
   * - 59
     - 4845e03's rounds without the constraints read again
     - placement rounds: the mend's round 8 met 283; eco1's round 1 kept 1.152 ns of reserve
     -
     -
     -
     - 247, 327 gcells
     - 0
     -
   * - 60
     - 4845e03 without the rounds' reserve and skew limits
     - rounds with the constraints read again: eco2's round 1 read 528.8 ps of skew
     -
     -
     -
     - 247, 324, 288 gcells
     - 0
     -
   * - 61
     - 4845e03
     - base, eco1 and eco2 in placement rounds 8, 0 and 4: every figure at or below release 1.1's
     - +0.116 (eco2 +0.063)
     - 0
     - +0.090
     - 247, 324, 558 gcells (fresh global route of the routed revisions)
     - 0
     - 2,887,656
   * - 62
     - 4845e03
     - base, whole sign-off with ``--record`` on 6 cores, the bench before 2309f72: SIGNOFF PASS, 29 checks, 101.14 mW; mutants 30 of 30, control 17 of 20
     - +0.111
     - 0
     - +0.100
     - 247 gcells (fresh global route of the routed revision, run 61)
     - 0
     - 2,887,656
   * - 63
     - d92f570
     - eco1, whole sign-off with ``--record`` on 6 cores, the bench before 2309f72: SIGNOFF PASS, 30 checks, 101.18 mW; mutants 30 of 30, control 17 of 20
     - +0.111
     - 0
     - +0.100
     - 324 gcells (fresh global route of the routed revision, run 61)
     - 0
     - 2,888,120
   * - 64
     - c4f3c9e
     - eco2, whole sign-off with ``--record`` on 6 cores, the bench before 2309f72: SIGNOFF PASS, 30 checks, 101.29 mW; mutants 30 of 30, control 17 of 20
     - +0.110
     - 0
     - +0.102
     - 558 gcells (fresh global route of the routed revision, run 61)
     - 0
     - 2,896,880
   * - 65
     - 06b717d, 2309f72
     - run 61's layouts built again on a new machine: same placement rounds and figures, final DEFs equal (MD5)
     - +0.116 (eco2 +0.063)
     - 0
     - +0.090
     - 247, 324, 558 gcells (fresh global route of the routed revisions)
     - 0
     - 2,887,656
   * - 66
     - 2309f72
     - base, whole sign-off with ``--record`` on 6 cores, bench with the reset-address part of ``test=core_reset``: SIGNOFF PASS, 29 checks, 101.14 mW; mutants 29 of 30, control 17 of 20
     - +0.111
     - 0
     - +0.100
     - 247 gcells (fresh global route of the routed revision, run 65)
     - 0
     - 2,887,656
   * - 67
     - 2309f72
     - eco2, whole sign-off with ``--record`` on 6 cores, bench with the reset-address part of ``test=core_reset``: SIGNOFF PASS, 30 checks, 101.29 mW; mutants 29 of 30, control 17 of 20
     - +0.110
     - 0
     - +0.102
     - 558 gcells (fresh global route of the routed revision, run 65)
     - 0
     - 2,896,880

Slack is the slow corner in func mode: placement parasitics for run 02,
extracted parasitics for run 03, sign-off's parasitics (maximum RC at the
slow corner) for runs 04 and 04a. Hold for run 03 is the fast corner with
extracted parasitics. Run 01's slack is the synthesis estimate at 32 slots.
From run 05 on, the flow times both corners as sign-off does, and the
figures are the flow's final timing unless a run is a sign-off run. Runs 05
to 12 are recorded in ``05_closure.rst``, runs 13 to 16, 18, 20 and 23 in
``06_late_changes.rst``, runs 17 to 22, 24 and 25 (the rebuild from a
clean clone and the release runs) in ``07_release.rst``, runs 26 to 32
(release 1.1) in ``08_power.rst``, runs 33 to 40 (whole and release runs
of release 1.1) in ``09_release.rst``, runs 41 to 48 (the first acquisition
mend) in ``10_acquisition.rst``, runs 49 to 56 (acquisition on the strobe
grid) in ``11_strobe_grid.rst``, runs 57 to 64 (the fresh global route and
the skew of the late changes) in ``12_route_and_skew.rst``, and runs 65 on
(a core reset with a faulty entry at the schedule's reset address) in
``13_reset_address.rst``. The overflow of
runs 33 to 40, 44, 49, 52, 57 to 61 and 65 is that of ``make report-overflow``
(or its script) on the routed revision.
