======================================================
Top, runs 23 and 24: the misses of run 22 at their causes
======================================================

Run 23 is the flow at 20e057c with the partition of run vlsu_bank_13 (the
partition's flow at d864bb9). It takes each open item of run vlsu_22 to its
cause. Run 24 is the flow at 33822e6, which adds the rail-end straps that run
23's drop asked for. The top's flow ran from synthesis to GDS in 11 minutes
(run 23) and 35 minutes (run 24, whose ECO rounds went on for 48 rounds) on 8
threads, and the partition's in about one minute on 6.

Causes and fixes
================

.. list-table::
   :header-rows: 1

   * - item of run 22
     - cause
     - fix
   * - setup -17.5 ps, ``dma_return_ready`` to the return queue's read copies
     - hold repair had put its buffers on the fanout that the read copies
       share with endpoints whose clocks arrive later. The failing copies had
       130 ps of hold in hand, their siblings 26 ps.
     - the ECO stage times the routed wires first, and on each setup miss
       joins the load after a hold buffer to the buffer's input net where the
       load's own hold slack covers the buffer's delay and the margin
   * - setup -2.9 ps, ``u_bank7`` to ``scan_out[14]``; ``scan_in[13]`` +6 ps
     - the partition's first chain ended 60 um from its ``scan_out`` pin and
       both chains began far from ``scan_in``, cut from one serpentine; the
       north partitions' scan pins are 214 um from the south edge
     - each partition chain runs out along one band of flops and back along
       the next, so both ends stand beside the ports: clock to
       ``scan_out[0]`` 278 ps at SS, from 352 ps
   * - the sensor's ``code[2]`` at 25 fF against 20 fF
     - the sensor interface's registers stood at the register port on the
       south edge, and the first buffer's route went 100 um round the
       partitions' corners
     - a placement region keeps the twelve registers west of the sensor's
       halo, beside its pins, as the specification places them
   * - one pin at 327 ps slew
     - a repair buffer drove 146 um of the south spine to one load alone
     - after the repair rounds the ECO stage gives each pin over a slew or
       capacitance limit a repeater, legalized with every other cell held,
       and routes the changed nets again (none was left in run 23; on run
       22's database the same step mended both pins)
   * - drop 1.78% and 1.67% at a clock leaf buffer east of the sensor
     - the rails beside the sensor end at its grid's 1 um halo, and the first
       M5 straps east of it stand 2.3 um beyond the 4 um placement halo, so
       the cells between drew their current through the rails' open ends
     - a placement blockage keeps cells off the open rail ends
   * - the sensor's supply pins at 1.006% on VDD
     - the drop analysis's bump array began at 25 um, its nearest VDD bump
       27 um from the sensor, where the plan places a VDD and a VSS bump as
       near the sensor as the pitch allows
     - the array is placed with the sensor's centre midway between a VDD bump
       and the VSS bump diagonally beside it, 17.7 um from each, and every
       bump whose centre lies on the die feeds the straps beneath it
   * - six M4.S.2 markers inside ``u_bank0``
     - an SRAM's supply bars end 24 nm from its signal pins, and the M5 strap
       over SRAM 2's pin edge took a via at each bar's end
     - the partition's power stage leaves out the 25 vias that stand within
       40 nm of a memory signal pin

Before the layouts, two of the fixes were tried on run 22's database. The
ECO stage's new steps took the repair rounds from -37.3 ps to -12.4 ps of
setup and mended both limit pins with two repeaters, and the router left no
marker. The drop analysis with the new bump array read 1.79% and 1.68% on run
22's layout, worst at the same clock buffer, and 0.907% and 0.847% at the
sensor's supply pins; without the cells on the open rail end east of the
sensor it read 1.36% and 1.32%.

Partition, run vlsu_bank_13
===========================

The power stage left out 25 of the 9,005 M4 vias of the memory grid. Each
chain now runs out and back over two of four bands of equal count: the
partition's view gives 278 ps from the clock pin to ``scan_out[0]`` at SS, and
284 ps to ``scan_out[1]``, against 352 and 295 ps before. The sign-off, run
with ``--record``, passes every check::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 91 windows; --seed draws others
   SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - vlsu_bank_12
     - vlsu_bank_13
   * - setup at SS, hold at FF
     - +43.0 ps, +17.6 ps
     - +55.8 ps, +17.4 ps
   * - drop
     - 0.461%
     - 0.461%
   * - clock mean arrival at SS, skew
     - 187.8 ps, 32.9 ps
     - 184.7 ps, 14.2 ps
   * - wire
     - 82,521 um
     - 85,354 um
   * - power
     - 29.51 mW
     - 29.56 mW

Run 23
======

The tree stage's setup was -207.7 ps after its repair and the global route's
-37.7 ps after sizing, with 670 tracks over. Detailed routing closed with no
marker in 80 s. The ECO stage joined one load past a hold buffer, began its
rounds at +0.9 ps and ended them at +2.7 ps of setup and +4.7 ps of hold, and
needed no repeater for a limit. Its sign-off (the run was stopped in its DRC)
read::

   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row vlsu:slack: remove the row
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row vlsu:electrical: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.6416 % (at most 1.5), 11.5 mV at clkbuf_1_0__f_clk (144.234, 142.29)
           fail drop/VSS: 1.5524 % (at most 1.5), 10.9 mV at clkbuf_1_0__f_clk (144.234, 142.02)

Setup (+7.8 ps at SS in func) and the limits were met; only the pending rows
failed the two checks. The drop sat at two of the clock tree's top buffers,
each at the open end of a channel's rails beside a partition, where the
nearest M5 straps stood 2.2 and 1.9 um away. Along the row of the worst one
the drop rose from 1.27% at the strap to 1.64% at the buffer. Flat timing
passed in both modes at both corners (setup +3.6 ps at SS, hold +4.9 ps at
FF), and the sensor's supply pins read 0.905% and 0.846%.

Run 24
======

The power stage adds a pair of M5 straps 0.2 um inside each end of the
channels' rails beside a partition where no strap of the pitch is near: ten
pairs. The tree stage's setup was -31.4 ps after its repair, and the global
route's -22.1 ps after sizing with 1,135 tracks over. Detailed routing closed
with no marker in 116 s, and the ECO stage's 48 rounds ended at +1.8 ps of
setup and +4.1 ps of hold.
Its sign-off, run with ``--record``, passes every check::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 186 of the die's 928 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on run 24: the sensor's supply pins read 0.904% on VDD and
0.846% on VSS (``make sensor-ir``); the floorplan and scan check, the scan
shift simulation of all 21 chains and the SLVT share (4.4%, 20.7%, 11.7%)
pass. Flat timing misses setup at SS in ``func`` by 0.5 ps, on
``dma_fill_data[8]`` to the DMA port's fill line register, 236 um from its
port. Flat timing counts the port budgets from the mean clock arrival at all
the unit's registers, which the partitions' trees put 14 ps after the top's
own registers, from which the top's constraints count; the same path has
+13.6 ps in the sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22 (43473aa)
     - run 23 (20e057c)
     - run 24 (33822e6)
   * - setup at SS, hold at FF (sign-off)
     - -17.5 ps, +2.2 ps
     - +7.8 ps, +5.5 ps
     - +6.0 ps, +7.5 ps
   * - pins over a slew or load limit
     - 2
     - 0
     - 0
   * - drop on VDD and VSS
     - 1.78%, 1.67%
     - 1.64%, 1.55%
     - 1.355%, 1.318%
   * - drop at the sensor's supply pins
     - 1.006%, 0.035%
     - 0.905%, 0.846%
     - 0.904%, 0.846%
   * - M4.S.2 markers
     - 6
     - not run to the end
     - 0
   * - flat setup at SS in ``func``
     - -31.1 ps
     - +3.6 ps
     - -0.5 ps
   * - clock insertion and skew, flat at SS
     - 394.8 ps, 56.5 ps
     - 453.9 ps, 68.5 ps
     - 387.5 ps, 55.9 ps
   * - placed cells at the top
     - 64,401
     - 68,792
     - 68,148

Run 25
======

Run 25 is the flow at 1139c7f: the ECO stage's rounds repair setup to 30 ps
instead of 10 ps, the margin that flat timing's later port reference needs.
Every stage before the ECO stage is run 24's. The rounds went on for 49
rounds and ended at +2.9 ps of setup and +5.9 ps of hold in the layout tool's
own view, the same worst slack as before, but the input paths that flat
timing had missed now have room: flat setup at SS in ``func`` is +2.1 ps,
and every mode and corner of flat timing passes.


Its sign-off, run with ``--record`` beside the partition's run vlsu_bank_13,
passes every check::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 186 of the die's 928 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +5.7 ps at SS in ``func`` and hold +7.1 ps at FF; the drop is 1.355%
on VDD and 1.318% on VSS at 260.2 mW, and 0.904% and 0.846% at the sensor's
supply pins. Flat timing passes in both modes at both corners, with clock
insertion 387.5 ps and skew 56.0 ps at SS. The floorplan and scan check, the
scan shift simulation of all 21 chains, the SLVT share (4.4%, 20.8%, 11.8%)
and ``make views`` on both levels pass.

An earlier sign-off of run 25 in a second checkout was stopped: that checkout
could not see the partition's sign-off run, so its drop analysis counted the
partitions by their Liberty alone (0.79%) and its levels check would have
failed.

What was not run: ``make signoff`` from a clean checkout, which the release
needs. The sign-offs above ran on the layouts that the committed flow built
stage by stage.
