Run 03: crossbar bands, clock tree and routing
==============================================

RTL of commit f1edd13 (per-pair crossbar selects; 120,073 cells, 113,162
logic cells, 25,098 flops) through the flow of commit 4d45481, from
synthesis to GDS. Every number below comes from the final run of that flow,
which a second run from the floorplan reproduced exactly at 8 threads.

Crossbar congestion
-------------------

Each pair's first crossbar stage (its 336 select flops, 48 pick flops and
the 128:1 picks between them) is about 0.1 mm2 with scan flops. Held in
120 um mouth regions it overflowed 23% of the die (run 02). The bands went
through these steps, judged at placement and trial global route:

.. list-table::
   :header-rows: 1

   * - step
     - cause seen
     - trial GR overflow
     - placement WNS (ns)
   * - one stripe a lane in a band east of each pair
     - data-bit buffers kept out of the regions, so they stood in the
       channels and every buffer output crossed a mouth
     - 200,759 (20% of die)
     - -0.392
   * - 79.38 um channels, soft blockages, a free bus strip
     - each lane split by the strip, decode wires crossing it
     - 43,096
     - -0.365
   * - full-height stripes with a free gap west of every second one
     - repair taken back whole by the 6.25 ns bound on the test-mode reset
       bypass in the flow SDC
     - 9,223
     - -1.051
   * - bypass bounded by the 40 ns test period in the flow SDC only
     - reset tree squeezed into the band's west gap
     - not run
     - -0.565
   * - stripe regions removed after global placement
     - what is left sits at the middle schedule pair's mouths (the AHB
       read-back mux) and the bank pairs 0 and 2
     - 1,431 (809 gcells)
     - +0.303

Hard blockages over the channels (649 gcells) and extra routing margin over
the channel rows (1,086 gcells) were worse than soft blockages (365) and
were taken back.

Clock tree and routing
----------------------

The core clock tree has leaves of at most 7 sinks and 7,223 buffers; its
insertion delay is 2.25 to 2.45 ns and its register skew 196 ps. The fabric
clock has 36 buffers and 26 ps of skew. Eleven of the 22 SRAM clock pins sit
one buffer above their leaf and arrive 0.15 to 0.2 ns early; moving all 22
overloaded five clock buffers (fanout 9 to 11), and moving them two levels
up made hold into the SRAMs fail by 2.5 ns.

The first detailed route left 541 Metal1 violations where the supply rails
ran onto the SRAMs' Metal1 obstruction; rows now stop two sites short of a
macro's sides and the pin rows are cut (24, then 0 violations). The first
cable stage, left free, spread across the die and missed its input budget
by 0.12 ns after extraction; it now stands in a strip at 0.4 of the width.

Result (func mode, extracted parasitics, ``excerpts/03_final_timing.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner
     - +0.010 ns, TNS 0 (X1 +0.010, capture read +0.052, register read +0.033,
       schedule read +0.087)
   * - hold, fast and slow corners
     - +0.086 ns and +0.127 ns
   * - global route, gcells over capacity
     - 341 after repair (0.24% of the die)
   * - router violations, antenna violations
     - 0, 0
   * - cells without fill, cell area, utilization
     - 155,311, 2,811,398 um2, 60.2%
   * - signal wire
     - 13.88 m
   * - alignment broadcast (reserve for the first change: 1.2 ns)
     - +1.142 ns

Missed design targets: core clock insertion 2.25 to 2.45 ns against 1.6 ns,
and register skew 196 ps against 150 ps (sign-off allows 300 ps). The root
buffer stands near the clock pin at (2475, 1811) um, not at the die centre.
The alignment broadcast keeps 1.142 ns, just under its 1.2 ns reserve.

Not checked in this run: the seed spread of the bands; shift and capture
modes after routing (clean at global route); IR drop, current density, DRC
and LVS, which the whole sign-off run judges.

Design-in for the planned changes
---------------------------------

``scripts/leaf_spares.tcl`` on the routed DEF counts the loads on the clock
leaves of the alignment loop and of both lane registers: every leaf drives
at most 7 registers, so each keeps one spare load under the fanout limit of
8 (9 leaves for the loop, 32 to 36 for each lane register group). On the
placed DEF, before the tree, it fails as it should. The load mux before the
first lane register passes the lane bit and its valid unchanged, and every
transmit slot stores its valid bit, so the second change touches only the
output registers' enable.
