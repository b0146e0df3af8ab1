# Wezen-VLSU

Wezen-VLSU is the vector load-store unit of one core of an eight-core vector
processor. It holds a 64 KB scratchpad in eight banks, takes decoded vector
memory operations (base, signed stride, register, up to 64 elements of 64
bits), and moves eight elements a cycle between the scratchpad and the vector
register file, in a permuted order that is conflict-free for strides that are
an odd multiple of a power of two from 1 to 32 words. That holds in regions
whose BANK_HASH mode serves the power of two (1 to 8 words in mode 0, 8 to 32
in mode 1), as *Conflict-free classes* in the specification explains. The L2
slice fills and drains the scratchpad a 64-byte line at a time. The unit is
implemented in ASAP7 for 1.0 GHz as a top level (`vlsu`) holding eight copies
of a hardened bank partition (`vlsu_bank`) and a black-box thermal and droop
sensor.

![top layout: the eight partitions, the sensor and the top's placed cells, routed (run vlsu_32)](doc/vlsu_layout.png)

**The design is signed off.** The partition (run vlsu_bank_15) and the top
(run vlsu_32, at 7f1ce96) give SIGNOFF PASS, and flat timing and the
project's own checks pass on them. Run vlsu_32 replaces the sensor's supply
stacks, whose M7 width and V6 and V7 cuts broke the kit's rules in the
layout of release 1.1, by straps on the routed top (*Releases* below). The
status below says what is closed and what is open.

## Targets and results

The figures come from the runs named in the last column; `runs/` holds the
table of every run and a record of each one that decided something. Figures
that rest on the SRAMs' typical-only timing views (derated 10%) are
estimates. Revision 1 (the store crossbar of the requirements, lane buffers
and queue storage in the partitions) changed the design after run vlsu_10;
every figure below is of the revised design.

| target | specification | measured | run, commit |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass | vlsu_bank_15 at 7f1ce96 (the layout of vlsu_bank_14) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, routing, LVS, DRC, slack, electrical, drop, clocks, equivalence, gate-level bench and levels among them | vlsu_32 at 7f1ce96 |
| sustained rate, L,S and L,L,S mixes | at least 7,500 elements per 1,000 cycles | 8,000 (L,S 8,000; L,L,S 8,000) | bench `test=workload`, sign-off of vlsu_32 at 7f1ce96 |
| load latency, 64-element permuted load | at most 29 cycles from acceptance | 29 | same |
| issue cycles, 64-element permuted operation | at most 8 | 8 | same |
| stream of 64-element stores, `STORE_QUEUE_DEPTH` 24 | the rate that the specification derives for the depth (8,000) | 8,000 | same |
| mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30) and 100% (20 of 20) | same |
| coverage | 90% of lines and branches | 100% and 100% | same |
| partition setup and hold, extracted | at least 0 | setup +55.8 ps at SS, hold +17.4 ps at FF | vlsu_bank_14 at f589057 |
| partition static IR drop | at most 0.5% (share of 2%) | 0.461% at a 256x64 SRAM, fed only where the top's M6 pairs cross its M5 straps | vlsu_bank_14 at f589057 |
| partition clock latency and skew | within 250 ps, skew within 100 ps | 184.7 ps mean arrival at SS, 14.2 ps skew | vlsu_bank_14 at f589057 |
| partition outline and utilization | 54% on 1:2 | 128.52 x 64.26 um (8,259 um2 against the locked 10,000), 54.2% of the core at the floorplan, 59.7% routed | vlsu_bank_14 at f589057 |
| top routing, LVS and DRC | no marker, no short or open, no rule broken | detailed routing closes with no marker, and the sign-off's routing, LVS and DRC checks pass (DRC on 186 of 928 windows, as the command samples them, at seeds 0 and 1); no two V4 to V8 cuts closer than their rules over either level's whole stream (`make cut-spacing`); the global route after the tree is 2,309 tracks over (66,453 in run vlsu_12) | vlsu_32 at 7f1ce96 |
| top setup and hold, extracted | at least 0 in both modes at SS and FF | setup +9.6 ps at SS in func, hold +7.4 ps at FF; the slew, load and fanout limits are met | vlsu_32 at 7f1ce96 |
| top die | at most 105,700 um2 (locked) | 286.776 x 310.832 um, 89,139 um2 | vlsu_32 at 7f1ce96 |
| wiring budget, demand at each cut | at most about 60% | counted from the netlist and floorplan: vertical centre line 84%, horizontal 73%, south spine 78%, north spine 67%, middle channel 49%; the layout routes (*Wiring budget* in the specification) | `make wiring-budget` on vlsu_21 |
| top static IR drop | at most 1.5% (share of 2%) | 1.353% on VDD, 1.310% on VSS, at partition supply pins at 259.7 mW (each partition at its own run's 29.5 mW), each bump fed over its 16 um pad, the bump array placed by the sensor | vlsu_32 at 7f1ce96 |
| static IR drop at the sensor's supply pins | at most 1% | 0.526% on VDD, 0.470% on VSS, with the chip's bumps placed about the sensor as *Power* in the integration notes requires | `make sensor-ir` on vlsu_32 |
| flat timing across both levels | setup and hold met in both modes at SS and FF | func at SS: setup +6.1 ps, hold +26.8 ps; func at FF: setup +108.9 ps, hold +10.1 ps; shift met at both corners (hold +26.8 and +10.1 ps) | `make flat-timing FLAT_STAGE=final` on vlsu_32 |
| clock insertion from `clk`, sensor's 110 ps included | at most 595 ps, skew at most 100 ps | 425.6 ps, skew 54.3 ps at SS, all 31,007 sinks | `make flat-timing FLAT_STAGE=final` on vlsu_32 |
| SLVT share of cells | at most 28% | partition 4.4%, top 23.5%, unit 12.9% | `make vt-share` on vlsu_bank_15 and vlsu_32 |
| plain top channels | at most 12 um | at most 12 um, sensor site exempt; every partition 88 nm or more from the sensor body | floorplan check (`make vlsu-check`) on vlsu_32 |
| cells | about 20,000 a partition and 17,000 at the top, 177,000 in all | 4,750 a partition and 32,956 at the top after synthesis; 10,386 in a routed partition and 66,912 in the routed top, 150,000 in all | vlsu_bank_15, vlsu_32 |

The partitions stand in two columns of four rows on two spines, with the
sensor where the back channel crosses the middle channel (*Floorplan* in the
specification). Lane `n` of every store row goes only to partition `n`, whose
lane buffer holds it until the store engine, two cycles ahead of the banks,
reads it through the top's store crossbar stage to its bank; drain words and
each lane's slice of the west output queue wait in the partitions, and only
four-entry edge queues stand at the ports (*Store data path*, *DMA port*,
*Reorder buffer and writeback*).

## Status

Closed: the specification, interface, models and review tables, the last
for the rewritten rules of load acceptance, arbitration and the register
port's start after `rst_reg_n`; the RTL of both levels, which passes every
bench run, the mutation and coverage bars and the goals; constraints for both
modes; the partition from synthesis to GDS, LEF and one Liberty view a
corner, signed off (SIGNOFF PASS, runs vlsu_bank_14 and vlsu_bank_15); the top from synthesis
through the scripted ECO stage and the sensor-supply stage to GDS, signed
off (SIGNOFF PASS, run vlsu_32), with routing, LVS and DRC clean (the
sign-off's DRC on the windows that it samples at seeds 0 and 1, and the gaps
of every V4 to V8 cut of both levels' whole streams by `make cut-spacing`),
setup and hold met in both modes
at every corner, the slew and load limits met and the drop within 1.5%; flat
timing across both levels met in both modes at both corners, with clock
insertion and skew within 595 and 100 ps; the drop at the sensor's supply
pins within 1%; the floorplan, scan and SLVT checks and the scan shift
simulation of all 21 chains; the hand-off views of both levels (`make views`
on the clean clone of release 1.1); the wiring budget by cut (`make
wiring-budget`). Three faults of the RTL of release 1.0, each shown at the
ports with legal input, are mended at f589057, and a bench check for each
fails on the RTL of 11deb51: loads sent their last row late after
`rf_ld_ready` had been low, the arbitration let one side starve the other,
and a register access held through `rst_reg_n` was performed twice. Runs
vlsu_26 to vlsu_31 laid the mended RTL out (the record in `runs/`): the
synthesis draw, a short at the sensor's corner, and input paths that flat
timing reads worse than the top, each taken to its cause. The ECO stage is
a stage of the flow, and no script or patch of an earlier ECO or metal
change is left in the tree. The sensor-supply stage after it replaces the
power stage's via stacks over the sensor by M7 and M8 straps on the routed
layout (run vlsu_32), and the placement, tree and routing of release 1.1
stand.

Open:

- the load crossbar path carries 71 bits and the store crossbar path 64,
  where the requirements give 72 bits a path (*Load crossbar* and *Store data
  path* in the specification give the reason).
- the sign-off's DRC reads a sample of each die's windows (186 of the top's
  928), and its deck misses some gaps at a cut's short edges; signoff/pending
  holds this as a tool row. `make cut-spacing` measures the gaps of V4 to V8
  on both levels' whole streams in its place. No other rule is checked over
  the whole die.

Not checked by the bench: the bench runs in Verilator, which passes a
reset's release through both synchronizer flops of the kit's flop model on
one edge, so the bench sees each release two edges early (it counts two
release edges, where the unit takes four). It therefore cannot check the
register port's rule for a `rst_reg_n` asserted before the third `clk_reg`
edge after an earlier release (*Requests that meet* in the interface), and no
bench case does.

## Releases

Release 1.1 is commit d415689. `make signoff` ran once on a clean clone of
it, with `build/` a link to an empty folder and an empty `HOME`, and gave
SIGNOFF PASS for `vlsu_bank` (29 checks) and `vlsu` (30 checks, the record
check among them), with every own check passing: the drop at the sensor's
supply pins, the floorplan and scan checks, the scan shift simulations, the
four-state reset simulations, the SLVT share and flat timing. Its layouts
give the same figures as runs vlsu_bank_14 and vlsu_31, and `make views`
on the same clone built and read back every
hand-off view of both levels. [runs/release_1_1.rst](runs/release_1_1.rst)
holds its verdicts and report lines, and
[runs/vlsu_31_flat_timing.rst](runs/vlsu_31_flat_timing.rst) its flat
timing's worst paths and clock insertion by sink group. The later commit
36a4a3c simplifies the constraints and the ECO stage, and the top rebuilt
from it writes the same final DEF as run vlsu_31. The top's GDS of release
1.1 breaks the kit's rules M7.W.2, V6.S.1-2-3 and V7.M7.EN.1 at the sensor's
supply stacks, in windows that its sign-off's DRC did not sample. Run vlsu_32
replaces those stacks and keeps the rest of the layout
([runs/vlsu_32_sensor_supply.rst](runs/vlsu_32_sensor_supply.rst)). Runs
vlsu_bank_15 and vlsu_32 were built by make in a build folder that started
empty, from the files of 7f1ce96, and `make views` built and read back every
hand-off view of both levels from them. No release has been cut from them:
`make signoff` on a clean clone of that commit has not been run.

Release 1.0 is commit 95a7ec5, the RTL before the three mends. `make
signoff` on a clean clone of it gave SIGNOFF PASS for both levels, with
every own check passing; [runs/release_1_0.rst](runs/release_1_0.rst) holds
its verdicts and report lines, and
[runs/vlsu_25_flat_timing.rst](runs/vlsu_25_flat_timing.rst) its flat timing.

## RTL freeze

The RTL is frozen at f589057, the RTL of runs vlsu_26 to vlsu_32. It
changed from the freeze at 8f09d7e for the three faults above, each shown by
a failing bench check. An RTL change needs a reason from a report, a review
or a failing test, named in its commit message, and CI measures coverage as
well as the bench and the mutants.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: address map, schedules, pipelines, floorplan, clocking, power, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the review table: failing cases, fixes and covering tests |
| [doc/models.rst](doc/models.rst) | the reference model, the schedule check, the Murphi models and the proof of the store engine's early decision |
| [doc/sensor.rst](doc/sensor.rst) | the sensor's views and how its figures were read |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Building and testing

The synthesis, layout, simulation and equivalence tools are listed, with
their versions and the step each runs, in [tools/README.rst](tools/README.rst).
The flow also needs OpenROAD and OpenSTA (pictures, flat timing), KLayout
(the GDS merge and the views' read-back), Verilator, rumur (`make model`),
SymbiYosys with Yosys and Z3 (the mutant's proof), and the sign-off command
`signoff`, which judges every level. Only its verdict SIGNOFF PASS counts as
signed off. The ASAP7 platform is taken from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the reference model's tests and the exhaustive schedule check, the
proof that the store engine's early decision held at 1 changes no port (SymbiYosys with Z3), the check of the sensor's
views against the requirements' figures, the sign-off command's lock, design,
bench, mutant and coverage checks, the partition's flow through global
placement with the floorplan and scan check and a check that its macros are
legal and every supply pin is connected, the equivalence proof of the placed
partition against its RTL, a scan shift simulation, a four-state reset
simulation, and the sign-off command's early checks on both levels.

Other targets: `make bench` (every bench run), `make store-decision-proof`
(that proof alone), `make model` (the Murphi
models, outside CI), `make vlsu_bank-place`, `make vlsu-place` and the later
stages of each level, `make signoff` (every level from a clean checkout, then
the sign-off command and the project's own checks: the top's sign-off, the
drop at the sensor's supply pins, the floorplan and scan checks, the SLVT
share, the cut gaps and flat timing),
`make views` (the hand-off views of both levels under `build/views`, each
read back by OpenSTA or KLayout; while the flow writes no SPEF of the top,
`VIEWS_TOP_SPEF=build/signoff/vlsu.parasitics/parasitics/SS.spef` takes the
sign-off command's extraction, which make runs first), `make flat-timing` (flat timing across
both levels), `make sensor-ir` (the drop at the sensor's supply pins, from the
top's sign-off run), `make cut-spacing` (the gaps of every V4 to V8 cut on
both levels' streams), `make vlsu-routability` (the router's trial detailed
routing of the top's global route, which reports the violations that
detailed routing would leave) and `make vlsu-feed-points` (the committed
feed points against the grid). `build/` should be a link to a folder outside the checkout.
The thread count of each level's stages is pinned (`BANK_THREADS`,
`TOP_THREADS`) and is part of every stage's input hash; a `THREADS=` on the
make command line sets the threads of the checks (flat timing, equivalence,
scan simulation) and leaves the stages' counts as they are.
