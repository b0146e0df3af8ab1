======================
Wezen-VLSU models
======================

The reference model and two Murphi models are written from the
*Wezen-VLSU specification* before the sequencer, queue and arbiter RTL. The
reference model and the schedule check run in CI as ``make model-check``. The
Murphi models run outside CI as ``make model``, and build in ``build/model``.
A formal proof on the sequencer's RTL settles the one mutant that the
testbench cannot catch.

Reference model
===============

``model/vlsu_model.py`` is a transaction-level model in Python 3 with the
standard library only. It gives the bank hash with the BANK_HASH modes, the
stride split, the conflict-free classes with the conservative region rule and
the aligned small powers of two of mode 1, the closed-form permuted schedule,
the row-order schedule, the slot count of every item, the reorder buffer
(tags allocated round robin, entry ``tag * 8 + row``) and the issue order of
items accepted in one cycle (operation, fill, drain). It gives the store side
of both schedules as the banks and the lanes see it: in each slot the lane and
row that every bank writes, taken from ``finv``, and the lane buffer entry
that every lane reads, taken from that lane's row in the step. Stores and
fills pass through eight lane buffers that advance together, so a store's data
reaches the banks only through the entries that the schedule names. Memory is
held as physical (bank, index) storage, so a BANK_HASH change moves words
exactly as the hardware does. Loads return register rows with their mask, and
drains return lines, in issue order.

The model also holds the cycle figures that the specification derives: the
load latency table, the drain latency, the two engines' lead from decision to
slot register, and the rate of a stream of 64-element stores at each allowed
``STORE_QUEUE_DEPTH``, from a cycle loop of the intake's rules.
``model/test_model.py`` holds the directed cases of the specification and
these figures, and runs in well under a second.

Schedule check
==============

``model/check_schedule.py`` runs both schedules for every base and every
stride modulo 512, which fixes the bank of every element in a region of one
mode. Each permuted stride is tried with its positive and its negative 13-bit
value, so the stride split is checked for both signs. For loads it checks
that in every step every bank and every lane is used exactly once, that the
bank given by the closed form is the bank of the element's address, that
every element is issued exactly once, that the row-order schedule never gives
a lane two elements in one slot, and that the aligned small powers of two of
mode 1 take 8 slots.

For stores it checks, in every slot of both schedules, that each lane reads at
most one entry, that the bank that receives lane ``l``'s element is the bank
that the load schedule gives lane ``l`` in that step (bank ``b`` receives lane
``finv(b ^ x(s))``) and the bank of the element's address, that every lane
read goes to a bank, and that the entry read is the one that holds the bank's
element. Over the whole store every element is read from its lane buffer
exactly once. The store starts at an entry that depends on the base, so reads
wrap round a buffer of 8 entries. The check exits non-zero on any failure.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - failures
     - result
   * - correct schedule, mode 0, permuted
     - 491,520
     - 0
     - pass
   * - correct schedule, mode 1, permuted
     - 57,344
     - 0
     - pass
   * - correct schedule, row order, each mode
     - 262,144
     - 0
     - pass
   * - ``--inject-fault row-sigma`` (row without the factor ``sigma``)
     - stops at the first failing case
     - at least 1
     - fail
   * - ``--inject-fault bank-offset`` (``f`` without ``T[j+2:3]``)
     - stops at the first failing case
     - at least 1
     - fail
   * - ``--inject-fault row-order-lane`` (two elements of one lane a slot)
     - stops at the first failing case
     - at least 1
     - fail
   * - ``--inject-fault store-read-step`` (lane reads one step ahead of
       their slot)
     - stops at the first failing case
     - at least 1
     - fail
   * - ``--inject-fault store-read-row`` (row-order lane reads the next
       row's entry)
     - stops at the first failing case
     - at least 1
     - fail
   * - ``finv(b)`` in place of ``finv(b ^ x(s))`` in the model's store
       schedule, source changed and restored
     - as above
     - 51,904,512
     - fail

The correct run takes about 100 s on two processes, and ``make model-check``
runs it once and every seeded fault after it, each found within a second,
in about 105 s in all.

Message model
=============

``model/murphi/issue_order.m`` models the messages between the acceptance of
items, the sequencer, the bank address pipelines, the lane buffers, the
reorder buffer, the writeback unit, the drain word buffers and the east edge
queue. It has two banks, two lanes, two rows, two words (word ``w`` in bank
``w``), two tags, lane buffers of two entries (one store of two rows, the
smallest allowed depth scaled to two rows), an issue queue of two items, a
drain word buffer of one word, an east edge queue of one line and three
items. Operations are loads and stores of length 1 or 4 with base 0 or 1 and
stride 0 (row order, every element in one bank) or 1 (permuted). Banks run
independently, each in the order of its own slot queue. A store or fill slot
reads its elements from the lane buffers when the sequencer issues it, and
its entries are freed with its last slot.

A message that its receiver does not expect stops the run: a lane read of an
entry that does not hold the element, a load element for a free tag or for a
reorder entry already written, a push into a full lane buffer or drain word
buffer, or the words of two lines meeting at the east edge. Every load row and
drain line is compared with the memory kept in issue order at acceptance, and
load rows must leave in row order. A state from which no rule can fire, other
than the empty state after the last item, is reported as a deadlock. The
model has 303,665 states and runs in about 3 s after 11 s of compilation.

Pipeline model
==============

``model/murphi/bank_pipeline.m`` advances the unit one ``clk`` cycle a rule,
with the operation, the offer of a store row and ``rf_ld_ready`` chosen freely
each cycle. It holds the issue queue and both engines, the lane read register,
the store slot's two delay registers and the slot register. In the partition
it holds the lane buffer with its read input and read data registers, the
bank input register, the write data and SRAM address registers, SRAM read
data and the bank output register. It holds the store crossbar stage, the load
crossbar's top stage, the lane input register and reorder write, and the
reorder read through the request register, request input register and read
data into a west slice of two rows, read by the west edge through its read
request, west read and west data registers into a west edge queue of one row.
A row taken in cycle ``c`` is pushed in ``c + 1``, and the store engine may
decide in ``c``. A store's entries count as free from the cycle after its last
lane read leaves the lane read register.

Besides the checks of the message model it asserts that the two engines never
put a slot into the slot register in the same cycle, that the slot register
takes the items' slots in issue order without interleaving, that the store
crossbar stage takes each element from the lane read in its slot, that no
lane buffer entry is overwritten before its last read, and that no two banks
return to one lane in a cycle. Two timed checks cover idle bank cycles: when
the load engine decides with two known decisions left and the store behind it
is decoded with its rows in, the slot register must hold the store's first
slot three cycles later, and when the store engine makes its last decision
with the load behind it decoded, the slot register must hold the load's first
slot four cycles later. Each fires when its expected cycle is made one cycle
earlier, so both are reached. The model also checks that from every state
every item can complete (a liveness property, so that no state is stuck).

Three items are the smallest size at which a store, a load and a store meet
across both engines (seeded fault 2). At that size the model has 91,928
states and runs in about 15 s after 30 s of compilation. With two items it
had 4,297 states.

Seeded faults
=============

Every model is run with each of its seeded faults by ``make model`` and must
report an error. The whole target takes about 4.5 minutes, most of it in
compiling the thirteen models. Each counterexample below is a directed
testbench case at full size.

.. list-table::
   :header-rows: 1

   * - model and fault
     - counterexample
     - testbench case
   * - message, drain issued between a store's slots
     - a row-order load of word 0, then a store base 0 stride 0 length 4 and
       a drain of the line; the drain's slot follows the store's first write,
       and word 0 returns element 0 instead of element 3
     - store of 16 elements at stride 0 to one word, with a drain of its line
       accepted in the next cycle; the drain must return element 15
   * - message, store frees its entries at its first slot
     - store base 0 stride 0 length 4; its second slot reads an entry that
       was freed at its first
     - a 64-element store at stride 0 with ``STORE_QUEUE_DEPTH`` 8, followed
       by a permuted 64-element store whose rows are offered at once, then
       loads of both; each load returns its store's data
   * - message, fill accepted while a store waits for rows
     - a permuted store of four elements, then a fill before any store row;
       the fill takes one of the two entries and the store's last row can
       never enter
     - store accepted with ``rf_st_valid`` low for 20 cycles while a fill
       waits; the fill must not be accepted before the store's last row, and
       a drain after both returns the fill's data
   * - message, drain accepted against the edge queue's room only
     - a one-element load, then two drains; a bank's word of the second
       drain arrives while its drain word buffer still holds the first
     - drains back to back with ``dma_return_ready`` low for 100 cycles; every
       line returns once, in order, with its data
   * - pipeline, store engine counts a row one cycle before its transfer
     - a one-element store to word 1, then a permuted store of four elements
       with one row in; the store engine reads row 1 before it is taken
     - a permuted 64-element store with ``rf_st_valid`` low for 5 cycles
       before its last row, then a load of its words
   * - pipeline, store engine counts the decisions of a load that waits
     - a permuted store, a permuted load and a row-order store; the load
       waits three cycles after the first store, and the second store starts
       on the load's count, so their slots interleave
     - a 64-element store, a 64-element load and a store at stride 0, each
       accepted as early as allowed, with loads of all words after them
   * - pipeline, fill accepted while a store waits for rows
     - a one-element store to word 1, a permuted store, then a fill before
       the stores' rows; a later push overwrites an entry before its last
       read
     - as the third case of the message model, with a one-element store
       ahead of it
   * - pipeline, row requested one cycle early
     - a one-element load; the writeback unit requests row 0 from the top
       stage's tags in the same cycle, and the read meets the reorder write
     - a permuted 64-element load with ``rf_ld_ready`` high, checking the
       last row at cycle 28 and the data of every row
   * - pipeline, load engine follows the store engine after two cycles
     - a one-element load, a one-element store to word 1, then a permuted
       load; its first slot meets the store's slot in the slot register
     - a one-element store followed at once by a permuted 64-element load of
       the same word; the load returns the store's data by cycle 29
   * - pipeline, store engine waits until the load engine has ended
     - a fill, a permuted load and a permuted store whose rows are in while
       the load issues; a bank cycle is idle between them
     - a permuted 64-element load, then a store whose rows are in by the
       load's sixth slot; no bank cycle is idle between them
   * - pipeline, store slot passes one delay register
     - a one-element load, then a permuted store; the store crossbar stage
       finds no read data for the store's first slot
     - every store case, through the data of a load after it

What the models leave out
=========================

* The bank hash and the permuted schedule, which the schedule check covers.
  At two banks the models' permutation is the identity, and every word has a
  fixed bank.
* BANK_HASH writes, the register port and both resets.
* The load acceptance rule against cycle 4 and the latency table, which the
  reference model checks by arithmetic only.
* Drains in the pipeline model, so the drain word buffers and the east edge
  queue are checked at message level only, where ``dma_return_ready`` is free.
* The rates: lane buffers of two entries hold one store, and the west slice,
  west edge queue, drain word buffer and east edge queue have one or two
  entries. The depth of each queue and the store stream's rate come from the
  specification's loops and the reference model's cycle loop, not from the
  Murphi models.
* More than one acceptance a cycle (operation, fill and drain together), the
  fairness between operations and DMA lines, and starvation.
* Store and load lengths other than 1 and 4 (2 and 3 are not modelled), and
  more than three items.
* Data width, lane masks other than the first lane, and the west input and
  decode registers, which add fixed delay only.
* The idle cycle behind a one-slot load engine item, which the timed check
  leaves out by its condition of two known decisions.

Decisions not given by the specification
========================================

The models had to take these decisions, which the specification did not
state when they were written. The specification now states the first three.

#. The rules between the engines bind only the first decision of the later
   item. Read as a bound on every decision, the load engine stalls as soon as
   the store engine starts the next store, and the slots of the load are split
   (found by the pipeline model with three items).
#. The store engine counts the load engine's decisions left only in a cycle in
   which the load engine makes a decision. A load that waits behind an
   earlier store has a known count but no known start, and a store that
   starts on that count lands on the load's slots (seeded fault 2).
#. A load is accepted only when a tag is free. The count of loads whose rows
   have not all been requested is one lower than the tags in use for one
   cycle, because a tag is freed when the reorder read of its last row is
   made, and a load accepted on that count finds no free tag.
#. "Lowest free tag in round-robin order" is read as the first free tag at or
   after the tag following the last one allocated.
#. A reorder row is requested in the cycle after its last lane passes the
   top stage, never in the same cycle. The writeback unit counts the requests
   that the west edge has not yet read, and the edge reads a row from the
   cycle after its request enters the partition, counting the rows in flight
   and the row that leaves on ``rf_ld`` in the same cycle.
#. A fill is not accepted in a cycle in which a store row is taken on
   ``rf_st``, and needs one free lane buffer entry.
#. A load or store of length below 64 issued in the permuted order still
   takes 8 slots, with empty entries.
#. The region walk of the conservative region rule wraps from region 7 to
   region 0 (and back for a negative stride), and a stride of -4096 takes
   all eight regions. The walk counts region boundaries crossed, so a vector
   that comes back into the region it started in touches all eight. An
   earlier version stopped at the first region equal to the last element's,
   which gave base 0xa8f, stride 0x126, length 28 one region where it
   touches eight, and would have sent element 9 to the wrong bank.
#. A lane of the reorder buffer is read only for lanes below the length, and
   masked lanes return 0.

Store engine's early decision
=============================

One mutant of the store engine cannot be caught by any bench run: its early
decision (``go_early``) held at 1 for a permuted item. The sign-off command's
mutation check drew it in the runs of release 1.0 and not in run vlsu_31's. ``checks/store_decision.sby`` proves that it changes no port of
the sequencer. The sequencer is the only user of both engines and the rest of
the unit is the same in both designs, so no port of the unit changes either.
``make store-decision-proof`` writes the mutated copy of the sequencer from
``rtl/`` into ``build/checks/store_decision`` and runs five SymbiYosys tasks
on Z3, in about 1.5 minutes. Every input of the sequencer is free in every
cycle, ``rst_n`` included, and is shared by the two copies.

.. list-table::
   :header-rows: 1

   * - task
     - what is checked
     - result
   * - ``reach``
     - the design alone, from every register at 0: a cover of a permuted
       store that holds its first decision for its rows, where the mutant's
       decision differs
     - reached in cycle 3
   * - ``proof``
     - both copies from every register at 0, every output and every register
       compared in every cycle, closed by one step of induction
     - pass
   * - ``step``
     - both copies for one cycle from any common state in which the engine
       invariant below holds, every output and every next register value
       compared
     - pass
   * - ``fault``
     - as ``proof``, with the row-order branch's early decision held at 1
       instead, checked for 12 cycles
     - counterexample: a row-order store without its rows finishes early and
       the next store is dispatched over it (cycle 4)
   * - ``fault_step``
     - as ``step``, with the same fault
     - counterexample

Both proofs rest on one invariant of each engine, which ``proof`` checks in
the design's copy: an engine that holds an item it has not started is at step
0. Without it both fail on a store engine that holds an unstarted permuted
item at step 7, which the mutant would let finish early. With it, every
signal that the mutant changes is masked before it reaches a register or a
port. The mutant raises ``could_decide`` and ``decide_early`` of a store engine
whose unstarted permuted item lacks its last row. The gap that the load
acceptance counts then reads 2, but it is used only while the store engine's
decisions left are known, and they are not known for such an item. The steady
decision needs a started item, and the early finish needs step 7.

Together the two proofs cover every start in which both copies hold the same
state and the invariant holds. That includes the start with every register at
0 and every state after a cycle with ``rst_n`` low, which clears ``active``.
States before the first reset are not covered. The proofs read the
sequencer's RTL with its simulation-only assertions left out (``SYNTHESIS``
defined) and at ``STORE_QUEUE_DEPTH`` 24, as the unit instantiates it.
