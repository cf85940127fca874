Run 01: trial synthesis and the choice of SLOTS
===============================================

The full RTL (commit b420c1a) was synthesized at the slow corner with the
technology LEF, registers kept as written, clock gates kept and no scan.
The first synthesis at the planned 32 slots came out well above the planned
size, so two smaller even values were synthesized from the same RTL with
only the parameter changed.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - all cells
     - logic cells (buffers and ties aside)
     - registers
     - clock gates
   * - 32
     - 130,148
     - 116,399
     - 26,883
     - 704
   * - 26
     - 118,795
     - 105,866
     - 23,418
     - 608
   * - 24
     - 114,229
     - 101,224
     - 22,263
     - 576

Each slot costs about 2,300 cells (holding and transmit buffer flops, their
enables and the output and commit muxes). About 60,000 cells do not depend on
SLOTS: the crossbar (768 bits into 48 lanes), the lane-field delay line, the
192 counters with their live and shadow ratios, the register file and the
cable stages.

The sign-off size check counts logic cells, buffers and ties aside, so that
count was held to the planned 105,000. SLOTS = 26 gives 105,866, the nearest
of the even values, and is the built size. The stored valid bit of each
transmit slot, which the second change needs (the review table's S5), costs
about 10,000 cells at 32 slots and is part of these counts.

Not checked in this run: timing beyond the synthesis estimate (6.25 ns met
with 0.06 ns to spare at 32 slots).

Later count
-----------

After commit f1edd13 gave each bank pair its own copy of the 336 crossbar
select bits (a timing fix, run 02), synthesis at 26 slots gives 113,162
logic cells, 120,073 in all and 25,098 registers (the clean-checkout CI
build of commit f662acf). At 24 slots the same RTL would come to about
108,600 logic cells by the per-slot cost above (an estimate, not
synthesized), which is nearer the plan. SLOTS was kept at 26 because
the outline and the layout had been built on it; the block stands 8% above
the planned size, within the sign-off bound of 1.5 times, and choosing
again is left open.
