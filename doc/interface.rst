Piddock-TDM interface
=====================

This is what is seen at the ports and registers of ``piddock_tdm``. Cycles
are ``core_clk`` cycles unless a fabric cycle is named. W is the boundary
cycle of the frame counter, defined in the specification's section on the
sequencer and frame counter.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - east
     -
     - core clock, 160 MHz
   * - ``core_rst_n``
     - in
     - 1
     - east
     - async
     - core reset, active low, asserted asynchronously
   * - ``fab_clk``
     - in
     - 1
     - east
     -
     - fabric clock, 50 MHz, may stop while no transfer is in progress;
       runs during either reset
   * - ``fab_rst_n``
     - in
     - 1
     - east
     - fab
     - AHB-Lite HRESETn, released on a ``fab_clk`` edge
   * - ``rx_data``
     - in
     - 96
     - south
     - core
     - receive pin bits
   * - ``rx_strobe``
     - in
     - 1
     - south
     - core
     - marks the cycle of each new receive bit, every second cycle
   * - ``tx_data``
     - out
     - 96
     - north
     - core
     - transmit pin bits, registered
   * - ``tx_strobe``
     - in
     - 1
     - north
     - core
     - calls for the next transmit bit, every second cycle
   * - ``frame_sync``
     - in
     - 1
     - east
     - core
     - one-cycle pulse, one cycle ahead of the ``rx_strobe`` of slot 0
   * - ``cable_in_data``, ``cable_in_valid``
     - in
     - 192, 1
     - west
     - core
     - chip cable bus in
   * - ``cable_out_data``, ``cable_out_valid``
     - out
     - 192, 1
     - east
     - core
     - cable bus out, two cycles after the input
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``,
       ``ahb_hwdata[31:0]``
     - in
     -
     - east
     - fab
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - east
     - fab
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - 1 in the test modes; bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - west
     - static
     - scan shift enable; test enable of every clock gate
   * - ``scan_in``
     - in
     - 48
     - west
     - core, fab
     - scan chain inputs
   * - ``scan_out``
     - out
     - 48
     - east
     - core, fab
     - scan chain outputs, 0 in the RTL, driven after stitching

Port timing
-----------

All core ports are registered at the block edge, in and out, with three
exceptions. The cable inputs' first stage lies near mid-width.
``frame_sync`` is registered in the alignment loop near the block's centre,
through three gates that take its strobe grid check. ``rx_strobe`` feeds
that check and a register of the loop there as well as its register at the
edge. The budgets count from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``rx_*``, ``tx_*``, ``test_mode``, ``scan_en``, ``core_rst_n``,
       ``fab_rst_n``
     - 2.8 ns in, 2.8 ns out
   * - ``cable_in_*``
     - 3.4 ns in
   * - ``cable_out_*``
     - 3.1 ns out
   * - ``frame_sync``
     - 2.5 ns in
   * - ``ahb_*``
     - 8 ns in and out, on ``fab_clk``
   * - every port in shift and capture
     - 16 ns in and out, at 40 ns

Receive and transmit pins
-------------------------

With the loop locked and in phase, ``frame_sync`` is at the port in cycle
W - 1, the ``rx_strobe`` of slot 0 in cycle W, and ``rx_strobe`` in every
second cycle from there. Receive pin p's bit at the port with the k-th
strobe of a frame (k = 0, 1, ...) is written into slot k mod R of that frame,
where R is the pin's live receive ratio. A pin whose ratio is below SLOTS
therefore keeps, in slot s, the last bit of the frame that fell on slot s.

``tx_strobe`` is expected in the same cycles as ``rx_strobe``. Transmit pin
p shows, from two cycles after its k-th ``tx_strobe`` of a frame, the bit in
slot k mod R of the frame buffer's reading half, or 0 if that slot's valid
bit is clear. The reading half holds what the entries of the previous
period wrote. Every bit that a ``tx_strobe`` loads in a period whose previous
period did not run is 0, and ``tx_data`` is 0 after a core reset.

A schedule entry e of period P (running on page p) loads, for each lane l,
the transmit buffer slot e div 2 of pin 2l + (e mod 2), in the half that
period P + 1 sends. The bit is the one that the lane's bit select picks from
the word that the lane's bank read in that entry, or 0 if the bank was not
read. Slots that no entry of P loads keep what they held two periods before.

A receive frame F, received in period P, is committed in period P + 1 and is
readable from period P + 2. Word w of F holds slot 2j + (b div 32) of pin
32g + (b mod 32) in bit b, for w = 3j + g.

Registers
---------

The slave answers word transfers (``ahb_hsize`` = 2, address aligned to 4) at
byte addresses. Every register is in the core domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - R
     - 0x5054_0001 + SLOTS x 0x100
     - block identity and SLOTS in bits 15 to 8
   * - 0x0004
     - CTRL
     - RW
     - 0
     - bit 0 RUN, bits 5 to 4 PAGE
   * - 0x0008
     - STATUS
     - R
     - 0
     - bit 0 RUNNING, bits 5 to 4 ACTIVE_PAGE, bit 8 LOCKED, bit 9 IN_PHASE
   * - 0x000C
     - STICKY
     - R, W1C
     - 0
     - bit 0 READ_CONFLICT, bit 1 DISTANCE_RANGE, bit 2 COMMIT_LOST,
       bit 3 SYNC_PHASE, bit 4 SYNC_SLIP
   * - 0x0010
     - PAGE_READY
     - RW
     - 0
     - bit k: page k may run (k below PAGES); bits from PAGES up read 0 and
       ignore writes
   * - 0x0400 + 4p
     - RX_RATIO[p], p = 0 .. 95
     - RW
     - SLOTS
     - bits 5 to 0: shadow receive ratio of pin p
   * - 0x0600 + 4p
     - TX_RATIO[p], p = 0 .. 95
     - RW
     - SLOTS
     - bits 5 to 0: shadow transmit ratio of pin p
   * - 0x8000 + 8 x (256m + r) + 4h
     - SCHED[m][r][h], m = 0 .. 9, r = 0 .. 255, h = 0, 1
     - RW
     - undefined
     - bits 32h + 31 .. 32h of row r of schedule SRAM m

Unread bits read 0. RUNNING and ACTIVE_PAGE change at W, and ACTIVE_PAGE
takes CTRL.PAGE at every W whether or not the sequencer runs. LOCKED is set
when the loop acquires ``frame_sync`` and stays set until a core reset.
IN_PHASE is set by a ``frame_sync`` in phase (not by the acquisition itself)
and cleared by a correction. The receive counters and the filling half are
undefined until the W that acquisition makes, so bits received before it
land in undefined slots.

The sequencer counts as running while CTRL.RUN or STATUS.RUNNING is set.

Outcome of each access
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - access
     - outcome
   * - ``ahb_hsize`` other than 2, or address not a multiple of 4
     - ERROR, not forwarded to the core
   * - any address not in the map, or SCHED with m above 9
     - ERROR after the six wait cycles of a register access
   * - write to ID or STATUS
     - ERROR, no effect
   * - write to CTRL with PAGE not below PAGES
     - ERROR, CTRL unchanged (a page code with no page behind it)
   * - write to CTRL with RUN = 1 and the PAGE's ready bit clear
     - ERROR, CTRL unchanged
   * - other write to CTRL
     - OKAY; RUN and PAGE take effect at the next W
   * - write to STICKY
     - OKAY; each bit written 1 is cleared. A bit set by the hardware in the
       same cycle stays set.
   * - write to PAGE_READY, RX_RATIO, TX_RATIO or SCHED while running
     - ERROR, no effect
   * - read of SCHED while running
     - ERROR
   * - write to RX_RATIO or TX_RATIO with a value of 0 or above SLOTS (the
       whole 32-bit word is the value, so 0x41 is refused)
     - ERROR, no effect
   * - other write to RX_RATIO or TX_RATIO
     - OKAY; the counters use it from the next boundary (W for transmit,
       W + 1 for receive)
   * - other write or read of SCHED
     - OKAY; writes the 32-bit half of the row, or reads it
   * - ``ahb_htrans`` IDLE or BUSY, or ``ahb_hsel`` low
     - OKAY with no wait state
   * - any transfer while the core is in reset or not yet seen out of it
     - ERROR, not forwarded

``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and not
used; each beat of a burst is a transfer of its own. A forwarded transfer
holds ``ahb_hreadyout`` low until the core has answered. At the func clocks
a register access takes six wait cycles, and a SCHED read seven (six when
it is refused), because each toggle passes a synchronizer and one more
register that keeps a reset of one side from being taken as a request or an
answer. ERROR is the usual
two-cycle response: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both
high.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an entry reads the bank that its own commit writes
     - the read is dropped, lanes on that bank load 0, READ_CONFLICT is set;
       the commit is written. A commit that writes nothing (word, offset or
       bank out of range) causes no conflict.
   * - a read with distance 0 or above D x n
     - dropped, lanes on that bank load 0, DISTANCE_RANGE is set
   * - a lane naming a bank that the entry does not read, or a bank code of
       12 to 15
     - the lane loads 0 with its valid bit
   * - a lane with its valid bit clear
     - the slot's valid bit is stored clear, so the pin sends 0 in that slot
   * - a running period ends with a word of the frame not committed
     - COMMIT_LOST is set; that word's place keeps older data
   * - a commit with word number WORDS or above, offset n or above, or bank
       12 to 15
     - nothing is written (the word counts as not committed)
   * - one entry repeated by a correction
     - its commit is written again with the same data; its lanes load the
       same slots again
   * - an entry skipped by a correction
     - its lanes' slots keep older data, and its commit is missing
       (COMMIT_LOST)
   * - CTRL.PAGE changed while running
     - the new page is used from the first entry after the next W
   * - pages with different commit layouts used without a core reset
     - reads find words in the wrong places; the schedule must keep one
       layout for all pages it uses
   * - ``frame_sync`` one slot late, in any slot
     - the slot pair in which it is seen runs again; one slot of the receive
       frame and one of the transmit frame are disturbed
   * - ``frame_sync`` one slot early, in any slot including the last
     - the next slot pair is left out; at the last slot the frame ends at
       once
   * - ``frame_sync`` off the slot grid: at an odd offset while locked, or,
       while the loop searches, one that is not one cycle after
       ``rx_strobe`` and without it, which includes every ``frame_sync``
       while the strobes are stopped
     - ignored, SYNC_PHASE set, and a searching loop searches on. After a
       core reset the first ``frame_sync`` that can acquire is at the port
       in the second cycle after the core leaves reset, with ``rx_strobe``
       in the first
   * - ``frame_sync`` missing for a frame
     - the frame counter runs on unchanged
   * - AHB write to a ratio, and the boundary, in one cycle
     - not possible: ratio writes are refused while running, and the
       counters load the shadows at every boundary
   * - hardware sets a STICKY bit as software clears it
     - the bit stays set

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``core_rst_n`` alone, asserted
     - the core resets at once: the sequencer stops, the loop searches,
       ratios return to SLOTS, PAGE_READY and STICKY clear, ``tx_data`` is
       0. Holding, capture, transmit frame buffer and schedule contents
       become undefined. The cable stages pass data on unchanged. Within
       three fabric cycles every AHB transfer is answered with ERROR, and a
       transfer waiting for the core ends with ERROR, or with the core's
       answer where that answer was already crossing.
   * - ``core_rst_n`` released
     - the core leaves reset two cycles later. The slave answers ERROR until
       it has seen the core out of reset, at most three fabric cycles more;
       the first transfer after that is served.
   * - ``fab_rst_n`` alone, asserted
     - the slave resets (``ahb_hreadyout`` high, ``ahb_hresp`` low) and
       forgets a transfer in flight. Such a transfer may or may not have
       taken effect in the core; it is never performed twice. The core keeps
       running and keeps its registers.
   * - ``fab_rst_n`` released
     - a transfer in the first fabric cycle after the release is accepted
       and served (OKAY or ERROR by the rules above).

Each reset must last at least four ``fab_clk`` cycles, so that the other
domain sees it. No AHB transfer is forwarded to the core while either side is
in reset.

Revisions
---------

The block is delivered as three revisions with the same ports and register
map. The base revision behaves as this document describes above. Revision
``eco1`` holds alignment corrections to the end of the frame, and revision
``eco2`` does that and keeps a pin's previous bit in invalid slots. The
specification, section Late changes, gives the cycle of every event. In the
table, y is the frame count at which a ``frame_sync`` is registered (one
cycle after the port) and W is the boundary cycle.

.. list-table::
   :header-rows: 1

   * - case
     - base
     - ``eco1``
     - ``eco2``
   * - ``frame_sync`` late by k slots (y = 2k - 1, 1 <= k <= SLOTS / 2),
       nothing held
     - slot pair (y - 1, y) runs again at once
     - the last slot pair of the frame (entries 2 x SLOTS - 2 and
       2 x SLOTS - 1) runs again at fc = 2 x SLOTS - 1, and W comes two
       cycles later
     - as ``eco1``
   * - ``frame_sync`` early by k slots, k >= 2, nothing held
     - the next slot pair is left out at once
     - the last slot pair of the frame is left out, the frame ends with W at
       fc = 2 x SLOTS - 3
     - as ``eco1``
   * - ``frame_sync`` early by one slot (y = 2 x SLOTS - 3), nothing held
     - the frame ends at once (W)
     - as base
     - as base
   * - second late or early ``frame_sync`` in a frame with a correction held
     - (acts like the first)
     - dropped, the held correction acts as planned
     - as ``eco1``
   * - ``frame_sync`` in phase (y = 2 x SLOTS - 1) with a repeat held
     - (nothing is held)
     - the repeat is discarded, the cycle is W, IN_PHASE set
     - as ``eco1``
   * - ``frame_sync`` early by one slot with a skip held
     - (nothing is held)
     - the frame ends at once (W), once
     - as ``eco1``
   * - ``frame_sync`` off the slot grid, in phase, or missing
     - as described above
     - as base, a held correction stays
     - as ``eco1``
   * - STICKY.SYNC_SLIP and STATUS.IN_PHASE
     - a correction sets SYNC_SLIP and clears IN_PHASE
     - every late or early ``frame_sync``, held, acted on at once or
       dropped, sets SYNC_SLIP and clears IN_PHASE when it is registered.
       The later action of a held correction changes neither.
     - as ``eco1``
   * - core reset with a correction held
     - (nothing is held)
     - the correction is lost, the loop searches again
     - as ``eco1``
   * - slot with its valid bit clear, previous period running
     - the pin sends 0 in that slot
     - as base
     - the pin keeps the bit that its previous ``tx_strobe`` loaded, from
       any frame, half or ratio
   * - slot with its valid bit set
     - the slot's bit
     - as base
     - as base, also a 0 from an unread bank or a bank code of 12 to 15
   * - previous period not running
     - every ``tx_strobe`` loads 0
     - as base
     - as base
   * - ``tx_data`` after a core reset
     - 0
     - as base
     - 0, and invalid slots keep 0 until the pin's first valid slot after
       the reset

A held repeat sends the slot of the frame's last ``tx_strobe`` again, and
writes the bit of the following ``rx_strobe`` over the receive slot that the
frame's last ``rx_strobe`` wrote. A held skip ends the frame one slot early,
so the slot that the frame's last strobe would have carried is neither
received nor sent in that frame. In ``eco2`` an invalid slot that a held
repeat sends again keeps the pin's bit.
