Power of the first 1.1 netlist on the stock tree
================================================

Workload power from sign-off (129.3 mW on the run test=workload, mode func, corner typ_1p20V_25C), read from ``build/signoff-power/power`` with the clock connections of ``build/flow/final/piddock_tdm.v``.

.. list-table:: Power by kind
   :header-rows: 1

   * - kind
     - instances
     - mW
     - sign-off mW
     - share %
   * - sequential
     - 25098
     - 62.19
     - 62.19
     - 48.1
   * - clock network
     - 7936
     - 46.20
     - 46.20
     - 35.7
   * - combinational
     - 866767
     - 18.39
     - 18.39
     - 14.2
   * - macros
     - 22
     - 2.53
     - 2.53
     - 2.0
   * - **total**
     - 899823
     - **129.31**
     - 129.31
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
     - 6366
     - 0
     - 0.00
     - 41.74
     - 0.00
     - 0.00
     - 41.74
   * - ``u_crossbar``
     - 2400
     - 2400
     - 16.61
     - 0.00
     - 0.00
     - 0.00
     - 16.61
   * - ``u_rx``
     - 7203
     - 6339
     - 9.67
     - 2.74
     - 0.00
     - 0.00
     - 12.41
   * - ``u_sequencer``
     - 1522
     - 1522
     - 10.46
     - 0.00
     - 0.00
     - 0.00
     - 10.46
   * - ``u_tx``
     - 11955
     - 11443
     - 8.00
     - 1.26
     - 0.00
     - 0.00
     - 9.26
   * - top level ``rebuffer*``
     - 22687
     - 0
     - 0.00
     - 0.00
     - 7.20
     - 0.00
     - 7.20
   * - ``g_capture[*].u_capture_bank``
     - 2925
     - 888
     - 5.88
     - 0.00
     - 0.00
     - 0.87
     - 6.75
   * - top level ``_*_``
     - 76088
     - 0
     - 0.00
     - 0.00
     - 6.12
     - 0.00
     - 6.12
   * - ``g_schedule[*].u_sched_mem``
     - 1826
     - 640
     - 4.39
     - 0.00
     - 0.00
     - 1.66
     - 6.05
   * - ``u_cable``
     - 386
     - 386
     - 5.33
     - 0.00
     - 0.00
     - 0.00
     - 5.33
   * - top level ``input*``
     - 395
     - 0
     - 0.00
     - 0.00
     - 2.61
     - 0.00
     - 2.61
   * - ``u_ahb.u_regs``
     - 1456
     - 1262
     - 0.83
     - 0.46
     - 0.00
     - 0.00
     - 1.29
   * - top level ``fanout*``
     - 6539
     - 0
     - 0.00
     - 0.00
     - 1.04
     - 0.00
     - 1.04
   * - top level ``hold*``
     - 2872
     - 0
     - 0.00
     - 0.00
     - 0.66
     - 0.00
     - 0.66
   * - ``u_commit``
     - 105
     - 105
     - 0.64
     - 0.00
     - 0.00
     - 0.00
     - 0.64
   * - top level ``remap*``
     - 9049
     - 0
     - 0.00
     - 0.00
     - 0.41
     - 0.00
     - 0.41
   * - top level ``output*``
     - 371
     - 0
     - 0.00
     - 0.00
     - 0.22
     - 0.00
     - 0.22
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
     - 771
     - 0
     - 0.00
     - 0.00
     - 0.12
     - 0.00
     - 0.12
   * - ``u_reset_sync``
     - 2
     - 2
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - ``u_ahb.u_fab_alive_sync``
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
   * - ``u_ahb.u_core_alive_sync``
     - 2
     - 2
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``max_cap*``
     - 76
     - 0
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
   * - top level ``wire*``
     - 1
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``constant_tie_*``
     - 4494
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``ANTENNA_*``
     - 11
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``FILLER_*_*``
     - 740212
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
     - 0.11
     - 0.19
   * - transmit ratio registers
     - ``u_tx.g_pin[*].ratio[*]``
     - 576
     - 576
     - 0
     - 96
     - 0.11
     - 0.20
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
     - 0
     - 2016
     - 0
     - 13.92
     - 6.91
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
     - 43.59
     - 7.51
   * - **all flops**
     -
     - 25098
     - 17287
     - 7811
     -
     - 62.19
     - 2.48

.. list-table:: Clock network
   :header-rows: 1

   * - part
     - cells
     - mW
     - uW per cell
   * - clock gates
     - 1570
     - 4.46
     - 2.84
   * - clock buffers below a gate
     - 3869
     - 0.91
     - 0.24
   * - clock buffers from the root
     - 2497
     - 40.83
     - 16.35
   * - **clock network**
     - 7936
     - 46.20
     - 5.82
