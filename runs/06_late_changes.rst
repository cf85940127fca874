Runs 13 to 20: the late changes on the signed-off base
=======================================================

Both changes were made by ``make eco1`` and ``make eco2`` (``flow/eco.mk``,
``flow/eco_change.tcl``, ``scripts/eco_cones.py``) on the base's run-11
routed database, on 8 threads. Each synthesizes its patched copy of the RTL,
compares the registers' fan-in with the synthesized netlist of the revision
before, copies the changed cones into the routed database, sweeps dead gates,
places only new and resized cells, routes incrementally, repairs at both
corners and streams a GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - eco1 (run 13)
     - eco2 (run 15)
   * - start
     - base, run 11
     - eco1, run 13
   * - cells added, removed, resized, moved (limit 1,553 each)
     - 37, 21, 5, 0
     - 7,713, 4,488, 83, 1
   * - nets rerouted
     - 95
     - 23,045
   * - setup after the patch, before repair (flow, slow)
     - -0.892 ns
     - -19.345 ns
   * - setup, hold after repair and route (flow's final timing)
     - +0.004 ns, +0.096 ns
     - +0.004 ns, +0.092 ns
   * - router violations
     - 0
     - 0
   * - alignment broadcast slack (flow)
     - 1.242 ns (1.752 ns in the base)
     - not read

Run 13 was made twice, in two build folders, and gave the same DEF (same
MD5 sum), so the stage repeats exactly at a fixed thread count.

Alignment hold (eco1)
---------------------

The new synthesis differs from the base's at 5,920 register ends, because
synthesis restructures logic far from the change, but the patch stage found
equal logic in the database for all but 39 cells. It copied those and the
two new flops (``u_align.correction_held`` and ``u_align.held_repeat``),
which joined a leaf of the alignment loop with a spare load and the scan
chain of their nearest neighbour, and swept 28 dead gates. Repair restored
setup from -0.892 ns. The first change spent 0.51 ns of the broadcast's
1.2 ns reserve.

Run 16, the whole sign-off of run 13 with nothing else running, ended
SIGNOFF PASS (``excerpts/16_signoff_eco1.txt``); run 14, the first try, was
stopped when the machine ran out of memory with other jobs beside it.

Own checks on eco1: the scan shift simulation passed through all 48 chains
with 25,100 flops (the two new ones included), the four-state simulation
passed, every leaf of the loop and the lane registers still has a spare load
(``scripts/leaf_spares.tcl``), and the clock report is unchanged from the
base apart from the two new sinks (400.8 ps, 2.549 ns at the slow corner).

Previous bit (eco2)
-------------------

The change needs the selected slot's valid bit at every transmit pin, a second
26-to-1 multiplexer per pin and half beside the bit's, about 1,200 cells in
synthesis (the requirements' estimate of about 100 gates assumed a change at
the lane load mux). The first patch replaced the base's per-slot AND of valid
and bit. Its synthesis rebuilt the whole read-out, and the patch stage copied
11,283 cells. The patch was rewritten to keep the base's data term and add
the valid multiplexer beside it. Synthesis still restructured the read-out,
and the patch stage replaced 4,488 gates with 7,713. That is five times the
1% limit, and the stage's own limit check failed. The revision is routed and
timed, and listed as open in ``signoff/pending``.

Run 15's patched netlist was not checked against its RTL, and its own
checks were not run; run 20 below replaces it.

Third attempt: the change written as a netlist (runs 18 and 20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps no valid multiplexer apart in the base: its read-out takes
the valid and bit registers of a pin through one AND-OR tree of 126 cells
(``u_tx.tx_data[5]``: 52 bit and 52 valid registers, six counter bits, the
reading half, strobe and live). So nothing can be tapped, and the third
attempt leaves that tree as it is and adds the selection beside it.
``eco/2_keep_previous/netlist.py`` writes the change into eco1's synthesized
netlist: per pin, thirteen 4-input multiplexers take slots 2k and 2k+1 of
both halves under count[0] and the reading half, three more and an AND of
count[2:1] = 0 take count[2:1], one takes count[4:3], and a NAND with
count[5] gives the inverse of the valid bit (0 past slot 25, as the RTL's
zero-padded vectors give); an AND with strobe and live makes ``hold``, and a
2-input multiplexer in front of the output register keeps its bit while
``hold`` is set. That is 22 cells a pin and one shared AND, 2,113 cells. The
stage copies this netlist (``--rewire-only``: the new logic is named exactly,
so only the 96 D pins are rewired), and repair buffers the reading half
(1,248 new loads) and the count bits.

Run 18 tried it at 4 threads in a scratch folder. The first netlist took the
reading-half register's output as the reading half; that register resets to
1 on a flop that resets to 0, so it holds the complement. Sign-off's ``rtl``
check (``--only rtl,equiv``) found the 96 output registers' next states
differing from the RTL; the stage's own check had passed, because it compares
the database with the new netlist, not with the RTL. With the halves swapped
for a complemented register, ``rtl`` and ``equiv`` passed, with 2,726 cells
added and none removed. The stage edits leave the first change's patch file
unchanged (same bytes), and run 19's eco1 stage, run again after them, wrote
the same DEF, netlist and database (same MD5 sums).

Run 20, the make run in the clean clone at commit 8cacbcc, 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - first patch
     - second patch (run 15)
     - netlist change (run 20)
   * - cells added, removed (limit 1,553 each)
     - 11,283 copied
     - 7,713, 4,488
     - 2,727, 0
   * - cells resized, moved
     -
     - 83, 1
     - 5, 0
   * - nets rerouted
     -
     - 23,045
     - 10,796
   * - setup, hold after repair (flow, slow and fast)
     -
     - +0.004 ns, +0.092 ns
     - +0.004 ns, +0.090 ns

What limits it: the 52 valid bits of a pin (26 slots in two halves) must be
selected down to one. Built of 4-input multiplexers, the widest multiplexer
of the library, each of which takes three inputs away, that needs 17 cells a
pin, 1,632 for the 96 pins, over the limit of 1,553 before the hold logic and
any buffer; the decoded AND-OR form that synthesis chose for the bits costs
more (126 cells a pin for bit and valid together). This is an estimate from
the cells used, not a proof over every possible netlist. The plan's 100
gates assumed the change at the lane load mux, where this design's output
register holds instead (review case S5). The best figure, 2,727 added and
none removed, is listed in ``signoff/pending``.
