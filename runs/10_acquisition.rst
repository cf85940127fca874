Runs 41 on: the acquisition mend, release 1.2
=============================================

The defect
----------

While the alignment loop searched after a core reset, any registered
``frame_sync`` acquired. A stray pulse in a strobe cycle, such as a board
gives while its FPGAs configure, made W fall in a strobe cycle. Every
regular ``frame_sync`` after it then read as off the slot grid, IN_PHASE
never came, each W cost a strobe its counter step, and only a core reset
ended it. The mend (commits a280bf4 and 46053b9) qualifies acquisition with
a strobe register in the loop, so that a ``frame_sync`` registered with a
receive strobe is ignored while the loop searches and sets SYNC_PHASE.

Run 41: a new layout of the mended RTL
--------------------------------------

At a280bf4 (acquisition taking the receive band's port strobe register) the
whole flow ran from synthesis. Synthesis gave 120,197 cells against the
laid-out netlist's 119,718, and global route left 2,755 gcells over
capacity, over the flow's limit of 1,000 for detailed routing (361 on the
laid-out base). The run stopped there.

.. code-block:: text

   gcells over capacity: 2755
   Error: detail_route.tcl, 26 global route leaves 2755 gcells over capacity

Its worst tiles lay in the crossbar bands (y 1,100 um) and at the
schedule column's west side (x 1,900 to 2,000 um, y 1,300 um), crossed by
the crossbar selects and picks and the schedule SRAMs' data registers
(``scripts/congestion_summary.py``). A new placement would need its own
congestion work, so the mend went onto the routed database instead.

Run 42: the mend on the routed base, strobe from the receive band
-----------------------------------------------------------------

The base flow now synthesizes ``rtl/`` with ``eco/base/rtl.patch`` taken
out, which is the RTL of commit 5c749a9, and its stages gave 361 gcells
over capacity at global route, as in run 29. The mend's stage (``make
mend``) then copied the changed cones from the synthesis of the mended RTL.
With acquisition taking ``u_rx.port_strobe``, the path from that register
in the south band through the boundary decode to the 192 ratio counters
read -2.177 ns before repair and +0.025 ns after, and it starts outside
``u_align``, where the broadcast's reserve is measured. The RTL was changed
to give the loop its own strobe register (46053b9) before anything else
was built on this layout.

Run 43: the loop's own strobe register
--------------------------------------

At 46053b9 with commit 5bc63e8's flow, the mend added 18 cells, removed 4
and resized 6 (limit 1,599), with no router violation, and the flow's final
timing read setup +0.086 ns and hold +0.090 ns. The new register joined
the nearest clock leaf with a spare load and filled it to 8 loads, so the
spare-load check failed on the base:

.. code-block:: text

   u_align.*          leaves   7  loads 4 to 8  spare 0
   FAIL 1 groups have a full leaf

Run 44: leaves that keep a spare load
-------------------------------------

The late-change stage now takes the nearest leaf that keeps a spare load
after the new flop joins (6c0daa4). The whole build of the three revisions
then ran from the laid-out base's routed database, in 8 minutes with the
build folder holding the stages up to the routed timing repair.

.. list-table::
   :header-rows: 1

   * - figure
     - base (mend)
     - ``eco1``
     - ``eco2``
   * - cells added, removed, resized, moved by the stage (limit)
     - 18, 4, 7, 0 (1,599)
     - 37, 17, 4, 0 (1,599)
     - 690, 0, 4, 0 (1,600)
   * - new flops and the leaves they join
     - ``u_align.strobe_q``, 19.8 um from its driver
     - ``correction_held`` and ``held_repeat``, 39.4 and 69.7 um
     - none
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - flow's final setup, hold (sign-off's corners, flow's extraction)
     - +0.116 ns, +0.090 ns
     - +0.116 ns, +0.090 ns
     - +0.116 ns, +0.092 ns
   * - alignment broadcast reserve (target 1.2 ns)
     - 1.317 ns (2.047 ns before the mend)
     - 1.197 ns (1.203 ns before)
     - 1.194 ns (1.202 ns before)
   * - spare-load check (``scripts/leaf_spares.tcl``)
     - PASS
     - PASS
     - PASS
   * - gcells over capacity, fresh global route (``make report-overflow``)
     - 588 (283 before)
     - 311 (543 before)
     - 662 (578 before)
   * - final DEF, MD5
     - 96601c4c
     - 0be4c85f
     - a6ac45cf

The mend's cone reaches the broadcast through three copied gates
(``nor2b``, ``nand2b``, ``nand2``, 0.62 ns at the slow corner) where the
laid-out netlist had one, which took 0.73 ns of the base's reserve. The
late changes' own gates add to that, and ``eco1`` and ``eco2`` end 3 and
6 ps short of the 1.2 ns target. The stage repairs only to zero slack, so
it does not restore a reserve.

Own checks on these layouts (6c0daa4 and 21c9416): floorplan, route,
utilization, four-state and scan shift (48 chains, 25,099 flops on the base)
pass on the base, and the late changes' scan shift, four-state, floorplan
and spare-load checks pass on ``eco1`` and ``eco2``. The routed netlist of
each revision was proved equal to its RTL (``make equiv-final``, ``make
eco-equiv``). The clock report fails on the same rows as release 1.1, with
the same skew figures (531.5 ps on the base, 531.7 ps on ``eco1``), since
the tree is unchanged.

A clean clone of 397c126 with an empty build folder then ran the base's
part of ``make ci`` that follows sign-off's checks (``make place
check-floorplan check-scan check-four-state check-utilization``, then
``make route final check-route equiv-final``) in 13 minutes beside run 48.
Both syntheses gave the same netlists as the project folder's, and the
placed and final DEF files have the same MD5 sums (b328ef8d and 96601c4c),
so the mended base rebuilds from committed files. Every check passed.

Run 45: base, whole, with the bench of before the new tests
-----------------------------------------------------------

``signoff run signoff/piddock_tdm.toml -j 8`` at 6c0daa4, on run 44's
layout, while the new bench tests were still being written: SIGNOFF PASS,
30 checks, in 60 minutes, with a peak of 37.5 GiB (sampled every 30 s).
Every figure lay within 2% of run 30's rows of ``signoff.csv``: 101.14 mW,
setup +0.111 ns, hold +0.100 ns, 119,740 synthesized cells, cell area
2,887,569 um2. The mutant check caught 29 of 30 and 16 of 20. The new
mutant that sticks ``u_align.off_grid_search`` at 0 survived, since no
test of that bench gave a ``frame_sync`` in a strobe cycle while the loop
searched, and so did the ratio gate mutant of ``u_tx.g_pin[82]``
(``excerpts/45_signoff_base.txt``).

Run 46: ``eco1``, whole, with ``--record``, stopped for lack of memory
----------------------------------------------------------------------

At 8ff3ce9, with the final bench, on 8 cores. The kernel stopped sign-off's
main process after 37 minutes, with 44.4 GiB of the machine's 47 GiB in use
(the mutant and gate-level simulations at 17.8 GiB beside both KLayout
decks at 8.4 and 4.8 GiB). The 15 checks that had ended passed, among them
bench, coverage, gatesim and frozen. Nothing was written to
``signoff.csv``. The runs after it use 6 cores.

Run 47: ``eco1``, whole, with ``--record``
------------------------------------------

At 8ff3ce9 on 6 cores, on run 44's ``eco1`` layout: SIGNOFF PASS, 30
checks, in 77 minutes, with a peak of 38.4 GiB
(``excerpts/47_signoff_eco1_record.txt``). The run wrote ``eco1``'s rows of
``signoff.csv``; its synthesized cells had still been release 1.1's
(122,556, against 119,122 for the mended RTL).

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco1``, run 33 (release 1.1)
     - ``eco1``, run 47
   * - setup, hold (worst mode and corner)
     - +0.111 ns, +0.100 ns
     - +0.111 ns, +0.100 ns
   * - power on the workload
     - 101.09 mW
     - 101.16 mW
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     - 44, 19, 9, 3
     - 37, 17, 4, 1
   * - mutants caught, all and control
     - 28 of 30, 16 of 20
     - 30 of 30, 17 of 20

The ratio gate mutant of ``u_tx.g_pin[82]`` is caught now, by
``test=ratio_stop``, and no mutant of the alignment loop survives. The
survivors are the crossbar select gate's compare and the two of the
schedule SRAM's read enable during an AHB-Lite write.

Run 48: ``eco2``, whole, with ``--record``
------------------------------------------

At e064bf6 on 6 cores, on run 44's ``eco2`` layout: SIGNOFF PASS, 30 checks, in
76 minutes, with a peak of 36.1 GiB
(``excerpts/48_signoff_eco2_record.txt``). The run wrote ``eco2``'s rows of
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco2``, run 37 (release 1.1)
     - ``eco2``, run 48
   * - setup, hold (worst mode and corner)
     - +0.109 ns, +0.100 ns
     - +0.109 ns, +0.100 ns
   * - power on the workload
     - 101.21 mW
     - 101.29 mW
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     - 688, 0, 3, 0
     - 690, 0, 4, 0
   * - mutants caught, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 17 of 20

As on ``eco1``, the ratio gate mutant is caught, and the survivors are the
crossbar select gate's compare and the two of the schedule SRAM's read
enable.
