Runs 65 on: a core reset with a faulty entry at the schedule's reset address
============================================================================

A mutant that removes the reset of the sequencer's schedule read enable
(``rtl/tdm_sequencer.v``, ``sched_read <= 1'b0`` in the reset branch) passed
every bench run. It does change what the ports show: when the core reset
comes in mid-traffic, the read enable keeps its 1 through the reset, the
schedule SRAMs go on reading the row at the sequencer's reset address
(``sched_addr`` = 0, page 0's first entry), and when the reset ends the
read enable's old 1 passes into the entry's valid stages for one entry. That
entry's bank fields then act as if the sequencer ran: reads whose distance
is out of range set DISTANCE_RANGE, a read of the entry's own commit bank
sets READ_CONFLICT, and its commit writes a capture bank. The interface
specification (section Resets) says that a core reset stops the sequencer
and clears STICKY; nothing sets a STICKY bit until a run starts again. The
bench's core reset runs all used a straight schedule on page 0, whose first
entry is legal, so the stray entry set no bit, and the capture and
schedule contents it touched are undefined after a core reset anyway.

Commit 2309f72 adds a last part to ``test=core_reset``: page 0's first
entry reads one bank at distance 0 (written over AHB-Lite after the earlier
resets), the sequencer runs page 1, a legal straight schedule, STICKY reads
clear, the core is reset in mid-traffic, and STICKY is read again once the
reset has ended and the core is out of it, and must still be clear. The RTL
is unchanged.

.. list-table::
   :header-rows: 1

   * - RTL, simulator
     - ``test=core_reset``
   * - ``rtl/``, Verilator
     - BENCH PASS, 35.9 s
   * - ``rtl/``, the project simulator (``make bench-sim``'s command)
     - BENCH PASS, 35.7 s
   * - ``rtl/`` without ``sched_read``'s reset, Verilator
     - BENCH FAIL: ``STICKY read 0x00000002, expected at least 0x00 and at
       most 0x00`` at cycle 73152
   * - ``rtl/`` without ``sched_read``'s reset, the project simulator
     - BENCH FAIL, the same read at the same cycle
   * - ``eco1``'s and ``eco2``'s patched sources, the project simulator
     - BENCH PASS, 27.0 s and 31.5 s

The mutated copy was a copy of ``rtl/`` outside the project with that one
line replaced by an empty statement, run through ``scripts/run_bench.sh``
with ``RTL_DIR``; it is not committed. The late changes' bench patches
apply to the new bench with line offsets only.

Run 65: the layouts built again on a new machine
------------------------------------------------

``make gds power-sources mend-limits`` at 06b717d, then each late change
(``make build/ecoN/flow/final/piddock_tdm.gds N=N``, ``make ecoN-limits``,
``make eco-frozen``) with 2309f72 checked out, whose change touches only the
bench. The change stages kept the same placement rounds as run 61 (8, 0 and
4), with the same figures (247, 324 and 558 gcells over capacity; 530.9,
531.1 and 527.4 ps of skew; 2.005, 1.332 and 1.334 ns of reserve), and the
final DEFs equal run 61's (MD5 cfdd5768, cea195fa and 440dd44c). The
generated frozen lists came out unchanged.

Run 66: base, whole, with ``--record``
--------------------------------------

``signoff run signoff/piddock_tdm.toml --record -j 6`` at 2309f72, on run
65's base layout, with the late changes' layout stages running beside it
for its first 30 minutes: SIGNOFF PASS, 29 checks, in 124 minutes (run 62:
68 minutes); memory was not sampled, and its largest process held 15.0 GiB
(``excerpts/66_signoff_base_record.txt``). The run wrote the
same figures to ``signoff.csv`` as run 62 (setup +0.111 ns, hold +0.100 ns,
101.14 mW), and the file is unchanged; static IR drop is 0.170%. The
mutant check caught 29 of 30 and 17 of 20: the control survivors are those
of run 62, and the one other survivor is the mutant that removes
``u_sequencer.entry_s3``'s reset, which earlier runs proved equivalent and
which survives where that proof does not finish in time (README, section
Open items). The routing check ended last, at 7,440 s.

Run 67: ``eco2``, whole, with ``--record``
------------------------------------------

``signoff run signoff/piddock_tdm_eco2.toml --record -j 6`` at 2309f72, on
run 65's ``eco2`` layout: SIGNOFF PASS, 30 checks, in 132 minutes (run 64:
76 minutes); memory was not sampled, and its largest process held 19.2 GiB
(``excerpts/67_signoff_eco2_record.txt``). The run wrote the same figures to
``signoff.csv`` as run 64 (setup +0.110 ns, hold +0.102 ns, 101.29 mW, 685
cells added), and the file is unchanged; static IR drop is 0.170%. The
mutant check caught 29 of 30 and 17 of 20, with the survivors of run 66:
``u_sequencer.entry_s3``'s reset, whose proof did not finish in time, and
the three control survivors of run 64.

``eco1`` had no whole run with this bench: its whole run is still run 63,
made with the bench before 2309f72, and a third run did not fit in the
session. Its ``test=core_reset`` with the new part passes in the project
simulator on its patched sources (table above).
