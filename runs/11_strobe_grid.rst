Runs 49 on: acquisition on the strobe grid
=========================================

The defect
----------

Release 1.2 took, while the loop searched, any ``frame_sync`` that was not
at the port with ``rx_strobe``. With the strobes stopped, every pulse
passed that test, so a stray pulse in a strobe's cycle acquired, put W in
the cycle where the registered strobes fall once the strobes run again, and
every regular ``frame_sync`` after it read as off the grid: STATUS 0x100
and STICKY 0x08 until a core reset. The mend (256062b) takes a
``frame_sync`` while the loop searches only when ``rx_strobe`` was at the
port in the cycle before it and is not in its own cycle. The check sits
ahead of the frame sync register, so acquisition is again
``sync_q & ~locked``, as in release 1.1, and an ignored pulse sets
SYNC_PHASE through a register of its own.

Run 49: the check behind the frame sync register
------------------------------------------------

The first form of the mend, at b10b0ba with an RTL change that was not
committed, added an acquisition register
(``frame_sync & strobe_q & ~rx_strobe``) beside the frame sync register
and acquired on it. The mend's stage copied the boundary decode from the
new synthesis, 27 cells in all, and the broadcast again ran through three
copied gates. The base's reserve read 1.317 ns, as in release 1.2, and a
fresh global route of the result left 300 gcells over capacity. The form
was dropped before the late changes were built on it.

Run 50: the check ahead of the frame sync register
--------------------------------------------------

With ``sync_q <= frame_sync & (locked_next | on_grid)`` the only changed
end pins were the D pins of ``sync_q``, the two new registers and STICKY
bit 3. The patch script walked back from ``sync_q``'s D pin through the
``frame_sync`` input buffer, which fed that pin alone, put the new logic
between the pin and its buffer and read the buffer's output in it. Its own
check stopped the stage:

.. code-block:: text

   eco_cones: database: combinational loop through ['input41404', 'mend__176330_', ...]

A buffer driven by an input port now stays on its port (89106a1).

Run 51: the mend and the late changes, repair to the reserve
------------------------------------------------------------

The mend then copied 18 cells (27 added, 1 removed, 1 resized with their
buffers), and the base's broadcast kept 1.982 ns (2.047 ns in release 1.1),
now from ``u_align.locked``. ``eco1``'s stage copied its held-action decode
through five gates, and its repair reached +0.011 ns against the
broadcast's constraint of the period less 1.2 ns on the estimated wires of
its gates. After routing, the flow's final timing read 1.177 ns of
reserve. The stage now reads the constraints with a reserve of 1.3 ns, so
its repair keeps 0.1 ns in hand (89106a1).

Run 52: the layouts
-------------------

The settings change made every base stage run again from the floorplan.
The placed DEF came out the same as in run 44 (MD5 b328ef8d), and the mend's
summary the same as in run 51.

.. list-table::
   :header-rows: 1

   * - figure
     - base (mend)
     - ``eco1``
     - ``eco2``
   * - cells added, removed, resized, moved by the stage (limit)
     - 27, 1, 1, 0 (1,599)
     - 47, 17, 16, 1 (1,600)
     - 690, 0, 3, 0 (1,600)
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - flow's final setup, hold (sign-off's corners, flow's extraction)
     - +0.116 ns, +0.090 ns
     - +0.116 ns, +0.090 ns
     - +0.116 ns, +0.092 ns
   * - alignment broadcast reserve (target 1.2 ns)
     - 1.982 ns
     - 1.302 ns
     - 1.304 ns
   * - ``frame_sync`` input path slack
     - 0.953 ns
     - 0.941 ns
     -
   * - gcells over capacity, fresh global route (release 1.1)
     - 657 (283)
     - 523 (543)
     - 511 (578)
   * - register skew at the slow corner (release 1.1)
     - 531.4 ps (531.5 ps)
     - 532.1 ps (531.7 ps)
     - 528.9 ps (528.5 ps)
   * - final DEF, MD5
     - dcc06d4f
     - 65dceb4a
     - 730eb700

The routed netlist of each revision was proved equal to its RTL (``make
equiv-final``, ``make eco-equiv``). Floorplan, route, scan shift (48
chains, 25,100 flops on the base), four-state, utilization and spare-load
checks pass on the base, and the late changes' scan shift, four-state,
floorplan and spare-load checks on ``eco1`` and ``eco2``. The clock report
fails on the rows of release 1.1. The hand-off views of the three
revisions were built and pass their checks (``make views``), and the pins
of each LEF abstract, antenna figures included, equal those of an abstract
written from release 1.1's routed base by the same script
(``scripts/compare_pins.py``).

The base's overflow and the skew of ``eco1`` and ``eco2`` end above
release 1.1's. The earliest register of ``eco1`` is the transmit buffer
bit ``u_tx.g_half[0].g_slot[18].g_parity[1].g_group[2].group_bit[0]``, as
on the base, and the two tree stages above its clock gate
(``clkbuf_3_6_0`` and ``clkbuf_4_17_0``) read 0.5 ps faster there than on
the base, with no sink added below them: the stage's rerouted signal wires
changed what those clock wires see.

Bench of the mend
-----------------

``test=stopped_stray`` gives the failing input: both strobes stop from an
even cycle, a ``frame_sync`` comes in cycle 4, and the strobes and the
board's frames return at a random even cycle up to two frames later. On
release 1.2's RTL it read STATUS 0x100 two frames after the restart and
SYNC_PHASE four frames after the flag was cleared. On the mended RTL it
passed seeds 1 to 60 (Verilator, by hand), as did a copy of the bench built
at ``SLOTS = 8`` on seeds 1 to 40. ``test=acquire`` now requires that a
``frame_sync`` without strobes is ignored and flagged.

Two mutants of the rule then passed every run: a grid check without its
"not in its own cycle" clause, and a loop strobe register that resets to 1.
``test=grid_edges`` (46c1097) adds a ``frame_sync`` with ``rx_strobe`` in its
own cycle and the one before, and ``frame_sync`` pulses in the first and the
second cycle after the core leaves reset. Both mutants fail it:

.. code-block:: text

   frame_sync with rx_strobe in its own cycle too: STATUS 0x100, LOCKED 0 and IN_PHASE 0 were meant
   frame_sync in the first cycle after the core left reset: STATUS 0x100, LOCKED 0 and IN_PHASE 0 were meant

The new tests join ``align+acquire``, so the base keeps 11 runs and the
late changes 12. All runs pass on the base in Verilator, and the joined run
passes on ``eco1`` and ``eco2`` in about 25 s.

Run 53: how far one buffer moves the fresh global route
-------------------------------------------------------

Release 1.1's routed base (``build/flow/10_repair.odb``) was routed
globally afresh as ``make report-overflow`` does, once with its fillers
removed and the placement legalised (283 gcells over capacity, as
before), and three times more with one ``sg13g2_buf_1`` inserted on a
single net near the centre of the die:

.. list-table::
   :header-rows: 1

   * - buffer on
     - placed at (um)
     - gcells over capacity
   * - none
     -
     - 283
   * - ``net47241``
     - 2040.96, 1897.56
     - 596
   * - ``net51559``
     - 2031.36, 1606.50
     - 387
   * - ``net88799``
     - 1980.48, 1829.52
     - 596

The count moves by up to 313 gcells with a change of one cell (two of the
probes ended in the same route, tile for tile), and its
busiest tiles stay those of the laid-out base (the west edge at y 500 to
1,000 um and the capture column's read data at x 700 um). No change on the
routed database can therefore be held to the release 1.1 count. The probe
was a script of a few lines outside the project, run by hand; it is not
part of the flow.

Run 54: base, whole, with ``--record``
--------------------------------------

``signoff run signoff/piddock_tdm.toml --record -j 6`` at 46c1097, on run
52's base layout with the bench of that commit: SIGNOFF PASS, 29 checks, in 63
minutes, with a peak of 32.4 GiB in use (sampled every 30 s)
(``excerpts/54_signoff_base_record.txt``). The run wrote the base's rows of
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 45 (release 1.2's first mend)
     - base, run 54
   * - setup, hold (worst mode and corner)
     - +0.111 ns, +0.100 ns
     - +0.111 ns, +0.100 ns
   * - power on the workload
     - 101.14 mW
     - 101.14 mW
   * - synthesized cells
     - 119,740
     - 120,130
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 30 of 30, 17 of 20
   * - static IR drop, VDD
     - 0.167%
     - 0.167%

The survivors are the crossbar select gate's compare and the two of the
schedule SRAM's read enable during an AHB-Lite write, as on ``eco1`` and
``eco2`` in runs 47 and 48. The grid's current density check
(``make check-grid-em``) passes on this run's currents.

Run 55: ``eco1``, whole, with ``--record``
------------------------------------------

At a3d5fc4 on 6 cores, on run 52's ``eco1`` layout: SIGNOFF PASS, 30 checks,
in 63 minutes, with a peak of 39.0 GiB in use
(``excerpts/55_signoff_eco1_record.txt``). The run wrote ``eco1``'s rows of
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco1``, run 47 (release 1.2's first mend)
     - ``eco1``, run 55
   * - setup, hold (worst mode and corner)
     - +0.111 ns, +0.100 ns
     - +0.111 ns, +0.100 ns
   * - power on the workload
     - 101.16 mW
     - 101.17 mW
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     - 37, 17, 4, 1
     - 47, 17, 16, 7
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

The survivors are those of the base in run 54.

Run 56: ``eco2``, whole, with ``--record``
------------------------------------------

At b2c41db on 6 cores, on run 52's ``eco2`` layout: SIGNOFF PASS, 30 checks,
in 68 minutes, with a peak of 39.5 GiB in use
(``excerpts/56_signoff_eco2_record.txt``). The run wrote ``eco2``'s rows of
``signoff.csv``: setup +0.109 ns, hold +0.100 ns, 101.30 mW, 690 cells
added, none removed, 3 resized and none moved (run 48: 101.29 mW, 690, 0,
4, 0). The mutant check caught 30 of 30 and 17 of 20, with the survivors
of runs 54 and 55.
