Runs 26 to 28: power of release 1.1
===================================

Release 1.1 keeps the function, pins, outline, macro places and grid of
release 1.0 and takes the sign-off power of the sustained workload at the
typical corner under the new goal of 125.0 mW. Every figure below is
sign-off's ``power`` check (``signoff run --only power``, about 20 minutes)
broken down by ``scripts/power_table.py``, unless it says otherwise.

Baseline (run 26)
-----------------

Release 1.0 was rebuilt from commit a1575cd in an empty build folder and
only its power was signed off: 148.18 mW, the README's figure. The full
breakdown is ``excerpts/26_power_release10.rst``.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - clocked
     - mW
     - uW a flop
   * - register file ratio shadows
     - 1,152
     - every cycle
     - 7.93
     - 6.89
   * - receive ratio registers
     - 576
     - every cycle
     - 4.02
     - 6.98
   * - transmit ratio registers
     - 576
     - every cycle
     - 4.03
     - 7.00
   * - receive holding flops
     - 4,992
     - 192 gates, open at every strobe of the filling half
     - 7.60
     - 1.52
   * - crossbar lane select copies
     - 2,016
     - every cycle
     - 13.92
     - 6.90
   * - transmit frame buffer
     - 9,984
     - 416 gates
     - 1.45
     - 0.15
   * - other flops
     - 5,802
     - every cycle
     - 43.80
     - 7.55

Clock buffers fed from the root draw 39.51 mW (4,262 cells, 9.3 uW each),
buffers behind gates 3.92 mW and the 608 gates 2.19 mW. Repair's
``rebuffer`` cells draw 7.25 mW.

Clock gating (run 27)
---------------------

The ratio shadows, the control word and the page-ready bits now load
through a gate on their own decoded write, the receive and transmit ratio
registers through a gate per pin on their restart, and the holding flops
through a gate per pin, half and group of at most 7 slots. Register request,
response, handshake, sticky-status and SRAM-request flops stay on the free
clock, since they load on every transfer or from hardware.

The first netlist of release 1.1 (this RTL, before the crossbar select
gating and before the gates also opened in reset; it was not committed)
went through the 1.0 flow with the stock tree. Its power was 129.31 mW
(``excerpts/27_power_first_netlist.rst``):

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 (mW)
     - first netlist (mW)
   * - register file ratio shadows
     - 7.93
     - 0.18
   * - receive and transmit ratio registers
     - 8.05
     - 0.22
   * - receive holding flops
     - 7.60
     - 2.82
   * - clock gates (608, then 1,570)
     - 2.19
     - 4.46
   * - sequential, all
     - 82.75
     - 62.19
   * - clock network, all
     - 45.62
     - 46.20
   * - total
     - 148.18
     - 129.31

On the same layout the late-change stages gave 42 cells added and 21
removed for the first change, and 758 added (267 nets taken from the
read-out, 711 copied) for the second, against its limit of 1,596: the
synthesized read-out kept the shape that the second change reuses. Global
route left 420 gcells over capacity (1.0: 189), and the routed timing was
+0.109 ns setup at the slow corner and +0.095 ns hold at the fast one.

The crossbar select copies were gated next: a pair's copy of a lane's
select loads only when the lane is valid and its x2 code names the pair,
since the pair's pick is unused otherwise.

Clock tree attempts (run 28, at placement)
------------------------------------------

Each attempt was judged on the placed database of the final RTL, timed
with placement parasitics at the slow corner. Latencies are from the clock
pin.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - structure
     - result
   * - 1
     - e2970e2
     - trunk of sg13g2_buf_16 every 1.2 mm to the weighted centre, a top of
       fanout four over 75 taps (the 11 SRAM channels and groups of about
       400 registers split at the weighted median), the builder for each
       tap's leaves (``-clk_nets``) and for the trees behind gates
     - tap inputs 1.37 to 2.08 ns, registers 1.62 to 3.72 ns. With 27 taps
       of about 2,500 registers the tap inputs spread 1.22 to 2.10 ns. Each
       node drove four branches of about 1 mm (0.36 to 0.42 ns a stage),
       and a gate whose registers lie far apart could not be put above its
       own tap, so its registers came up to 1 ns late.
   * - 2
     - e2970e2 with the top kept as fixed cells and the builder run from the
       pin (27 taps)
     - the builder balanced through the fixed top and the gates
     - registers 2.91 to 3.45 ns; the tap means agreed within 0.05 ns except
       the SRAM channels, which were up to 0.4 ns late
   * - 3
     - 0a44c14
     - trunk to the weighted centre (three sg13g2_buf_16 stages over 2.1 mm
       on the double-width rule), the builder below it, each SRAM one
       buffer from the first net of its read registers' tree that leads
       them by 1.0 ns, gates moved to the centre of their registers
     - builder's latency 2.49 to 2.69 ns, skew 203 ps, 5,590 buffers; SRAM
       leads 1.0 to 1.43 ns

The leaves' slew aim of attempt 3 was chosen at global route, where the
congestion and the clock power estimate (vectorless, slow corner, same
database) differ:

.. list-table::
   :header-rows: 1

   * - leaf slew aim
     - buffers
     - builder's latency (ns)
     - builder's skew (ps)
     - clock power estimate (mW)
     - global-route overflow (gcells)
   * - 84 ps (the builder's own)
     - 5,991
     - 2.78 to 2.94
     - 158
     - 37.6
     - 235
   * - 0.15 ns
     - 5,590
     - 2.49 to 2.69
     - 203
     - 32.1
     - 288
   * - 0.25 ns
     - 6,235
     - 2.37 to 2.64
     - 267
     - 28.9
     - 1,127

At 0.25 ns the longer leaf nets filled the crossbar bands' vertical tracks
(664 of the 1,127 gcells lay there, against 205 on the stock tree), so
0.15 ns was kept.

Congestion and the raw reset
----------------------------

The first full layouts of attempt 3 left the crossbar bands short of
vertical tracks (705 and 1,190 gcells over capacity in two builds), and the
raw reset missed its one-period bound by 0.07 ns: its input budget counts
from the registers' mean clock arrival, which the deeper tree raised, and
repair had strung four to six ``sg13g2_buf_16`` (0.58 to 0.79 ns) from the
east pin to the synchroniser. Three builds from the same netlist, to the
routed layout at 4 threads, separated the causes:

.. list-table::
   :header-rows: 1

   * - build
     - leaf slew aim
     - band density
     - buffers
     - builder's latency (ns)
     - overflow (gcells)
     - raw reset slack (ns)
   * - X1
     - 0.15 ns
     - 0.45
     - 5,627
     - 2.27 to 2.50
     - 333
     - -0.066
   * - X2
     - 0.15 ns
     - 0.50
     - 6,663
     - 2.28 to 2.49
     - 1,289
     - not routed
   * - X3
     - 84 ps
     - 0.45
     - 8,091
     - 2.62 to 2.79
     - 393
     - -0.408

The select copies' gates and enables added cells to the bands, whose width
follows their cell area at a density of 0.5; at 0.45 the bands are about
11% wider and the overflow fell by three quarters. A single trunk stage of
2.1 mm (the least delay a millimetre in the sweep) gave the builder a
0.3 ns edge at its root, and it then built 8,237 buffers, so the trunk
keeps stages of 1.2 mm. The raw reset now runs on its own repeaters: the
placement stage takes out the buffers that global placement put on it and
places ``sg13g2_buf_16`` at the trunk's spacing and rule from the pin to
the centre of its three loads (0.48 ns where repair's chain took 0.58 to
0.79 ns).

That build (commit 7b4e82b) still missed the reset bound by 0.059 ns, with
the trunk's 0.48 ns, because its registers' mean clock arrival had risen to
2.83 ns. The bound (``set_max_delay -ignore_clock_latency``) ignored the
synchroniser's clock latency but counted the input budget from the mean
clock arrival, so every picosecond of tree latency came out of the period.
Since the reset is released at any time through the synchroniser, its
functional budget now counts from the clock pin (commit a94b6b9), and the
bound holds with 2.13 ns to spare. The same build showed two faults of the
SRAM clock taps: a tap had taken the root net up to a fanout of 9, and one
had loaded a ``sg13g2_buf_1`` of the builder's, which then clocked a schedule
SRAM and about 2,000 registers behind it up to 0.9 ns late (1,181 ps of skew).
A tap now keeps a spare load, and a weak driver of the tapped net becomes
``sg13g2_buf_8``. With placement's wires the lead is taken at 1.2 ns, which
routing brings to 0.83 to 1.27 ns.

A later try kept the SRAM taps off the trunk (the tap walk stopped at the
builder's root net). Four SRAMs then took the root net itself, the receive
port registers came out about 0.35 ns ahead of the mean clock arrival, and
``rx_data[95]`` missed its input budget by 0.097 ns. The layout of commit
a94b6b9, whose taps include the trunk, was kept; its clock figures are
below and in the closure note.

Release layout of the base (run 29, commit a94b6b9)
---------------------------------------------------

The flow's own final timing at sign-off's corners: setup +0.116 ns and hold
+0.090 ns (func), the SRAM read paths +1.084 ns (schedule) and +0.976 ns
(capture) where release 1.0 had +0.073 and +0.004 ns, the alignment
broadcast 2.047 ns (reserve 1.2 ns), the raw reset +2.131 ns. Global route
left 361 gcells over capacity; the detailed router left no violation.

Its clock report (slow corner): balanced-register skew 531.5 ps, insertion
3.262 ns (mean 3.012 ns), 5,594 clock buffers and inverters, 1,858 clock
gates, largest clock fanout 7, SRAM leads 0.83 to 1.93 ns (15 of 22 within
the intended 0.8 to 1.5 ns). The late-change stages on it: the first change
adds 44 cells, removes 19 and resizes 9; the second adds 688 (241 nets taken
from the read-out, 634 copied), resizes 3 and removes or moves none, with
1,899 nets rerouted and no router violation.

Sign-off (runs 30 to 32)
------------------------

The base had one whole run with ``--record`` (run 30, commit 2966f3e on the
layout of 8ece440; ``excerpts/30_signoff_base_record.txt``): SIGNOFF PASS,
29 checks, setup +0.111 ns, hold +0.100 ns, power 101.05 mW, static drop
0.167%, DRC and LVS clean, mutants 30 of 30 and control mutants 16 of 20.
The control survivors are the two schedule SRAM read-enable mutants of
release 1.0 and two new ones on clock gate enables (a select gate's X2
compare and a transmit ratio gate's reset term, each stuck at 1), which only
keep a gate open more often; they are listed as open items.

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0 (run 26)
     - first netlist (run 27)
     - release 1.1 base (run 30)
   * - sequential
     - 82.75
     - 62.19
     - 48.42
   * - clock network
     - 45.62
     - 46.20
     - 32.98
   * - combinational
     - 17.29
     - 18.39
     - 17.12
   * - SRAMs
     - 2.53
     - 2.53
     - 2.53
   * - total (mW)
     - 148.18
     - 129.31
     - 101.05

The full breakdown is ``excerpts/30_power_base.rst``: the crossbar select
copies fell from 13.92 to 0.5 mW and the clock buffers fed from the root
from 39.51 mW (4,262 cells) to 27.17 mW (1,711 cells).

``eco1`` and ``eco2`` had no whole runs in this round. Each had a run of the
checks that a late change moves, with ``--record`` (frozen figures,
equivalence, RTL, slack, electrical limits, power and goals): ``eco1`` run
31 ended SIGNOFF FAIL: 6 of the 7 checks passed; goals could not judge throughput and die area, whose checks were not in the run (power and frozen-figure goals passed) (setup +0.111 ns, hold +0.100 ns, power 101.09 mW,
cells added, removed, resized and moved 44, 19, 9, 3), and ``eco2`` run 32
ended SIGNOFF FAIL: 6 of the 7 checks passed; goals could not judge throughput and die area, whose checks were not in the run (power and frozen-figure goals passed) (setup +0.109 ns, hold +0.100 ns, power 101.21 mW,
cells 688, 0, 3, 0). Their bench, coverage, mutants, DRC, LVS, IR drop,
crossings and routing checks were not run on the 1.1 layouts. In
``signoff.csv`` their power, setup, hold and period rows are release 1.1's;
their other rows are still release 1.0's, so a whole run of ``eco1`` or
``eco2`` must record again before its record check can pass
(``excerpts/31_signoff_eco1_partial.txt``,
``excerpts/32_signoff_eco2_partial.txt``). Their whole runs followed as runs 33 and 35
(``09_release.rst``).

Own checks
----------

On the base (run 29's layout): floorplan, route (legal macros, connected
supplies, routed nets, no router violation or unlisted negative slack), scan
shift (48 chains, 25,100 flops), four-state, utilization, spare leaf loads
and the equivalence of the routed netlist with the RTL passed; the clock
report failed on its listed rows (skew, insertion, seven SRAM leads). On
``eco1`` and ``eco2``: scan shift, four-state, floorplan and the equivalence
of each routed netlist with its patched RTL passed; the spare-load check
failed, because the first change's two flops filled an alignment-loop leaf
to 8 loads (legal, but no spare is left there); the clock report gave
531.7 ps and 3.262 ns (``eco1``) and 528.5 ps and 3.262 ns (``eco2``). The
hand-off views of all three revisions were built and checked, and their LEF
pins equal release 1.0's (``scripts/compare_pins.py``; antenna figures
differ on 690 pins). CI was not run by hand on these commits.
