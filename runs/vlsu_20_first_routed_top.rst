==============================================
Top, runs 20 to 22: the first routed top
==============================================

Run 20 is the flow at e65ed4c: no net held to a layer (run vlsu_19), setup
repair by sizing on the global route, the ECO stage on the routed database,
and the central partitions 0.1 um further from the sensor. Run 21 is the flow
at 3f1a235, which adds two changes that run 20's timing asked for. Both use
the partition of run vlsu_bank_11.

Run 20
======

Detailed routing closed with no marker in 22 minutes. The layout extracted
after it missed setup by 96.2 ps at the slow corner and met hold, and the ECO
stage's repair rounds took it to -87.8 ps (total -915.6 ps) and hold +10.1 ps,
with every round after the second undone for too little gain. The misses were
all port paths:

::

   rf_op_store        rf_op_ready                                   -87.84 ps
   dma_return_ready   u_dma_port.xor_read[1]                        -75.64 ps
   dma_return_ready   u_dma_port.u_return_queue.read_copy[1][1]     -59.61 ps
   dma_return_ready   u_dma_port.lines_waiting[2]                   -49.55 ps

A path between two ports has 116 ps inside the unit at the slow corner: the
ports' 400 ps budgets count from the mean clock arrival, late at launch and
early at capture. Placement had buffered the one gate between rf_op_store and
rf_op_ready at the end of five buffers on each side, each about 17 ps, for
the ports' other loads in the sequencer, and no later repair took the chains
apart. The DMA port's control registers stood by the south-east corner,
150 um below ``dma_return_ready`` in the middle of the east edge, where
placement had left the credit registers since the ports moved.

Run 21
======

The ECO stage now joins each gate between rf_op_store and rf_op_ready to the
port buffers past the chains, which keep their other loads, and reroutes the
changed nets before its repair rounds. The dma_ ports that are not lane
buses stand within 24 um of the die's middle, and the DMA port's credit,
waiting-line and drain order registers are kept beside them. A setup repair a
few cells at a time with buffers, added after the tree's sizing repair,
changed no cell in this draw.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (e65ed4c)
     - run 21 (3f1a235)
   * - setup after the tree
     - -88.7 ps
     - -71.9 ps
   * - global route after the tree, tracks over
     - 4,143
     - 1,039
   * - setup at the global route, after sizing
     - -91.6 ps
     - -78.4 ps
   * - detailed routing: markers, time
     - 0, 22 minutes
     - 0, 2 minutes
   * - wire, vias
     - 1,454 mm, 952,921
     - 1,395 mm, 920,192
   * - setup and hold after the ECO stage, extracted
     - -87.8 ps (total -915.6 ps), +10.1 ps
     - -77.9 ps (total -361.2 ps), +3.3 ps
   * - cells of the top (taps and fill aside)
     - 65,731
     - 64,531

The path from rf_op_store to rf_op_ready meets. Run 21's remaining misses:

::

   dma_return_ready   u_dma_port.return_used[2]                     -77.87 ps
   u_bank7            scan_out[14]                                  -66.43 ps
   u_bank7            scan_out[15]                                  -39.04 ps
   dma_return_ready   u_dma_port.u_return_queue.read_copy[7][0]     -18.32 ps
   u_sequencer.queue_read[2]   u_sequencer.u_store_engine.row_remaining[62]   -16.12 ps

The return credit counter's next value runs through three full adders and two
buffers after ``dma_return_ready`` (215 ps at the slow corner), and the tree stage's
hold repair put three buffers (97 ps) at the register's input, where the
short path at the fast corner shares the adders' last stage (hold +40.4 ps
with them). The scan outputs of ``u_bank7``'s chains leave the partition
404.5 ps after its clock, because the chain's last flop stands away from the
pin, and cross 230 um to the south edge through 17 buffers; in func the scan
pins take the register-file ports' 400 ps.

Sign-off of run 21
==================

The whole sign-off ran on run 21's layout (3f1a235, partition of run
vlsu_bank_11)::

   FAIL  lvs          7 of 8 items passed, 1033 s
         fail pending/*: nothing fails under the pending row vlsu:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 1038 s
         fail pending/*: nothing fails under the pending row vlsu:routing: remove the row
   OPEN  slack        37 of 39 items passed, 574 s
         fail setup/func/SS: -0.080282 ns (at least 0), dma_return_ready to u_dma_port.return_used[2]$_SDFF_PP0_/D; 9 of 20722 endpoints miss, by 0.128 ns in all
         fail output_setup/func/SS: -0.029806 ns (at least 0), u_bank7/scan_out[0] to scan_out[14]; 2 of 1100 endpoints miss, by 0.03653 ns in all
   OPEN  electrical   11 of 13 items passed, 571 s
         fail slew/func/SS: 15 pins over; worst u_load_crossbar.top_data[320]$_DFF_P_/SE 0.4008 ns (at most 0.32), ...
   OPEN  ir           0 of 2 items passed, 1299 s
         fail drop/VDD: 1.7041 % (at most 1.5), 11.9 mV at clkbuf_leaf_0_clk (157.032, 147.69)
         fail drop/VSS: 1.551 % (at most 1.5), 10.9 mV at clkbuf_leaf_0_clk (157.032, 147.42)
   OPEN  drc          3 of 4 items passed, 2298 s
         fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (83.26, 151.83) in vlsu, ...
   FAIL  levels       0 of 1 items passed, 0 s
         fail vlsu_bank: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL vlsu (not signed off): 22 passed; failed: routing, lvs, levels; open: ir, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Routing and LVS are clean; they failed only because the pending list still
carried their rows. Hold is met in both modes at every corner, and clocks,
sdc, constrained, exceptions, crossings, equivalence, the gate-level bench
and the goals pass. The partition's GDS had been written again by the
partition's final stage, whose inputs had changed by a hook that it does not
call, so the partition was signed off again on it (run vlsu_bank_12). The
six M4.S.2 markers lie inside ``u_bank0``: the M4 enclosure of a supply via
at an SRAM's supply pin stands 24 nm from a signal wire. The partition's own
run samples other places of its layout and did not see them.

Only four cells passed 1.5% of drop, all beside the sensor's east edge round
a clock leaf buffer (the median cell saw 0.24%), and the middle channel read
0.8% to 1.15% along its length. The bumps were one point each on one M9
strap, and the partitions counted by their Liberty alone (23.5 mW in all).

The 15 pins over the slew limit were scan enables: the tree stage repaired
slew with scan_en held low by case analysis, so the enable's tree kept
placement's buffers. Run 22 (fb1ad16) repairs slew after the tree with it
free.

Flat timing of run 21 (``make flat-timing FLAT_STAGE=final``)::

   flat: func slow setup worst -94.4 ps, across partition boundaries -15.4 ps
   flat: func slow hold worst 19.0 ps, across partition boundaries 101.9 ps
   flat: clk insertion 394.4 ps at u_bank4/u_rob.u_ram.u_macro/rclk, earliest 339.9 ps at u_store_intake.row_data[315]$_DFF_P_/CLK, skew 54.6 ps, 30998 sinks
   flat: func fast hold worst 4.7 ps, across partition boundaries 49.0 ps
   flat: PASS shift slow
   flat: PASS shift fast

The scan shift simulation of run 21's placed netlist shifted all 21 chains
over 2,371 cycles, and the floorplan and scan check passes once the tracer
also follows the clock inverter that repair put at two chains' ends. The
SLVT share is 4.2% in the partition, 19.1% at the top and 10.8% in the unit.

Run 22
======

Run 22 is the flow at fb1ad16: the tree stage repairs slew with scan_en free
and holds it low for the setup repair only. The placement is run 21's; the
tree, routes and ECO stage were built again. Detailed routing again closed
with no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (3f1a235)
     - run 22 (fb1ad16)
   * - setup after the tree
     - -71.9 ps
     - -70.7 ps
   * - setup at the global route, after sizing
     - -78.4 ps
     - -77.0 ps
   * - setup and hold after the ECO stage, extracted
     - -77.9 ps (total -361.2 ps), +3.3 ps
     - -37.3 ps (total -147.1 ps), +8.9 ps
   * - slew and load on the flow's extraction at SS
     - 15 scan enable pins over 320 ps (sign-off)
     - one pin at 356.9 ps; the sensor's ``code[2]`` at 26.2 fF against 20 fF
   * - flat timing, func at SS: setup, hold
     - -94.4 ps, +19.0 ps
     - -31.1 ps, +26.7 ps
   * - clock insertion and skew at SS, flat
     - 394.4 ps, 54.6 ps
     - 394.8 ps, 56.5 ps
   * - SLVT share: top, unit
     - 19.1%, 10.8%
     - 19.4%, 10.9%

The ECO stage kept one round, which took setup from -60.8 to -37.3 ps. The
rounds that also mended the slew limits at about 3,300 pins (the repair's
margins included) cost 20 to 55 ns of total slack and were undone. Run 22's
remaining misses on the flow's extraction:

::

   u_bank7            scan_out[14]                                  -37.31 ps
   u_bank7            scan_out[15]                                  -25.00 ps
   dma_return_ready   u_dma_port.u_return_queue.read_copy[7][0]     -15.95 ps
   dma_return_ready   u_dma_port.u_return_queue.read_copy[1][1]     -15.51 ps
   dma_return_ready   u_dma_port.u_return_queue.read_copy[4][3]     -10.15 ps

The return queue's read pointer copies stand with their words along the east
edge, where the lane buses of ``dma_return_data`` enter near the spines, up
to 130 um from ``dma_return_ready`` in the middle of the edge. Flat timing
reads them at -31.1 ps. Two fixes are open: the return data's ports nearer
the middle of the edge, so that the copies stand closer to the ready, and an
end of each partition chain at a flop beside its ``scan_out`` pin, which
would take most of the 404.5 ps that the partition's view gives from its
clock to ``scan_out``.

Sign-off of run 22
==================

The whole sign-off ran on run 22's layout with the pad feed points
(43473aa), and wrote the top's figures into ``runs/signoff.csv``
(``--record``)::

   OPEN  electrical   3 of 13 items passed, 477 s
         fail slew/func/SS: 1 pins over; worst _54640_/A 0.3269 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst u_sensor/code[2] 24.98 fF (at most 20)
   OPEN  slack        37 of 39 items passed, 484 s
         fail setup/func/SS: -0.017516 ns (at least 0), dma_return_ready to u_dma_port.u_return_queue.read_copy[1][1]$_SDFFE_PP0P_/D; 9 of 20722 endpoints miss, by 0.08821 ns in all
         fail output_setup/func/SS: -0.002889 ns (at least 0), u_bank7/scan_out[0] to scan_out[14]; 1 of 1100 endpoints miss, by 0.002889 ns in all
   PASS  routing      6 of 6 items passed, 1067 s
   PASS  lvs          7 of 7 items passed, 1088 s
   OPEN  ir           0 of 2 items passed, 1426 s
         fail drop/VDD: 1.7764 % (at most 1.5), 12.4 mV at clkbuf_leaf_0_clk (157.032, 147.69)
         fail drop/VSS: 1.6707 % (at most 1.5), 11.7 mV at clkbuf_leaf_0_clk (157.032, 147.42)
   PASS  clocks       16 of 16 items passed, 2129 s
   OPEN  drc          3 of 4 items passed, 2221 s
         fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (83.26, 151.83) in vlsu, (83.24, 151.83) in vlsu, (83.24, 149.53) in vlsu and 3 more; stock blocks have none
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN vlsu (not signed off): 25 passed; open: ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing and LVS pass. Setup at SS in func misses on nine endpoints by
17.5 ps at most, the return queue's read copies behind ``dma_return_ready``,
and on ``scan_out[14]`` by 2.9 ps; hold is met. The drop is 1.78% and 1.67%
with the bumps fed over their pads. Run 21 read 1.70% and 1.55% with one
point a bump, but counted the unit at 23.5 mW: its partitions entered only
by their Liberty, since the partition's run had not judged that GDS. Run 22
counts each partition at its own run's 29.5 mW, 259.6 mW in all, so the two
figures do not compare; before the revision one point a bump read 2.24% at
273 mW (run vlsu_10). The worst place is again the clock leaf buffer beside
the sensor's east edge. At the sensor's
supply pins ``make sensor-ir`` reads 1.006% on VDD and 0.035% on VSS against
1%. The analysis takes the sensor's current at one point of each supply, at
the middle of the sensor, 27 um from the nearest VDD bump and 8.5 um from the
nearest VSS bump.

The open items point to these changes, none of which was tried:

- the return data's ports nearer the middle of the east edge, so that the
  return queue's read copies stand closer to ``dma_return_ready``
- an end of each partition chain at a flop beside the partition's
  ``scan_out`` pin
- a buffer at each of the sensor's outputs, and a repeater on the 146 um
  wire along the south spine into ``_54640_/A``, which a BUFx16f drives
  alone (41.1 fF of wire)
- a supply strap or clock buffer placement that relieves the rows beside the
  sensor's east edge, and a VDD bump nearer the sensor
- the partition's router kept 40 nm from the SRAM supply vias' M4

Not run on runs 20 to 22: the ECO stage's own sign-off configuration (the
stage runs inside the flow, so make rebuilds the database), and a second
placement draw of any of them.
