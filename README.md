# Wezen-VLSU

Wezen-VLSU is the vector load-store unit of one core of an eight-core vector
processor. It holds a 64 KB scratchpad in eight banks, takes decoded vector
memory operations (base, signed stride, register, up to 64 elements of 64
bits), and moves eight elements a cycle between the scratchpad and the vector
register file, in a permuted order that is conflict-free for strides that are
an odd multiple of a power of two from 1 to 32 words. The L2 slice fills and
drains the scratchpad a 64-byte line at a time. The unit is implemented in
ASAP7 for 1.0 GHz as a top level (`vlsu`) holding eight copies of a hardened
bank partition (`vlsu_bank`) and a black-box thermal and droop sensor.

![bank partition layout](doc/vlsu_bank_layout.png)

**The design is not signed off.** The status below says what is closed and
what is open.

## Targets and results

The figures come from the runs named in the last column; `runs/` holds the
table of every run and a record of each one that decided something. Figures
that rest on the SRAMs' typical-only timing views (derated 10%) are
estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, the rest not applicable), again on the GDS that the top merges | vlsu_bank_07 at 1e492e9, again at 380c03b and, with the unit's bench of the column store registers, at 6d9c027 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, LVS (1,563 shorted net groups), DRC (10 of 13 rules), slack and drop open; levels passes once the partition's run has judged the GDS that the top merges (`--only levels` after vlsu_bank's run at 6d9c027); design failed on a 13th bench run, since removed (lock, design, bench, coverage and mutants pass again at 63703a0); the other 21 checks pass, electrical and record among them (see Status) | vlsu_07, layout at 9fce71c |
| sustained rate, L,S and L,L,S mixes | at least 7,500 elements per 1,000 cycles | 8,051 (L,S 8,000; L,L,S 8,102) | bench `test=workload`, sign-off runs vlsu_bank_07 and vlsu_07 |
| load latency, 64-element permuted load | at most 29 cycles from acceptance | 29 | same |
| issue cycles, 64-element permuted operation | at most 8 | 8 | same |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | `make signoff-function` at 63703a0, and in vlsu_07 |
| coverage | 90% of lines and branches | 100% and 100% | `make signoff-function` at 63703a0, and in vlsu_07 |
| partition setup slack, SS, extracted | at least 0 | +73.0 ps | vlsu_bank_07 at 1e492e9 |
| partition hold slack, FF, extracted | at least 0 | +8.7 ps | vlsu_bank_07 at 1e492e9 |
| partition static IR drop | at most 0.5% (share of 2%) | 0.32%, fed over the whole length of its M5 straps | vlsu_bank_07 at 1e492e9 |
| partition clock latency and skew | within 250 ps, skew within 100 ps | 205 ps mean arrival at SS, 55 ps skew | vlsu_bank_07 at 1e492e9 |
| top setup and hold, extracted by sign-off on the unfinished routing | at least 0 | setup -213.9 ps at SS, output setup -6.7 ps, hold -8.0 ps at FF | vlsu_07, layout at 9fce71c |
| top clocks (sign-off, registers of the top, partitions by their views) | built tree, port registers within 30 ps of the mean | passed: 418.8 ps mean arrival at SS, 45.6 ps skew, 19.8 ps port skew | vlsu_07, layout at 9fce71c |
| top static IR drop | at most 1.5% (share of 2%) | 3.27% on VDD, 3.61% on VSS, worst round the sensor | vlsu_07, layout at 9fce71c |
| flat setup and hold, both levels, top with sign-off's extraction of its unfinished routing | at least 0 | func SS setup -213.9 ps (-193.3 ps across a partition boundary), hold +3.6 ps; func FF setup +65.9 ps, hold -8.0 ps; shift passes at SS and misses hold by 8.0 ps at FF | `make flat-timing FLAT_STAGE=final` with `FLAT_TOP_SPEF` set to the sign-off run's `parasitics/SS.spef` and `FF.spef`, vlsu_07 at 8ea9fc5 |
| insertion from `clk` to every clock pin | at most 595 ps, skew at most 100 ps | 462.2 ps at most, 71.4 ps skew at SS; 330.8 ps, 82.5 ps at FF (flat, on the unfinished routing, all 37,421 sinks) | `make flat-timing FLAT_STAGE=final`, vlsu_07 at 8ea9fc5 |
| SLVT share of cells | at most 28% | partition 6.8%, top 8.0%, unit 7.2% | `make vt-share` on both final layouts, vlsu_bank_07 and vlsu_07 |
| partition utilization, outline | 54% on 1:2 | 54.4% at the floorplan, 62.1% routed with clock tree, repair and hold buffers; 69.66 x 139.32 um | floorplan check; vlsu_bank_07 |
| plain top channels | at most 12 um | at most 12 um, sensor site exempt | floorplan check, `make vlsu-check`, vlsu_07 (9fce71c) |
| top routing | no overflow, no marker | global route 109,431 tracks over, 20.4% of the die above capacity; detailed routing stopped after one pass with 508,453 markers (879,296 in run vlsu_06) | vlsu_07 at 9fce71c |
| static IR drop at the sensor's supply pins | at most 1% | 2.55% on VDD, 3.61% on VSS | `make sensor-ir` on the drop analysis of vlsu_07 (layout at 9fce71c) |
| scan shift through every chain | every chain shifts | 21 top chains (37,437 flops with the partitions') on the placed netlists | `make vlsu-scan-sim`, vlsu_07 (9fce71c) |
| cells | about 20,000 a partition and 17,000 at the top, 177,000 in all | 10,815 a partition and 44,995 at the top after synthesis (`STORE_QUEUE_DEPTH` 24); 19,593 a routed partition and 88,294 in the top's final layout, 245,038 in all | sign-off runs vlsu_bank_07 and vlsu_07, `make vt-share` |

The partition's signal pins stand in an M5 grid over its spine end, and the
top's M6 straps run one pair every 21.6 um across the die (*Floorplan* and
*Power grid* in the specification, and the review table). Each column of
partitions has its own store row register in the spine, and the DMA port
sends each fill word only to its bank's column and takes the drain words
straight from the partitions (*Store data path* and *DMA port*, run vlsu_07).

## Status

Closed: the specification, interface, models and review table; the RTL of
both levels, which passes every bench run, the mutation and coverage bars and
the goals, and whose final top netlist passes `gatesim`, `equiv` and `rtl`;
constraints for both modes; the partition from synthesis to GDS, LEF and one
Liberty view a corner, signed off; the top from synthesis to a GDS, with a
clock tree, the first global and detailed routes and a whole sign-off run.

Open, each with its figure in `signoff/pending`:

- the top does not route. The store rows now have a register in front of
  each column and the fill and drain words travel only as far as their own
  banks, which took the nets that span the centre of the spine from 4,062
  to 2,765 and the markers after detailed routing's first pass from 879,296
  to 508,453 (run vlsu_07), but the global route is still 20.4% of the die
  above capacity. What remains is set by the floorplan: each partition's
  792 pins are reached through M7 across its 70 um spine edge, whose
  tracks they take almost entirely (97% after the router's margin), so the
  buses cannot climb over the partitions to the M6 beyond the pin rows as
  the plan intends, and at the centre the sensor leaves about 400 M6 tracks
  within 20 um of the spine. Some of the pins on the partitions' long
  edges were tried once at placement and moved the crowding into the
  vertical channels; a floorplan that turns the long edges to the spine, a
  change of the plan, has not been tried. The top's layout picture
  ([doc/vlsu_layout.png](doc/vlsu_layout.png), run vlsu_07, made by `make
  vlsu-layout-picture`) shows the M6 and M7 wiring over the spine and
  across the partitions' spine ends.
- the top's sign-off (run vlsu_07) fails routing, LVS (1,563 shorted net
  groups), DRC (spacing on M2 to M7 and V4 to V6) and slack on that layout,
  and its design check failed on a thirteenth bench run that has since been
  folded into the reset_both run. Its static drop is 3.27% on VDD and 3.61%
  on VSS against 1.5%, and 2.55% and 3.61% at the sensor's supply pins
  against 1%: the sensor's outline cuts the top's straps at the centre,
  where the top stage draws most. The partitions count only their Liberty
  power in that analysis, so the figure is low for them. The flow's
  extraction refuses the shorted layout, so flat timing and the insertion
  check were run with the sign-off command's extraction of it, and their
  figures hold only for this unfinished routing.
- the partition's drop analysis feeds its M5 straps over their whole length;
  fed only where the top's M6 pairs cross them, the straps over the reorder
  RAM are estimated at 0.8% against the partition's 0.5% (review table).
- the mutation run leaves two survivors, the same two before and after the
  change of the store and DMA paths. One (store intake, the fill's room
  test) changes only how soon a fill is accepted, which the specification
  does not bound. The other (sequencer, `after`) is believed unobservable at
  the ports, which was not proved.

## RTL freeze

The RTL is frozen at 6b0aa3d, the change of the store and DMA paths that the
routing of run vlsu_06 called for. What still stands between the top and a
clean route is the floorplan of the partitions' pins (Status). From here on,
an RTL change needs a reason from a report, a review or a failing test, named
in its commit message, and CI measures coverage as well as the bench and the
mutants.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: address map, schedules, pipelines, floorplan, clocking, power, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the review table: failing cases, fixes and covering tests |
| [doc/models.rst](doc/models.rst) | the reference model, the schedule check and the Murphi models |
| [doc/sensor.rst](doc/sensor.rst) | the sensor's views and how its figures were read |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Building and testing

The tools that the flow needs are listed, with versions and the step each
runs, in [tools/README.rst](tools/README.rst): the synthesis, layout,
simulation and equivalence tools, OpenROAD, KLayout, Verilator, rumur, and
the sign-off command `signoff`, which judges every level. Only its verdict
SIGNOFF PASS counts as signed off. The ASAP7 platform is taken from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the reference model's tests and the exhaustive schedule check, the
sign-off command's lock, design, bench, mutant and coverage checks, the partition's flow
through global placement with the floorplan and scan check and a check that
its macros are legal and every supply pin is connected, the equivalence
proof of the placed partition against its RTL, a scan shift simulation, a
four-state reset simulation, and the sign-off command's early checks on both
levels.

Other targets: `make bench` (every bench run), `make model` (the Murphi
models, outside CI), `make vlsu_bank-place`, `make vlsu-place` and the later
stages of each level, `make signoff` (every level from a clean checkout, then
the sign-off command and the project's own checks: the top's sign-off, the
drop at the sensor's supply pins, the floorplan and scan checks, the SLVT
share and flat timing; run it with `make -k`, since the top's run fails),
`make handoff` (the hand-off views), `make flat-timing` (flat timing across
both levels), `make sensor-ir` (the drop at the sensor's supply pins, from the
top's sign-off run) and `make vlsu-feed-points` (the committed feed points
against the grid). `build/` should be a link to a folder outside the checkout.
The thread count of each level's stages is pinned (`BANK_THREADS`,
`TOP_THREADS`) and is part of every stage's input hash; a `THREADS=` on the
make command line sets the threads of the checks (flat timing, equivalence,
scan simulation) and leaves the stages' counts as they are.
