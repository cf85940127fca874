Runs 13 to 15: the late changes on the signed-off base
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

Not run: an equivalence check of run 15's patched netlist against its RTL,
its own checks, and a hand-written netlist patch of eco2 that taps the
existing valid multiplexers, if synthesis kept them apart from the data
multiplexers.
