=====================================
Flat timing of release 1.0 (run 25)
=====================================

``make flat-timing FLAT_STAGE=final`` (``checks/flat_timing.tcl``) times the
top of run vlsu_25 with the eight copies of the partition of run
vlsu_bank_13 flat, each level with its own extracted parasitics, in four
sessions: ``func`` and ``shift`` at the slow and the fast corner. The figures
below are those of the release run of ``make signoff`` at 95a7ec5, which
equal those of run 25. Port budgets count from the mean clock arrival at all
the unit's registers.

Worst paths
===========

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - ``func``, SS
     - +2.1 ps, ``rf_st_data[223]`` to ``u_store_intake.row_data[223]``
       (across a partition boundary +5.8 ps)
     - +24.5 ps, ``u_sequencer.queue_read[1]`` to
       ``u_sequencer.queue_base[0][2]`` (across a boundary +139.7 ps)
   * - ``func``, FF
     - +114.5 ps, ``rf_op_store`` to ``rf_op_ready``
     - +10.0 ps, ``u_sequencer.queue_stride[5][12]`` to
       ``u_sequencer.queue_base[1][2]`` (across a boundary +51.8 ps)
   * - ``shift``, SS
     - +206.4 ps, ``u_register_block.cross_address[8]`` to
       ``u_sensor_interface.trim[1]``
     - +24.5 ps, as in ``func``
   * - ``shift``, FF
     - +617.4 ps, the same path
     - +10.0 ps, as in ``func``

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
     - 342.5 to 362.0 ps, 353.8 ps, 19.5 ps
     - 222.9 to 239.4 ps, 231.6 ps, 16.5 ps
   * - SRAM clock pins
     - 40
     - 365.6 to 387.5 ps, 377.8 ps, 22.0 ps
     - 240.7 to 253.7 ps, 247.3 ps, 13.1 ps
   * - top flops
     - 9,229
     - 331.5 to 363.6 ps, 344.7 ps, 32.1 ps
     - 210.6 to 247.7 ps, 224.0 ps, 37.1 ps
   * - sensor, internal clock
     - 1
     - 369.7 ps
     - 237.8 ps
   * - all
     - 30,998
     - 331.5 to 387.5 ps, skew 56.0 ps
     - 210.6 to 253.7 ps, skew 43.1 ps

The limits are 595 ps of insertion and 100 ps of skew. Report lines::

   flat: func slow setup worst 2.1 ps, across partition boundaries 5.8 ps
   flat: func slow hold worst 24.5 ps, across partition boundaries 139.7 ps
   flat: clk insertion 387.5 ps at u_bank5/u_control.g_sram[0].u_sram.u_macro/clk, earliest 331.5 ps at u_store_intake.row_data[285]$_DFF_P_/CLK, skew 56.0 ps, 30998 sinks
   flat: PASS func slow
   flat: PASS func fast
   flat: PASS shift slow
   flat: PASS shift fast
