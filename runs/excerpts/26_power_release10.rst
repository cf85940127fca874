Power of release 1.0
====================

Workload power from sign-off (148.2 mW on the run test=workload, mode func, corner typ_1p20V_25C), read from ``build/signoff-power/power`` with the clock connections of ``build/flow/final/piddock_tdm.v``.

.. list-table:: Power by kind
   :header-rows: 1

   * - kind
     - instances
     - mW
     - sign-off mW
     - share %
   * - sequential
     - 25098
     - 82.75
     - 82.75
     - 55.8
   * - clock network
     - 8414
     - 45.62
     - 45.62
     - 30.8
   * - combinational
     - 882848
     - 17.29
     - 17.29
     - 11.7
   * - macros
     - 22
     - 2.53
     - 2.53
     - 1.7
   * - **total**
     - 916382
     - **148.18**
     - 148.18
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
     - 7806
     - 0
     - 0.00
     - 43.44
     - 0.00
     - 0.00
     - 43.44
   * - ``u_rx``
     - 6531
     - 6339
     - 18.37
     - 1.18
     - 0.00
     - 0.00
     - 19.55
   * - ``u_crossbar``
     - 2400
     - 2400
     - 16.60
     - 0.00
     - 0.00
     - 0.00
     - 16.60
   * - ``u_tx``
     - 11859
     - 11443
     - 11.90
     - 1.00
     - 0.00
     - 0.00
     - 12.90
   * - ``u_sequencer``
     - 1522
     - 1522
     - 10.49
     - 0.00
     - 0.00
     - 0.00
     - 10.49
   * - ``u_ahb.u_regs``
     - 1262
     - 1262
     - 8.63
     - 0.00
     - 0.00
     - 0.00
     - 8.63
   * - top level ``rebuffer*``
     - 22323
     - 0
     - 0.00
     - 0.00
     - 7.25
     - 0.00
     - 7.25
   * - ``g_capture[*].u_capture_bank``
     - 2925
     - 888
     - 5.93
     - 0.00
     - 0.00
     - 0.87
     - 6.80
   * - ``g_schedule[*].u_sched_mem``
     - 1826
     - 640
     - 4.44
     - 0.00
     - 0.00
     - 1.66
     - 6.11
   * - top level ``_*_``
     - 74786
     - 0
     - 0.00
     - 0.00
     - 5.90
     - 0.00
     - 5.90
   * - ``u_cable``
     - 386
     - 386
     - 5.35
     - 0.00
     - 0.00
     - 0.00
     - 5.35
   * - top level ``input*``
     - 386
     - 0
     - 0.00
     - 0.00
     - 2.61
     - 0.00
     - 2.61
   * - ``u_commit``
     - 105
     - 105
     - 0.65
     - 0.00
     - 0.00
     - 0.00
     - 0.65
   * - top level ``hold*``
     - 1933
     - 0
     - 0.00
     - 0.00
     - 0.52
     - 0.00
     - 0.52
   * - top level ``remap*``
     - 12218
     - 0
     - 0.00
     - 0.00
     - 0.42
     - 0.00
     - 0.42
   * - top level ``fanout*``
     - 1355
     - 0
     - 0.00
     - 0.00
     - 0.27
     - 0.00
     - 0.27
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
     - 707
     - 0
     - 0.00
     - 0.00
     - 0.10
     - 0.00
     - 0.10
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
     - 56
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
   * - top level ``constant_tie_*``
     - 4475
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``FILLER_*_*``
     - 761002
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level ``ANTENNA_*``
     - 35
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
     - 0
     - 1152
     - 0
     - 7.93
     - 6.89
   * - receive ratio registers
     - ``u_rx.g_pin[*].ratio[*]``
     - 576
     - 0
     - 576
     - 0
     - 4.02
     - 6.98
   * - transmit ratio registers
     - ``u_tx.g_pin[*].ratio[*]``
     - 576
     - 0
     - 576
     - 0
     - 4.03
     - 7.00
   * - receive holding flops
     - ``u_rx.g_pin[*].g_half[*].*slot_bit[*]``
     - 4992
     - 4992
     - 0
     - 192
     - 7.60
     - 1.52
   * - crossbar lane select copies
     - ``u_crossbar.g_pair[*].select_q[*]``, ``u_crossbar.g_pair[*].g_lane[*].select_q[*]``
     - 2016
     - 0
     - 2016
     - 0
     - 13.92
     - 6.90
   * - transmit frame buffer
     - ``u_tx.g_half[*].*group_bit[*]``, ``u_tx.g_half[*].*group_valid[*]``
     - 9984
     - 9984
     - 0
     - 416
     - 1.45
     - 0.15
   * - other flops
     - all other registers
     - 5802
     - 0
     - 5802
     - 0
     - 43.80
     - 7.55
   * - **all flops**
     -
     - 25098
     - 14976
     - 10122
     -
     - 82.75
     - 3.30

.. list-table:: Clock network
   :header-rows: 1

   * - part
     - cells
     - mW
     - uW per cell
   * - clock gates
     - 608
     - 2.19
     - 3.60
   * - clock buffers below a gate
     - 3544
     - 3.92
     - 1.11
   * - clock buffers from the root
     - 4262
     - 39.51
     - 9.27
   * - **clock network**
     - 8414
     - 45.62
     - 5.42
