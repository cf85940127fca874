Runs 57 on: the fresh global route of the base and the skew of the late changes
================================================================================

Run 52's layouts left three figures above release 1.1's: 657 gcells over
capacity on a fresh global route of the routed base (283 in release 1.1),
and 532.1 and 528.9 ps of register skew on ``eco1`` and ``eco2`` (531.7 and
528.5 ps). The figures below come from ``make report-overflow`` (or its
script, ``scripts/route_overflow.tcl``, on the same database) and from the
clock report at the slow corner, as the README's table states.

Run 57: run 52's layouts built again, and what moves the two figures
--------------------------------------------------------------------

On a new machine, a932d18 built the three layouts again (``make gds
power-sources mend-limits``, then each late change): the final DEFs came
out as in run 52 (MD5 dcc06d4f, 65dceb4a and 730eb700), with 657, 523 and
511 gcells over capacity and 531.4, 532.1 and 528.9 ps of skew. Release
1.1's routed base (``build/flow/10_repair.odb``) read 283.

The probes below were scripts of a few lines outside the project, run by
hand on copies of these databases; none of them is part of the flow.

**Overflow.** With ``-verbose``, the global route of both databases runs
the same way: nine rounds on the platform's tracks end with edges still
short of tracks (2,310 and 2,314 tracks over), the router starts again with
the upper layers off their tracks, and ends after 26 more rounds with edges
over the adjusted capacity only. Release 1.1's base ends with 407 tracks
over on 344 edges (283 gcells), the mended base with 864 on 755 (657). The
restart's first routes already differ (48,859 against 51,027 tracks over).
The count is what is left when the router's rounds end, and it depends on
where each of those rounds happened to lead:

.. list-table::
   :header-rows: 1

   * - database, probe
     - gcells over capacity
   * - release 1.1's routed base; the same without timing
     - 283; 334
   * - mended base (run 52); the same without timing
     - 657; 626
   * - mended base, the long new net taken off (the receive strobe's buffer
       to the loop's new strobe register, 2,733 um of bounding box)
     - 623
   * - mended base, 485 unlocked cells in its crowded gcells moved by
       ``improve_placement -skip_timing``
     - 586
   * - mended base, the mend's 20 new cells moved by one gcell right, up,
       left or down
     - 628, 312, 325, 339

The counts fall into two groups, near 300 and near 600, and a shift of the
mend's cells by one gcell moves the count between them. The crowded
gcells are the same in every case (the west edge at y 400 to 1,500 um, the
capture column's read data at x 700 um, the crossbar bands), and spreading
the cells in them did not lower the count.

**Skew.** On ``eco1`` the clock wiring differs from the base's on four
nets only: the two leaves that took the change's flops
(``clknet_leaf_857`` and ``clknet_leaf_1321``) and two beside them. The
two tree nets above the earliest register's clock gate read less
capacitance: ``clknet_2_2_0`` 0.44 fF less and ``clknet_3_6_0`` 0.40 fF less
(coupling from ``extract_parasitics -pairs`` and ``report_net_couplings``).
``clknet_3_6_0`` lost 1.50 fF of coupling to ``clknet_leaf_857``, which the
stage had routed again from nothing because it gained a sink, and
``clknet_2_2_0`` lost 1.26 fF to ``net37487`` and 0.77 fF to
``u_align.fc[1]``, two signal nets that lost pins in the patch.

Run 58: nets that only gain pins keep their wires
-------------------------------------------------

The change stage destroyed the wire of every net whose pins changed. Now a
net that only gained pins, on cells that did not move, keeps its wire and
the router joins the new pins to it (``flow/eco_change.tcl``, ``reroute``).
In the mend, 17 nets kept their wires after the patch. With the stage's
placement as before:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ``eco1``
     - ``eco2``
   * - gcells over capacity, fresh global route (release 1.1)
     - 300 (283)
     - 264 (543)
     - 303 (578)
   * - register skew at the slow corner (release 1.1)
     - 531.4 ps (531.5)
     - 531.6 ps (531.7)
     - 528.4 ps (528.5)

Both late changes now met release 1.1's skew and the base did not meet its
count.

Run 59: placement rounds
------------------------

The stage now takes a placement round (``ECO_PLACE_ROUND``): round 0 places
the new cells as before, and each later round moves all of them by the same
whole number of gcells (7.2 um) on a square spiral round that place.
``scripts/eco_rounds.sh`` runs rounds until the fresh global route of the
result meets the revision's limit, release 1.1's count. The mend's rounds
read 300, 576, 548, 289, 625, 366, 290, 304 and 247, so round 8 (one gcell
up and right) was kept: 247 gcells, 530.9 ps of skew, a reserve of 2.005 ns.

On that base, ``eco1``'s round 0 read 578 (limit 543), and round 1 327. Its
final timing then kept only 1.152 ns of the broadcast's reserve. The stage
read the constraints once, before its patch made its cells, so the
reserve's path delay from ``u_align.*`` did not cover the change's new
register ``u_align.correction_held``, and the stage repaired its paths to
the period alone. In run 52 the broadcast's worst path started at an older
register, so this did not show. The stage now reads the constraints again
once the patch is in, and a round counts only where the stage's own setup
and hold slack after repair are not negative.

Run 60: rounds with the constraints read again
----------------------------------------------

The mend's rounds read as in run 59, round 8 again with 247 gcells.
``eco1``'s round 0 met its count (324) and its timing, with 1.332 ns of
reserve and 531.1 ps of skew. ``eco2``'s round 0 read 600 gcells (limit 578)
and round 1 288, but its skew read 528.8 ps, over release 1.1's 528.5, and
its setup slack at the flow's final timing fell to +0.031 ns, on a transmit
path of its own logic, from +0.116 ns in run 52. The rounds now also
measure, on a round that meets its timing and count, the final timing's
broadcast reserve (at least 1.2 ns) and the clock report's skew (at most
release 1.1's figure), and keep the first round that meets them all.

Run 61: the layouts
-------------------

At 4845e03 (``make gds mend-limits``, then ``make
build/ecoN/flow/final/piddock_tdm.gds`` and ``make ecoN-limits`` for each
late change, on 8 threads). The mend's rounds 0 to 7 read as in run 59;
round 8 met every limit. ``eco1``'s round 0 met them. ``eco2``'s rounds:

.. list-table::
   :header-rows: 1

   * - round (offset in gcells)
     - gcells over capacity (limit 578)
     - reserve (limit 1.2 ns)
     - skew (limit 528.5 ps)
   * - 0 (0, 0)
     - 600
     - not measured
     - not measured
   * - 1 (-1, -1)
     - 288
     - 1.333 ns
     - 528.8 ps
   * - 2 (-1, 0)
     - 510
     - 1.335 ns
     - 530.0 ps
   * - 3 (-1, 1)
     - 283
     - 1.330 ns
     - 530.1 ps
   * - 4 (0, -1)
     - 558
     - 1.334 ns
     - 527.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - base (mend)
     - ``eco1``
     - ``eco2``
   * - placement round kept
     - 8
     - 0
     - 4
   * - cells added, removed, resized, moved by the stage (limit)
     - 25, 2, 2, 0 (1,599)
     - 48, 17, 19, 1 (1,600)
     - 685, 0, 1, 0 (1,600)
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - flow's final setup, hold (sign-off's corners, flow's extraction)
     - +0.116 ns, +0.090 ns
     - +0.116 ns, +0.090 ns
     - +0.063 ns, +0.099 ns
   * - alignment broadcast reserve (target 1.2 ns)
     - 2.005 ns
     - 1.332 ns
     - 1.334 ns
   * - ``frame_sync`` input path slack
     - 0.641 ns
     - 0.600 ns
     - 0.602 ns
   * - gcells over capacity, fresh global route (release 1.1)
     - 247 (283)
     - 324 (543)
     - 558 (578)
   * - register skew at the slow corner (release 1.1)
     - 530.9 ps (531.5 ps)
     - 531.1 ps (531.7 ps)
     - 527.4 ps (528.5 ps)
   * - final DEF, MD5
     - cfdd5768
     - cea195fa
     - 440dd44c

``eco2``'s worst setup path at the flow's final timing is its own transmit
logic (``u_tx.g_pin[93].count[5]`` to ``u_tx.tx_data[93]``, +0.063 ns), which
round 4 places one gcell below its loads; in run 52 the same revision read
+0.116 ns. The stage repairs to zero slack, so what the shift cost is
repaired only down to that.

``make report-overflow`` gave 247, 324 and 558 on the three routed
revisions, and ``make check-clocks`` and ``make eco-checks`` the skews
above, each from the build of this run. The routed netlist of each revision
was proved equal to its RTL (``make equiv-final``, ``make eco-equiv``:
EQUIVALENT). Floorplan, route, scan shift (48 chains, 25,100 flops on the
base, 25,102 on the late changes), four-state, utilization and spare-load
checks pass on the base, and the late changes' scan shift, four-state,
floorplan and spare-load checks on ``eco1`` and ``eco2``; the clock report
fails on release 1.1's rows (skew, insertion, seven SRAM leads).

The hand-off views of the three revisions were built from these layouts
(``make views``) and pass their checks. ``scripts/compare_pins.py`` against
an abstract written by ``flow/views.tcl`` from release 1.1's routed base
finds size, names, directions, uses, layers and shapes equal, and the
antenna figures of one pin different on every revision: ``rx_strobe``,
whose input cell ``input41497`` the mend's timing repair changed from
``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_1`` (0.1807 um2 of gate area
against 0.1092, area ratio 44.0 against 74.7). In run 52 that cell stayed a
delay cell.

Run 62: base, whole, with ``--record``
--------------------------------------

``signoff run signoff/piddock_tdm.toml --record -j 6`` at 4845e03, on run
61's base layout with the bench of that commit: SIGNOFF PASS, 29 checks, in 68
minutes, with a peak of 33.2 GiB in use (sampled every 30 s)
(``excerpts/62_signoff_base_record.txt``). The run wrote the base's rows of
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 54 (run 52's layout)
     - base, run 62
   * - setup, hold (worst mode and corner)
     - +0.111 ns, +0.100 ns
     - +0.111 ns, +0.100 ns
   * - power on the workload
     - 101.14 mW
     - 101.14 mW
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - static IR drop, VDD
     - 0.167%
     - 0.170%

The survivors are those of run 54. The drop's worst point is the same
output buffer at the south-east corner (2.04 mV against 2.00 mV).

Run 63: ``eco1``, whole, with ``--record``
------------------------------------------

At d92f570 on 6 cores, on run 61's ``eco1`` layout: SIGNOFF PASS, 30 checks,
in 72 minutes, with a peak of 34.6 GiB in use
(``excerpts/63_signoff_eco1_record.txt``). The run wrote ``eco1``'s rows of
``signoff.csv``: setup +0.111 ns, hold +0.100 ns, 101.18 mW (run 55: 101.17
mW), 48 cells added and 17 removed, static IR drop 0.170% (0.167%). The
mutant check caught 30 of 30 and 17 of 20, with the survivors of run 62.

Run 64: ``eco2``, whole, with ``--record``
------------------------------------------

At c4f3c9e on 6 cores, on run 61's ``eco2`` layout: SIGNOFF PASS, 30 checks,
in 76 minutes, with a peak of 35.8 GiB in use
(``excerpts/64_signoff_eco2_record.txt``). The run wrote ``eco2``'s rows of
``signoff.csv``: setup +0.110 ns, hold +0.102 ns, 101.29 mW (run 56: +0.109
ns, +0.100 ns, 101.30 mW), 685 cells added and none removed, static IR drop
0.170% (0.167%). Which path gives sign-off's worst setup slack was not read
from the run. The mutant check caught 30 of 30
and 17 of 20, with the survivors of runs 62 and 63.
