Piddock-TDM specification
=========================

Piddock-TDM is the time-division pin multiplexer of an FPGA prototyping
interconnect chip. It receives one bit on each of 96 receive pins every two
core cycles, stores whole receive frames in a ring of capture memory, and
gathers 48 bits per core cycle from that ring into the transmit frames of 96
transmit pins, as a stored schedule directs. The block also carries the
chip's 192-bit cable bus from west to east through two register stages. It
is one flat level, ``piddock_tdm``, in IHP SG13G2, with 22 SRAM macros, and
runs at 160 MHz on ``core_clk``. An AHB-Lite slave on ``fab_clk`` loads the
schedules and the per-pin ratios.

The ports, the register map and the outcome of every request that can meet
another on one resource are in the Piddock-TDM interface document. This
document gives the structure, the timing of each event and the physical
plan.

Sizes
-----

``SLOTS`` is the top-level parameter, the number of slots in a frame. It is
even and lies between 8 and 36. The block is built with ``SLOTS = 26``, the
even value whose first synthesized size (105,866 logic cells, buffers and
ties aside) came nearest the planned 105,000. The per-pair copies of the
crossbar selects, added later for timing, bring it to 113,162, and the
clock gates of release 1.1 to 113,089; the counts are recorded in ``runs/``. The planned size is therefore corrected to the
measured 113,000 logic cells at ``SLOTS = 26``. The sign-off limit on
synthesized cells is 210,000, twice the first plan. Every other size
follows from it.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - at 26 slots
   * - frame
     - 2 x SLOTS core cycles
     - 52 cycles
   * - words in a receive frame (``WORDS``)
     - 96 x SLOTS / 64 = 1.5 x SLOTS
     - 39
   * - word block of a bank in a frame (``n``)
     - ceil(WORDS / 12)
     - 4
   * - readable frames in the ring (``D``)
     - floor((64 - n) / n)
     - 15
   * - longest readable distance
     - D x n
     - 60
   * - entries in a schedule page
     - 2 x SLOTS
     - 52
   * - schedule pages (``PAGES``)
     - min(4, floor(256 / (2 x SLOTS)))
     - 4
   * - receive holding flops
     - 2 x 96 x SLOTS
     - 4,992
   * - transmit frame buffer flops (bit and valid)
     - 2 x 2 x 96 x SLOTS
     - 9,984
   * - ratio counters
     - 96 receive, 96 transmit, each with a live and a shadow ratio
     - 6-bit counters and ratios

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift, capture
   * - core
     - ``core_clk``
     - 6.25 ns (160 MHz)
     - 40 ns
   * - fabric
     - ``fab_clk``
     - 20 ns (50 MHz), asynchronous to core
     - 40 ns

``core_rst_n`` is asserted asynchronously and released through a two-stage
reset synchronizer. ``fab_rst_n`` is the AHB-Lite HRESETn. The system
releases it on a ``fab_clk`` edge, so the fabric logic uses it without a
synchronizer and accepts a transfer in the first cycle after it. Each
domain's reset state is synchronized into the other, as the interface
specification describes. The cable stages have no reset. Each reset must be
held for at least four cycles of ``fab_clk`` so that the other domain sees
it.

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0), ``shift``
(``scan_en`` = 1, ``test_mode`` = 1) and ``capture`` (``scan_en`` = 0,
``test_mode`` = 1). In test mode the reset synchronizer is bypassed, so
``core_rst_n`` reaches the core flops directly. The pad ring's 80 MHz pins
reach the block on ``core_clk`` with strobes that mark each new bit, so no
port sits on a divided clock. The only crossing between clocks is the
AHB-Lite request and response.

Data flow
---------

Receive
~~~~~~~

``rx_data``, ``rx_strobe`` and ``frame_sync`` are registered at the port.
The receive data and strobe pass one more register in the receive band
before they are written, so a receive bit is written two cycles after it is
at the port.

Each receive pin has a ratio counter and a live ratio R (1 to SLOTS). On each
strobe the pin's bit is written into slot (counter) of the filling half of
its holding registers, and the counter steps, wrapping to 0 when it reaches
R. A pin with R below SLOTS therefore writes only its first R slots, again
and again. Every holding flop has its own load enable, because pins with
different ratios write different slots in the same cycle. The holding
registers are clock-gated by pin, half and group of at most 7 slots (slots 0
to 6, 7 to 13 and so on), so that a strobe clocks only the group that holds
the slot being written.

A frame is stored slot-major. Word 3j + g of a frame (j = 0 .. SLOTS/2 - 1,
g = 0 .. 2) holds slot 2j of pins 32g to 32g + 31 in bits 0 to 31 (pin 32g +
b in bit b) and slot 2j + 1 of the same pins in bits 32 to 63. The 96 bits of
one slot therefore lie in three words.

Capture ring and commit
~~~~~~~~~~~~~~~~~~~~~~~

The capture memory is 12 banks, each a 64-word circular buffer in a
single-port 64x64 SRAM. One base pointer B (6 bits, reset 0) serves all
banks. In each running frame period the frame completed at the start of that
period is committed, one word per schedule entry that carries a commit. A
commit names the bank (4 bits), the word number w (6 bits) and the offset o
within the bank's word block (3 bits), and writes word w of the completed
holding half at address (B + o) mod 64 of that bank. A read names a bank and
a distance d, and reads address (B - d) mod 64. B advances by n when the
first entry of a running period reaches the schedule output register, so the
frame committed in period P is read at distance n - o + k x n in period P + 1
+ k. The words of one frame therefore become readable in the second period
after the frame was received, at distances 1 to n, and stay readable for D
periods. Distances 0 and beyond D x n are refused (they name the block being
written, or one that the current commits overwrite).

Because the commit carries its own word number and offset, a repeated
schedule entry writes the same word to the same place again, and a skipped
entry leaves one word uncommitted. A running period that ends with any word
of the frame uncommitted sets the sticky bit COMMIT_LOST. A commit whose word
number is WORDS or more, or whose offset is n or more, writes nothing.

All pages used between two core resets must commit each word to the same
bank and offset, because a read in one page finds words that another page
committed. The hardware does not check this rule.

Schedule
~~~~~~~~

Ten 256x64 single-port SRAMs hold the schedule. Schedule entry e of page p is
row p x 2 x SLOTS + e of every schedule SRAM, and its 640 bits are SRAM k's
64 bits at entry bits 64k to 64k + 63. The entry uses 626 of them:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11l + 5 .. 11l (l = 0 .. 47)
     - lane l bit select: bit of the 64-bit word that the bank delivers
   * - 11l + 9 .. 11l + 6
     - lane l bank (0 to 11; 12 to 15 name no bank)
   * - 11l + 10
     - lane l valid
   * - 528 + 7k + 5 .. 528 + 7k (k = 0 .. 11)
     - bank k distance
   * - 528 + 7k + 6
     - bank k read enable
   * - 615 .. 612
     - commit bank (0 to 11; 12 to 15 commit nothing)
   * - 616
     - commit enable
   * - 622 .. 617
     - commit word number
   * - 625 .. 623
     - commit offset within the bank's block
   * - 639 .. 626
     - reserved, ignored

A bank whose read enable is clear is not read. A bank read is refused, and
the bank counts as unread for that entry, when the same entry's commit
writes it (sticky READ_CONFLICT) or when its distance is 0 or above D x n (sticky
DISTANCE_RANGE). Both can be set by one entry.

Sequencer and frame counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame counter fc counts core cycles 0 to 2 x SLOTS - 1 once the alignment
loop has acquired ``frame_sync``. While the sequencer runs, entry fc of the
active page is read in every cycle. The cycle in which fc leaves the period,
by counting past 2 x SLOTS - 1 or by a skip that reaches 0, is the boundary
cycle W. The first entry issued after W is marked first, and the entry issued
in W is marked last. A period tag toggles at every W and travels with each
entry through the pipeline.

The request to run (CTRL.RUN) and the page select (CTRL.PAGE) take effect at
W, so a period is either wholly running, on one page, or wholly stopped.
A page is active only when its ready bit is set; see the interface
specification.

Entry c (fc = c) drives lane l into transmit pin 2l + (c mod 2), slot c div 2,
of the transmit half named by the entry's period tag. A straight-through
schedule needs three banks an entry. An entry whose lanes draw on at most 11
banks and leave its commit bank unread runs at the full 48 bits per cycle.

Crossbar
~~~~~~~~

The 768 capture output bits reach 48 lanes in two stages. X1 selects, for
each lane and each bank pair (banks 2i and 2i + 1), one of 128 bits by the
lane's bank bit 0 and its 6-bit bit select. X2 selects one of the six pair
outputs by bank bits 3 to 1 and gives 0 when the named bank was unread or is
12 to 15. The lane's valid bit travels beside the lane bit from X2 on.

Each pair keeps its own copy of the lane selects, loaded in cycle 4. A
pair's copy of one lane's select is clock-gated and loads only when the lane
is valid and its X2 code names the pair, because the pair's pick for that
lane is not used otherwise.

Transmit
~~~~~~~~

Each lane passes two lane registers in the transmit band. The second writes
the bit and its valid into transmit frame buffer slot (c div 2) of pin 2l +
(c mod 2), half (tag). The buffer is clock-gated by half, slot and pin
parity, because all lanes load the same slot and parity in one cycle; the
gates are cloned by lane group.

Each transmit pin has a ratio counter and live ratio like a receive pin. On
each ``tx_strobe`` the output register of pin p loads the bit of slot
(counter) of the reading half, or 0 where that slot's valid bit is clear
(revision ``eco2`` holds instead, see section Late changes), and the counter
steps. ``tx_data`` therefore changes two cycles after the
``tx_strobe`` that calls for it. The reading half toggles at W, so the
transmit frame that starts at W sends what the entries of the period before
W wrote. ``tx_data`` is held at 0 while no period before the current one ran.

Alignment loop
~~~~~~~~~~~~~~

``frame_sync`` is a pulse of one cycle, one cycle ahead of the strobe that
carries slot 0 of a board frame. After a core reset the loop searches. While
it searches, a ``frame_sync`` is on the strobe grid when ``rx_strobe`` was at
the port in the cycle before it and is not at the port in its own cycle. The
first such ``frame_sync`` makes its own registered cycle a boundary cycle W,
and the loop is then locked. Any other ``frame_sync`` that comes while the
loop searches, with a strobe, or while the strobes are stopped, is off the
slot grid: it is ignored, sets sticky SYNC_PHASE, and the loop searches on.
The loop registers ``rx_strobe`` itself, so the first ``frame_sync`` that
can acquire after a core reset is at the port in the second cycle after the
core leaves reset, with ``rx_strobe`` in the first. A locked loop expects
``frame_sync`` in the cycle with fc = 2 x SLOTS - 1 (registered at the port,
so in W). A ``frame_sync`` seen at fc = y is handled as follows, with
x = (y + 1) mod 2 x SLOTS.

.. list-table::
   :header-rows: 1

   * - x
     - reading
     - action in the same cycle
   * - 0
     - in phase
     - none, STATUS.IN_PHASE set
   * - odd
     - not on the slot grid
     - ignored, sticky SYNC_PHASE
   * - even, 2 to SLOTS
     - late by x/2 slots
     - repeat: fc goes to y - 1, so the slot pair (y - 1, y) runs again
   * - even, SLOTS + 2 to 2 x SLOTS - 2
     - early by (2 x SLOTS - x)/2 slots
     - skip: fc goes to y + 3 (mod 2 x SLOTS), so the next slot pair is
       left out

A correction moves the frame one slot, so a larger error closes one slot
a frame. A correction sets sticky SYNC_SLIP and clears STATUS.IN_PHASE. An
early ``frame_sync`` one slot ahead (y = 2 x SLOTS - 3) skips to fc = 0 and
makes its cycle W. Because ``frame_sync`` keeps to the slot grid and
acquisition takes its phase from it, a correction is always a whole slot.
Revisions ``eco1`` and ``eco2`` hold a repeat or skip until the end of the
frame, as section Late changes describes.

A correction, and a boundary, reach the frame counter and all 192 ratio
counters in the same cycle. In that cycle each transmit counter takes

* 0 at W,
* else its previous value (one step back, wrapping from 0 to R - 1) on a
  repeat,
* else its next value on a skip,
* else its next value if ``tx_strobe`` (registered) is set, else it holds.

The receive counters follow the same rule one cycle later, as the receive
data is one register later. The receive filling half toggles with the
receive restart, so slot 0 of a frame goes into the new half. The live ratios
load from the shadow ratios at the same times. In locked operation strobes
come in even fc cycles and corrections and W in odd ones, so no strobe is
lost.

Boundary events
~~~~~~~~~~~~~~~

All events derive from the frame counter at fixed offsets from W (the cycle
with fc = 2 x SLOTS - 1 when no correction acts).

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - CTRL.RUN and CTRL.PAGE take effect; period tag toggles; transmit
       counters restart and the reading half toggles; tx output enable
       updated
     - W
   * - entry 0 read from the schedule SRAMs (schedule address register)
     - W + 1
   * - receive counters restart, filling half toggles, live ratios load
     - W + 1
   * - base pointer B advances by n (entry 0 in the schedule output
       register), commit word of the first entry selected
     - W + 3
   * - commit of the first entry in the capture address register, written
       into its bank at the end of the cycle
     - W + 4
   * - COMMIT_LOST judged for the ended period (its last entry in the
       capture address register)
     - W + 3
   * - transmit write half changes (entry 0 held by the buffer)
     - W + 11

Pipeline
--------

Cycles count from the schedule address register of an entry. The budget of
seven cycles from the capture address register to the transmit frame buffer
is fixed.

.. list-table::
   :header-rows: 1

   * - cycle
     - register or step
   * - 0
     - schedule address register (fc and page)
   * - 1
     - schedule SRAMs sample the address; data out 5.3 ns later at the slow
       corner
   * - 2
     - schedule output registers at the SRAM pins; commit word select into
       the receive band
   * - 3
     - capture address registers (distance subtract, commit select,
       conflict and range check), commit data register
   * - 4
     - capture SRAMs sample; commit written
   * - 5
     - capture output registers at the SRAM pins (768 flops)
   * - 6
     - X1 registers at each channel mouth
   * - 7
     - X2 registers, unread banks zeroed, valid beside each lane
   * - 8
     - first lane register in the transmit band
   * - 9
     - second lane register
   * - 10
     - transmit frame buffer holds the bit

The lane fields wait in a delay line from cycle 2 to cycles 5 (X1 select),
6 (X2 select) and 7 (valid), placed along the route to the crossbar. The
receive band is written two cycles after the port, so the commit of an entry
issued in the last cycle of a period (read from the holding half at cycle 2,
which is W + 2) still sees the completed frame, whose slot 0 is overwritten
at the end of W + 2.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
   * - capture bank
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 12
     - 784.48 x 64.36
   * - schedule
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 10
     - 784.48 x 118.78

Both macros have every pin on one long edge. Only Metal5 crosses a macro, and
its supply pins are Metal4 stripes crossed by Metal5 straps, so the macros
are placed R0 or MX only. Clock-to-output is 5.15 to 5.3 ns at the slow
corner and 1.9 ns at the fast one, and address and data hold reach 1 ns at
the slow corner, so the SRAM clock pins come from an earlier tap of the tree
than the registers around them. Each SRAM's output register takes its data
pins directly. The BIST inputs are tied off and ``A_DLY`` is tied high as the
datasheet asks. Capture writes use a full mask. Schedule writes from the
AHB-Lite slave write one 32-bit half of a row with the mask on that half.

A core reset can fall inside an SRAM access, so the schedule and capture
contents are undefined after it. Every page's ready bit is cleared by the
core reset, and the sequencer refuses a page until its ready bit is set
again after the page has been reloaded.

Floorplan
---------

The core is a rectangle of about 1.3:1, sized so that standard cells (with
scan flops) and macros fill 55% of it at the start of placement. The die and
core sizes, and the utilization at the start of placement, are fixed at RTL
freeze and stand in the flow's floorplan settings.

.. list-table::
   :header-rows: 1

   * - outline
     - size
   * - die
     - 3086.40 x 2377.62 um
   * - core
     - 3066.24 x 2354.94 um (6388 sites by 623 rows, 1.30:1)
   * - utilization at the start of placement
     - 55.01% (2.45 mm2 of cells with scan flops, 1.54 mm2 of macros)

The capture banks form a column on the west side and the schedule SRAMs a
column on the east side. Each column stacks pairs, an R0 macro above an MX
one, so that both face a shared channel of 79.38 um (21 rows) holding their
output and address registers. Each channel, and the strip between the core's
west edge and the bank column, carries a soft placement blockage, so that
global placement puts no other cell there. The bank channels open east into
the X1 strip, and
the schedule channels open west into the centre. The transmit band lies
along the north edge and the receive band along the south edge, with the
cable corridor above the receive band and below both columns. The sequencer,
the alignment loop and X2 sit in the centre, and the AHB-Lite slave in the
north-east corner. Only Metal5 crosses the columns, so all north-south
traffic runs through the centre: 64 commit bits up from the receive band, 96
lane and valid bits up to the transmit band, and the ratio and broadcast
nets.

Each bank pair's first crossbar stage (its copy of the lane selects with
their clock gates, the 128:1 picks and the 48 X1 registers, about 0.1 mm2
with scan flops) fills a band east of its pair at a cell density of 0.45,
as tall as the pair, with one stripe for each lane
at the same place in every band and a free gap beside every second stripe
for the buffers of the capture bits. The bands hold the stage at a routable
density; a tight group at each channel mouth overflowed a fifth of the die
at global route.

The cable corridor keeps the cable bus off the crossbar's horizontal tracks.
The first cable stage sits in a strip at 0.4 of the width, where the 3.4 ns
input budget leaves room for the wire from the west pins, and the second at the east edge,
because the 3.1 ns output budget leaves under 3 ns for clock, flop and wire.
The alignment loop sits near the centre of the 192 counters, and its
broadcast keeps 1.2 ns of setup slack in reserve for the first late change.
The schedule read-back mux (about 600 cells), which takes 32 of the 640
bits of an entry to the AHB-Lite read data, stands in a 60 um strip along the
schedule column's west side, where each channel's read data come out. The
reset synchronizer stands west of that strip, four tenths of the way from
the centre toward the reset pin, so that both the raw reset from the pin
and the synchronized reset to every flop meet one core period. The raw reset
reaches it over three ``sg13g2_buf_16`` repeaters at the clock trunk's
spacing and wire rule.

Clock, power and test
---------------------

The core clock enters at its pin on the east edge. A trunk of two
``sg13g2_buf_16`` stages, routed on Metal4 and Metal5 at twice the width and
spacing, takes it 2.1 mm to the tree's centre, which is the weighted centre
of the registers (about 1,518 um, 1,337 um from the core's lower left
corner). The trunk's stage length comes from the slow-corner sweep of
repeater spacing (``scripts/repeater_spacing.py``): on that rule
``sg13g2_buf_16`` gives its least delay, 0.13 to 0.14 ns a millimetre, at
stages of 2.5 to 2.9 mm with a slew under 0.3 ns, where stages of 450 um
cost 0.35 to 0.40 ns a millimetre. Below the centre the tree builder
balances every register, the gated ones included, with leaf clusters of at
most 7 sinks. The cells allow a fanout of 8, and the spare sink lets an ECO
flop join a leaf. Before the tree is built, every clock gate is placed at
the centre of the registers it drives, so that the gated net, which toggles
only while the gate is open, carries the long wires. The builder also
makes the trees behind the gates, each gate standing above its registers by
the delay of its own branch. The fabric clock has its own small tree in the
AHB corner.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``tdm_clock_gate``,
with the test enable on ``scan_en``. A register is gated where it is
clocked far more often than it loads.

.. list-table::
   :header-rows: 1

   * - registers
     - gate enable
     - registers a gate
     - gates
   * - ratio shadows (96 receive, 96 transmit, 6 bits each)
     - accepted write to that shadow, or reset
     - 6
     - 192
   * - control word, page-ready bits
     - accepted write to that register, or reset
     - 3, 4
     - 2
   * - receive and transmit ratio registers (6 bits a pin)
     - restart of the direction, or reset
     - 6
     - 192
   * - receive holding flops, per pin, half and group of at most 7 slots
     - strobe of the filling half while the pin's counter is in the group
     - 5 to 7
     - 768
   * - crossbar select copies, per pair and lane
     - lane valid and its X2 code naming the pair (cycle 4)
     - 7
     - 288
   * - transmit frame buffer, per half, slot, parity and lane group
     - write of that half, slot and parity (cycle 9)
     - 24
     - 416

The request, response, handshake, sticky-status and SRAM-request registers
of the register file stay on the free clock, because transfers and hardware
load them. A gate whose registers have an asynchronous reset also opens
while the reset is asserted, so that a simulation that starts in reset
loads the reset values.

Each SRAM takes its clock through one ``sg13g2_buf_4`` from the first net
up its read registers' tree that leads them by 1.2 ns with placement's
wires and keeps a load to spare, and a weaker driver of that net becomes
``sg13g2_buf_8``. With routed wires the SRAMs are clocked 0.83 to 1.93 ns
before their channel's registers; the leads over 1.5 ns are those of SRAMs
whose tap lies on the trunk. The lead is a deliberate offset, sized by the
SRAMs' address and data hold times of up to 1.06 ns at the slow corner
against about 0.35 ns of clock-to-output.
The read data then have the lead in hand against the period, where the read
takes 5.3 to 5.5 ns of the 6.25 ns at the slow corner, so the read
registers need no later clock. The address and data registers have over
4 ns of setup slack to give up.

The targets are 150 ps of register skew in each balanced group and 1.6 ns
of insertion delay at the slow corner. The clock report measures the
balanced registers (every register of a clock except the deliberate
offsets) apart from the SRAM offsets, which it holds against their intended
lead. The insertion floor follows from measured stages: 0.64 ns of wire for
the 4.9 mm from the pin to the farthest register at the best rate of 0.13 ns
a millimetre, and six levels of fanout 7 (7 to the fifth power is below
25,098 registers) at the 0.17 ns a level measured on release 1.0's leaves,
so about 1.7 ns for a free register and 2.0 ns behind a clock gate (0.3 ns),
above the 1.6 ns target. The built tree's figures are in the closure notes,
and both targets are listed as open.

Constants come from tie cells placed among their loads, at most 8 loads a
tie within 30 um, and no constant net is buffered.

The grid has Metal1 rails, vertical TopMetal1 straps joined to every rail
they cross by stacked vias, and horizontal Metal5 straps over the macro
columns that cross the SRAMs' Metal4 supply pins. The TopMetal1 straps are
the block's supply pins, and the chip's TopMetal2 crosses them; the static
drop on each rail is at most 2%, measured from feed points at those
crossings. Each wire and via stays within the technology LEF's DC current
density.

Every flop is a mux-D scan flop, swapped after the floorplan and stitched by
location after global placement. Chains do not mix clocks, stay under 700
flops and never end on a synchronizer's first stage. The RTL carries
``scan_in[47:0]`` and ``scan_out[47:0]`` with the outputs tied low, so that
RTL, netlist and LEF agree. Shift runs at 25 MHz.

Late changes
------------

Two changes follow the netlist freeze as ECOs on the routed database. The
base revision has neither of them, revision ``eco1`` has the alignment hold,
and revision ``eco2`` has the alignment hold and the previous-bit rule. Each
change is an RTL patch that the build applies to a copy of the frozen
sources, so the base RTL stays as it is. Each change adds or moves at most 1%
of the instances and keeps the clock tree, macros, grid and pins. Its new
flops join existing clock leaves and scan chains. Everything not named in
this section behaves as in the base revision.

Alignment hold
~~~~~~~~~~~~~~

In revisions ``eco1`` and ``eco2`` the alignment loop reads a registered
``frame_sync`` exactly as the table in section Alignment loop gives, but a
repeat or a skip no longer acts in the cycle in which it is seen. It is held
until the end of the frame, and a second correction seen in the same frame
is dropped. Two flops in ``tdm_align`` hold the correction:
``correction_held`` and ``held_repeat`` (1 for a repeat, 0 for a skip). Both
reset to 0.

A ``frame_sync`` seen at fc = y while no correction is held is handled as
follows, with x = (y + 1) mod 2 x SLOTS as before.

.. list-table::
   :header-rows: 1

   * - x
     - reading
     - action
   * - 0
     - in phase
     - none, STATUS.IN_PHASE set (as in the base revision)
   * - odd
     - not on the slot grid
     - ignored, sticky SYNC_PHASE (as in the base revision)
   * - even, 2 to SLOTS
     - late by x/2 slots
     - repeat held, fc counts on
   * - even, SLOTS + 2 to 2 x SLOTS - 4
     - early by (2 x SLOTS - x)/2 slots, at least two
     - skip held, fc counts on
   * - 2 x SLOTS - 2 (y = 2 x SLOTS - 3)
     - early by one slot
     - skip at once: fc goes to 0 and the cycle is W (as in the base
       revision), nothing is held

A held correction acts at a fixed frame count, where both kinds use the
counter broadcast of the base revision.

.. list-table::
   :header-rows: 1

   * - held
     - acts in the cycle with
     - fc in the next cycle
     - broadcast
     - effect
   * - repeat
     - fc = 2 x SLOTS - 1, no ``frame_sync`` registered in it
     - 2 x SLOTS - 2
     - every counter steps back one (the base revision's repeat)
     - the cycle is not W, the last slot pair (entries 2 x SLOTS - 2 and
       2 x SLOTS - 1) runs again, and W follows two cycles later at
       fc = 2 x SLOTS - 1, so the frame lasts 2 x SLOTS + 2 cycles
   * - skip
     - fc = 2 x SLOTS - 3
     - 0
     - every counter restarts (the base revision's boundary)
     - the cycle is W, the last slot pair is left out, and the frame lasts
       2 x SLOTS - 2 cycles

``correction_held`` clears in the cycle after the action. Between its
detection and its action a held correction always finds its action cycle in
the same frame, because fc only counts up meanwhile and every correction
that could move it is dropped. A frame therefore carries at most one
correction, and the loop still closes a larger error by one slot a frame. A
``frame_sync`` one slot late, seen at fc = 1, is held to fc = 2 x SLOTS - 1,
and the next ``frame_sync`` then falls in phase.

A ``frame_sync`` that is registered while a correction is held, including
the held correction's own action cycle, is handled as follows.

.. list-table::
   :header-rows: 1

   * - ``frame_sync`` at
     - held
     - outcome
   * - y even (not on the slot grid)
     - repeat or skip
     - ignored, SYNC_PHASE set, the held correction stays
   * - y odd, below 2 x SLOTS - 3 (late or early)
     - repeat or skip
     - dropped; the held correction stays and acts as planned
   * - y = 2 x SLOTS - 3 (early by one slot)
     - repeat
     - dropped, the cycle is not W; the held repeat acts at
       fc = 2 x SLOTS - 1
   * - y = 2 x SLOTS - 3 (early by one slot)
     - skip
     - the held skip acts in this cycle (fc goes to 0, W), which is what
       the ``frame_sync`` alone calls for; nothing is held afterwards
   * - y = 2 x SLOTS - 1 (in phase)
     - repeat
     - the held repeat is discarded and the cycle is an ordinary W, fc
       goes to 0; STATUS.IN_PHASE set
   * - y = 2 x SLOTS - 1 (in phase)
     - skip
     - cannot occur, because the held skip has ended the frame at
       fc = 2 x SLOTS - 3

The status bits follow the detection and keep the register map of the base
revision. Every ``frame_sync`` read as late or early, whether it is held,
acts at once or is dropped, sets sticky SYNC_SLIP and clears STATUS.IN_PHASE
in the cycle in which it is registered. The action of a held correction
changes neither bit. STATUS.IN_PHASE is set only by a ``frame_sync`` in phase,
as in the base revision.

Acquisition is that of the base revision (section Alignment loop). While the
loop searches, no correction is read, so nothing is held. A core reset clears both hold flops, so a correction held when the reset
is asserted is lost, and the loop searches again after the reset.

In these revisions no correction steps the counters forward, because every
skip ends the frame, and the forward step of the broadcast stays unused. The
repeat and the boundary act at odd fc, while strobes come at even fc, so no
strobe is lost. The boundary events keep their offsets from W, and W falls
at fc = 2 x SLOTS - 1 or, after a skip, at fc = 2 x SLOTS - 3. A held repeat
writes the bit of the following receive strobe over the slot that the
frame's last receive strobe wrote, and sends the slot of the frame's last
transmit strobe again. Its two entries run again, so their commits are
written again with the same data and their lanes load the same slots again.
A held skip ends the frame one slot early, as the base revision's skip at
fc = 2 x SLOTS - 3 does. The slot that the frame's last strobe would have
carried is neither received nor sent in that frame, and the two last entries
are left out (a missing commit sets COMMIT_LOST).

The held action is decoded from the two hold flops and the registered frame
counter flags, which are all ready at the start of the cycle. The frame sync
register enters the boundary through one AND-OR term and the repeat through
one gate (the in-phase ``frame_sync`` that cancels it), so the path to the
broadcast is no deeper than in the base revision and keeps the 1.2 ns that
the loop reserves for two added gate levels.

Previous bit
~~~~~~~~~~~~

In revision ``eco2`` a transmit slot whose valid bit is clear keeps the pin's
previous bit instead of sending 0. The frame buffer still stores each slot's
bit and valid bit as in the base revision. The change is at the output
register of each pin, which loads only where the selected slot of the reading
half is valid and otherwise holds its value. A registered ``tx_strobe`` gives
the following load, with the counter stepping as in the base revision in
every case.

.. list-table::
   :header-rows: 1

   * - previous period
     - slot (counter) of the reading half
     - base and ``eco1``
     - ``eco2``
   * - not running
     - any
     - loads 0
     - loads 0
   * - running
     - valid bit set
     - loads the slot's bit
     - loads the slot's bit
   * - running
     - valid bit clear
     - loads 0
     - holds

Without a registered ``tx_strobe`` the register holds in every revision. The
held bit is the last bit that a strobe loaded into the pin's register,
whatever frame, half or slot it came from. A pin whose ratio R is below
SLOTS sends its slots 0 to R - 1 again and again, and each invalid slot in
that sequence repeats the bit sent just before it. A slot with a valid bit
set sends its own bit, also a 0 that a lane took from an unread bank.

The output register resets to 0, and while no period before the current one
ran every strobe loads 0, as in the base revision. The first frame sent after
a start therefore holds 0 in its invalid slots up to the pin's first valid
slot, provided that the period before it, which did not run, had at least
one ``tx_strobe``. Without such a strobe the pin holds the bit that it showed
when the strobes stopped, which is 0 after a core reset.

A ratio change and the reading half toggle both take effect at W, which
falls at odd fc, while the registered strobes come at even fc. Each strobe
therefore reads the bit, the valid bit and the counter of one half and one
ratio, and the hold keeps the pin's last bit across W. When slot 0 of a
frame is invalid, the pin keeps the last bit of the previous frame, taken
from the other half and counted with the old ratio. With the alignment hold,
the last slot that a held repeat sends again follows the same rule, so an
invalid slot repeated keeps the pin's bit, and a skipped slot sends nothing.

The valid bit of the selected slot is new logic, a second multiplexer by
counter and half beside the one for the bit, and its output becomes the load
enable of the pin's output register. The change is therefore larger than the
hundred gates first estimated for it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``tdm_rx``
     - input registers, receive counters, holding registers, commit read mux
   * - ``tdm_commit``
     - commit word register and commit bookkeeping
   * - ``tdm_capture_bank`` (12)
     - 64x64 SRAM wrapper, address select, output register
   * - ``tdm_sched_mem`` (10)
     - 256x64 SRAM wrapper, output register, AHB-Lite write and read port
   * - ``tdm_sequencer``
     - schedule address, base pointer, bank addresses, delay line
   * - ``tdm_crossbar``
     - X1 and X2
   * - ``tdm_tx``
     - lane registers, frame buffers, transmit counters, output register
   * - ``tdm_align``
     - frame sync and strobe registers, frame counter, corrections and
       broadcast
   * - ``tdm_cable``
     - two register stages for 193 bits, no reset
   * - ``tdm_ahb``
     - AHB-Lite slave, request handshake, core register file
   * - ``tdm_clock_gate``, ``tdm_sync``, ``tdm_reset_sync``
     - wrappers of the clock gate cell and synchronizers
