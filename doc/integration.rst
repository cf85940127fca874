Piddock-TDM integration notes
=============================

The block is delivered as one hard macro, ``piddock_tdm``, placed flat with
its 22 SRAMs inside. The chip sees its pins, its supply straps and the
timing views below.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
   * - GDS
     - the flow's final stage, merged with the kit's cell and SRAM layouts
   * - LEF abstract
     - the layout tool from the routed database
   * - Liberty at slow, typical and fast
     - the layout tool, one session for each corner, from an SDC without the
       driving cells of the slow library
   * - Verilog netlist
     - the routed database, with scan inserted
   * - SPEF at the slow and fast corners
     - extraction of the routed database
   * - SDC
     - ``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc``

Clocks and resets
-----------------

``core_clk`` (160 MHz) and ``fab_clk`` (50 MHz) are asynchronous and each
needs its own tree root at the block's pin. The block's port budgets count
from the mean arrival of each clock at the block's registers, so the chip
should balance its tree to that point. Both resets must be held for at
least four ``fab_clk`` cycles. ``fab_rst_n`` is released on a ``fab_clk``
edge by the system, as AHB-Lite requires, and ``fab_clk`` must run while it
is asserted. ``core_rst_n`` may change at any time.

Pins
----

Pins stand on the edges the interface specification gives: receive pins on
the south edge, transmit pins on the north edge, the cable bus entering on
the lower west edge and leaving on the lower east edge, and the AHB-Lite,
frame sync, clocks and resets on the east edge. Scan inputs are on the west
edge and scan outputs on the east edge.

The chip drives each input with at most the strength of ``sg13g2_buf_2``
(clock pins ``sg13g2_buf_8``) and loads each output with at most 20 fF. The
budgets outside the block are 2.8 ns for the pin buses, 3.4 ns into and
3.1 ns out of the cable bus, 2.5 ns for ``frame_sync`` and 8 ns for AHB-Lite.

Power
-----

The supply pins are the vertical TopMetal1 straps of the grid. The chip's
TopMetal2 must cross them and connect by vias at each crossing. The block's
static drop budget of 2% a rail is counted from those crossings, so the
chip's own drop above them is the chip's budget. The block uses Metal1 to
Metal5 for signals and no TopMetal2.

Test
----

Every flop is a mux-D scan flop. There are 48 chains: chains 0 to 46 on
``core_clk`` and chain 47 on ``fab_clk``, each under 700 flops. Shift runs
at 25 MHz with ``test_mode`` and ``scan_en`` high, capture with
``test_mode`` high and ``scan_en`` low. In the test modes ``core_rst_n``
reaches the core flops directly.
