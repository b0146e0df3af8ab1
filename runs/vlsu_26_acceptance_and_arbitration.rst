================================================================
Top, runs 26 to 31: the mends of load acceptance and arbitration
================================================================

Three faults of the RTL were shown at the unit's ports with legal input, and
commit f589057 mends them:

* A load accepted after ``rf_ld_ready`` had been low sent its last row late
  for as long as loads kept coming, because the acceptance rule looked only at
  the engines and the issue queue. The sequencer now counts the rows owed on
  ``rf_ld`` and takes a load only while at most 22 are owed.
* The arbitration let one side starve the other. A request now waits only
  when the far end leaves it room, and the fill line's turn ends only with
  the fill line.
* A register access held through ``rst_reg_n`` was started again after the
  release. An access now starts only once ``reg_req`` has been seen low since
  the last one.

The bench checks each fault from the ports (0d2a4ff, 787d189). Every new
check fails on the RTL of 11deb51 and passes on f589057, for example::

   load 1042 (base 0638 stride 000f, permuted, accepted in cycle 2321): row 0 23
     and last row 30 cycles after acceptance, limit 29
   ... 0 of 20 fill lines and 1 of 20 drain lines accepted in 200 cycles
   ... 1 of 40 operations accepted in 640 cycles
   LOAD_COUNT reads 17 after a write held through rst_reg_n before reg_ack rose,
     expected the 29 to 33 loads accepted after the clear

The partition's RTL did not change. Every top run below uses the partition
of run vlsu_bank_14, which is the partition's flow at f589057 and gives the
same layout as run vlsu_bank_13. The top's flow runs on 8 threads.

Run 26
======

The flow of 11deb51 on the new RTL. Synthesis drew a netlist that
its own estimate put 64 ps short of the clock (18 ps for the RTL of
11deb51), the tree stage ended at -106.2 ps and the global route at
-135.7 ps. Detailed routing left one M2 short where two nets passed the
sensor obstruction's north-west corner, and the ECO stage's extraction
refused the layout (the messages are in ``tools/log_excerpts.rst``).
Destroying the two nets' wires and routing them again from new guides closed
the route, so the route stage now does that for the nets of every marker
left (7f65209). The ECO rounds then began at -65.1 ps and ended at -64.7 ps,
with 867 endpoints short: ``u_bank7`` to ``scan_out[14]`` through a chain of
20 repeaters, the DMA port's credit counters behind hold buffers, and the
sequencer's engine registers behind ripple adders.

As a control, the flow of 11deb51 ran again in a second checkout. It gave the
layout of run vlsu_25 (tree stage -31.4 ps, ECO stage +2.9 ps), so the tools
repeat and the change lay in the new netlist.

Run 27
======

Synthesis now keeps the best of four draws at the top (df44464), 43 ps short
by its estimate. The tree stage ended at -29.2 ps, the global route at
-127.9 ps, and the ECO rounds at +0.8 ps of setup and +7.1 ps of hold, timed
at both corners in one session. A trial that kept rounds of any gain ended
the same way. Flat timing failed at SS in ``func``::

   flat: func slow setup worst -8.2 ps, across partition boundaries -7.7 ps
   flat: FAIL setup slack -8.2 ps

All eleven misses were input paths, to the east input register
(``dma_fill_data``), the west input register (``rf_st_data``), the fill line
register and a partition's ``scan_in``. The east input register stands
265 um west of its ports, where its outputs go, and the path is a chain of
eight repeaters. The top's own constraints, timed at SS alone as sign-off
times them, read ``dma_fill_data[22]`` at -2.9 ps, where the ECO stage read
the same path at +0.8 ps with both corners loaded: the mean-arrival register
that sets the budgets is another one with two corners. Flat timing counts the
budget from the mean arrival without common-path credit and read the path
5.3 ps worse again.

Run 28
======

The ECO stage asked every ``clk`` port for 10 ps more than its budget,
through a margin in the constraints that only that stage set. Every path then met with 15.7 ps or more at the real
budgets, except the path from ``rf_op_store`` to ``rf_op_ready``, which took
the margin at both ends and ended at -6.3 ps.

Runs 29 to 31
=============

With the margin on input ports only (run 29) the same path ended at -6.3 ps:
the rounds had buffered the ``rf_op_store`` net again for its other loads,
three repeaters in front of the path's two gates. With ``rf_op_store`` at its
plain budget the path ended at -0.3 ps (run 30). The ECO stage now also joins
that path's gates past the buffers once more after the rounds (95b87c4), and
run 31 ends the ECO stage at +9.2 ps of setup with the margin and +1.8 ps of
hold, and the final stage at +9.4 ps and +1.7 ps (the path from
``rf_op_store`` to ``rf_op_ready`` at FF) without it.

Sign-off
========

The partition's sign-off (run vlsu_bank_14) and the top's (run vlsu_31),
each run with ``--record``, pass every check::

   SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed, 210 s
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1026 s
           note: the deck ran on 186 of the die's 928 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing passes in both modes at both corners (``runs/vlsu_31_flat_timing.rst``),
and the project's own checks pass on run 31: the drop at the sensor's supply
pins, the floorplan and scan checks, the scan shift simulation of all 21
chains, the four-state reset simulations, the partition's equivalence proof
and the SLVT share.

.. list-table::
   :header-rows: 1

   * - figure
     - vlsu_25 (11deb51)
     - vlsu_31 (95b87c4)
   * - setup at SS, hold at FF (sign-off)
     - +5.7 ps, +7.1 ps
     - +15.0 ps, +7.4 ps
   * - flat timing, ``func`` at SS: setup
     - +2.1 ps
     - +8.2 ps
   * - clock insertion, skew (flat, SS)
     - 387.5 ps, 56.0 ps
     - 425.4 ps, 54.4 ps
   * - drop on VDD and VSS, power
     - 1.355%, 1.318%, 260.2 mW
     - 1.354%, 1.317%, 259.7 mW
   * - sensor supply pins
     - 0.904%, 0.846%
     - 0.904%, 0.846%
   * - cells after synthesis, placed
     - 32,887, 68,998
     - 32,956, 66,912
   * - SLVT share at the top
     - 20.8%
     - 23.5%
   * - mutants caught
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

Not checked: the top's DRC ran on the sign-off command's sample of 186 of the
die's 928 windows. The trial with rounds of any gain was not kept, and its
change of the layout hooks was taken back.
