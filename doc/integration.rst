==============================
Wezen-VLSU integration notes
==============================

``vlsu`` is delivered as one hardened block for each core, between the core's
vector register file on the west and its L2 slice on the east. It contains
eight copies of the bank partition ``vlsu_bank`` (``u_bank0`` to ``u_bank7``)
and the thermal and droop sensor (``u_sensor``). The ports and registers are
given in the *Wezen-VLSU interface*, and the function and physical plan in
the *Wezen-VLSU specification*.

These notes describe revision 1 of the design. In it the store crossbar
carries 64-bit lanes, each partition holds a lane buffer, its drain words and
its lane's slice of the west output queue, and only four-entry edge queues
stand at the ports. Both levels are signed off (runs vlsu_bank_15 and
vlsu_32), and flat timing across them passes. Every figure below names the
run that measured it. Where a figure of the design before the revision is
given (run vlsu_10 for the top, vlsu_bank_08 for the partition), it is marked
as such.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - signal pins
     - layers used
   * - ``vlsu``
     - 286.776 by 310.832 um (runs vlsu_22 to vlsu_32)
     - 2,261 on the die's edges (table below)
     - M1 to M7 for signals, M8 and M9 for the supply
   * - ``vlsu_bank``
     - 128.52 by 64.26 um (run vlsu_bank_14)
     - 533 on M5, in four rows from 2.1 to 11.1 um inside the lower long
       edge (the spine edge)
     - M1 to M5

The top's abstract is made from its final layout (*Hand-off views*). The
abstract of run vlsu_10, before the revision, obstructed every layer from M1
to M9 over the whole die, so the chip routes nothing over the unit, and
carried the sensor's body as a separate obstruction on M1 to M5. In runs
vlsu_22 to vlsu_32 the body stands at 134.388, 146.432 to 152.388, 164.432 um
from the die's lower left corner, 88 nm or more from the partitions round it.

The partition's abstract (run vlsu_bank_10) obstructs M1 to M4 over its
outline and M5 everywhere but a window of 0.05 um round each signal pin,
where the top's vias land. Its pins stand in a grid 0.48 um apart along the
spine edge and 3 um apart away from it. The seven 64-bit buses (``ld_data``,
``lane_data``, ``st_read_data``, ``write_data``, ``st_push_data``,
``west_data`` and ``drain_data``) are interleaved by bit from 1.404 to
103.644 um along the edge. The control, clock, reset and scan pins take the
rest, from about 103.6 to 116.604 um, at the crossbar end. The top's M6
supply pairs cross every copy at 12.6, 34.2 and 55.8 um from its spine edge,
the first 1.5 um beyond the last pin row.

The top's pins stand on these edges and layers in the pin placement of runs
vlsu_22 to vlsu_32:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - pins
     - layers
   * - ``rf_``
     - west
     - 1,085
     - M4, M6
   * - ``dma_``
     - east
     - 1,050
     - M4, M6
   * - ``reg_``
     - south
     - 79
     - M5, M7
   * - ``scan_``
     - south
     - 43
     - M5, M7
   * - ``clk``, ``clk_reg``, ``rst_n``, ``rst_reg_n``
     - south
     - 4
     - M5, M7

Lane ``n``'s 64 bits of ``rf_st_data`` and ``rf_ld_data`` on the west edge,
and of ``dma_fill_data`` and ``dma_return_data`` on the east edge, stand
within 30 um of the spine that partition ``n`` faces. In runs vlsu_22 to
vlsu_32 lanes 0, 1, 4 and 5 lie between y = 40 and 119 um, and lanes 2, 3,
6 and 7 between y = 192 and 260 um. The other ``dma_`` ports stand within
24 um of the die's middle, between y = 131 and 154 um, beside the DMA port's
control registers.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - relation
   * - ``clk``
     - 1.0 GHz
     - 10 ns
     - core clock, shared with the register file and the L2 slice
   * - ``clk_reg``
     - 100 MHz
     - 10 ns
     - asynchronous to ``clk``, used only by the register port

``clk`` may run at any frequency up to 1.0 GHz.

``clk`` enters on M5 at x = 113.772 um of the south edge, and ``clk_reg`` on
M5 at x = 100.428 um (pin placement of run vlsu_14). A trunk takes ``clk`` up
the middle channel to the centre of the die, where a balanced tree drives the
eight partition clock pins, the top's registers and the sensor.

The insertion delay from the ``clk`` pin to every flop, SRAM clock pin and the
sensor's internal clock is at most 595 ps at the slow corner, with at most
100 ps of skew, and the sensor's 110 ps of internal insertion counts in it.
The port budgets below count from the mean arrival at the unit's registers,
so the register file and the L2 slice must balance their interface registers
to the same insertion delay from a common point of the chip's tree. The
595 ps limit is therefore shared with them. Of the limit, 300 ps is the top's
tree to a partition clock pin, 250 ps the partition's own tree, and 45 ps is
held back.

The insertion delay below is from the flat timing of run vlsu_32 at the slow
corner, across both levels with the extracted parasitics of each
(``make flat-timing FLAT_STAGE=final``).

.. list-table::
   :header-rows: 1

   * - sinks of ``clk``, slow corner (run vlsu_32)
     - sinks
     - insertion
     - mean
     - skew
   * - partition flops
     - 21,728
     - 376.1 to 400.0 ps
     - 389.6 ps
     - 23.9 ps
   * - SRAM clock pins
     - 40
     - 399.2 to 425.6 ps
     - 413.6 ps
     - 26.4 ps
   * - top flops
     - 9,238
     - 371.2 to 405.3 ps
     - 387.6 ps
     - 34.1 ps
   * - sensor, internal clock
     - 1
     - 391.5 ps
     - 391.5 ps
     -
   * - all
     - 31,007
     - 371.2 to 425.6 ps
     -
     - 54.3 ps

The partition's own tree has a mean arrival of 184.7 ps from its clock pin at
the slow corner, with 14.2 ps of skew (sign-off of run vlsu_bank_14).

``clk_reg`` has no phase relation to ``clk``. Every crossing between them is
made inside the unit. ``clk_reg`` may be stopped while neither reset is
asserted. A register access then waits until ``clk_reg`` runs again, and the
``clk`` side is not held by it.

Port timing
===========

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input and output delay outside the unit
   * - ``rf_``
     - west
     - ``clk``
     - 400 ps
   * - ``dma_``
     - east
     - ``clk``
     - 550 ps
   * - ``reg_``
     - south
     - ``clk_reg``
     - 4 ns

The delays count from the mean clock arrival at the unit's registers, as
input delay for the unit's inputs and output delay for its outputs. The unit
is timed with a BUFx2 driving each input and a load of 4 fF on each output.
Hold is met with zero input and output delay. In mode ``shift`` every port of
``clk`` takes 4 ns.

Partition budgets
=================

The eight partitions are identical copies, so one constraint file,
``constraints/vlsu_bank.sdc``, holds the budget of every copy, and the
hand-off's ``vlsu_bank_func.sdc`` and ``vlsu_bank_shift.sdc`` are written from
it. Every signal that crosses a partition boundary runs from a register on
one side to a register on the other, and its budget counts from the mean
clock arrival at the registers on both sides. The one exception is
``st_push``, which passes one AND gate inside the partition to the clock
gates of the lane buffer's entries. Integration of the partitions (the top
level, or a chip that places them itself) must hold the top side.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - held by
   * - top register to partition pin, and partition pin to top register,
       mode ``func``
     - 600 ps at the slow corner, including on-chip variation
     - the top. The partition is signed off with input and output delays of
       600 ps.
   * - partition pin to its first register or clock gate, and its last
       register to the pin, mode ``func``
     - 400 ps, including the setup uncertainty
     - the partition
   * - hold across a boundary
     - 0 ps on each side (minimum input and output delay 0 ps)
     - flat timing of both levels, since the clock arrivals on the two sides
       may differ by up to the skew limit
   * - input and output delay, mode ``shift``
     - 5 ns of the 10 ns period
     - the partition and the top
   * - clock, ``clk`` port to a partition clock pin
     - 300 ps at the slow corner
     - the top's tree

The partition meets its side with +55.8 ps of setup and +17.4 ps of hold
slack (sign-off of run vlsu_bank_14). Across the boundaries, flat timing of
run vlsu_32 gives +6.1 ps of setup and +138.9 ps of hold at SS in ``func``,
and +53.1 ps of hold at FF.

Power
=====

The unit has one supply, ``VDD`` and ``VSS``. Inside a partition the cell
rows have M1 and M2 rails under vertical M5 straps, which are the partition's
supply pins. The top adds M6 and M7 straps down to them and a mesh of 1.6 um
M8 and M9 pairs every 5.4 um (run vlsu_14). The chip connects its bump array
to the M9 straps, which the top's abstract gives as its supply pins (57 a
rail in run vlsu_10). The revised die of run vlsu_14 has 53 M9 straps a
rail.

The drop analysis feeds the unit from a bump for each rail every 50 um in
both directions, the VSS bumps offset from the VDD bumps by 25 um in both
directions. The chip must place its bump array so that the sensor's centre
(143.388, 155.432 in the unit's outline) lies midway between a VDD bump and
the VSS bump diagonally beside it, the VDD bump 12.5 um below and to the west
of it, which puts a bump of each rail 17.7 um from the sensor. Each bump is
taken as a pad 16 um square on the M9 straps beneath it, and feeds the three
straps of its rail under the pad at points 2 um apart, for every bump whose
centre lies on the die (36 bumps and 972 points on VDD, 36 bumps and 918
points on VSS). Another placement of the array, a sparser array, or pads under
16 um, need a new drop analysis.
The drop in the package and the bumps is outside the unit's limit. The
partition's own analysis feeds its straps only where the top's M6 pairs cross
them, 153 points a rail (run vlsu_bank_11). The analysis takes 2.5 mW for
each of the 32 SRAMs of 256x64, 1.5 mW for each of the 8 SRAMs of 64x64,
3 mW for the sensor, and the standard cells' power from the sustained
workload run; the sign-off's analysis adds the SRAMs' internal power under
the workload on top, so it judges more current than that.

The drop figures below are the sign-off command's analysis and
``make sensor-ir`` on it, each at the unit's power of its run.

.. list-table::
   :header-rows: 1

   * - static drop, each rail
     - limit
     - measured, VDD and VSS
   * - top, feed points to every cell and partition pin
     - 1.5%
     - 1.354% and 1.317%, at partition supply pins (run vlsu_31)
   * - partition, from where the top's M6 pairs cross its M5 straps
     - 0.5%
     - 0.461%, at a 256x64 SRAM (run vlsu_bank_14)
   * - total at any cell
     - 2%
     -
   * - sensor's supply pins
     - 1%
     - 0.904% and 0.846% (run vlsu_31, ``make sensor-ir``)

Scan
====

Every flop but the reset synchronizers' is a scan flop, on 21 chains with
``scan_en`` as the shift enable and the clock gates' test enable. In mode
``shift`` both clocks run at 10 ns and both resets are held inactive. The
scan flops have only an inverted output, so the flops of a chain hold its
data alternately true and inverted. A chain of odd length ends in an
inverter, so every chain is true from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - chain (``scan_in`` and ``scan_out`` bit)
     - level
     - clock
     - flops
   * - ``2n`` and ``2n + 1``
     - partition ``n``
     - ``clk``
     - 1,358 each
   * - 16 to 19
     - top
     - ``clk``
     - 2,309 each
   * - 20
     - top
     - ``clk_reg``
     - 60

The chain lengths are those of the placed netlists of runs vlsu_31 and
vlsu_bank_14, 31,024 flops in all. No chain mixes the two clocks. Each
partition chain runs out from its ports along one band of flops and back
along the next, so that both of its ends stand beside ``scan_in`` and
``scan_out``. Every chain shifted in the scan shift simulation of run
vlsu_31 (``make vlsu-scan-sim``).

Resets
======

Both resets are active low. They may be asserted and released at any time
relative to either clock, because each is synchronized inside the unit in its
own domain. Both clocks must run for the whole of either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears the ``clk`` domain, including BANK_HASH and SENSOR_TRIM.
       Operations and lines in flight are lost and may be partly performed.
       A register access waits until the reset ends.
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - clears the register port. An access in flight is performed once or
       not at all, and every register keeps its value.

When both are asserted together, as at power-up, ``rst_n`` must stay asserted
until ``rst_reg_n`` has been asserted for its own minimum. Every ready and
``reg_ack`` falls in the cycle in which its domain's reset is asserted, and no
transfer is accepted until the logic behind it is out of reset. The
scratchpad is not cleared by either reset. In mode ``shift`` both resets must
be held inactive.

Sensor
======

The thermal and droop sensor stands at the centre of the bank array, where
the unit runs hottest. Its supply pins are on M6, fed by via stacks straight
from the M8 and M9 straps above it, and its reading depends on its supply, so
the drop at those pins is held within 1%. Software reads it through two
registers.

.. list-table::
   :header-rows: 1

   * - register
     - meaning
   * - SENSOR_CODE (0x008)
     - bits 9:0 are the sensor's raw 10-bit code, captured on every ``clk``
       cycle. A read returns the code of one cycle during the access. The
       unit neither filters nor converts it.
   * - SENSOR_TRIM (0x004)
     - bits 1:0 drive the sensor's trim input. ``rst_n`` sets them to 0.

How a code maps to temperature and supply droop, and what the trim setting
changes, is defined by the sensor's owner and not by this unit. The sensor's
LEF, Liberty and simulation model are written by this project from the
figures of the requirements, as the *Thermal and droop sensor views* document
describes, and are kept in ``views/``. They are to be compared with the
sensor's own views when those are released. The top's GDS holds no layout at
the sensor's site, and the chip merges the sensor's own GDS there.

Hand-off views
==============

``make views`` writes every view of both levels from the final layouts into
``build/views/vlsu_bank`` and ``build/views/vlsu``, and reads each one back.
None is committed. The partition's flow writes its LEF abstract and one
Liberty view a corner itself, and the top's stages from the clock tree on
time the partition with those views (runs vlsu_31 and vlsu_bank_14).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written from
   * - GDS
     - ``LEVEL.gds``
     - the final DEF merged with the kit's cells and, at the top, the
       partition's GDS
   * - LEF abstract
     - ``LEVEL.lef``
     - the final layout at the slow corner's session, at the top with the
       sensor's keep-out
   * - Liberty, SS, TT and FF
     - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the extracted layout, one corner a session, from the constraints
       without a driving cell. The top's is a timing model of the whole unit
       on the partition's own views.
   * - netlist, with scan
     - ``LEVEL.v``
     - the final layout
   * - SPEF, SS, TT and FF
     - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the level's extraction. The kit has one set of extraction rules, so
       the three files hold the same parasitics.
   * - SDC, modes ``func`` and ``shift``
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints in that mode as the timer holds them on the
       final layout, with the reference pins of the port budgets resolved

The read-back loads each level's netlist on the kit's slow libraries (the
top's with the partition's and the sensor's slow views), every SPEF, both
SDC files and the three Liberty views in OpenSTA, and the GDS and LEF in
KLayout, where the LEF's outline must equal the GDS's and the top's abstract
must hold the sensor's keep-out on M1 to M5. It fails on a missing, empty or
unreadable view and on any warning while a view is read.

The views of release 1.1 (runs vlsu_31 and vlsu_bank_14) were built and
read back on a clean clone of d415689 (``views: PASS`` for the layout and
timing views of each level). The flow writes no SPEF of a top whose routing has
shorts; the views of run vlsu_10, before the revision, were built from the
sign-off command's extraction instead, with
``make views VIEWS_TOP_SPEF=build/signoff/vlsu.parasitics/parasitics/SS.spef``.

The top's timing model leaves out the path exceptions that name a
``-through`` or ``-to`` point (the maximum delays and hold exclusions between
``clk`` and ``clk_reg``), so its arcs across those crossings may be tighter
than the unit (``make views`` on run vlsu_10).

The SRAMs have typical views only, so every timing figure that includes them
rests on that model, derated by 10%, and is an estimate.

Open items
==========

Both levels pass the sign-off command (runs vlsu_bank_15 and vlsu_32), and
the project's own checks pass on them: flat timing, insertion and skew, the
drop at the sensor's supply pins, the floorplan and scan check, the scan
shift simulation, the SLVT share and the gaps of every V4 to V8 cut. The GDS
of release 1.1 (d415689) breaks the kit's rules M7.W.2, V6.S.1-2-3 and
V7.M7.EN.1 at the sensor's supply stacks, which run vlsu_32 replaces by
straps; take the top's GDS from run vlsu_32 or later. Release 1.0 (95a7ec5)
holds the RTL before f589057 and is not the design that these notes
describe. Two items remain open. The load crossbar's path carries 71 bits
and the store crossbar's 64, where the requirements give 72 bits a path
(*Load crossbar* and *Store data path* in the specification). The sign-off
command's DRC reads a sample of each die's windows and its deck misses some
gaps at a cut's short edges; ``make cut-spacing`` measures the V4 to V8 gaps
of both levels' whole streams in its place, and no other rule is checked over
the whole die.
