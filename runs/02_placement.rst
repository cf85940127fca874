Run 02: first placement at 26 slots
===================================

The RTL at 26 slots (commit c2e2459) was taken through synthesis, floorplan,
scan swap, grid, global placement, scan stitch and placement with repair by
the flow of commit 94c66d7. The core is 6388 sites by 623 rows (3066.24 x
2354.94 um, 1.30:1), sized for 55% from the synthesized area with scan flops
(2.45 mm2) and the macros (1.54 mm2). The bank column spans y = 403 to
1610 um and the schedule column 412 to 1944 um, which leaves about 410 um for
the transmit band and 400 um for the receive band and cable corridor. Placed
utilization is 57.4%.

Scan: 47 core_clk chains of 496 or 497 flops and one fab_clk chain of 90
flops. No chain ends on a synchronizer's first stage.

Timing at the slow corner, func mode, placement parasitics, ideal clocks,
5% derates and 190 ps setup uncertainty (``excerpts/02_place_timing.txt``):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ns)
   * - crossbar X1 (worst)
     - +0.173
   * - capture SRAM read
     - +0.303
   * - schedule SRAM read
     - +0.305
   * - register file read and write
     - +0.395 / +0.442
   * - crossbar X2
     - +1.053
   * - alignment broadcast (reserve 1.2 ns)
     - +1.168
   * - commit bus to the banks
     - +1.560
   * - commit read from the holding registers
     - +2.612
   * - lane path north
     - +4.389
   * - cable in, between stages, out
     - +1.238, +2.021, +1.842
   * - rx in, tx_strobe in, tx out, frame_sync in
     - +1.806, +1.522, +1.150, +2.291
   * - AHB in, out
     - +8.331, +9.475

The X1 result is the best of four placement seeds (-1.31, -0.40, -1.29 and
+0.17 ns), so it did not hold. The cause was in the RTL: each lane's 7-bit
select fanned out to all six bank pairs, across the 1.2 mm bank column, in
the cycle of the 128:1 pick. Commit f1edd13 gives each pair its own copy of
the selects, loaded a cycle earlier.

A trial global route (layer adjustments 0.5, 0.4, 0.15, 0.15) put 23% of
the die over capacity, peaking at the bank column's east edge, where the X1
cones were held in 120 um mouth regions. Each pair's X1 logic is about
0.07 mm2 of cells and each of its 128 capture bits drives 48 picks, which
that region cannot hold at a routable density. Routability-driven placement
(about 15% still over), 80 um channels with blocked middles and a wider X1
strip (16% over, X1 at -2.8 ns) did not clear it. The next run gives each
pair's X1 a wide band east of the pair.

Hold (-0.55 ns with ideal clocks) was not judged before the clock tree.
Early sign-off (lock, sdc, constrained, exceptions) passed on this placed
DEF.
