=========================
Wezen-VLSU design review
=========================

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets, and every fault that they showed
was fixed in the specification. A second review of the fixed plan found five
more faults, and the decisions of this project that change the plan are listed
after them. The plan's first revision (store crossbar, lane buffers, queue
storage in the partitions and the wiring budget) had the same review, and its
five faults follow. The rules of load acceptance, arbitration and the
register port's start after ``rst_reg_n``, rewritten after release 1.0, had
the same review, and its three faults close the document. A bench run is named by its ``+test=``
argument. A covering check marked *open* has not yet been written or run.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 34 8 38 20

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Store rows staged in the reorder RAM compete with load returns for its
       one write port. With 64-element operations in the order load, load,
       store, the store's writes cannot start before cycle 32. Repeated load,
       load, store reaches 6.0 elements a cycle and alternating load, store
       7.1.
     - serious
     - Stores no longer pass through the reorder RAM. The store crossbar
       carries each row to every bank with a valid bit for each lane and
       bank, a store data queue takes up to eight elements a cycle, and a
       store's writes start in all banks together.
     - ``workload``, with load and store mixes against the throughput goal
   * - The load latency table left out the partition boundary registers.
       Counted with them, the last row of a 64-element load reaches ``rf_ld``
       in cycle 30.
     - serious
     - Row completion is taken from the tags in the load crossbar's top
       stage, and the table counts every register.
     - ``classes``, acceptance to last row of every conflict-free load
   * - A spine widened to 26 um for the sensor is a plain channel over the
       12 um limit beside every column where no sensor stands.
     - serious
     - Every channel is 12 um or less. The four central partitions move 3 um
       along both axes round the centre to clear the sensor body, and every
       partition has 10 by 10 um blockages at its spine-side corners to keep
       the halo free of cells.
     - floorplan check in CI (``make vlsu-check`` on the placed top)
   * - The spine cannot carry the horizontal buses past the sensor: about
       2,200 wires cross the centre against about 800 tracks in the spine and
       the halo.
     - serious
     - The buses run on M6 over the spine-side ends of the partitions, with
       repeaters in the channels and no top M6 straps in that band.
     - global route of the top without overflow (*open*: 13.3% of the die
       over capacity along the spine in run vlsu_02)
   * - A BANK_HASH write moves stored words and can split an operation in
       flight. After region 0 changes from mode 0 to mode 1, word 0x240 is
       read from bank 1, where word 0x241 was written, and copies updated in
       different cycles disagree within one operation.
     - serious
     - The write is applied only when the unit is empty, and every copy loads
       in the same cycle. Data in a region whose mode changes is not
       preserved.
     - ``hash_change``
   * - A reset of one clock domain alone leaves two copies of BANK_HASH and
       the trim that disagree, for example ``rst_reg_n`` alone during stride-16
       loads in mode 1.
     - serious
     - The only live copies are in the ``clk`` domain under ``rst_n``. The
       register block reaches them by handshake and holds ``reg_ack`` low
       while ``rst_n`` is active.
     - ``reset_core``, ``reset_register``, with register reads after each
       reset
   * - No ASAP7 scan flop has an asynchronous reset, so a synchronizer built
       from scan flops asserts two cycles late (20 ns for ``rst_reg_n``) and
       ``reg_ack`` can still rise in that time.
     - minor
     - Each reset synchronizer is two DFFASRHQNx1 flops outside the scan
       chains, and every ready and acknowledge is gated by the synchronized
       reset.
     - ``reset_core``, ``reset_register``, ``reset_both``
   * - Chains stitched by location step from a ``clk_reg`` flop to a ``clk``
       flop, which needs 250 to 450 ps of hold fixing.
     - minor
     - Separate chains for each clock.
     - scan shift simulation through every chain (``make vlsu_bank-scan-sim``,
       ``make vlsu-scan-sim``), hold in mode ``shift`` at the partition's
       sign-off
   * - The SRAMs do not fit in half the partition: four 16.72 by 42 um SRAMs
       in mirrored pairs with a 10 um channel need 47 by 90 um, not 70 by
       70 um.
     - minor
     - The block is placed at the far end of the partition as 47 by 90 um.
       Since the outline turned its long edge to the spine (run vlsu_08) the
       four SRAMs stand in one row of 110.9 by 42 um along the far edge.
     - floorplan check in CI and the partition's layout picture

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 34 8 38 20

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A store with more elements in one bank than the queue holds hangs the
       unit. In mode 0 with 16 entries, a 64-element store with base 0 and
       stride 32 puts 32 elements in banks 0 and 4, and stride 0 puts all 64
       in one bank. The writes wait for the last row, which can never enter.
     - serious
     - A row-order store is written row by row. A row needs at most eight
       entries in one bank, which every allowed depth holds.
     - ``row_order``
   * - The banks fall out of step after an uneven store, and two load
       elements reach one lane in the same cycle. A length-1 store to word 0
       followed by a 64-element load with base 0 and stride 1 shows it.
     - serious
     - Every slot involves all eight banks, with an empty entry where a bank
       has nothing, so the bank pipelines advance together.
     - ``row_order``
   * - A drain can pass between the steps of an earlier store and return
       stale data: a 64-element store with base 0 and stride 1 in cycle 0,
       then a drain of line 7 in cycle 4.
     - serious
     - Whole items issue in acceptance order and are never interleaved.
       Within one cycle the order is operation, fill, drain.
     - ``dma``
   * - A load accepted behind a store misses its latency. With a store in
       cycle 0, its rows in cycles 1 to 8 and a load in cycle 8, the load's
       last row leaves 34 cycles after its acceptance.
     - serious
     - A load is accepted only when its first slot can leave the sequencer
       by cycle 4, and the latency bound no longer excludes earlier
       operations.
     - ``workload``, ``classes``, latency of every load against 29 cycles
   * - An asynchronous reset assertion reaches synchronously reset flops at
       any point in the cycle, so some flops of one transfer are reset and
       others are not. ``rst_reg_n`` falling just before a ``clk_reg`` edge
       during a BANK_HASH write of all ones can corrupt the write.
     - serious
     - Two plain flops of the domain follow each synchronizer, and only their
       output resets logic. Readies and acknowledges are also gated by the
       synchronizer output, so they fall at once.
     - ``reset_register``, a reset in every cycle of the write

Changes to the plan
===================

.. list-table::
   :header-rows: 1
   :widths: 34 8 38 20

   * - change
     - severity
     - reason
     - covered by
   * - The per-bank address FIFO of the plan is reduced to the bank's
       pipeline registers.
     - none
     - No slot stalls after issue, because reorder tags and the entries of
       the lane buffers, drain word buffers and west slices are reserved
       before issue.
     - ``backpressure``, with ``rf_ld_ready`` and ``dma_return_ready`` low
       for long stretches
   * - A bank output register is added to the load crossbar path.
     - none
     - An SRAM read and a die crossing do not fit in one cycle. The register
       takes one of the two cycles of latency margin, and the acceptance rule
       takes the other.
     - ``classes``, flat timing of both levels (*open*)
   * - The register block uses a four-phase level handshake across the
       clocks, so every register access is idempotent.
     - none
     - An access repeated after a ``clk`` reset in mid-handshake leaves the
       same result as one access.
     - ``registers``, ``reset_core``
   * - The channels between the outer and middle columns are 12 and 6 um
       after the central partitions move, not 12 and 9 um. Left at a 12 um
       spacing, the outer columns would leave a 15 um channel.
     - minor
     - Each outer column is placed 12 um from the middle partition that moved
       away from it, which leaves 6 um beside the other. The die is
       ``4W + 54`` by ``4W + 30``.
     - floorplan check in CI (``make vlsu-check``)
   * - The conservative region rule stopped its walk at the first region
       equal to the last element's. Base 0xa8f, stride 0x126, length 28 comes
       back into region 2 after crossing seven boundaries, so it was taken to
       touch one region, and with BANK_HASH 0xa1 element 9 would have gone to
       bank 1 where it lives in bank 2.
     - serious
     - The rule counts the region boundaries crossed; a vector that crosses
       seven touches all eight regions. The RTL already did so; the
       specification, the reference model and the bench were corrected.
     - model test ``test_region_rule_wraps_back``, ``hash_change`` and
       ``random`` (ROW_ORDER_COUNT)
   * - A permuted load taken in the cycle after a fill and a drain were taken
       together sent its last row in cycle 30.
     - serious
     - The two lines issue in the load's cycles 4 and 5, so the sequencer
       refuses a load in that cycle.
     - ``dma``, a load behind a fill and a drain at every step of a load
       ahead
   * - Releasing ``rst_n`` after its 16 cycles while ``rst_reg_n`` is still
       asserted lets the ``clk`` side sample an uncleared request flop.
     - minor
     - When both are asserted together, ``rst_n`` stays asserted until
       ``rst_reg_n`` has lasted its own minimum.
     - four-state reset simulation (``make reset-sim``), ``reset_both``
   * - The store path carried a fill mark into every partition that only a
       simulation check read.
     - minor
     - The mark was removed: a fill's index comes from its slot.
     - the partition's sign-off check ``structure``
   * - The partitions' 792 signal pins along the spine edge came 14 to 16 to
       the micron (on M3 and M5, later on M5 alone), and each had to be
       reached from the spine or from M7 above, whose tracks over the edge
       they nearly filled. The top's global route was 18% of the die over
       capacity along the spine (runs 04 and 05).
     - serious
     - The pins stand on M5 in a grid over the spine end of the partition,
       0.48 by 3 um, and the partition's abstract opens its M5 obstruction
       round each, so that the top's M6 buses drop onto them through one
       via.
     - the partition's floorplan check (pin area) and sign-off; the top's
       global route (run 05 and later, still over capacity)
   * - With no M6 straps in the 140 um bus band, the partitions' spine ends
       are fed only along their own M5 straps, from up to 65 um away, which
       would spend the partition's 0.5% of drop several times over.
     - serious
     - One M6 pair every 21.6 um over the whole die, the band included
       (about 4% of its tracks), lined up across the die with one pair along
       the middle of the spine, so that each pair blocks the buses' tracks
       once. On two spines (run vlsu_08) each partition has its own pairs at
       12.6 + 21.6k um from its spine edge.
     - the top's floorplan check (each copy's M6 pairs) and sign-off ``ir``
       (*open*)
   * - The pin grid and the straps together: with the spine's M6 pair at the
       die's middle, the pairs one pitch away cross every partition at 12.6,
       15.6 or 18.6 um from its spine edge, over a row of pins, and M6's
       wide-metal spacing leaves no track for a via there (753 pins).
     - serious
     - The pin rows stand 2.1 + 3k um from the spine edge, 1.5 um off the
       pairs in every copy.
     - the top's detailed route (run vlsu_06)
   * - Fed only where the top's M6 pairs cross them (every 21.6 um), the
       partition's 0.12 um M5 straps over the reorder RAM carry its 2.1 mA
       through three VDD straps, about 5.7 mV (0.8%) halfway between feeds,
       against the partition's 0.5%. The partition's own drop analysis feeds
       the whole of every M5 strap and cannot see it, and the top sees only
       the abstract.
     - serious
     - Six pairs of 0.408 um M5 straps every 1.35 um over the reorder RAM,
       beyond the pin grid, with seven-cut vias to its bars. The partition's
       sign-off feeds its straps only at the top's crossings.
     - the partition's sign-off drop check: 0.461% and 0.448%, worst at a
       256x64 SRAM (run vlsu_bank_11; 1.33% at the reorder RAM in run
       vlsu_bank_10)
   * - The central partitions stand 3.04 um off the others, so a store row
       bit's pins do not lie on one M6 track across a row of partitions, and
       each of the 520 broadcast bits needs an M7 jog there.
     - minor
     - none: the jogs use M7 over the pin field, which is otherwise free
     - the top's global route
   * - The store rows, the fill line and the drain line crossed the spine
       in full: one ``st_*`` register at the centre drove all eight
       partitions, so the rows ran from the west edge to the centre and back;
       the fill line ran from the east edge to it, and the drain line from
       the load crossbar's top stage to the east edge. The top's global route
       stayed 18 to 23% of the die over capacity along the spine (runs 04 to
       06).
     - serious
     - Four ``st_*`` registers, one in front of each column, load the row
       from the west input register over one trunk. Each fill word goes from
       the east input register only to its own bank's column, on that bank's
       lane. A drain line's words go from the partitions straight to a
       register at the east end of the spine. An independent review of the
       change found two paths that missed a cycle: the drain words first
       went into the return queue through the word select, within the
       partition budget's 600 ps, and the valid bits were first computed at
       the west edge and carried to every column register. The east capture
       register now takes the words in bank order. Computed beside each
       column from the row's fields, the valid bits took 920 ps of logic in
       the first placement, so they stay in the intake's output register
       and go straight to the partitions.
     - every bench run; the top's global route (run vlsu_07)
   * - The 64 lanes of the whole unit still cross the middle of the spine:
       about 1,760 nets at the centre against about 1,000 tracks within 20 um
       of the spine, whatever the placement of the registers, with the
       ``rf_`` ports west and the ``dma_`` ports east. At the centre the
       sensor closes M1 to M5 and its supply pins take a third of its M6,
       which leaves about 400 tracks there. The buses can reach the M6 over
       the partitions beyond their pin rows only on M7 across the
       partitions' spine edges, where the 792 pins of each partition already
       take about 97% of the M7 tracks that the router counts (run vlsu_07).
     - serious
     - The partition's long edge faces the spine, and the partitions stand
       in two columns of four rows on two spines (*Floorplan* in the
       specification). Each pin edge has about 1,490 M7 tracks for its 792
       pins, and the sensor stands in the back channel between the spines,
       away from the buses.
     - the top's global route (runs vlsu_08; *open* while it overflows)
   * - With the partitions on two spines, one intake register at the west
       edge drives ``st_valid`` and ``st_row`` to the east partitions of both
       spines: a pin at the far end of the store pin zone lies 292.6 um
       along and 101.8 um across from the best place for the register, about
       612 ps against the top side's 600 ps.
     - serious
     - The store data pins come first along the edge and the other inputs
       after them, so ``st_valid`` and ``st_row`` stand at the inner end of
       the store pin zone, about 300 um from the intake.
     - flat timing (*open* until the top routes)
   * - The load crossbar's top stage beside the sensor drew the current that
       pulled the sensor's supply pins down by 2.9 to 3.9% in runs 06 and 07,
       against 1%.
     - serious
     - Each lane of the top stage is kept in the middle channel on its own
       partition's side of the sensor, 25 um or more from the sensor body.
       Run vlsu_08 still reads 3.89% on VDD at the sensor, with the worst
       cells in the middle channel just below it.
     - the sensor drop check (*open*, run vlsu_08)
   * - The pin edges of rows 1 and 2 also carry every wire between the spines.
       The drain words of the northern spine and the fill words for it, if
       both were selected between the spines, would bring bank 7's edge to
       about 98% of its M7 tracks, and the store row's 512 trunk wires must
       reach both spines from the west edge.
     - serious
     - Each bank's drain word is captured at the east end of its own spine.
       The trunk and the fill words still cross between the spines, and the
       global route of run vlsu_08 shows where they crowd.
     - the top's global route (*open*)
   * - The top's M6 pairs stand at each copy's own distance from its spine
       edge, so in a spine's band they take about 10% of the M6 tracks, not
       the 4% of a single phase.
     - minor
     - Accepted. The spine bands have about 2,360 M6 tracks against about
       1,000 through buses each.
     - the top's global route
   * - The pin grid loses the columns under the partition's own M5 straps,
       which leaves 1,065 sites, and a grid start off the M5 pitch would put
       mirrored copies' pins off the top's tracks.
     - minor
     - The grid starts on an M5 track (1.404 um), the width is an odd number
       of half pitches, and the columns stand on the M5 pitch, so every
       mirror image is on track; 792 pins take 74% of the sites.
     - the partition's floorplan check
   * - In every mirror image only the far corner at the crossbar end meets
       the sensor's halo, so a second far-corner blockage serves nothing, and
       the partition's tap loop would have moved every tap below a blockage
       at the far edge.
     - minor
     - One 10.5 um blockage at that corner, whose taps move to its inner
       edge.
     - the partition's floorplan check

Review of revision 1
====================

.. list-table::
   :header-rows: 1
   :widths: 34 8 38 20

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A store behind a load leaves the banks idle. With a 64-element load
       and then a 64-element store, the store's lane reads must leave three
       cycles ahead of its bank slots, and a sequencer that works on one item
       at a time starts them only after the load's last step. The banks idle
       for three cycles, which gives 6,737 elements per 1,000 cycles for
       L,S and 7,111 for L,L,S against the goal of 7,500.
     - serious
     - A second schedule generator, the store engine, with its own operation
       state, decides a store's lane reads three cycles ahead of its slots.
       It makes its first decision in a cycle in which the load ahead decides
       with at most two decisions left, so the store's first slot follows the
       load's last. A load behind a store decides three cycles after the
       store's last decision. One bank cycle stays idle behind a drain line or
       a row-order load whose last row takes one slot.
     - ``workload``: the L,S and L,L,S rates against 7,500, and directed
       cases of a store between two loads, a drain behind a load and a
       store, and a store behind a row-order load, each failing on an idle
       bank cycle; the pipeline Murphi model's timed checks of both engine
       orders (``make model``)
   * - Widening the port strips for their queues breaks the 12 um limit on
       plain channels, from which the requirements exempt only the sensor's
       site. The 11-line return queue alone needs about 14 um of strip.
     - serious
     - Every strip is at most 12 um. The queues' storage moved into the
       partitions: a drain word buffer of eight words in each bank, and each
       lane's west slice of four words beside its reorder RAM. Only the
       four-entry edge queues stay at the ports, held in the west and east
       strips by placement regions, and no queue stands in the north strip.
     - floorplan check in CI (``make vlsu-check``, every channel and strip
       against 12 um) and the edge queue regions of the top's placement (run
       vlsu_12); ``backpressure`` and ``dma`` with ``rf_ld_ready`` and
       ``dma_return_ready`` toggled
   * - The new crossbars do not relieve the middle channel. The two crossbars
       put about 1,150 wires across the die's vertical centre line, and the
       lane feeds, writeback, fill and drain about 1,000 more, about 2,200
       against the M6 over the partitions' spine-side ends alone.
     - serious
     - The wiring budget counts the nets at five cuts, from the synthesized
       netlist and the floorplan, against the usable M6 and M7 tracks, with a
       limit of 60%. The buses cross the partitions on M6 and M7, planned
       with the top's M6 supply pairs at 12.6, 34.2 and 55.8 um from each
       partition's spine edge. No net is held to a layer range: held to M6
       and M7, the repeaters' via stacks used up the channels' M6 tracks and
       V6 cuts (run vlsu_19).
     - the specification's cut table (``make wiring-budget``: four cuts
       still above 60%); the router's trial routing of the global route
       (15,063 expected violations against 471,408, run vlsu_19); detailed
       routing closes with no marker (runs vlsu_20 and vlsu_21)
   * - A lane buffer of eight entries slows a stream of stores, because the
       next store's last row can enter only after the current store's lane
       reads end. The review put the stream at 6,400 elements per 1,000
       cycles at that depth.
     - minor
     - The specification derives the stream's rate at every allowed depth.
       Entries are freed after a store's last lane read, not one by one, so a
       depth of 8 gives 4,000 and 16 and 24 give 8,000, the limit of one row a
       cycle. ``STORE_QUEUE_DEPTH`` is 24.
     - ``workload``, back-to-back stores at the built depth against the
       specification's rate (``FIGURE store_stream_elements_per_kcycle``)
   * - Rows taken ahead of their store can block a BANK_HASH change. If
       ``rf_st_ready`` counted free entries only, rows offered before their
       operation would stay in the lane buffers, the unit would never empty,
       and ``reg_ack`` would never return.
     - minor
     - ``rf_st_ready`` is high only while rows are owed to accepted stores, so
       such rows are not taken.
     - ``hash_change``, a BANK_HASH write while a store and its first row are
       offered with no store accepted

Review of the acceptance, arbitration and register start rules
==============================================================

.. list-table::
   :header-rows: 1
   :widths: 34 8 38 20

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The register block's logic is reset only from the third ``clk_reg``
       edge of ``rst_reg_n``. Had the flag that records ``reg_req`` low
       followed ``reg_req`` through the reset, a request raised in the first
       cycles after the release would have been taken for a held one and
       never started.
     - serious
     - The flag is set in every cycle in which ``reg_req`` is low, reset or
       not, and cleared only when an access starts. The specification says
       so, and that a request seen at the first two edges of the reset can
       start an access that the reset then cuts.
     - ``reset_register``, requests raised in each cycle of the reset and in
       the first cycle after it
   * - A store whose rows the core withholds holds a load behind it, and the
       load counted as waiting, so drain lines with room were refused for as
       long as the core withheld the rows.
     - medium
     - A load waits only when no accepted store owes rows.
     - ``dma``, drain lines beside a load held behind a store without rows
   * - The interface said that three 64-element loads are accepted while
       ``rf_ld_ready`` is held low. That holds only from an empty unit: a
       stream already owes up to 22 rows.
     - minor
     - The interface and the specification say "from an empty unit".
     - ``backpressure``, loads accepted with ``rf_ld_ready`` held low from
       an idle unit
