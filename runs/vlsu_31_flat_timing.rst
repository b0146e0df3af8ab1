===========================
Flat timing of run 31
===========================

``make flat-timing FLAT_STAGE=final`` (``checks/flat_timing.tcl``) times the
top of run vlsu_31 (95b87c4) with the eight copies of the partition of run
vlsu_bank_14 flat, each level with its own extracted parasitics, in four
sessions: ``func`` and ``shift`` at the slow and the fast corner. Port budgets
count from the mean clock arrival at all the unit's registers.

Worst paths
===========

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - ``func``, SS
     - +8.2 ps, ``scan_in[13]`` to ``u_bank6/u_rob.u_west_slice`` (across a
       partition boundary)
     - +26.8 ps, ``u_sequencer.queue_base[0][2]`` to
       ``u_sequencer.queue_base[0][10]`` (across a boundary +139.5 ps)
   * - ``func``, FF
     - +108.9 ps, ``rf_op_store`` to ``rf_op_ready``
     - +10.1 ps, the same path as at SS (across a boundary +53.7 ps)
   * - ``shift``, SS
     - +298.0 ps, ``u_register_block.cross_address[4]`` to
       ``u_sensor_interface.trim[0]``
     - +26.8 ps, as in ``func``
   * - ``shift``, FF
     - +644.2 ps, ``u_register_block.cross_address[7]`` to
       ``u_sensor_interface.trim[0]``
     - +10.1 ps, as in ``func``

Clock insertion from ``clk``
============================

The sensor's 110 ps of internal insertion counts in its figure.

.. list-table::
   :header-rows: 1

   * - sink group
     - sinks
     - SS: insertion, mean, skew
     - FF: insertion, mean, skew
   * - partition flops
     - 21,728
     - 376.0 to 399.9 ps, 389.5 ps, 24.0 ps
     - 235.8 to 254.9 ps, 246.2 ps, 19.1 ps
   * - SRAM clock pins
     - 40
     - 399.0 to 425.4 ps, 413.5 ps, 26.4 ps
     - 253.6 to 269.3 ps, 261.9 ps, 15.7 ps
   * - top flops
     - 9,238
     - 371.1 to 404.7 ps, 387.4 ps, 33.7 ps
     - 231.1 to 263.3 ps, 247.6 ps, 32.1 ps
   * - sensor, internal clock
     - 1
     - 391.3 ps
     - 239.0 ps
   * - all
     - 31,007
     - 371.1 to 425.4 ps, skew 54.4 ps
     - 231.1 to 269.3 ps, skew 38.2 ps

The limits are 595 ps of insertion and 100 ps of skew. Report lines::

   flat: func slow setup worst 8.2 ps, across partition boundaries 8.2 ps
   flat: func slow hold worst 26.8 ps, across partition boundaries 139.5 ps
   flat: clk insertion 425.4 ps at u_bank0/u_control.g_sram[0].u_sram.u_macro/clk, earliest 371.1 ps at u_load_crossbar.top_data[354]$_DFF_P_/CLK, skew 54.4 ps, 31007 sinks
   flat: PASS func slow
   flat: PASS func fast
   flat: PASS shift slow
   flat: PASS shift fast
