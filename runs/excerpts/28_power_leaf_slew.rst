Power of release 1.1 with a leaf slew aim of 0.15 ns
=====================================================

Workload power from sign-off (103.3 mW on the run test=workload, mode func, corner typ_1p20V_25C), read from ``build/signoff-power/power`` with the clock connections of ``build/flow/final/piddock_tdm.v``.

.. list-table:: Power by kind
   :header-rows: 1

   * - kind
     - instances
     - mW
     - sign-off mW
     - share %
   * - sequential
     - 25098
     - 48.64
     - 48.64
     - 47.1
   * - clock network
     - 7566
     - 35.08
     - 35.08
     - 34.0
   * - combinational
     - 879665
     - 17.07
     - 17.07
     - 16.5
   * - macros
     - 22
     - 2.53
     - 2.53
     - 2.4
   * - **total**
     - 912351
     - **103.31**
     - 103.31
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
     - 5708
     - 0
     - 0.00
     - 29.94
     - 0.00
     - 0.00
     - 29.94
   * - ``u_rx``
     - 7203
     - 6339
     - 9.62
     - 2.71
     - 0.00
     - 0.00
     - 12.32
   * - ``u_sequencer``
     - 1522
     - 1522
     - 10.40
     - 0.00
     - 0.00
     - 0.00
     - 10.40
   * - ``u_tx``
     - 11955
     - 11443
     - 7.98
     - 1.26
     - 0.00
     - 0.00
     - 9.24
   * - top level ``rebuffer*``
     - 22549
     - 0
     - 0.00
     - 0.00
     - 7.08
     - 0.00
     - 7.08
   * - ``g_capture[*].u_capture_bank``
     - 2925
     - 888
     - 5.89
     - 0.00
     - 0.00
     - 0.87
     - 6.75
   * - ``g_schedule[*].u_sched_mem``
     - 1826
     - 640
     - 4.40
     - 0.00
     - 0.00
     - 1.66
     - 6.06
   * - top level ``_*_``
     - 70751
     - 0
     - 0.00
     - 0.00
     - 5.60
     - 0.00
     - 5.60
   * - ``u_cable``
     - 386
     - 386
     - 5.33
     - 0.00
     - 0.00
     - 0.00
     - 5.33
   * - ``u_crossbar``
     - 2688
     - 2400
     - 3.16
     - 0.71
     - 0.00
     - 0.00
     - 3.87
   * - top level ``input*``
     - 391
     - 0
     - 0.00
     - 0.00
     - 2.30
     - 0.00
     - 2.30
   * - ``u_ahb.u_regs``
     - 1456
     - 1262
     - 0.83
     - 0.46
     - 0.00
     - 0.00
     - 1.29
   * - top level ``remap*``
     - 16009
     - 0
     - 0.00
     - 0.00
     - 0.73
     - 0.00
     - 0.73
   * - ``u_commit``
     - 105
     - 105
     - 0.65
     - 0.00
     - 0.00
     - 0.00
     - 0.65
   * - top level ``hold*``
     - 4229
     - 0
     - 0.00
     - 0.00
     - 0.55
     - 0.00
     - 0.55
   * - top level ``output*``
     - 371
     - 0
     - 0.00
     - 0.00
     - 0.48
     - 0.00
     - 0.48
   * - top level ``fanout*``
     - 1227
     - 0
     - 0.00
     - 0.00
     - 0.24
     - 0.00
     - 0.24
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
     - 0.16
     - 0.00
     - 0.00
     - 0.00
     - 0.16
   * - top level ``load_slew*``
     - 666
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
   * - ``u_ahb.u_req_sync``
     - 2
     - 2
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - top level ``max_cap*``
     - 82
     - 0
     - 0.00
     - 0.00
     - 0.01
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
     - 4502
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``FILLER_*_*``
     - 755613
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``ANTENNA_*``
     - 74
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
     - 0.11
     - 0.19
   * - receive holding flops
     - ``u_rx.g_pin[*].g_half[*].*slot_bit[*]``
     - 4992
     - 4992
     - 0
     - 768
     - 2.82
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
     - 1.50
     - 0.15
   * - other flops
     - all other registers
     - 5802
     - 7
     - 5795
     - 2
     - 43.41
     - 7.48
   * - **all flops**
     -
     - 25098
     - 19303
     - 5795
     -
     - 48.64
     - 1.94

.. list-table:: Clock network
   :header-rows: 1

   * - part
     - cells
     - mW
     - uW per cell
   * - clock gates
     - 1858
     - 5.14
     - 2.76
   * - clock buffers below a gate
     - 3985
     - 0.71
     - 0.18
   * - clock buffers from the root
     - 1723
     - 29.23
     - 16.97
   * - **clock network**
     - 7566
     - 35.08
     - 4.64
