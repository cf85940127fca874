Power of release 1.1, base revision (run 30)
============================================

Workload power from sign-off (101.1 mW on the run test=workload, mode func, corner typ_1p20V_25C), read from ``build/signoff-full/power`` with the clock connections of ``build/flow/final/piddock_tdm.v``.

.. list-table:: Power by kind
   :header-rows: 1

   * - kind
     - instances
     - mW
     - sign-off mW
     - share %
   * - sequential
     - 25098
     - 48.42
     - 48.42
     - 47.9
   * - clock network
     - 7470
     - 32.98
     - 32.98
     - 32.6
   * - combinational
     - 876174
     - 17.12
     - 17.12
     - 16.9
   * - macros
     - 22
     - 2.53
     - 2.53
     - 2.5
   * - **total**
     - 908764
     - **101.05**
     - 101.05
     - 100.0

.. list-table:: Power by unit
   :header-rows: 1

   * - unit
     - instances
     - flops
     - sequential mW
     - clock mW
     - combinational mW
     - macro mW
     - total mW
   * - clock tree
     - 5612
     - 0
     - 0.00
     - 27.86
     - 0.00
     - 0.00
     - 27.86
   * - ``u_rx``
     - 7203
     - 6339
     - 9.57
     - 2.70
     - 0.00
     - 0.00
     - 12.27
   * - ``u_sequencer``
     - 1522
     - 1522
     - 10.39
     - 0.00
     - 0.00
     - 0.00
     - 10.39
   * - ``u_tx``
     - 11955
     - 11443
     - 7.97
     - 1.25
     - 0.00
     - 0.00
     - 9.22
   * - ``g_capture[*].u_capture_bank``
     - 2925
     - 888
     - 5.88
     - 0.00
     - 0.00
     - 0.87
     - 6.75
   * - top level ``rebuffer*``
     - 23472
     - 0
     - 0.00
     - 0.00
     - 6.64
     - 0.00
     - 6.64
   * - ``g_schedule[*].u_sched_mem``
     - 1826
     - 640
     - 4.40
     - 0.00
     - 0.00
     - 1.66
     - 6.07
   * - top level ``_*_``
     - 77855
     - 0
     - 0.00
     - 0.00
     - 6.02
     - 0.00
     - 6.02
   * - ``u_cable``
     - 386
     - 386
     - 5.21
     - 0.00
     - 0.00
     - 0.00
     - 5.21
   * - ``u_crossbar``
     - 2688
     - 2400
     - 3.16
     - 0.71
     - 0.00
     - 0.00
     - 3.86
   * - top level ``input*``
     - 392
     - 0
     - 0.00
     - 0.00
     - 1.97
     - 0.00
     - 1.97
   * - ``u_ahb.u_regs``
     - 1456
     - 1262
     - 0.83
     - 0.46
     - 0.00
     - 0.00
     - 1.29
   * - top level ``fanout*``
     - 6229
     - 0
     - 0.00
     - 0.00
     - 0.93
     - 0.00
     - 0.93
   * - ``u_commit``
     - 105
     - 105
     - 0.65
     - 0.00
     - 0.00
     - 0.00
     - 0.65
   * - top level ``hold*``
     - 2769
     - 0
     - 0.00
     - 0.00
     - 0.60
     - 0.00
     - 0.60
   * - top level ``output*``
     - 371
     - 0
     - 0.00
     - 0.00
     - 0.48
     - 0.00
     - 0.48
   * - top level ``remap*``
     - 7742
     - 0
     - 0.00
     - 0.00
     - 0.38
     - 0.00
     - 0.38
   * - ``u_ahb.u_slave``
     - 86
     - 86
     - 0.18
     - 0.00
     - 0.00
     - 0.00
     - 0.18
   * - ``u_align``
     - 17
     - 17
     - 0.15
     - 0.00
     - 0.00
     - 0.00
     - 0.15
   * - top level ``load_slew*``
     - 756
     - 0
     - 0.00
     - 0.00
     - 0.09
     - 0.00
     - 0.09
   * - ``u_ahb.u_fab_alive_sync``
     - 2
     - 2
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - ``u_reset_sync``
     - 2
     - 2
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - top level ``max_cap*``
     - 99
     - 0
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.01
   * - ``u_ahb.u_req_sync``
     - 2
     - 2
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - ``u_ahb.u_core_alive_sync``
     - 2
     - 2
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - ``u_ahb.u_ack_sync``
     - 2
     - 2
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``constant_tie_*``
     - 4504
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``reset_trunk_*``
     - 3
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``FILLER_*_*``
     - 748649
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``ANTENNA_*``
     - 132
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00

.. list-table:: Flop groups
   :header-rows: 1

   * - group
     - names
     - flops
     - through a gate
     - from the tree
     - gates
     - mW
     - uW per flop
   * - register file ratio shadows
     - ``u_ahb.u_regs.g_ratio[*].rx_ratio[*]``, ``u_ahb.u_regs.g_ratio[*].tx_ratio[*]``
     - 1152
     - 1152
     - 0
     - 192
     - 0.18
     - 0.16
   * - receive ratio registers
     - ``u_rx.g_pin[*].ratio[*]``
     - 576
     - 576
     - 0
     - 96
     - 0.10
     - 0.18
   * - transmit ratio registers
     - ``u_tx.g_pin[*].ratio[*]``
     - 576
     - 576
     - 0
     - 96
     - 0.12
     - 0.21
   * - receive holding flops
     - ``u_rx.g_pin[*].g_half[*].*slot_bit[*]``
     - 4992
     - 4992
     - 0
     - 768
     - 2.79
     - 0.56
   * - crossbar lane select copies
     - ``u_crossbar.g_pair[*].select_q[*]``, ``u_crossbar.g_pair[*].g_lane[*].select_q[*]``
     - 2016
     - 2016
     - 0
     - 288
     - 0.51
     - 0.25
   * - transmit frame buffer
     - ``u_tx.g_half[*].*group_bit[*]``, ``u_tx.g_half[*].*group_valid[*]``
     - 9984
     - 9984
     - 0
     - 416
     - 1.46
     - 0.15
   * - other flops
     - all other registers
     - 5802
     - 7
     - 5795
     - 2
     - 43.27
     - 7.46
   * - **all flops**
     -
     - 25098
     - 19303
     - 5795
     -
     - 48.42
     - 1.93

.. list-table:: Clock network
   :header-rows: 1

   * - part
     - cells
     - mW
     - uW per cell
   * - clock gates
     - 1858
     - 5.12
     - 2.75
   * - clock buffers below a gate
     - 3901
     - 0.69
     - 0.18
   * - clock buffers from the root
     - 1711
     - 27.17
     - 15.88
   * - **clock network**
     - 7470
     - 32.98
     - 4.41
