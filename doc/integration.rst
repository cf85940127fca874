Piddock-TDM integration notes
=============================

Piddock-TDM is delivered to the chip as one hard macro, ``piddock_tdm``, in
IHP SG13G2. The die is 3086.40 x 2377.62 um and holds the 22 SRAMs, placed
flat with the standard cells. The block runs on two asynchronous clocks,
``core_clk`` at 160 MHz and ``fab_clk`` at 50 MHz. Its signals use Metal1 to
Metal5, its supply grid Metal5 and TopMetal1, and TopMetal2 is left wholly
to the chip. The ports, registers and behaviour are specified in the
Piddock-TDM interface document.

The block comes in three revisions (base, ``eco1`` and ``eco2``) with the
same pins, clock tree, macros and grid. This note is for release 1.2. Each
revision has its own set of hand-off views, built by ``make views`` as
described at the end of this document.

Release 1.2
-----------

Release 1.2 has the pins, outline, SRAM places, supply grid and clock tree
of release 1.1. Its one change is the alignment loop's acquisition. While
the loop searches, a ``frame_sync`` acquires only when ``rx_strobe`` was at
the port in the cycle before it and is not in its own cycle. Any other
``frame_sync`` is ignored and sets SYNC_PHASE, so a stray pulse from the
board, with the strobes running or stopped, no longer locks the loop off the
strobe grid. For the chip:

* ``frame_sync`` reaches its register in the alignment loop, near the
  block's centre, through three gates, and ``rx_strobe``'s input buffer also
  feeds those gates and a register of the loop. Both pins keep their
  budgets below.
* ``rx_strobe``'s input cell is an ``sg13g2_buf_1``, where release 1.1 had
  a delay cell, since the mend's repair sized it down for the path to the
  loop. Its LEF antenna figures therefore differ: 0.1807 um2 of gate area on
  Metal4 (0.1092 in release 1.1), with lower area and cut ratios. Every
  other pin's name, direction, use, layer, shapes and antenna figures equal
  those of an abstract of release 1.1's routed base
  (``scripts/compare_pins.py``), on all three revisions.
* The timing models, netlist, SPEF, SDC, LEF and GDS views are new for every
  revision (``make views``).
* Clock arrivals are those of release 1.1 (below).

Release 1.1
-----------

Release 1.1 has the pins, outline, SRAM places and supply grid of release
1.0. The base revision's LEF abstract was compared with release 1.0's by
``scripts/compare_pins.py``: the size and every pin's name, direction, use,
layer and shapes are equal. What changed for the chip:

* The core clock's mean arrival at the registers is 3.01 ns at the slow
  corner and 1.36 ns at the fast one (1.0: 2.08 ns and 0.90 ns), so the
  chip's tree must be balanced again against the new views, whose port
  delays name new reference registers.
* ``core_rst_n``'s budget now counts from the clock pin (section Clocks and
  port budgets).
* The timing models, netlist, SPEF and SDC views are new for every
  revision, and the LEF's antenna figures and obstructions follow the new
  routing, so the chip's antenna check must read the new LEF.
* The block's power on the sustained workload falls from 148.2 mW to the
  figure in the README, which the chip's power and IR budgets can take up.

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle at the die edge, on Metal3
on the east and west edges and on Metal4 on the north and south edges.
Positions are pin centres in um, measured along the edge from the die's
lower left corner. The LEF abstract gives every pin exactly.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - layer
     - position (um)
     - clock
   * - ``rx_data``
     - in
     - 96
     - south
     - Metal4
     - 36.00 to 3019.20
     - core
   * - ``rx_strobe``
     - in
     - 1
     - south
     - Metal4
     - 3050.40
     - core
   * - ``tx_data``
     - out
     - 96
     - north
     - Metal4
     - 36.00 to 3019.20
     - core
   * - ``tx_strobe``
     - in
     - 1
     - north
     - Metal4
     - 3050.40
     - core
   * - ``cable_in_data``, ``cable_in_valid``
     - in
     - 192, 1
     - west
     - Metal3
     - 22.26 to 390.18
     - core
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - west
     - Metal3
     - 450.66, 488.88
     - static
   * - ``scan_in``
     - in
     - 48
     - west
     - Metal3
     - 527.52 to 2336.88
     - core, fab (bit 47)
   * - ``cable_out_data``, ``cable_out_valid``
     - out
     - 192, 1
     - east
     - Metal3
     - 22.26 to 390.18
     - core
   * - ``scan_out``
     - out
     - 48
     - east
     - Metal3
     - 445.62 to 1796.76
     - core, fab (bit 47)
   * - ``frame_sync``
     - in
     - 1
     - east
     - Metal3
     - 1831.20
     - core
   * - ``core_rst_n``
     - in
     - 1
     - east
     - Metal3
     - 1871.52
     - asynchronous
   * - ``core_clk``
     - in
     - 1
     - east
     - Metal3
     - 1911.42
     -
   * - ``fab_rst_n``
     - in
     - 1
     - east
     - Metal3
     - 1951.32
     - fab
   * - ``fab_clk``
     - in
     - 1
     - east
     - Metal3
     - 1991.22
     -
   * - ``ahb_h*`` (AHB-Lite slave, 64 inputs and 34 outputs)
     - in, out
     - 98
     - east
     - Metal3
     - 2013.06 to 2354.52
     - fab
   * - ``VDD``, ``VSS``
     - supply
     -
     - over the die
     - TopMetal1
     - see Power
     -

The constraints take every input as driven by an ``sg13g2_buf_2`` (the two
clock pins by an ``sg13g2_buf_8``) and every output as loaded with 20 fF.
The chip's drivers and loads should be no weaker and no heavier.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift, capture
     - mean arrival at the registers, slow / fast
   * - ``core_clk``
     - ``core_clk``
     - 6.25 ns (160 MHz)
     - 40 ns
     - 3.01 ns / 1.36 ns
   * - ``fab_clk``
     - ``fab_clk``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.47 ns / 0.20 ns

The two clocks are asynchronous, and each needs its own root at its pin.
Setup uncertainty is 0.19 ns and hold uncertainty 0.05 ns, with 5% early and
late derates. The mean arrivals were measured by the clock report on the
release 1.1 base layout (run 29) with the final stage's extraction (slow
with maximum RC, fast with minimum RC); release 1.0's were 2.08 ns and
0.90 ns for ``core_clk``. The views of each revision carry its own values.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The SDC views express this with a
``-reference_pin`` on each input and output delay, which names the register
whose clock arrives nearest the mean at both corners. An input delay of
2.8 ns therefore means that the data must be at the pin 2.8 ns after the
clock edge reaches that register, so the chip's tree should deliver the
edge to its own launch and capture registers at about the block's clock pin
plus the mean arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ns)
     - output delay, max / min (ns)
   * - ``rx_data``, ``rx_strobe``, ``tx_strobe``
     - core
     - 2.8 / 0
     -
   * - ``tx_data``
     - core
     -
     - 2.8 / 0
   * - ``cable_in_data``, ``cable_in_valid``
     - core
     - 3.4 / 0
     -
   * - ``cable_out_data``, ``cable_out_valid``
     - core
     -
     - 3.1 / 0
   * - ``frame_sync``
     - core
     - 2.5 / 0
     -
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[46:0]``
     - core
     - 2.8 / 0
     -
   * - ``scan_out[46:0]``
     - core
     -
     - 2.8 / 0
   * - AHB-Lite inputs
     - fab
     - 8.0 / 0
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - fab
     -
     - 8.0 / 0
   * - ``fab_rst_n``, ``scan_in[47]``
     - fab
     - 2.8 / 0
     -
   * - ``scan_out[47]``
     - fab
     -
     - 2.8 / 0
   * - every port in shift and capture
     - its own
     - 16.0 / 0
     - 16.0 / 0

In func mode, paths from ``core_rst_n`` are bounded by one core period
(6.25 ns, clock latency ignored) and have no hold check, because the pin is
asserted asynchronously. Its 2.8 ns budget counts from the clock pin, not
from the registers' mean clock arrival, and it is the only port delay of
the func SDC without a reference register. In every mode, paths between the two clocks are
bounded by 6.25 ns in each direction, also without a hold check.
``test_mode`` and ``scan_en`` are held by case analysis in each mode, so
they must change only while the clocks are stopped between test phases.

Resets
------

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer inside the block, so the chip can release it at any time.
``fab_rst_n`` is the AHB-Lite HRESETn, used without a synchronizer, so the
chip must release it on a ``fab_clk`` edge, and ``fab_clk`` must run while
it is asserted. Each reset must be held for at least four ``fab_clk``
cycles, so that the other domain sees it. The cable bus stages have no reset
and pass data during a core reset. What each reset does at the ports is
given in the interface document, section Resets.

In the test modes the reset synchronizer is bypassed and ``core_rst_n``
reaches the core flops directly, so the tester controls it.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, 4 um wide, which
run from y = 11.1 um to y = 2366.9 um. The block's grid is built to be fed
from the chip's TopMetal2 by a via at every crossing, with horizontal
TopMetal2 straps at the pitch and offsets below. The sign-off configuration
lists these crossings as its feed points (``signoff/piddock_tdm.power.toml``,
written by ``make power-sources``).

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal1 straps of the block (x, um)
     - TopMetal2 straps expected of the chip (y, um)
     - crossings
   * - ``VDD``
     - 55.44 + 60.48 k (k = 0 to 49), and one at 15.32 in seven pieces
       between y = 400 and 1709
     - 50 + 100 k (k = 0 to 23)
     - 1207
   * - ``VSS``
     - 25.20 + 60.48 k (k = 0 to 50)
     - 100 + 100 k (k = 0 to 22)
     - 1173

The block is held to a static drop of 2% on each rail, measured from these
crossings. The drops of the levels add, so the chip's share of its rail
budget is what remains after the block's measured drop. The first whole
sign-off of the base revision (run 12, run-11 layout) measured 0.179% on
``VDD`` and 0.052% on ``VSS`` at 148.2 mW on the sign-off workload. A chip grid with fewer or
sparser crossings than the table gives must be analysed again with the
block's current map.

Test
----

Every flop is a mux-D scan flop. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and chains never mix clocks. Chains 0 to 46 are on
``core_clk`` and hold 532 or 533 flops each, chain 47 is on ``fab_clk`` and
holds 90 flops (run-04a base layout, 25,098 scan flops in all). The ECO
revisions add their flops to existing chains, so their lengths can differ by
a few flops. The layout flow writes the order of every chain to
``build/flow/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - 6.25 ns and 20 ns
   * - shift
     - 1
     - 1
     - 40 ns (25 MHz)
   * - capture
     - 1
     - 0
     - 40 ns

``scan_en`` is also the test enable of every clock gate, so all gated
registers are clocked during shift. The scan outputs are driven by the last
flop of each chain and toggle in functional operation.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
   * - capture bank
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 12
   * - schedule
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 10

No SRAM pin reaches a block port. The BIST inputs of every SRAM
(``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM``) are tied
low, so the memories always work in functional mode. ``A_DLY`` is tied high
as the datasheet asks, and the capture banks' write mask is tied to all
ones. The SRAMs are in no scan chain, and pattern generation must treat them
as black boxes. The schedule SRAMs can be written and read back through the
SCHED registers while the sequencer is stopped. The capture banks are
reachable only through the receive, commit and transmit path. Their contents
are undefined after a core reset.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - changes against base
   * - base
     - none
   * - ``eco1``
     - alignment hold: a drift correction waits until the end of the frame,
       and a second correction in the same frame is dropped
   * - ``eco2``
     - the alignment hold, and a transmit slot whose valid bit is clear
       keeps the pin's previous bit instead of sending 0

The changes are made on the base revision's routed database. The first adds
or moves well under 1% of the instances (48 cells added, 17 removed); the
second adds 685 cells at the transmit read-out and removes or moves none, within its 1% limit
(``doc/closure.rst``). Pins, clock tree, macros and grid stay as in
the base revision, so the LEF pins and the power feed are the same in all
three. Obstructions, netlist, parasitics, timing models and the reference
registers of the SDC follow each revision's routing, so a revision's views
must be used together. The specification, section Late changes, and the
interface document, section Revisions, give the behaviour.

Hand-off views
--------------

``make views REVISION=base`` (or ``eco1``, ``eco2``) writes the views of one
revision into ``build/views/REVISION/`` and checks each of them. It reads the
revision's routed database and final views from ``build/flow`` for base and
``build/eco1/flow`` or ``build/eco2/flow`` for the ECO revisions, or from the
folder given as ``LAYOUT_DIR``. Every session runs on four threads, one at a
time. The target fails when any check fails. The views are build results and
are never committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - checked by reading back
   * - GDS
     - ``piddock_tdm.gds``
     - the final stage's merge of the routed DEF with the kit's cell and SRAM
       layouts, copied
     -
   * - LEF abstract
     - ``piddock_tdm.lef``
     - the router's Tcl (``write_abstract_lef``) on the routed database
     - reads with the technology LEF, size and every pin's layer and shapes
       equal to the DEF, obstructions on Metal1 to TopMetal1, nothing on
       TopMetal2
   * - Liberty, slow and fast
     - ``piddock_tdm_slow.lib``, ``piddock_tdm_fast.lib``
     - the timer (``write_timing_model``) in a router session of its own for
       each corner, with only that corner's libraries and parasitics loaded
       and the func constraints without driving cells
     - parses alone, pins and directions equal to the LEF, setup, hold,
       clock-to-output and clock tree arcs for both clocks, every output
       with a clock-to-output arc, every fast one below the slow one
   * - Verilog netlist
     - ``piddock_tdm.v``
     - the router's Tcl on the routed database, fill cells removed
     - links with the kit's LEFs and Liberty without a warning, every
       instance has timing, no fill cell
   * - SPEF, slow and fast
     - ``piddock_tdm_slow.spef``, ``piddock_tdm_fast.spef``
     - the final stage's extraction with the platform's rules at nominal,
       with the capacitance unit set to 1.12 pF (slow, maximum RC) and
       0.88 pF (fast, minimum RC) in the header, or the same extraction here
       when the final stage's copies are missing or older than its DEF
     - header unit, reads onto the DEF without a warning, every net with a
       load annotated
   * - SDC, one per mode
     - ``piddock_tdm_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the timer (``write_sdc``) after reading the mode's committed
       constraints with the clock tree taken as built, both corners and
       their parasitics loaded
     - reads onto the netlist without a warning, both clocks propagated,
       every port delay with a reference register

The hand-off SDC keeps the chip-side driving cells and loads of the committed
constraints. The timing models are written without the driving cells,
because the model would otherwise count the driver's delay into every arc,
and the chip's own drivers apply instead.

What the timing models leave out
--------------------------------

The Liberty views model the block at its ports only. They leave out:

* paths inside the block, which are summed up only as a minimum period for
  each clock,
* the SRAMs, which have no arcs of their own at the ports,
* the bounds on paths between the two clocks, which the model drops (it
  keeps no exception with ``-to`` or ``-through``),
* the test modes: both models are written in func mode with ``test_mode``
  and ``scan_en`` at 0, so these two pins have no arcs, and shift and capture
  must be timed flat from the netlist, SPEF and SDC views,
* the typical corner and every corner other than slow (1.08 V, 125 C,
  maximum RC) and fast (1.32 V, -40 C, minimum RC). The SRAMs' fast views
  are characterized at -55 C,
* crosstalk and noise, because couplings appear only in the SPEF,
* power, because the models have no power or leakage tables,
* the chip's driving cells, which the chip's timer adds from its own
  constraints.

Flat timing with the netlist and SPEF views is the reference where the
models and flat timing differ.
