=========================================
Top, run 32: the sensor's supply straps
=========================================

The GDS of run vlsu_31's layout, rebuilt from f6fa8b9, breaks three of the
kit's rules over the sensor: M7.W.2 (M7 at most 640 nm wide, at (136.890,
155.224) um and two more places 5.4 um apart), V6.S.1-2-3 (V6 cuts 45 nm
apart, first at (134.639, 161.706) um) and V7.M7.EN.1 (V7 enclosed by 11 nm
of M7 on two opposite sides, at (152.339, 147.652) um). The sign-off's DRC
check had passed: on a die of 928 windows of 10 um it reads 186, the draw
of seed 0 reads none over the sensor's body (none of its markers lies
there, in run vlsu_32 either), and the draw of seed 1 covers the first place.

Cause
=====

The power stage gave the sensor a macro grid with only a connection from its
M6 pins to the M9 straps above. The grid generator drew each crossing as one
stack, with M7 and M8 pieces as wide as the 1.6 um M9 strap (1.55 um of M7),
V6 arrays at its default gap of 34 nm, and, where an M9 strap overlaps the
sensor's edge, part stacks 98 and 502 nm wide whose V7 cuts have no M7 beyond
them. The core's M6 pair across the sensor took the same stacks. Streamed
from the power stage's DEF, the grid alone holds 13,762 pairs of V6 cuts
34 nm apart, all over the sensor (``checks/cut_spacing.py``).

A trial and the fix
===================

A first trial drew the sensor's grid in the power stage as M7 pairs under
the M8 mesh. The placer reads the grid for its routing estimate, so it drew
a new placement (every cell's line of the placed DEF differed), and the ECO
stage ended 29.3 ps short at SS: ``rf_op_store`` to ``rf_op_ready`` -29.3 ps,
``dma_return_ready`` to the DMA port's return count -28.3 ps behind two hold
buffers, and the sequencer's engines -21.8 ps on a path that crosses the die.
It was not kept.

The fix keeps the stacks through placement and routing, which are drawn with
them, and replaces them on the routed layout in a stage after the ECO stage
(``flow/vlsu/sensor_supply.tcl``). The stage removes the 79 stack shapes
inside the sensor's grid halo, and the grid generator then draws M7 pairs of
the mesh's width (0.544 um) every 5.4 um, in line with the channels' pairs,
and M8 pairs in line with the mesh's, with the cut pitches of the rest of
the grid. 119 nets had M7 within 0.1 um of the new straps: the 117 signal
nets among them are routed again, and detailed routing ends with no marker.

A first version of the stage also routed the two clock nets among them anew.
``clknet_7_14__f_clk`` then took a longer way, its leaf buffers' input slew
rose, and their sinks came 14 ps later at FF, so hold on the scan path from
``u_load_crossbar.select[18]`` to ``select[21]`` read -2.1 ps. The clock nets
now keep their wires, which detailed routing mends where they meet a strap,
and the same sinks move by 1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run vlsu_31 (release 1.1)
     - clock nets routed anew
     - run vlsu_32
   * - setup, flow's reading after the stage, SS
     - +9.2 ps (ECO stage)
     - +9.4 ps
     - +9.4 ps
   * - hold, flow's reading, FF
     - +1.8 ps (ECO stage)
     - -2.1 ps
     - +1.7 ps
   * - V6 pairs under 45 nm, whole stream
     - 13,762 (grid alone)
     - not measured
     - 0

Sign-off and own checks
=======================

The partition, rebuilt unchanged at 7f1ce96, gives SIGNOFF PASS (run
vlsu_bank_15, 29 checks, its record within 2% of run vlsu_bank_14). The top
gives SIGNOFF PASS with the partition's run beside it (29 checks, figures
recorded with ``--record``). A first top run, made before the partition's
own run existed, failed only the ``levels`` check, and its drop analysis,
without the partitions' power (23.4 mW in all), is not used.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 600 s
   PASS  ir           2 of 2 items passed, 1781 s
   PASS  drc          3 of 3 items passed, 2563 s
           note: nothing fails under the pending row vlsu*:drc:rule/V*.S.1-2* in signoff 1.6d: remove the row if its fault is mended
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sensor ir: VDD worst drop 0.526% at u_sensor/VDD (M1, 143.39, 157.23), 1 pin points
   sensor ir: VSS worst drop 0.470% at u_sensor/VSS (M1, 143.39, 153.63), 1 pin points
   cuts: V6: 201624 cuts, 0 pairs under 45 nm
   cuts: PASS
   flat: func slow setup worst 6.1 ps, across partition boundaries 6.1 ps
   flat: clk insertion 425.6 ps at u_bank0/u_control.g_sram[0].u_sram.u_macro/clk, earliest 371.2 ps at u_load_crossbar.top_data[354]$_DFF_P_/CLK, skew 54.3 ps, 31007 sinks

.. list-table::
   :header-rows: 1

   * - figure
     - run vlsu_31
     - run vlsu_32
   * - setup, func at SS
     - +15.0 ps
     - +9.6 ps, ``scan_in[13]`` to ``u_bank6/scan_in[1]``
   * - hold, func at FF
     - +7.4 ps
     - +7.4 ps, the same path
   * - drop, VDD and VSS, at 259.7 mW
     - 1.354% and 1.317%
     - 1.353% and 1.310%
   * - drop at the sensor's supply pins
     - 0.904% and 0.846%
     - 0.526% and 0.470%
   * - flat timing, func at SS, setup
     - +8.2 ps
     - +6.1 ps, ``scan_in[13]`` into partition 6
   * - clock insertion and skew at SS
     - 425.4 ps, 54.4 ps
     - 425.6 ps, 54.3 ps

None of the nets of the path from ``scan_in[13]`` was routed again, and flat
timing reads that path, its worst in both runs, 2.1 ps worse than in run
vlsu_31; what moved it (the coupling to the nets routed again, or the mean
clock arrival that the port budgets count from) was not traced. The M8
mesh, which the old grid cut out over the sensor, now runs across it, and
the drop analysis, which feeds the sensor's 3 mW at one point of its body,
reads 0.38 points less there. On this build the SLVT share (23.5% at the
top), the floorplan and scan checks (``make vlsu-check``), the top's scan
shift simulation and ``make views`` pass as in run vlsu_31. The other own
checks of ``make signoff`` (the models, the partition's equivalence and scan
shift simulation, the four-state reset simulations) were not run on this
build; CI's ``make check`` runs them, the reset simulations on the RTL and
the partition's checks on its own placement.

What was not run
================

The sign-off's DRC reads a sample of each die's windows: seeds 0 and 1 were
run on the top, and seed 1 reads windows over the west part of the sensor, where only
markers of rules that stock blocks break lie (V6.M7.AUX.2 and V7.M8.AUX.2 in
the new via arrays, as in the rest of the grid):

.. code-block:: text

   signoff run signoff/vlsu.toml --only drc --seed 1
   PASS  drc          3 of 3 items passed, 4416 s
           note: the deck ran on 186 of the die's 928 windows; --seed draws others
           note: 227273 markers lie in 13 rules that stock blocks break too, and are not judged

No other seed was run. ``make cut-spacing`` measures V4 to V8 on both levels'
whole streams. A probe on the top's stream found no two V1, V2 or V3 cuts
closer than 18 nm, the least gap of their rules, and no M7 wider than
640 nm; the other gaps of V1 to V3 depend on the cuts' alignment and metal
end caps and were not measured, and no other rule was measured on the whole
die.
