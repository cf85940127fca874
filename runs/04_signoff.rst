Run 04: first whole sign-off, well rules and timing repair
==========================================================

The run-03 layout (commit 4d45481) went through one whole sign-off run,
``signoff run signoff/piddock_tdm.toml`` (``excerpts/04_signoff_run03.txt``).
It ended SIGNOFF FAIL: 27 checks passed, and drc, slack and record failed
(record only because ``runs/signoff.csv`` had no row yet).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run-03 layout)
     - value
   * - setup slack, worst mode and corner
     - -0.271 ns (func, slow, 21 ends)
   * - hold slack
     - +0.012 ns
   * - register skew, clock latency
     - 413 ps, 2.40 ns
   * - port skew
     - 251 ps
   * - power (workload), static IR drop
     - 142.9 mW, 0.13% (VDD), 0.08% (VSS)
   * - router violations
     - 0
   * - utilization, core area
     - 60.2%, 7,220,811 um2
   * - logic cells, placed cells
     - 113,140, 155,311

Passed in that run: lock, design, size, bench, coverage, structure,
antenna, equiv, rtl, mutants, gatesim, grid, placement, crossings, macros,
parasitics, electrical, corners, power, lvs, exceptions, constrained,
clocks, sdc, ir, routing and goals.

Setup
-----

All 21 failing ends lie on the register file's read mux, from
``u_ahb.u_regs.cmd_addr`` to ``rsp_rdata``, worst -0.271 ns. On the worst
path a ``sg13g2_buf_1`` drives 250 fF of wire with a 1.58 ns slew (1.23 ns
of delay), and the NAND3 behind it takes another 1.23 ns. The flow had
timed the same path at +0.033 ns, because it extracts at nominal RC while
sign-off times the slow corner at the maximum, 1.12 times the capacitance.
The fix is a stage after routing (``flow/eco_timing.tcl``) that reads
sign-off's own parasitics, repairs setup, reroutes only the nets whose pins
changed and checks the routing again. On this layout it resized 76 cells,
rerouted 162 nets and took the worst slack from -0.271 to 0.000 ns, with no
router violations.

Well rules
----------

DRC found 6,299 NW.b1 markers (n-wells of different nets closer than
1.8 um), 563 NBL.d (n-well within 2.2 um of a buried n-layer) and 187 NBL.c
(buried n-layers of different nets closer than 3.2 um). All lie at the SRAM
edges (x = 29.88 and 815.24 um for the bank column, 2140.92 and 2926.28 um
for the schedule column): rows stopped two sites short of a macro, so cells
stood next to the SRAMs' wells, and pairs abutted back to back. Rows now stop
3.84 um short of a macro's sides and one row short of its ends, and pairs
stand 4 um apart.

Layout after the fixes
----------------------

The flow of commit 4e9bd5b, run from the floorplan on a separate checkout,
gave: 542 gcells over capacity after global route, 0 router violations,
setup +0.050 ns at the slow corner and hold +0.044 ns at the fast corner
with the flow's nominal extraction. Sign-off's parasitics of that layout
(from a slack-only run) then showed -0.250 ns; the timing repair stage
resized 19 cells, rerouted 40 nets and reached +0.052 ns, with no router
violations. A whole sign-off run of this repaired layout was started; its
result is not part of this record.

Own checks on the run-03 layout: the grid's current density passed
(``scripts/grid_em.py``: worst Metal1 segment at 23% of its DC limit, vias
at 2.4%); the clock report missed both plan targets (413 ps of skew against
150 ps, 2.70 ns of insertion against 1.6 ns).

Clean checkout
--------------

The landing test ran from a fresh clone with an empty HOME and an empty
build folder. Sign-off's lock, design, bench, coverage and mutant checks
passed. The floorplan check then failed on two rules that the new flow no
longer matched: it asked for SRAM pairs back to back, and it did not trace
chain 22, which ends through two inverters and a hold delay cell. With the
check corrected (commit 9cda986), the remaining steps passed
on the same build: floorplan and scan targets, the scan shift simulation
(48 chains, 25,098 flops, 549 shifts), the four-state simulation, the
utilization, the early sign-off, both equivalence checks, and the route
check (0 router violations, setup +0.050 ns slow, hold +0.044 ns fast).

Second whole sign-off, partial
------------------------------

A second whole run on the repaired layout (commit 4e9bd5b's flow with the
timing repair stage, on a separate checkout) had reached these results at
the time of this record: slack passed in every mode and corner (the only
slack item was the now stale pending row for setup, which was removed);
electrical failed on 11 RESET_B pins of sequencer delay-line flops that
have no reset, 2.742 ns of slew against 2.507 ns at the slow corner, on one
buffered constant-high net; lock, design, size, bench, coverage, structure,
placement, equiv, rtl, mutants, antenna, gatesim, crossings, grid, power,
parasitics and corners passed. Its DRC, LVS, IR and routing results were
not in when this record was written.
