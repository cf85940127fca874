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
     - The loop acquires its phase from the first ``frame_sync``, which
       keeps to the slot grid; an off-grid ``frame_sync`` is ignored and
       flagged.
     - ``test=align``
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

Changes since the reviews
-------------------------

Two later changes touch the structure without changing any function: each
bank pair keeps its own copy of the crossbar's lane selects, loaded a cycle
earlier, and the first crossbar stage stands in wide bands east of the
pairs. Both came from placement runs (the run records 02 and 03). Neither
has had an independent review yet.
