==================================================
Top, run 19: repeaters' via stacks in the channels
==================================================

Run 19 is a set of trials on run 17's flow (8f09d7e), each a copy of the
tree with one change, judged by the layout tool's trial detailed routing of
the global route after the tree (``make vlsu-routability``: the violations
that a first detailed routing would leave, and the crowded places, worst
first; tools/log_excerpts.rst). On run 17's own database it expected 471,408
violations, 8% of the die above what detailed routing fills with ease, and
the tightest place at 145%. Run 16's detailed routing, started at 800 tracks
over, had rested with 237,119.

Cause
=====

The expected violations lie in the channels, not over the partitions: in the
north spine along its whole length, in the middle channel north of the
sensor, in the back channel east of it and in the south spine. Detailed
routing of run 16's database put 90% of its M6, V6 and M7 markers in the
channels and 10% over the partitions. The
channels hold the top's 62,000 cells, 34,000 of them buffers, and in run 17
every net to a partition and every net longer than 70 um was held to M6 and
M7. Each repeater on such a net takes a via stack from its M1 pins to M6 or
M7 at both ends, so the channels' M6 tracks and V6 cuts were spent on via
stacks, while M2 to M5 carried 380 mm of wire (run 16) where the free nets
of trial h use 610 mm.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - change against run 17
     - expected violations
   * - run 17
     - none
     - 471,408
   * - a
     - timing-driven placement prices area at 0.5 of its default per 1% of period
     - 451,521
   * - b
     - no buffering in timing-driven placement, full setup repair after it
     - 2,056,507
   * - c
     - placement not timing-driven, full setup repair after it
     - 2,243,100
   * - d
     - the partition's edge traffic (``st_push``, ``west_*``, ``drain_*``, 195 pins) in two pin rows over its far end
     - 417,470 (detailed routing rested at 225,841)
   * - e
     - d, with the store crossbar's registers kept in the middle channel south of the sensor and the sequencer's in the back channel west of it
     - 1,132,167
   * - f
     - d, at a placement density of 0.55
     - 442,259
   * - g
     - d, with the held nets on M4 to M7
     - 143,856
   * - h
     - d, with the held nets on M2 to M7
     - 17,082 (detailed routing: 22 markers)
   * - i
     - g, with the store crossbar's stages in the back channel on their column's side
     - 271,126
   * - j
     - the held nets on M2 to M7, partition unchanged
     - 15,432 (detailed routing: 14 markers)
   * - k
     - no net held to any layer, partition unchanged
     - 15,063 (detailed routing: 14 markers)
   * - l
     - k, with the global route's margin on M2 to M5 at 0.15 for 0.25
     - 17,650

Fewer repeaters (a) changed little, and a placement that buffered less but
later (b, c) spread the wires and expected four times as many violations.
Moving the partition's edge traffic to its far end (d) relieved the spines
but crowded the back channel. Keeping crossbar stages or the sequencer in
regions (e, i) made it worse. Each step that freed lower layers for the held
nets cut the count: M4 and M5 by a factor of three (g), M2 and M3 by another
eight (h). Trial k, which drops the hold altogether and keeps the partition,
is the change kept (5d15cc6).

Detailed routing of trial j's database closed in seven rounds to 14 markers,
all metal spacing between the obstructions of a central partition and the
sensor, which stood 12 to 56 nm apart where wide metal asks for 72 nm. The
central partitions now turn 0.1 um further (e65ed4c). Trial m, trial k with
that turn, routed to no marker.

The global route's setup repair first ran the slew repair as the partition's
does. On the routed estimates it took most wires over the partitions for
ones that a neighbour could disturb, inserted 97,398 buffers and left setup
at -3.7 ns; the hold repair after it asked for 10,477 buffers and found no
room. The global route stage now repairs setup by sizing alone, and slew and
hold wait for the ECO stage on extracted parasitics (aee0821), which holds
scan_en low: left free, the first ECO trial read setup at -1.7 ns on the
paths into the scan flops' enables, which shift times at 10 ns.

Not run
=======

Sign-off was not run on any trial. Each trial is one placement draw; the
trials' spread between draws was not measured, except that trials j, k and
l, three draws with the nets free, all expected under 18,000 violations.
