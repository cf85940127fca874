Runs 13 to 23: the late changes on the signed-off base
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
none removed, stood in ``signoff/pending`` until the fourth attempt below.

Fourth attempt: the read-out's own valid selection (run 23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reading of the read-out above was wrong. Tracing ``u_tx.tx_data[0]``
in the base's synthesized netlist shows, under the one cone of 122 cells,
a separate AND-OR subtree for each half's valid bits (13 a22oi gates on
valid registers and the count decode, then NAND4 gates) and another for its
bit registers; the two meet only in the last three gates, with the reading
half, strobe and live. A simulation of eco1's routed database (the stage's
own models and patterns) found, among the 192 pin-halves, 77 with a net
that is that half's selected valid bit or its inverse, and for 92 more two
nets that are it for count[4] clear and for count[4] set (with count[5]
clear); synthesis folded count[4] and count[5] into its decode, so the
halves of the tree are not functions of count[3:0] alone.

``eco/2_keep_previous/netlist.py`` now writes, for each pin, each half's
valid bit as a tree over the count (2-input multiplexers under count[5:2],
4-input ones at the slots, an AND where a branch lies past slot 25), a
2-input multiplexer for the half that is read, ``load = valid | ~live``
(one NAND with an inverted input), and a 2-input multiplexer in front of
the output register that takes the revision before's D when ``load`` is set
and its own output otherwise. The revision before's D already keeps the
register without a strobe and loads ``live & bit`` with one, so this equals
the patched RTL, as the equivalence checker and sign-off's ``equiv`` and
``rtl`` checks prove below.

The patch stage got resubstitution (``scripts/eco_cones.py
--resubstitute``, which ``flow/eco_change.tcl`` turns on for a change
written as a netlist): while it copies the new logic for an end pin, a net
of that end's present cone may serve a new net wherever the new net decides
its gate's output, as it is or through one new inverter. The patterns in
which an input decides its gate are taken within the gate's own care set,
or alone where that leaves fewer than 128 of the 2,048 patterns (a larger
set, so a stricter test). Each gate is then checked as a whole, and if it
fails, what the attempt made is undone and the gate is copied exactly.
With the care set cut to 8 patterns, a deliberately bad copy of the
script, the check undid 1,689 attempts and the stage still ended with all
26,053 ends equal to the new netlist. Without the option nothing changes:
eco1's stage, run again with the new script, wrote the same DEF and
database as runs 13 and 19 (same MD5 sums).

Run 23's stage (clean clone, commit a4a009a, 8 threads): 278 nets taken
from the read-out, 730 cells copied (337 2-input and 20 4-input
multiplexers, 111 AND gates, 96 NAND gates, 166 inverters), and repair
added 50 buffers: 780 cells added, none removed, resized or moved, 2,098
nets rerouted, no router violation, setup +0.004 ns and hold +0.090 ns in
the flow's timing (setup -10.04 ns before repair, from the unbuffered new
loads). The first try of the stage in the same clone, before the undo step
was added, made the same patch (same bytes), but ran eco1's stage with a
script that took a copied net as exact only when its simulation matched,
and that changed eco1 (48 cells added instead of 37); the script was
mended before any result was kept.

Run 23, the whole sign-off of this layout with ``--record`` in the same clone
at commit 4993740 (the frozen table regenerated by ``make eco-frozen N=2``,
with nothing to except, and the pending row of the goal removed), nothing
else running, ended SIGNOFF PASS in 46 minutes, 30 checks passed
(``excerpts/23_signoff_eco2_record.txt``): frozen 780 added, 0 removed, 0
resized, 0 moved, 2,111 nets rerouted; equiv and rtl passed; bench 16 of 16,
mutants 30 of 30 and control 18 of 20; setup +0.008 ns (func, slow), hold
+0.094 ns (func, fast), power 148.4 mW, static drop 0.179% (VDD) and 0.052%
(VSS), DRC and LVS clean. Its figures replace eco2's rows in
``signoff.csv``. Run 24, with the release bars, is in ``07_release.rst``.

A build of commit 4993740 from an empty folder then gave another eco2 DEF:
base and eco1 databases, the netlists and the stage's dump of eco1 were the
same files, but one connection of the patch differed (``eco2_inverter_12``
read ``_076991_`` instead of ``_077472_``, two nets of the read-out that both
agree with the new net where it is seen). The resubstitution searched the
nets of a cone in the order of a Python set, which follows the interpreter's
hash seed: seed 1 gave the empty folder's patch, seeds 2 to 4 run 23's.
Commit 29cab88 takes the first agreeing net by name; seeds 1 to 3 then give
the same patch, the empty folder's. Runs 23 and 24 therefore signed off a
layout that the stage made only under some seeds; run 25
(``07_release.rst``) signs off the one that the stage now always makes.

.. list-table::
   :header-rows: 1

   * - figure
     - netlist change beside the read-out (run 20)
     - with the read-out's own selection (runs 23 and 25)
   * - cells added, removed, resized, moved (limit 1,553 each)
     - 2,727, 0, 5, 1
     - 780, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 10,857
     - 2,111
   * - cell area, power
     - 2,918,528 um2, 153.3 mW
     - 2,856,502 um2 (run 25: 2,856,508), 148.4 mW
   * - setup, hold (sign-off)
     - +0.008 ns, +0.097 ns
     - +0.008 ns, +0.094 ns
