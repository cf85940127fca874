Design review
=============

The plan was reviewed before design work against the requirements alone,
and reviewed a second time later by reading the plan and the requirements.
Each row gives the failing case that was shown, its severity, the fix now in
the specification (or the reason for none) and the bench run, script or flow
run that covers it. Bench runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Words that hold all slots of two pins put one slot of all pins into
       48 words, so a straight-through entry needs four words from each
       bank and only about 11 lanes of 48 are served.
     - serious
     - Slot-major words: one slot of all 96 pins lies in three words.
     - ``test=workload`` and ``test=interchange`` (48 bits a cycle each way)
   * - R2
     - A fixed commit rotation takes banks that the schedule reads, so some
       entries lose 16 lanes whatever the rotation.
     - serious
     - Each entry names its commit bank, which it leaves unread. A read of
       that bank is dropped and flagged.
     - ``test=interchange``, ``test=conflict``
   * - R3
     - Distances 61 to 63 and 0 name words that the current commits
       overwrite, so their data depends on the cycle.
     - serious at 36 slots, minor at 32
     - Readable distances are 1 to D x n (60 at 32 slots); others are
       refused and flagged.
     - ``test=conflict`` (60 served, 61 and 0 refused)
   * - R4
     - Sizes held only at 32 slots, and at 36 slots page code 3 has no page.
     - serious for other SLOTS
     - All sizes derive from SLOTS; a page code with no page is refused.
     - ``test=pages``; lint at SLOTS 8 and 36
   * - R5
     - A reset of one domain alone stalled the bus, replayed a write or lost
       the first transfer after reset.
     - serious
     - Each domain's reset state is synchronized into the other; ERROR while
       the core is in reset or not yet seen out; either reset clears its half
       of the handshake; ``fab_rst_n`` is used without a synchronizer.
     - ``test=core_reset``, ``test=fab_reset``
   * - R6
     - A correction that missed the frame counter was undone at the next
       boundary, so the loop never locked.
     - serious
     - The frame counter is the target of every correction, with the 192
       counters, and every boundary event derives from it.
     - ``test=align``
   * - R7
     - Clock gates shared by slot across pins rewrote other pins' slots
       when ratios differ.
     - serious
     - A load enable on each holding flop; gates by pin and half. Transmit
       gates by half, slot and pin parity.
     - ``test=ratios``
   * - R8
     - Horizontal Metal5 straps cannot reach the horizontal Metal1 rails.
     - serious
     - Metal1 rails join vertical TopMetal1 straps by stacked vias; Metal5
       straps serve the macro columns.
     - sign-off grid check; floorplan check script
   * - R9
     - The outline from the requirements' macro estimate is too small, and
       the stack does not fit 2.35 mm.
     - serious
     - Outline from the first synthesis at 55%, channels of 60 to 80 um,
       portrait if landscape does not close.
     - floorplan report of the first synthesis; floorplan check script
   * - R10
     - Schedule and ratio writes while running had no outcome.
     - minor
     - ERROR while running; ratios through shadows loaded at a boundary.
     - ``test=pages``, ``test=ratios``
   * - R11
     - Resetting the cable stages lost transfers of the chip's bus.
     - minor
     - The cable stages have no reset.
     - ``test=core_reset``
   * - R12
     - Valid was dropped at X2, so an invalid lane looked like a 0.
     - minor
     - Valid travels beside each lane bit and is stored with each transmit
       slot.
     - ``test=conflict``
   * - R13
     - ``tx_data`` without an output register missed its budget.
     - minor
     - ``tx_data`` and ``rx_data`` are registered at the edge.
     - placed and signed-off port timing
   * - R14
     - The second cable stage too far from the east pins.
     - minor
     - Stage two at the east edge, stage one near mid-width.
     - port timing on ``cable_out_*``
   * - R15
     - The 2% drop was said to leave nothing for the chip above.
     - no change
     - The block is the only level; its 2% is measured from the chip's
       TopMetal2 crossings.
     - sign-off ir with those feed points
   * - R16
     - The 7-cycle budget has no spare cycle.
     - no change
     - The second lane register is a real transport stage; closure meets
       timing within the stages.
     - placed and signed-off timing of the crossbar and lane paths

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - A repeated or skipped entry shifted every later commit of the frame
       to another bank, disturbing up to 15 frames of history.
     - serious
     - Each commit carries its word number and offset, and one base pointer
       advances by n each running period; a repeat rewrites one word, a skip
       loses one word and sets COMMIT_LOST.
     - ``test=align``, ``test=conflict``
   * - S2
     - A correction just after the boundary lost a transmit slot on all
       pins, or overwrote slot 0 of the half about to be sent.
     - serious
     - Each entry carries its period tag to the buffer, and the reading
       half toggles with the transmit counters' restart at W.
     - ``test=align``
   * - S3
     - A one-cycle phase error after reset could not be corrected by
       whole-slot steps.
     - serious
     - The loop acquires its phase only from a ``frame_sync`` on the strobe
       grid; any other is ignored and flagged.
     - ``test=align``, ``test=acquire``, ``test=stopped_stray``,
       ``test=grid_edges``
   * - S4
     - Pages with different commit layouts read each other's frames in the
       wrong places after a switch.
     - serious
     - The interface specification requires one commit layout for all
       pages used between core resets.
     - ``test=pages`` (switch between different schedules with one layout)
   * - S5
     - The second change, made at the load mux, cannot keep the pin's
       previous bit when the pin's ratio is below SLOTS.
     - serious
     - Each transmit slot stores its valid bit and the output register
       zeroes invalid slots; the change then holds the output register.
     - ``test=ratios``, ``test=conflict``
   * - S6
     - An asynchronous core reset inside an SRAM access can damage the
       schedule, which firmware would reuse.
     - serious
     - Schedule and capture contents are undefined after a core reset;
       page ready bits clear, and a page is refused until set ready again.
     - ``test=core_reset``

Changes since the first two reviews
-----------------------------------

Two later changes touch the structure without changing any function: each
bank pair keeps its own copy of the crossbar's lane selects, loaded a cycle
earlier, and the first crossbar stage stands in wide bands east of the
pairs. Both came from placement runs (the run records 02 and 03). Neither
has had an independent review yet.

Review of the clock and gating plan of release 1.1
--------------------------------------------------

The clock gating and clock tree plan of release 1.1 was reviewed against the
requirements alone, with the cells' and SRAMs' Liberty for figures, before
the RTL and the tree script were written. The first five rows are the faults
that were shown; the rest are the cases that shaped the work and were worked
through.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - P1
     - The planned gating (ratio registers and holding flops only) comes to
       about 129 to 134 mW against the goal of 125.0 mW.
     - serious
     - The crossbar select copies (13.9 mW, clocked every cycle) were gated
       too, on the lane's valid bit and X2 code, and the tree was rebuilt.
       The first netlist measured 129.3 mW and the release base 101.1 mW.
     - runs 26 and 27 (``runs/08_power.rst``), the power goal of each
       sign-off run
   * - P2
     - An SRAM clocked only by the depth of its channel's leaves (about
       0.56 ns at the slow corner) ahead of its registers misses hold at
       A_DIN by 0.22 ns and at A_ADDR by 0.11 ns at the slow corner.
     - serious
     - Each SRAM takes its clock through one buffer from the first net of
       its registers' tree that leads them by 1.2 ns with placement's wires
       (0.83 to 1.93 ns routed).
     - the tree stage's log, the clock report's SRAM offset rows, hold at
       both corners in sign-off
   * - P3
     - A gate at leaf level makes its registers late by the gate's own
       delay (0.31 ns at the slow corner), and the transmit frame buffer,
       with a gated leaf level, by 0.52 ns.
     - serious
     - The tree builder balances the gated branches against the rest of
       the tree, with each gate moved to the centre of its registers; the
       first attempt, with the builder working only under each tap, showed
       the fault (registers behind far-spread gates up to 1 ns late).
     - clock tree attempts 1 to 3 (``runs/08_power.rst``), the clock
       report's balanced skew row
   * - P4
     - The planned tree (trunk, a binary top over at least 24 taps, three
       leaf levels) has 10 or more stages, so about 1.9 to 2.1 ns of
       insertion at the slow corner, over the 1.6 ns target.
     - serious
     - Listed as open with three attempts and the measured stage delays;
       the port budgets follow the built tree's latency.
     - the clock report's insertion row, pending row ``clock-insertion``
   * - P5
     - The second late change reuses nets of the synthesized transmit
       read-out; a re-synthesized base may lose that shape and the change
       would then exceed 1% of instances.
     - serious
     - The change's stage was run on the first netlist of release 1.1
       before the tree work: 758 cells added against a limit of 1,596.
       Every release build runs it again and sign-off's frozen check
       counts it.
     - run 27, the eco2 frozen goals in each release sign-off
   * - P6
     - One gate for the whole register file would hold the request,
       response and handshake registers, so the bus stalls.
     - holds
     - Only registers that an accepted write alone loads are gated, each
       on its own decoded write; request, response, handshake, sticky
       status and SRAM request stay on the free clock.
     - ``test=regs``, ``test=ratios``, ``test=pages``
   * - P7
     - A clock gate drives at most 8 loads (``sg13g2_slgcp_1``).
     - holds
     - Holding flops are grouped by at most 7 slots and each ratio or select
       gate drives 6 or 7 registers; a gate with more registers, or with
       registers spread over 100 um, gets a tree of its own.
     - the clock report's fanout row, sign-off's electrical check
   * - P8
     - SRAM input hold with the SRAM on a balanced tap: the hold times of
       0.94 to 1.06 ns at the slow corner exceed a flop's clock-to-output,
       about 0.75 ns short.
     - holds after P2
     - The designed lead of P2.
     - as P2
   * - P9
     - Mutant 25 removes the reset of ``u_sequencer.entry_s3``.
     - holds
     - Every value that a reset in mid-traffic leaves in the entry register
       travels with ``valid_stage`` at 0, so no port sees it, and the mutant
       is equivalent. Recorded as an open item; the design and the bench
       are unchanged.
     - README (open items), ``signoff/pending``
   * - P10
     - A gated register with an asynchronous reset, in a simulation that
       starts in reset, sees no falling reset edge and no clock edge, so it
       keeps its start value.
     - serious, found by the bench
     - The gates of such registers also open while the reset is asserted.
     - ``test=regs``, ``test=ratios``, ``test=fab_reset``

