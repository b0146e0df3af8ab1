==============================
Wezen-VLSU specification
==============================

Wezen-VLSU is the vector load-store unit of one core. It holds a 64 KB
scratchpad in eight banks, accepts decoded vector memory operations from the
core, and moves eight 64-bit elements a cycle between the scratchpad and the
vector register file. The L2 slice fills and drains the scratchpad one
64-byte line at a time. The unit is built in ASAP7 for 1.0 GHz as a top level
(``vlsu``) that holds eight copies of one hardened bank partition
(``vlsu_bank``, instances ``u_bank0`` to ``u_bank7``) and one black-box thermal
and droop sensor (``thermal_droop_sensor``, instance ``u_sensor``).

Ports and registers are given in the interface description
(*Wezen-VLSU interface*). This document gives the function, the pipelines and
the physical plan.

Terms
=====

word
   64 bits. The scratchpad holds 8192 words, addressed by a 13-bit word
   address ``a``.

element
   Element ``i`` of an operation (``0 <= i < length``) has word address
   ``(base + i * stride) mod 8192``. It belongs to register row ``i / 8`` and
   lane ``i mod 8``.

slot
   One cycle of every bank's SRAM pipeline. The sequencer issues at most one
   slot a cycle, and every bank takes part in every slot.

item
   An accepted operation or DMA line, in the global issue order.

Address map and bank hash
=========================

The scratchpad is divided into eight regions of 1024 words, selected by
``a[12:10]``. BANK_HASH holds one mode bit per region. The bank of word ``a``
is::

   bank(a) = a[2:0] ^ a[5:3] ^ (m ? a[8:6] : 3'b000)

where ``m`` is BANK_HASH bit ``a[12:10]``. Inside the bank the word has index
``a[12:3]``. ``a[12:11]`` selects one of the bank's four 256x64 SRAMs and
``a[10:3]`` is the SRAM row.

A fill or drain line ``n`` holds the eight words ``8n`` to ``8n + 7``. Word
``w`` of the line lies in bank ``w ^ c`` with ``c = n[2:0] ^ (m ? n[5:3] :
0)``, and every word of the line has index ``n`` in its bank. A line therefore
touches every bank once, at the same index.

Conflict-free classes
=====================

The stride is split as ``stride = sigma * 2^k`` with ``sigma`` odd (``k`` is
the number of trailing zeros of the 13-bit stride). An operation is issued in
the permuted order when its stride belongs to the class of its mode and every
region that it may touch has that mode:

.. list-table::
   :header-rows: 1

   * - mode
     - permuted classes
   * - 0
     - ``k`` = 0 to 3, any odd ``sigma``, any base
   * - 1
     - ``k`` = 3 to 5, any odd ``sigma``, any base

The mode ``m`` of an operation is the mode of the region of ``base``. The
regions that an operation may touch are taken conservatively. When
``|stride| <= 1024``, no element can skip a region, so the addresses
``base + i * stride``, taken before the modulo, pass through consecutive
regions. The walk starts at the region of ``base`` and crosses
``(base mod 1024 + (length - 1) * stride) / 1024`` region boundaries upward for
a positive stride, or ``(1023 - base mod 1024 + (length - 1) * |stride|) /
1024`` downward for a negative one (integer division). The operation touches
the region of ``base`` and one more region for each boundary crossed, and all
eight once seven boundaries are crossed. A vector that wraps back into the
region it started in therefore touches all eight. When ``|stride| > 1024``, all
eight regions are taken. A region set that is too large can only send an
operation to the row-order schedule, which is correct and slower; a region
set that is too small would give elements the wrong bank.

No single mapping is conflict-free for both stride 1 and stride 16 at every
base, because a mapping that balances every 64-word window at stride 1 repeats
every 64 words and then stride 16 reaches only four banks. The two modes split
the stride families between them.

In mode 1 the strides ``+2^k`` and ``-2^k`` with ``k`` = 0 to 2 are also
conflict-free when the vector starts (for a negative stride, ends) on a group
of eight elements, that is ``base mod 2^(k+3) = 0`` for the positive stride and
``base mod 2^(k+3) = 7 * 2^k`` for the negative one. Every register row then
maps its eight lanes to eight different banks, so the row-order schedule below
issues such an operation in 8 slots without a permutation.

Permuted schedule
-----------------

A permuted operation issues in exactly 8 slots, whatever its length. In each
slot every bank serves one element and every lane receives one element.
Elements at or past the length are carried as empty slots. With the
parameters

.. list-table::
   :header-rows: 1

   * - mode
     - ``B``
     - ``j``
     - ``c``
   * - 0
     - ``base``
     - ``k``
     - 0
   * - 1
     - ``base >> 3``
     - ``k - 3``
     - ``base[2:0]``

let ``w = 3 - j`` and, for each lane ``l``,
``T(l) = (B + l * sigma * 2^j) mod 64``. Then

* ``f(l) = c ^ T(l)[2:0] ^ T(l)[j+2:3]`` (the second term is ``j`` bits wide,
  placed at bit 0, and is zero for ``j = 0``) is a permutation of the lanes;
* in step ``s`` (0 to 7), lane ``l`` is served by bank
  ``f(l) ^ ((s mod 2^w) << j)``;
* the row that lane ``l`` receives in step ``s`` is
  ``((s mod 2^w) - T(l)[5:3+j]) * sigma mod 2^w``, plus ``(s >> w) << w``.

``sigma`` is its own inverse modulo 8, which is why it appears as a factor in
the row. Seen from the banks, bank ``b`` serves lane ``finv(b ^ x(s))`` in step
``s``, where ``finv`` is the inverse of ``f`` and ``x(s) = (s mod 2^w) << j``.
The sequencer computes ``T``, ``f`` and ``finv`` while it decodes the
operation, so that the step from one permutation to the next is an XOR with
``x(s)`` and a table look-up, done in one cycle.

The reference model checks this schedule for both modes over every base and
stride modulo 512: in every step every bank and every lane is used exactly
once, and every element is issued exactly once. It checks the store side in
the same way: in every step each lane supplies at most one element, bank
``b`` receives the element of lane ``finv(b ^ x(s))``, and every element is
read from its lane buffer exactly once.

Row-order schedule
------------------

Every other operation (stride 0, other strides, regions of mixed modes, and
the aligned small powers of two in mode 1) is issued row by row. A row whose
elements share a bank is issued over as many slots as its largest count in
one bank. In slot ``q`` of a row, each bank serves the ``q``-th element of the
row that maps to it, counting lanes upward. Every lane still receives at most
one element a slot, because a row holds one element of each lane.

Global issue order
==================

Operations and DMA lines enter one issue order, in the order of acceptance.
When an operation, a fill line and a drain line are accepted in the same
cycle, the order is operation, fill, drain. The sequencer issues whole items:
no slot of one item lies between two slots of another. Every bank takes part
in every slot, with an empty entry where it has no element, so the eight bank
pipelines advance together and every access to a word is made in issue
order. No address comparison is needed. As a consequence:

* a load after a store returns the store's data for every word that both
  touch;
* a drain after a store or fill returns the new data, and a drain before them
  returns the old data;
* a store after a load cannot change the load's data;
* two writes to one word (a store with stride 0, or two items) leave the data
  of the later element in issue order.

Slots
=====

.. list-table::
   :header-rows: 1

   * - item
     - slots
     - what every bank does in a slot
   * - load, permuted
     - 8
     - reads the element of its assigned lane and row
   * - load, row order
     - sum over rows of the row's largest bank count
     - reads the ``q``-th element of the row that is in this bank
   * - store, permuted
     - 8
     - writes the element of its assigned lane and row, read from that lane's
       buffer
   * - store, row order
     - as for a load in row order
     - writes the ``q``-th element of the row that is in this bank, read from
       that element's lane buffer
   * - fill line
     - 1
     - writes the line's word for this bank, which lane buffer ``b ^ c``
       holds
   * - drain line
     - 1
     - reads the line's word in this bank into its drain word buffer

A store uses the load's schedule with the direction reversed. In step ``s``
of a permuted store, bank ``b`` writes the element of lane ``finv(b ^ x(s))``,
and in slot ``q`` of a row-order row it writes the ``q``-th element of the row
that maps to it, exactly as it would read them for a load. Elements at or past
the length are empty entries, so a permuted store of any length takes 8
slots. In every slot each lane supplies at most one element, because each lane
receives at most one element in a load slot.

Store data waits in the lane buffers, one in each partition (partition ``n``
holds lane ``n``). Every store row and every fill line takes one entry in
every lane buffer, also in a lane that has no element, so the eight buffers
advance together. A permuted store starts its slots only when its last row is
in the buffers. A row-order store issues row ``r`` from the cycle after row
``r`` is taken on ``rf_st``. A store has at most eight rows, so a buffer of
any allowed depth holds a whole store, and no store can hold the buffers full
while it waits for its own rows.

Rows and fill words enter the lane buffers in issue order. A fill line is
accepted only when no accepted store still waits for rows, and its words
enter the buffers with the line.

Sequencer
=========

The sequencer has no placement region of its own. It takes an operation from
the west input register into its issue queue, decodes the item at the head of
the queue, and issues each item's slots through one of its two engines into
the slot register, one slot a cycle to all eight banks. It also accepts fill
and drain lines, arbitrates them against operations as described under *DMA
port*, and steers both crossbars.

The issue queue has eight entries. An operation is written into it in the
cycle of its acceptance, and a fill or drain line one cycle later, from the
east input register. The sequencer accepts an operation or a line only while
the queue holds at most six items, counting the lines accepted in the cycle
before, so that an operation and a drain line accepted together always find
room. The issue queue is also the only bound on the stores that wait for
rows: with seven items queued and one in the store engine, at most 64 rows
are owed.

Decode and classification
-------------------------

Decode splits the stride into ``k`` and ``sigma``, reads the mode of the
region of ``base`` from BANK_HASH, and checks the region set given under
*Conflict-free classes*. The operation is permuted when ``k`` lies in its
mode's class and every region in the set has that mode. Every other operation,
including stride 0, is issued in row order. A length of 0 is taken as 64.

For a permuted operation, decode also computes ``T(l)`` and ``f(l)`` for the
eight lanes, the inverse ``finv``, and for each lane the term
``T(l)[5:3+j]`` that sets its row in each step. Only ``sigma mod 64`` enters
these, so the tables are small. The engine that takes the operation holds
them in its decode register for the operation's slots.

Engines
-------

The load engine issues loads and drain lines, and the store engine issues
stores and fill lines. The two are the same logic, and each has its own
decode register, step and row counters and remaining bank matrix. An engine
takes the next item of its own kind from the head of the issue queue once its
current item has made its last decision, so items leave the queue in
acceptance order.

A decision of the load engine in cycle ``d`` puts the slot into the slot
register in cycle ``d + 1``. A decision of the store engine in cycle ``d``
puts the slot's lane reads into the lane read register in cycle ``d + 1``
and, through two delay registers, the slot into the slot register in cycle
``d + 3``, together with the store crossbar's select. A store's lane reads
therefore leave two cycles ahead of its slots (*Store data path*).

The slot register takes either the load engine's slot or the store engine's
delayed slot. The two never meet, because the engines keep these rules:

* A load engine item makes its first decision only when the store engine
  holds no older item and has made no decision in the two cycles before.
  Behind a store engine item, the load's first decision therefore comes three
  cycles after the store's last one at the earliest, and its first slot
  follows the store's last slot directly.
* A store engine item behind a load engine item makes its first decision only
  in a cycle in which that load engine item makes a decision and has at most
  two decisions left, this one included. The store's first slot then follows
  the load's last slot directly, or one cycle later when the load decides its
  last slot in that cycle. The load engine flags such a decision for a
  permuted item from step 6 on, for a drain line always, for mode 1's aligned
  small powers of two from their second-to-last row on, and for any other
  row-order item on its last row once no bank has more than two of the row's
  elements left. Every item's last decision is flagged, so a store never waits
  for the load engine to empty. The rule does not apply when the load engine
  holds no older item.
* Items of one engine follow each other back to back.

The rules bind only the first decision of the later item. The store engine
can therefore start the next store while the load engine still issues the
item before it, and that load is not held back by it. A load engine item that
waits behind an earlier store makes no decision, so its count does not yet
release a store behind it.

The banks therefore see the slots of every item in issue order. No bank cycle
is idle between a store and a load that waits behind it. Between a load and a
store behind it, no bank cycle is idle when the store is decoded and its rows
are in by the load's second-to-last decision, and that decision knows the
count, as every decision of a permuted load does. Behind a drain line, or a
row-order load whose last row takes one slot, the count is known only at the
last decision, and one bank cycle stays idle before the store.

Permutation step
----------------

In step ``s`` an engine's decision gives, for every bank ``b``, the lane
``finv(b ^ x(s))``, that lane's row in step ``s``, and a valid bit that is low
for an element at or past the length. For a store it also gives each lane's
row in step ``s``, which selects the lane's buffer entry. The path from the
step counter through ``x(s)``, the XOR, the ``finv`` look-up and the row
look-up into the slot register (load engine) or the lane read register (store
engine) is the next-permutation step. It is a single-cycle path by design,
because a permuted operation issues in eight consecutive slots with no cycle
between them.

Row order
---------

For a row-order operation the engine works one row ahead of issue. It
computes the bank of each of the row's eight elements, the count in each bank
and the rank of each element among those that share its bank, which together
give the row's slots. The addresses of one row are those of the row before
plus ``8 * stride``, so no multiplier is needed here.

Store writes
------------

In each decision the store engine gives every lane a read valid bit and the
entry that holds that lane's element, which is the store's first entry plus
the element's row, modulo ``STORE_QUEUE_DEPTH``. In a permuted store, lane
``l`` reads its row in step ``s`` and is valid when the element lies below the
length. In a row-order store, the lanes read the elements of the current row
that are issued in that slot. Each bank's slot carries the lane and row of its
element, as for a load, and the store crossbar's select for bank ``b`` is that
lane. A fill line's one decision makes every lane read the fill's entry, and
bank ``b`` takes lane ``b``.

A permuted store makes its first decision only in a cycle in which its last
row is in, counting a row transferred on ``rf_st`` in that same cycle. A
row-order store decides the slots of row ``r`` only from the cycle after row
``r`` is transferred, so the row's first slot is in the slot register no
earlier than four cycles after its transfer. The row of the current cycle
arrives late, and it reaches only the permuted store's first decision, never
the row-order state.

Load latency and acceptance
===========================

Cycle 0 is the cycle in which ``rf_op_valid`` and ``rf_op_ready`` are both
high. For a permuted 64-element load with ``rf_ld_ready`` held high from the
load's acceptance to its last row and no DMA line accepted after the load's
acceptance, the last register row is transferred on ``rf_ld`` no later than
cycle 29. The sequencer holds ``rf_op_ready`` low while a load is presented
until it can guarantee that the load's first slot is in the slot register no
later than cycle 4 and that the rows of earlier loads leave ``rf_ld`` in time.
Earlier operations, and rows held back by ``rf_ld_ready`` low before the
acceptance, therefore delay the acceptance of a load, never its latency.

A load accepted in cycle 0 can make its first decision in cycle 2 and must
make it by cycle 3. In every cycle the sequencer decides whether a load may
be accepted in the next one and holds the answer in a register, and
``rf_op_ready`` for a load is that register with a free tag, room for its
rows on ``rf_ld`` and room in the issue queue. The answer is taken from the engines and the issue queue as they
stand after the cycle's decisions. It is no when an operation or a fill line
is accepted in the cycle, when an operation or a fill line is still queued,
or when an engine holds an item whose number of decisions left is not known.
That number is known for a permuted load (8 less the step), a DMA line (1),
mode 1's aligned small powers of two (one a row), a permuted store once it
has started or has all its rows in, and an aligned store once it has all its
rows in. A row transferred in the cycle itself is not counted here. Any other
row-order item holds a load back until it has made its last decision. With
``D`` the drain lines in the issue queue, the answer is yes in three cases:

* The store engine has no decision left. A load engine item with ``L``
  decisions left needs ``g + L + D <= 3``, where ``g`` counts the cycles that
  the item must still wait for the store engine before its first decision: 2
  when the store engine can decide in the cycle, 1 when it decided in the
  cycle before, and 0 otherwise or once the item has started. With no load
  engine item, ``max(1, g) + D <= 3``.
* The store engine holds the older item, or the load engine has no decision
  left. The store item must have exactly one decision left, the load engine
  none, and ``D`` must be 0.
* The load engine holds the older item. The store item must have one decision
  left, the load item at most two and ``g`` must be 0 unless the load item has
  started, and ``D`` must be 0.

A drain line accepted in the cycle lowers the limit of the first case to 2
and rules out the other two. The store engine's decision in the cycle counts
only when its item has already started, because a first decision can depend
on a row that arrives late in the cycle. Back-to-back 64-element
loads of the permuted classes and of the aligned small powers into an idle
unit are therefore accepted 7 cycles apart for the first two and 8 cycles
apart for every later pair, and other row-order loads may be accepted later. A
load presented behind a permuted store whose rows are in is accepted in the
cycle of the store's last decision, and its first slot follows the store's
last slot directly.

A load also needs room for its rows on ``rf_ld``. Each accepted load owes
``ceil(length / 8)`` rows until they are transferred, and a load is accepted
in a cycle only when at most 22 rows are owed at the end of the cycle before,
a count held in a register. A load whose first slot is in the slot register in
cycle 4 sends its rows in cycles 22 to 29, so the rows ahead of it must leave
in cycles 0 to 21. In a stream of 64-element loads 8 cycles apart with
``rf_ld_ready`` high, exactly 22 rows are owed at that point, so the bound
never slows the stream. Each row held back by ``rf_ld_ready`` low instead
delays the next load's acceptance by one cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - cycle (step 0, step 7)
   * - operation accepted
     -
     - 0
   * - west input register
     - top
     - 1
   * - decode register
     - top
     - 2
   * - slot register
     - top
     - 3, 10
   * - bank input register
     - partition
     - 4, 11
   * - SRAM address register
     - partition
     - 5, 12
   * - SRAM read data (the macro's own output register)
     - macro
     - 6, 13
   * - bank output register
     - partition
     - 7, 14
   * - load crossbar top stage, row completion
     - top
     - 8, 15
   * - lane input register, reorder write
     - partition
     - 9, 16
   * - reorder read request register
     - top
     - row 0: 16
   * - request input register, reorder read address
     - partition
     - 17
   * - reorder read data
     - macro
     - 18
   * - west edge read request register
     - top
     - 18
   * - west slice entry, west read register
     - partition
     - 19
   * - west data register (``west_data``)
     - partition
     - 20
   * - west edge queue, row 0 on ``rf_ld``
     - top
     - 21
   * - rows 1 to 7 on ``rf_ld``
     - top
     - 22 to 28

The row-order schedule puts row 0 in the first slots, but the writeback
unit still sends rows in order, so the same table bounds the last row of a
row-order load that takes 8 slots. The table leaves one cycle of margin, and
the acceptance rule spends it: a load whose first slot is in the slot register
in cycle 4 has its last row on ``rf_ld`` in cycle 29. A stage added to this
path must therefore come with an acceptance rule of cycle 3.

Load crossbar
=============

The load crossbar has one pipeline stage in the top, the top stage, placed in
the middle channel between the spines, each lane on its own partition's side
of the sensor. Each of its eight lane paths carries 71 bits: 64 data bits,
the tag and row (3 bits each) and a valid bit. It carries load elements only.
A slot that leaves the slot register in cycle ``u`` is in the top stage in
cycle ``u + 5``.

The requirements give 72 bits a crossbar path, planned as 64 data bits and
eight bits of tag and valid. The load path carries 71 and the store path 64
(*Store data path*), and the difference is deliberate. The load path needs
only the tag, the row and the valid bit now that drain words no longer pass
it, and a wire that carries nothing would still take a track across the
middle channel and the die's vertical centre line, the cuts where the top's
wiring is tightest.

The sequencer keeps the bank-to-lane map of every load slot for those five
cycles and steers each lane path from the bank that served that lane. Both
schedules give every lane at most one element a slot, so no two banks compete
for one path.

The top stage feeds two destinations. Lane ``l`` goes to ``lane_*`` of
partition ``l``, where it is written into the reorder buffer. The tag, row and
lane of every valid element go to the writeback unit's arrival record. Drain
words do not pass the crossbar (*DMA port*).

Reorder buffer and writeback
============================

Each lane's slice of the reorder buffer is one two-port 64x64 RAM in that
lane's partition (partition ``n`` holds lane ``n``). Its entry is
``tag * 8 + row``. Eight tags serve the loads in flight. A load takes the
tags in turn at acceptance, and a tag is freed in the cycle in which the
reorder read of its load's last row is requested. Loads finish in acceptance
order, so the next tag in turn is always the free one. While no tag is free,
``rf_op_ready`` stays low for loads.

The writeback unit keeps, for each tag and row, the set of lanes that have
arrived, updated from the tag and row carried in the load crossbar's top
stage. A row is complete when every lane with an element below the length has
arrived. Rows are sent in row order within a load, and loads in acceptance
order. ``rf_ld_mask`` marks the lanes that hold elements.

A complete row is read from the reorder RAM into the west slice of each lane,
a queue of ``WEST_SLICE_DEPTH`` words beside the reorder RAM in its
partition. A row requested from the top's request register in cycle ``t`` is
in the slices from cycle ``t + 3``. The west edge then reads the row from all
eight slices with one ``west_read`` from its read request register in cycle
``r``, no earlier than ``t + 2``. The partitions' west read registers hold the
read in ``r + 1``, and ``west_data`` holds the oldest slice word in ``r + 2``.
The west edge queue, ``WEST_EDGE_DEPTH`` rows at the west edge, takes the row
at the end of ``r + 2`` with the lanes outside the load set to 0, and the row
is on ``rf_ld`` in cycle ``r + 3`` if the queue was empty.

The writeback unit requests a row only when the slices have room for it. A
slice entry counts as free again from the cycle after the edge decides to read
it, which is the cycle of the read in the edge's read request register. The
edge reads a row only when its queue has room, counting the reads in flight,
and a row that leaves on ``rf_ld`` frees its entry for a decision in the same
cycle. ``rf_ld_ready`` can therefore be low for any time without loss.
``rf_ld_*`` come from the edge queue's entry named by a one-hot read pointer
through AND-OR logic. The pointer has one copy for each 64-bit word of the
entry, so that no pointer flop drives more than 64 AND gates, and the copies
advance together. The entries' clock gates depend only on the push, so
``rf_ld_ready`` reaches no clock gate. The depths are derived under *Queue
depths*.

Store data path
===============

``rf_st_data`` carries one register row a beat, rows of a store in order, and
stores in acceptance order. Lane ``n`` of a row goes only to partition ``n``,
where it is written into lane ``n``'s buffer. The store intake, beside the
west input register, keeps the count of rows owed to accepted stores, the
pointer from which lane buffer entries are handed out, and the occupancy of
the lane buffers.

The store path is 64 bits a lane, against the requirements' 72 bits a
crossbar path, and the difference is deliberate. An element's lane, row and
valid bit travel with the store slot (``slot_lane``, ``slot_row``,
``slot_valid``) and with the store crossbar's registered select, so the data
path carries data alone.

.. list-table::
   :header-rows: 1

   * - event
     - register
     - cycle
   * - row transferred on ``rf_st``
     -
     - ``c``
   * - west input register, ``st_push`` and ``st_push_data``
     - top
     - ``c + 1``
   * - lane buffer entry holds the element
     - partition
     - from ``c + 2``
   * - store engine decision for slot ``u``, no earlier than ``c`` (permuted
       store's first decision) or ``c + 1`` (row-order row)
     - top
     - ``u - 3``
   * - lane read register, ``st_read`` and ``st_entry``
     - top
     - ``u - 2``
   * - read input register, entry select
     - partition
     - ``u - 1``
   * - read data register (``st_read_data``), slot register
     - partition, top
     - ``u``
   * - store crossbar stage (``write_data``), bank input register
     - top, partition
     - ``u + 1``
   * - write data register, SRAM address register, SRAM write at the end
     - partition
     - ``u + 2``

Lane buffers
------------

Each partition holds its lane's buffer of ``STORE_QUEUE_DEPTH`` entries of 64
bits. The entry index is 5 bits wide at every allowed depth. Every store row
and every fill line takes one entry in each of the eight buffers, so one
occupancy count and one write pointer (modulo ``STORE_QUEUE_DEPTH``) in the
top describe all of them. A lane with no element in a short last row still
takes its entry, whose contents are never written to an SRAM.

Entries are handed out at acceptance. A store takes the entry at the store
intake's allocation pointer as its first entry when it is accepted, and the
pointer advances by the store's row count. A fill line takes one entry in the
same way. Rows and fill words are pushed in acceptance order, so a store's
first entry is the partitions' write pointer at its first row, and no store
has to be matched with its rows. The issue queue keeps each item's first entry
with it.

The entries are the first flops behind ``st_push_data``, with no input
register. ``st_push`` enables the clock gate of the entry named by the
partition's own one-hot write pointer and the clock gate of that write
pointer, which advances with every push. The top's allocation pointer and the
partitions' write pointers are cleared to entry 0 by the same reset, and no
push may happen while either is in reset.

An accepted store enters the intake's counts one cycle after its acceptance,
and so does a fill line. ``rf_st_ready`` is high only while rows are owed to
accepted stores, counting a store accepted in the cycle before, and a free
entry remains, counting every row already taken and a fill line accepted in
the cycle before. It is also gated by the reset. Rows are never taken ahead
of their store, the rows of a store are not taken in the cycle in which the
store is accepted, and ``rf_st_ready`` can rise in the cycle after. A
BANK_HASH write that waits for the unit to empty does not hold
``rf_st_ready`` low, because the rows owed must still enter. There is no limit
on the stores that wait for rows other than the issue queue's room.

A store's entries, one a row in every lane, are freed when its last lane read
leaves the top's lane read register, and a fill line's entry when its lane
read leaves. A freed entry counts as free from the next cycle. A row taken in
that cycle is written at the end of the cycle after it, one cycle after the
last read of the entry's old contents.

Reads and the store crossbar
----------------------------

A lane buffer entry can be read once it holds its element, that is, when
``u - 1 >= c + 2``. The store engine meets this by making the decision for
slot ``u`` in cycle ``u - 3`` no earlier than the cycle ``c`` of the row's
transfer. Only a permuted store's first decision uses that bound. A row-order
row is decided from ``c + 1``, one cycle later than the read needs.

The store crossbar stage is 8 by 64 flops in the middle channel, beside the
load crossbar's top stage. At the end of cycle ``u`` it takes bank ``b``'s
word from ``st_read_data`` of the lane that supplies bank ``b`` in slot ``u``
(lane ``b`` for a fill). Its select is a registered one-hot lane for each
bank, loaded from the slot's second delay register, and is present in cycle
``u``. A bank's 64 stage flops are loaded only in a slot in which that bank
writes. The stage drives ``write_data`` of
partition ``b`` in cycle ``u + 1``, when the slot is in that partition's bank
input register. The partition's write data register takes the word at the end
of ``u + 1``, and the SRAM writes it at the end of ``u + 2`` with the SRAM
address register.

The bank computes a store element's word address as ``base + (8 * row +
lane) * stride`` from ``slot_lane`` and ``slot_row``, as for a load, and keeps
no lane or row with the data.

DMA port
========

A fill line is accepted with its data into the east input register, which
takes the port in every cycle in which ``dma_fill_ready`` is high, so that
``dma_fill_valid`` reaches no clock gate. Word
``n`` of the line goes to partition ``n``'s lane buffer as it stands, and the
store crossbar takes it to its bank, ``n ^ c``, at the fill's slot, as it
takes a store's elements. A fill accepted in cycle ``f`` is in the east input
register in cycle ``f + 1``, which drives ``st_push`` and ``st_push_data`` of
every partition in that cycle, and the entries hold the words from ``f + 2``.
Each partition's ``st_push_data`` is an AND-OR of lane ``n`` of the west input
register, gated by its row valid flop, and word ``n`` of the east input
register, gated by its fill valid flop. A row and a fill word never push in
the same cycle, because a fill is accepted only when no accepted store waits
for rows and never in the same cycle as an operation. A fill line also needs
a free lane buffer entry. The store engine issues its slot, in which every
lane reads the fill's entry, bank ``b`` takes lane ``b ^ c``'s word, and every
bank writes at index ``n``. Sending each word to the buffer of its own number
keeps each of the east input register's words on one path to one partition;
with the word select at the east edge, every partition's word was chosen from
all eight.

The load engine issues a drain line's slot, which reads index ``n`` in every
bank in the same cycle. Each partition writes its word into its drain word
buffer, a queue of ``DRAIN_DEPTH`` words, at the end of cycle ``u + 3``, in
place of the bank output register. The east edge reads the line from all
eight buffers with one ``drain_read`` from its read request register in cycle
``r``, no earlier than ``u + 3``. The partitions' drain read registers hold the
read in ``r + 1``, and ``drain_data`` holds the oldest word in ``r + 2``. At the
end of ``r + 2`` the east edge queue, ``RETURN_EDGE_DEPTH`` lines in the east
strip, takes word ``w`` of the line from bank ``w ^ c``. The DMA port keeps
``c`` of every accepted drain in a queue of its own, in acceptance order,
since drains complete in that order. It computes ``c`` from the line in the
sequencer's east input register, a cycle after the acceptance, because the
hash look-up on the port's line did not fit the 450 ps that the port's
budget leaves (run vlsu_13). The line is on ``dma_return`` in cycle
``r + 3`` if the edge queue was empty. ``dma_return_data`` comes from the
entry named by a one-hot read pointer through AND-OR logic, with one copy of
the pointer for each 64-bit word as in the west edge queue. The entries' clock
gates depend only on the push, so ``dma_return_ready`` reaches no clock gate.

The edge reads a line once its words are in the drain word buffers, which it
knows from the cycle of the line's slot, and only when the edge queue has room
for it, counting the reads in flight. A line that leaves on ``dma_return``
frees its entry for a decision in the same cycle. A drain line is accepted
only when the drain word buffers have room for it. A line's words count as
free again from the cycle after the edge decides to read them, which is the
cycle of the read in the edge's read request register. ``dma_return_ready``
can therefore be low for any time without loss.

A drain line may be accepted in the same cycle as an operation or a fill
line and is issued after it. An operation and a fill line are never accepted
in the same cycle, because a store's rows must enter the lane buffers ahead of
a later fill's words.

The arbitration looks at the requests that waited in the cycle before. A
request waits in a cycle in which it is presented and refused although the
far end leaves room for it. A store always waits when refused. A load waits
only when a tag is free, it has room for its rows on ``rf_ld`` and no accepted
store owes rows, a fill line only when no accepted store owes rows and a lane
buffer entry is free, and a drain line only when the drain word buffers have
room. A load or drain line refused otherwise waits on ``rf_ld_ready``,
``rf_st`` or ``dma_return_ready`` and does not hold the other side. The rules
are:

* A fill line may be taken only in a cycle after one in which it was
  presented and refused, and then only when no operation waited in that cycle
  or an operation has been accepted since the last fill line. In such a cycle
  stores are refused, and a load is refused if the fill line is taken. A
  fill line is therefore never taken in the first cycle in which it is
  presented, and fills are taken at most every other cycle.
* DMA lines are refused in a cycle after one in which a load waited, unless
  an operation has been accepted since the last DMA line.
* From the acceptance of an operation until a DMA line is accepted,
  operations are refused in a cycle after one in which a DMA line waited.

An operation and a DMA line accepted in the same cycle leave the line as the
later one, so no operation has then been accepted since the last DMA line.
Drain lines do not end a fill line's turn. Every request that the unit has
room for is therefore taken within a bound, whatever the other side and the
far ends do, so neither side can starve the other. A store presented while a
fill line waits for the rows of earlier stores is taken after the fill line.

.. list-table::
   :header-rows: 1

   * - drain line accepted in cycle 0
     - register
     - cycle
   * - east input register
     - top
     - 1
   * - slot register, no earlier than
     - top
     - 4
   * - east edge read request register
     - top
     - 7
   * - drain word buffer entry, drain read register
     - partition
     - 8
   * - drain data register (``drain_data``)
     - partition
     - 9
   * - east edge queue, line on ``dma_return``
     - top
     - 10

A drain accepted in cycle 0 is therefore on ``dma_return`` no earlier than
cycle 10.

Queue depths
============

No slot stalls once it has left the slot register, so every entry that a
slot's data will need is reserved before issue. Each queue is deep enough to
keep its interface at full rate while the far side is ready. The depth of a
queue is the number of its entries in flight around the loop from the cycle
in which one is freed to the cycle in which it is freed again.

.. list-table::
   :header-rows: 1

   * - queue
     - place
     - depth
   * - lane buffer (``STORE_QUEUE_DEPTH``)
     - each partition, one lane
     - 8, 16 or 24 entries
   * - reorder buffer
     - each partition, one lane
     - 8 tags of 8 rows
   * - west slice (``WEST_SLICE_DEPTH``)
     - each partition, one lane
     - 3 words
   * - west edge queue (``WEST_EDGE_DEPTH``)
     - top, west edge
     - 4 rows
   * - drain word buffer (``DRAIN_DEPTH``)
     - each partition
     - 7 words
   * - east edge queue (``RETURN_EDGE_DEPTH``)
     - top, east edge
     - 4 lines

Lane buffers
------------

A store takes one entry a row, at most eight, and a permuted store starts only
when all of its rows are in, so eight entries are the least depth that holds
every store. A store whose first decision is in cycle ``d`` makes its last
decision in ``d + 7``, its last lane read leaves the lane read register at the
end of ``d + 8``, and its entries count as free from ``d + 9``.

For a stream of back-to-back 64-element permuted stores, with ``rf_st_valid``
high and every store accepted before its first row, the depth sets the rate:

* At a depth of 8, a store's rows can be taken only once the store before it
  has freed its entries, from ``d + 9``, one a cycle. Its last row arrives in
  ``d + 16``, and its first decision is made in that cycle. One store issues
  every 16 cycles.
* At a depth of 16, store ``i + 2`` takes the entries of store ``i``. Its rows
  arrive from ``d + 9`` to ``d + 16``, where ``d`` is store ``i``'s first
  decision, and ``d + 16`` is also its turn in the store engine. One store
  issues every 8 cycles, the limit of one row a cycle on ``rf_st``.
* At a depth of 24, the rate is that of depth 16. The extra entries take the
  rows of a third store while two wait for their slots, for example behind
  loads.

.. list-table::
   :header-rows: 1

   * - ``STORE_QUEUE_DEPTH``
     - store stream, elements per 1,000 cycles
   * - 8
     - 4,000
   * - 16
     - 8,000
   * - 24
     - 8,000

In the L,S and L,L,S mixes a store's first decision follows the previous
store's by at least 16 cycles, which a depth of 8 already allows, so the
mixes' rate does not depend on the depth. The peak rate of any single
operation is the same at every allowed depth. The depth is set under *Size*.

Reorder buffer
--------------

The reorder RAM has 64 entries and a load uses one entry for each row, so it
holds 8 tags. A 64-element load holds its tag from acceptance until the
reorder read of its last row is requested, no later than cycle 24 with
``rf_ld_ready`` high, and full-length loads are issued at
one every 8 slots, so four tags keep loads at the peak rate with
``rf_ld_ready`` high. The other four serve short loads. While ``rf_ld_ready``
is held low, loads are accepted until more than 22 rows are owed on
``rf_ld`` (*Load latency and acceptance*) or no tag is free. Into an empty
unit that is three 64-element loads, or fifteen loads of one row each, since
the rows of seven loads leave the reorder RAM for the west slices and the west
edge queue and free their tags.

West slice
----------

The edge decides to read a row in cycle ``r - 1``, and the slice entry counts
as free from ``r``. The writeback unit can decide the next request in ``r``,
its request register holds it in ``t = r + 1``, and the edge can read that
row from ``t + 2 = r + 3``. Three rows are in flight around this loop, so
three entries keep one row a cycle, and the slice has three.

West edge queue
---------------

A row transferred on ``rf_ld`` in cycle ``p`` frees its entry in that cycle,
so the edge can decide in ``p`` to read the next row, and its read request
register holds the read in ``r = p + 1``. That row is in the queue at the end
of ``r + 2`` and on ``rf_ld`` from ``r + 3 = p + 4``. Four rows are in flight
around this loop, so four entries let the unit send one row a cycle while
``rf_ld_ready`` is high.

Drain word buffer
-----------------

A drain line accepted in cycle ``a`` leaves the slot register no earlier than
``a + 4``. The edge can decide to read it in ``a + 6``, its read request
register holds the read in ``a + 7``, and the line's entries count as free
from ``a + 7``, when ``dma_drain_ready`` can offer them again. Seven lines are
in flight around this loop, so seven entries let the unit accept one line a
cycle while ``dma_return_ready`` is high, and ``DRAIN_DEPTH`` is 7.

East edge queue
---------------

A line transferred on ``dma_return`` in cycle ``p`` frees its entry in that
cycle, so the edge can decide in ``p`` to read the next line, and its read
request register holds the read in ``r = p + 1``. That line is on
``dma_return`` from ``r + 3 = p + 4``. Four lines are in flight around this
loop, so four entries let the unit return one line a cycle while
``dma_return_ready`` is high.

A stage added to any of these loops adds one entry to its queue.

Bank hash changes
=================

A write of BANK_HASH is applied only when the unit is empty. The sequencer
stops accepting operations and DMA lines, lets every item issue and every
load, store and drain complete, and then loads the new value into every copy
in the same cycle. The unit is empty when the issue queue, both engines, the
lane buffers, the drain word buffers, the west slices and both edge queues are
empty. Store rows that the core offers while no accepted store owes rows are
never taken, so they cannot hold entries in the lane buffers, and the unit
always empties once the core takes its load rows and return lines. The
register write is acknowledged after that. A mode change moves the words of
the affected regions to other banks: data written under the old mode is not
preserved in those regions.

Register block
==============

The register block runs on ``clk_reg`` and decodes the register port. Every
register lives in the ``clk`` domain and is reset by ``rst_n``. The register
block reaches them through one four-phase level handshake across the clocks,
through ``vlsu_sync`` in both directions. The request, address and write data
are held stable from the request until the acknowledge returns. The ``clk``
side performs an access when it sees the request high and its acknowledge
low, and drops its acknowledge when it sees the request low. A repeated access
(after a reset of the ``clk`` domain in mid-handshake) is harmless, because
every register access is idempotent. The register block starts an access
only once it has seen ``reg_req`` low since the last one started. The flop
that records this has no reset. It is set in every ``clk_reg`` cycle in which
``reg_req`` is low, during ``rst_reg_n`` too, and cleared only when an access
starts. A request still high when the reset is released, from an access that
the reset cut, is therefore not taken for a new one. The block's logic is
reset only from the third ``clk_reg`` edge after ``rst_reg_n`` is asserted
(*Resets*), so a request seen at either of the first two edges can still
start an access, which the reset then cuts, unless the reset was asserted
before the third ``clk_reg`` edge after an earlier release: the logic is then
still in the earlier reset. A request raised later, during the reset or after
its release, or in that case, starts once the block leaves reset and is
acknowledged.

Sensor interface
----------------

The sensor is clocked by ``clk``. SENSOR_TRIM is held in two ``clk`` flops
beside the sensor, which drive its trim input directly. That input needs
120 ps of setup before the sensor's clock pin. The sensor's 10-bit code is
valid 250 ps after its clock pin and is captured on every ``clk`` cycle by a
register beside it. SENSOR_CODE returns the value held in that register in
the cycle in which the ``clk`` side performs the read.

Resets
======

Each reset is asserted asynchronously, released synchronously in its own
domain, and used synchronously. ``rst_n`` and ``rst_reg_n`` each pass through
a reset synchronizer of two DFFASRHQNx1 flops (outside the scan chains), and
then through two plain flops of the same domain. Only the output of the plain
flops resets logic, so payload and request flops are reset on the same clock
edge. Every ready and acknowledge of a domain is the AND of its logic with the
synchronizer output and the plain-flop output, so it falls in the cycle in
which the reset is asserted and rises only once the logic behind it is out of
reset. A partition receives the top's reset through one more register at each
side of the boundary, so it leaves reset two cycles after the top's logic.

``dma_fill_ready`` is held low for one cycle longer than the other readies
after ``rst_n`` is released, by a flop that the top's logic reset clears. A
fill's words are pushed into the partitions' lane buffers one cycle after its
acceptance, and a fill accepted in the first cycle of the other readies would
push while the partitions are still in reset. A store row cannot arrive that
early, because its store must be accepted first.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what the other domain sees
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` register, queue, tag and counter, BANK_HASH (to 0) and
       the sensor trim (to 0); operations and lines in flight are lost and may
       be partly performed
     - a register access waits, with ``reg_ack`` low, until ``rst_n`` is
       released, and is then performed. An access performed before the
       assertion may still be acknowledged during the reset, with the values
       from before it
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - the register block and its handshake
     - an access in flight is either performed once or not at all and is
       not acknowledged after the reset; every register keeps its value
   * - both
     - 8 ``clk_reg`` cycles for each, counted from the later assertion
     - everything above
     -

The scratchpad contents are not cleared by either reset.

When both resets are asserted together, as at power-up, ``rst_n`` must stay
asserted until ``rst_reg_n`` has been asserted for its own minimum. The
``clk`` side reads the register block's request flop through its
synchronizer, and that flop is cleared only on the third ``clk_reg`` edge of
the reset. Released earlier, the ``clk`` side could sample an uncleared request
and start a register access that nobody asked for. The four-state reset
simulation showed this with ``rst_n`` released after 16 ``clk`` cycles while
``rst_reg_n`` was still asserted.

Scan
====

All flops are scan flops without asynchronous reset, except the reset
synchronizers' DFFASRHQNx1 flops, which stay out of the chains. Clock gates
are ``vlsu_clock_gate`` with the test enable on ``scan_en``. In mode
``shift`` both clocks run at 10 ns and both resets are held inactive. Chains
are stitched by location after global placement, with separate chains for
``clk`` and ``clk_reg`` flops. Each partition has two chains and declares
``scan_in[1:0]`` and ``scan_out[1:0]`` in its RTL. The top passes partition
``n``'s chains to ``scan_in[2n+1:2n]`` and ``scan_out[2n+1:2n]``, and has four
``clk`` chains on bits 16 to 19 and one ``clk_reg`` chain on bit 20.

A shift hop has no logic between the two flops, so it meets hold only where
their clock arrivals share most of the tree. At the top, where most flops sit
behind clock gates, a chain therefore takes the flops of one gate within a
60 um square as one stretch, walking to the nearest flop, and moves on to the
stretch of the nearest flop left. In the partition, whose tree is short, the
chains follow location alone. The flops are cut by height into four bands of
equal count, and each chain runs out from its ports along one band and back
along the next, serpentine over 5 um strips, so that both of its ends stand
beside ``scan_in`` and ``scan_out``. Cut instead from one serpentine, the
first chain ended 60 um from its ``scan_out`` pin, and the top's paths to the
north partitions' scan pins, which run 214 um to the south edge, missed their
budgets by up to 2.9 ps (run vlsu_22).

Partition interface
===================

Every partition boundary is registered on both sides: each input of
``vlsu_bank`` goes straight to a flop inside it, after buffering only, and
each output comes straight from a flop. The one exception is ``st_push``,
which passes one AND gate with the partition's one-hot write pointer to the
clock gate of each lane buffer entry, whose flops are the first behind
``st_push_data``, and one OR gate with the partition's reset to the clock gate
of the write pointer itself. The eight copies are identical and take no
parameter, so the lane buffer's depth is the default of
``STORE_QUEUE_DEPTH`` in ``vlsu_bank``. The top keeps its own copy of the
depth for the store intake and the sequencer, which must equal that default.
A mismatch shows in simulation as a lane buffer read beyond its depth or of
an entry with no word, or as wrong store data. Each lane buffer entry is read
at most once after each push. Partition ``n`` is bank
``n`` and holds lane ``n`` of the store data and of the reorder buffer. All
signal pins are on the spine edge, 533 with clock, reset and scan.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - clock; reset from the top's reset register, active low, used
       synchronously after the partition's own input register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 2, 2
     - in, in, out
     - scan; ``scan_out`` is tied low in the RTL and rewired by scan
       stitching
   * - ``slot_valid``
     - 1
     - in
     - this bank has an access in this slot
   * - ``slot_kind``
     - 2
     - in
     - 0 load, 1 store write, 2 fill write, 3 drain read
   * - ``slot_lane``, ``slot_row``, ``slot_tag``
     - 3, 3, 3
     - in
     - the element's lane and row (load and store), and the load's tag
   * - ``slot_base``, ``slot_stride``
     - 13, 13
     - in
     - the operation's base and stride (loads and stores)
   * - ``slot_line``
     - 10
     - in
     - line number (fill and drain), used as the index in every bank
   * - ``st_push``
     - 1
     - in
     - write the next lane buffer entry
   * - ``st_push_data``
     - 64
     - in
     - lane ``n``'s element of a store row, or word ``n`` of a fill line
   * - ``st_read``, ``st_entry``
     - 1, 5
     - in
     - lane buffer read request and entry, in cycle ``u - 2``
   * - ``st_read_data``
     - 64
     - out
     - lane buffer read data, in cycle ``u``
   * - ``write_data``
     - 64
     - in
     - the bank's write data from the store crossbar stage, in cycle
       ``u + 1``
   * - ``ld_valid``
     - 1
     - out
     - this bank's read data of a load element
   * - ``ld_tag``, ``ld_row``
     - 3, 3
     - out
     - the load element's tag and row
   * - ``ld_data``
     - 64
     - out
     - read data
   * - ``lane_valid``, ``lane_tag``, ``lane_row``
     - 1, 3, 3
     - in
     - a load element for this lane, from the load crossbar's top stage
   * - ``lane_data``
     - 64
     - in
     - its data
   * - ``rob_read``, ``rob_tag``, ``rob_row``
     - 1, 3, 3
     - in
     - reorder read request from the writeback unit, into the west slice
   * - ``west_read``
     - 1
     - in
     - west slice read request from the west edge
   * - ``west_data``
     - 64
     - out
     - the oldest west slice word
   * - ``drain_read``
     - 1
     - in
     - drain word buffer read request from the east edge
   * - ``drain_data``
     - 64
     - out
     - the oldest drain word

Timing inside the partition is counted from the cycle ``u`` in which a slot
leaves the top's slot register.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
   * - ``st_read`` and ``st_entry`` at the pins (store or fill slot)
     - ``u - 2``
   * - read input register, entry select
     - ``u - 1``
   * - read data register, ``st_read_data``
     - ``u``
   * - bank input register, ``write_data`` at the pins
     - ``u + 1``
   * - SRAM address register, write data register, SRAM write at the end
     - ``u + 2``
   * - SRAM read data
     - ``u + 3``
   * - bank output register (load), drain word buffer written at the end of
       ``u + 3`` (drain)
     - ``u + 4``

A push in cycle ``x`` (``st_push`` high) is held in the entry from ``x + 1``.
A lane element leaves the top stage in cycle ``v``: lane input register
``v + 1``, reorder RAM written at the end of ``v + 1``. A reorder request
leaves the top in cycle ``t``: request input register ``t + 1``, RAM read at
the end of ``t + 1``, west slice written at the end of ``t + 2`` and readable
from ``t + 3``. A read of a reorder entry in the cycle after its write returns
the new data. A ``west_read`` in cycle ``r``, no earlier than ``t + 2``, is in
the west read register in ``r + 1``, and ``west_data`` holds the word in
``r + 2``. A ``drain_read`` in cycle ``r``, no earlier than ``u + 3``, is in the
drain read register in ``r + 1``, and ``drain_data`` holds the word in
``r + 2``.

Address generation in the bank: a load or store element's word address is
``base + (8 * row + lane) * stride`` mod 8192, from the slot's base, stride,
lane and row, and its index is bits 12:3. A fill or drain slot uses
``slot_line`` as the index.

Clocks and clock tree
=====================

``clk`` enters at the middle of the south edge. A trunk runs up the middle
channel to the centre of the die, where a balanced tree drives the eight
partition clock pins, the registers in both spines and the channels, the edge
strips and the sensor. Inside a partition a tree from its clock pin drives every flop
and the clock pins of its five SRAMs. The SRAM clock pins are taken off the
macro tree and hung on the flops' tree, so that each SRAM is clocked with the
flops around it.

.. list-table::
   :header-rows: 1

   * - part of the insertion delay, slow corner
     - budget
   * - top tree, ``clk`` port to a partition clock pin
     - 300 ps
   * - partition tree, clock pin to a flop or SRAM clock pin
     - 250 ps
   * - held back for routing and variation
     - 45 ps
   * - limit, ``clk`` port to every flop, SRAM and sensor clock
     - 595 ps

The top's own registers are balanced to the arrival at the partitions' flops.
The sensor has 110 ps of insertion inside it, and its clock pin is driven that
much before the mean arrival at the flops, so that its internal clock falls in
the same window and counts against the limit with its internal delay. The skew
between any two of the flops, the SRAM clock pins and the sensor's internal
clock is at most 100 ps. The register file and the L2 slice balance to the
same insertion delay, so the limit is shared with them.

``clk_reg`` clocks only the register port's side of the register block, which
is placed in the south strip beside the clock entry, on a small tree of its
own. No scan chain mixes the two clocks, so the two trees are not balanced
against each other.

Floorplan
=========

Partition
---------

The partition outline is ``2W`` wide and ``W`` tall, and its pins are on the
lower long edge, which faces a spine. The core is the outline less a margin of
0.54 um on every side, and ``W`` is chosen so that the cells, taps and macros
of the scan netlist fill 54% of it::

   0.54 * (2 * W - 1.08) * (W - 1.08) = cell and tap area + macro area

The macros are four fakeram_256x64 of 16.72 by 42 um and one
fakeregfile_64x64 of 8.36 by 28 um, 3,043 um2 together. The cells and taps of
the revised partition at a ``STORE_QUEUE_DEPTH`` of 24 take about 1,320 um2,
which gives ``W`` of about 64.4 um. The nearest whole number of cell rows is
234, so ``W`` is 64.26 um and the outline is 128.52 by 64.26 um. The
floorplan stage reports 54.2% and the placed partition, with the buffers that
placement adds, 54.9% (run vlsu_bank_09).

The four SRAMs stand in one row along the far edge, as two mirrored pairs.
The pin edges (M4) of each pair face a shared 20 um channel that holds the
bank controller's logic. A pair sends about 500 nets out of its channel's
mouth, which 10 um did not hold. The SRAMs stand upside down, so that the
address, control and write data pins, which all four share, are at the mouth
of their channel and only each SRAM's own read data runs up it; upright, the
shared nets ran from the top of one channel round the memories to the top of
the other. The pairs stand 4 um apart, their halos only, so that no cell is
left in a slot between them: 2 * (2 * 16.72 + 20) + 4 = 110.9 um by 42 um.

The reorder RAM stands at the crossbar end, against the core's edge and 12 um
from the spine edge, with its pins towards the memories. The memory row ends
5.3 um short of it, which leaves about 3 um at the outer end. The strip of
21.6 um between the spine edge and the memories holds the lane buffer, the
drain word buffer, the west slice, the address generator and the boundary
registers. Its logic is placed at 55% density with one site of padding beside
every cell, because its wires run along the strip under the memories.

The sensor's halo reaches into one far corner of each of the four central
partitions, and in every mirror image that is the corner at the crossbar
end. Every copy therefore has a 10.5 by 10.5 um placement blockage there,
which covers the halo's 10.04 um once the turns round the centre are rounded
to the track pitch.

All 533 pins but the supply stand on M5 in a grid over the spine edge: 0.48
um (ten M5 tracks) apart along it and 3 um (47 M6 tracks) apart away from it,
in five rows from 2.1 to 14.1 um from the edge, from 1.404 um to 117.084 um
along it, short of the reorder RAM. The partition's own M5 supply straps take
about a fifth of the 242 columns. The top's M6 supply pairs cross every copy
at 12.6, 34.2 and 55.8 um from its spine edge, the first 1.5 um off the pin
rows. Both crossbars' 276 pins (``ld_*``, ``lane_*``, ``st_read_data``,
``write_data``, ``st_read``, ``st_entry``) take the inner 46 um, from 71.004
um on, which faces the top's middle channel in every copy. The other pins
fill the grid from the outer end, which faces the die's edge: ``st_push`` and
``st_push_data`` first, then ``west_*``, ``drain_*``, ``rob_*``, ``slot_*``
and the clock, reset and scan pins nearest the crossbar's pins. Across its
128.5 um long edge the top has about 2,000 M7 tracks, about 1,500 after its
M7 supply pairs and the router's margin, and the pins need about 36% of them.

Top
---

The partitions stand in two columns of four rows, every long edge on one of
two horizontal spines. From the south, row 0 faces north and row 1 south
across the southern spine, then the back channel, then rows 2 and 3 across the
northern spine. The west column is placed in R0 and MX, and the east column
mirrored in MY and R180, so that every partition's crossbar end faces the
middle channel. Banks ``k`` and ``k + 4`` face each other across a spine:
banks 0 and 1 over banks 4 and 5 on the southern spine, banks 2 and 3 over
banks 6 and 7 on the northern one.
Plain channels, including the spines, the back channel and the strips along
the die's edges, are at most 12 um wide.

The sensor body (18 um) and its 4 um halo make a 26 um square at the centre,
where the back channel crosses the middle channel. The four partitions of
rows 1 and 2 are each moved about 3 um along both axes, turning round the
centre: the west column up and the east column down (3.104 um, rows 0 and 3
with them, so the spines stay 12 um), row 1 left and row 2 right (3.12 um).
Their corners then clear the 18 um sensor body by 88 nm or more, the wide
metal spacing (72 nm) between the partitions' and the sensor's M1 to M5
obstructions, while the channels between them stay 12 um wide. The halo
reaches about 4 um into each of the four partitions, over 10 um of its edge,
inside its corner blockage.

The west and east strips are 8.88 um wide in rows 0 and 3, and 5.76 or 12 um
in rows 1 and 2. The north and south strips are 5.792 or 12 um. Columns
stand on the 0.048 um M5 pitch, so the partitions' M5 pins fall on the top's
tracks in both mirror images, and the middle channel is 11.976 um. The die
measures 286.776 by 310.832 um (run vlsu_20).

.. list-table::
   :header-rows: 1

   * - area
     - width
     - contents
   * - west strip
     - 5.76 to 12 um
     - ``rf_`` ports, the west edge queue
   * - east strip
     - 5.76 to 12 um
     - ``dma_`` ports, the east edge queue; the control ports and the DMA
       port's credit, waiting-line and drain order registers within 24 um
       of the die's middle, which the lane buses leave free
   * - south strip
     - 5.792 to 12 um
     - register port, clocks, resets and scan ports, clock entry, the lane
       buffers' occupancy and the rows owed from 12 to 42 um east of the
       die's centre
   * - north strip
     - 5.792 to 12 um
     - no region
   * - spines
     - 12 um
     - no region
   * - middle channel
     - 11.976 um
     - clock trunk; both crossbars' stages and muxes are placed freely
       (run vlsu_13)
   * - back channel
     - 12 um
     - no region
   * - sensor site
     - 26 um square
     - sensor and halo, no cells, no signal routing on M1 to M5 over the body

The table gives the regions that the placement script sets, as in run
vlsu_21. Registers that it keeps in a region stand in a band along the
region's centre line, only as wide as they need at 50% (at least 2.7 um),
because global placement keeps every other cell out of a region. The regions
guide global placement only and are removed before legalization. The
sequencer, the store intake, the input registers and the rest of the
writeback unit and of the DMA port have no region and stand where global
placement puts them. The spines hold no column registers, and no queue
stands in the north strip.

Partitions route on M1 to M5 and the top on M1 to M7, and M8 and M9 carry
power. Over the partitions the top has only M6 and M7, and in the channels
every layer; no net is held to a layer range (*Wiring budget* gives the
reason). The top's
M6 supply pairs over the partitions stand at each copy's own distance from
its spine edge (12.6, 34.2 and 55.8 um), so a bus along a spine meets a
different set of them in each column.

Wiring budget
~~~~~~~~~~~~~

Before placement, the top's nets are counted against its M6 and M7 tracks at
five cuts (``make wiring-budget``, which writes the table below). Two cuts are
the die's vertical and horizontal centre lines. A spine's band spans the four
partitions that face the spine, and its nets are those that cross the die's
vertical centre line inside it. The middle channel's band spans the crossbar
pin areas of the partitions on both sides of the channel, and its nets are
those that cross the die's horizontal centre line inside it. At every cut the
nets must take at most 60% of the usable tracks.

Each net's pins are placed from the synthesized netlist and the floorplan by
these rules:

- Partition and sensor pins stand where the partition's LEF and the
  floorplan place them, and ports where the pin stage placed them. Where the
  partition's settings put its pins in other areas or in another order than
  its LEF, the pins are spread evenly over the rows of their areas in the
  order that the pin stage gives them.
- Registers that the placement script keeps in a region start spread evenly
  along it. Both crossbars' stages stand in the boxes that
  ``crossbar_stage_site`` names, and the edge queues in their strips. Every
  other register belongs by its hierarchical name to a group of the channel
  table above. The groups take their regions' room at the placement density
  in a fixed order, and a group that fills a region spills into the next one
  that it names, with the registers nearest that region.
- Inside its region or box a register moves to the median of the pins that it
  connects to, so that a bus is sliced by bit as the placer slices it.
- A cell whose outputs reach a single register, port or block pin stands with
  it, and one whose outputs reach only a few registers (fewer than 16, such as
  a mux in front of a queue's entries) stands at their median. Any other cell
  stands at the median of the registers, ports and block pins that its outputs
  and inputs reach.

A net crosses a line when it has pins on both sides, and it counts once. In a
band it counts when the range in which a route can cross the line meets the
band, so a net that reaches both spines counts in both bands. Only the layer
whose tracks cross the line is counted (M6 across a vertical line, M7 across a
horizontal one), because the global route gives the other layer no capacity
in that direction. The following are taken off the layer's tracks at the
line, or at the worst point along a band:

- every track within wide-metal spacing of a supply strap or of the sensor's
  supply pins
- the repeaters' via stacks, two for each repeater, each closing one track over
  its landing and end-of-line spacing (0.134 um), with the repeaters spread
  over the channels at one for every 55.8 um of the nets' half-perimeters, the
  share that run vlsu_10's clock tree stage held (27,195 repeaters)
- in a spine's band, one M6 track for each row of partition pins

The router's margin of 15% on M6 and M7 is then taken off the rest. The table
below counts the netlist of run vlsu_21 (its digest is in the table's source)
on that run's floorplan, pins and partition abstract, with the crossbars'
stages placed freely and the partition's wide buses interleaved over its
whole pin edge:

.. include:: vlsu_wiring_budget.rst

Run vlsu_21's netlist and pins count within a few points of run vlsu_14's
(92%, 80%, 77%, 69% and 47% in the order of the table), and four cuts stay
above 60%.

Against the design before the revision (run vlsu_10's netlist and floorplan,
counted by the rules of that time, in which kept registers did not move and
a cell before a few registers stood at the median of its inputs too) the count
moved from the south spine to the north spine and to the vertical centre
line. The column of run vlsu_12 counts its nets with the cells where its
placement stage put them; the last column is the table above.

.. list-table::
   :header-rows: 1

   * - cut
     - before, nets
     - before, demand
     - run vlsu_12, nets
     - run vlsu_12, demand
     - run vlsu_12 as placed, nets
     - run vlsu_14, nets
     - run vlsu_14, demand
   * - die's vertical centre line
     - 3,556
     - 88%
     - 4,455
     - 118%
     - 2,704
     - 3,497
     - 92%
   * - die's horizontal centre line
     - 3,262
     - 89%
     - 3,112
     - 92%
     - 2,018
     - 2,726
     - 80%
   * - south spine band
     - 2,210
     - 114%
     - 1,414
     - 79%
     - 1,558
     - 1,386
     - 77%
   * - north spine band
     - 1,284
     - 66%
     - 1,979
     - 110%
     - 1,385
     - 1,244
     - 69%
   * - middle channel band
     - 1,527
     - 115%
     - 1,539
     - 104%
     - 1,257
     - 1,465
     - 47%

The count of run vlsu_14 still puts four cuts above 60%, while its global
route after the tree overflowed by only 1,374 tracks (run vlsu_14); the rules
place each cell from the netlist alone and count 10% to 44% more nets than
the placement does (run vlsu_12 as placed).

The store row broadcast and the column registers are gone, which relieves the
south spine. The vertical centre line now carries about 1,000 nets of the
fill line alone, because each lane buffer takes word ``n ^ c`` of the line
through a word select that synthesis shares between partitions, and a
fill word reaches all eight partitions. Next come both crossbars (about 1,080
source nets, as the bisection requires), the edge traffic (256 nets each of
``drain_data``, ``west_data`` and store rows to the far column) and the
sequencer. The north spine's band also counts about 900 of the fill line's
nets, whose shared word select the rules put in the north half, against
about 130 in the south spine's band. Run vlsu_10's global route overflowed by
17,661 tracks, and run vlsu_12's by 11,618 tracks, with 14.1% of the die
above 100%.

Run vlsu_12's global route
^^^^^^^^^^^^^^^^^^^^^^^^^^

Counted from run vlsu_12's congestion report, the over-full gcell edges stand
in the north spine next to the middle channel and in the middle channel round
the sensor. The south spine is nearly clear:

.. list-table::
   :header-rows: 1

   * - area
     - gcell edges over
     - tracks over
   * - north spine, x = 100 to 200 um
     - 2,330
     - 3,640
   * - middle channel, x = 130 to 158 um, y = 120 to 190 um
     - 1,971
     - 2,784
   * - south spine, x = 100 to 200 um
     - 118
     - 146

In the north spine, of the nets through those edges, the load crossbar's
inputs and mux logic (``ld_*`` and the selects into the top stage) take 33%,
the fill words to ``st_push_data`` 15%, the store rows into the west input
register 9%, ``lane_data`` 8%, ``st_read_data`` 6%, ``drain_data`` 5%,
``write_data`` 5% and ``west_data`` 3%. Round the sensor, ``st_read_data``
into the store crossbar stage takes 38%, ``ld_data`` into the top stage 29%,
the store rows 10%, the store crossbar's selects 7% and the fill words 5%.
The cut table agrees on both crossbars and on the middle channel, but the
placed counts do not rank the north band above the south one. The north
spine's excess is local, and the placement shows two causes:

- The load crossbar's mux logic for all eight lanes stands at the north end
  of the middle channel. Of its 6,355 cells (825 um2), 2,610 stand in the
  middle channel north of the north spine and 1,649 in the north spine,
  against 383 in the south spine, and the south lanes' muxes are among them
  (lane 0: 197 and 174 cells there, 2 in the south spine). The stage regions
  keep every other cell out of their boxes, and a side's mux logic and stages
  (about 940 um2 with the store crossbar's) need more than the channel beside
  the sensor holds (18 by 51 um, 650 um2 at the placement density). The
  middle channel south of the south spine holds 3,547 of the sequencer's
  cells, and the north end was free. Every bank's ``ld_data`` therefore runs
  to the north spine, and the south lanes' mux outputs run back past the
  sensor.
- The fill line's input register and the store row register stand in the
  north half. All ``dma_fill_data`` pins are between y = 149.5 and 236.7 um
  on the east edge and the ``rf_st_data`` pins between 83.3 and 234.3 um on
  the west edge, and placement put both 512-bit registers near them (median
  y = 226 and 224 um), so the fill words for the west column and the rows for
  the east column cross the die in the north spine.

Plan for the next layout
^^^^^^^^^^^^^^^^^^^^^^^^

The budget weighs three sites for both crossbars' stages (``middle``, the
middle channel beside the sensor as now; ``back``, the back channel, four
lanes a half from the middle outwards; ``spine``, the half of the spine in
front of each partition's crossbar pins) and two arrangements of the
crossbar pins (the inner 46 um, or both outer pin rows over the whole edge
with each bit's pins side by side). Demand on the revised netlist:

.. list-table::
   :header-rows: 1

   * - stages
     - crossbar pins
     - vertical centre line
     - horizontal centre line
     - south spine band
     - north spine band
     - middle channel band
   * - middle
     - inner 46 um
     - 118%
     - 92%
     - 79%
     - 110%
     - 104%
   * - back
     - inner 46 um
     - 121%
     - 107%
     - 95%
     - 131%
     - 140%
   * - spine
     - inner 46 um
     - 121%
     - 92%
     - 112%
     - 143%
     - 104%
   * - middle
     - whole edge
     - 118%
     - 92%
     - 79%
     - 110%
     - 54%
   * - back
     - whole edge
     - 121%
     - 107%
     - 95%
     - 131%
     - 71%
   * - spine
     - whole edge
     - 121%
     - 92%
     - 112%
     - 144%
     - 54%

No arrangement of the stages and pins keeps every cut at or below 60%. The
stage site moves only the bands, and the vertical centre line stays above
100% in every case. Spreading the pins halves the middle channel band's
demand only because the band widens with the pin areas. With the stages
still in the middle channel, every crossbar wire must still reach the
channel. The half of a spine in front of a partition holds that lane's stages
and mux logic (about 234 um2) at the placement density only with the pins
spread (115 by 6 um, against 46 by 6 um), and the rule then counts each
crossbar source in both spine bands.

The count pointed at three changes of the traffic itself, and the layouts
that followed (runs vlsu_13 and vlsu_14) made them with two more:

- The fill line's words enter the lane buffers unpermuted (lane ``n`` takes
  word ``n``) and the store crossbar steers lane ``b ^ c`` to bank ``b`` at the
  fill's slot, as it steers lanes for a store (*DMA port*). The fill words
  cross the vertical centre line 256 times instead of about 1,000.
- Each lane's bits of ``dma_fill_data``, ``rf_st_data``, ``rf_ld_data`` and
  ``dma_return_data`` stand within 30 um of the spine that its partition
  faces, so that the edge registers feed each column from its own rows.
- Both crossbars' stages and their muxes are placed freely
  (``crossbar_stage_site`` is ``free``), since no region that holds them
  beside the sensor has room for the muxes.
- The partition's wide buses are interleaved by bit over its whole pin edge,
  so that the crossbars' wires spread over the spines' whole length.
- The tree stage repairs setup without moving placement's repeaters.

.. list-table::
   :header-rows: 1

   * - run
     - global route after the tree, tracks over
     - share of the die above 100%
   * - vlsu_10 (before the revision)
     - 17,661
     - 18.8%
   * - vlsu_12 (first revised layout)
     - 66,453
     - 18.9%
   * - vlsu_13 (free stages, crossbar pins at the inner end)
     - 2,463
     - 8.8%
   * - vlsu_14 (all of the above)
     - 1,374 (M7 961, M6 161)
     - 8.4%

The remaining overflow is thin and spread: along the north spine, over the
sensor's north edge, and at the east end of the north spine, where every
bank's ``drain_data`` reaches the east edge queue's words through its word
select.

The global route does not bound detailed routing here. Detailed routing of
run vlsu_16's database rested with 237,119 violations, 74,278 of them M6
shorts, and 90% of its M6, V6 and M7 markers stood in the channels, not over
the partitions. Until run vlsu_17 every net to a partition and every net
longer than 70 um was held to M6 and M7, so each repeater in a channel took a
via stack from its M1 pins to M6 or M7 at both ends, and the channels' M6
tracks and V6 cuts went to via stacks while their M2 to M5 stayed little
used. The router's trial detailed routing of the global route after the tree
(``make vlsu-routability``) expected 471,408 violations for run vlsu_17.
With no net held to any layer it expects about 15,000 (run vlsu_19), and
detailed routing closes. Moving the partition's edge traffic to its far edge
cut the expected count by only a tenth and crowded the back channel, so the
partition's pins stay at its spine edge.

The cut table counts only M6 and M7, the layers that the top has over the
partitions, and four of its cuts stay above 60%. The layout routes because
the channels' lower layers carry much of the traffic along the spines and the
middle channel, which the count leaves out.

Power grid
==========

Inside a partition, the cell rows have M1 and M2 rails, and vertical M5 straps
cross the whole outline. The straps also pass over the SRAMs, which block only
M1 to M4, and join their M4 supply pins. An SRAM's supply bars end 24 nm from
its signal pins, so no via joins a bar within the deck's 40 nm M4 spacing of a
signal pin (25 vias are left out, each bar keeps those of the other straps
across it). The M5 straps are the partition's supply pins. They are 0.12 um pairs every 2.7 um. Over the reorder RAM,
beyond the pin grid, six pairs of 0.408 um straps stand every 1.35 um, centred
on the RAM. The top feeds a partition only where its M6 pairs cross these
pins, so the RAM's current runs along the straps over it to the rows at 12.6
and 34.2 um. The DRC deck allows M5 up to 0.48 um wide, and no signal wire
crosses the RAM's columns on M5.

The top adds horizontal M6 and vertical M7 straps down to the partitions' M5
pins and to the channels' rails, and an M8 and M9 mesh above them. Over each
partition the M6 straps are one pair 12.6 um from its spine edge and then one
every 21.6 um, between its pin rows. In the channels they are one pair every
20.415 um, a quarter of the distance between the spines' middles, so that a
pair runs along the middle of each spine and of the back channel and none
meets a partition's edge. The M7 straps are one pair every 10.8 um, lined up
across the die. The M8 and M9 straps carry no signals, so they are 1.6 um
pairs every 5.4 um, close to a plane within their 2 um width limit; at 21.6
and 10.8 um the top's drop was 5.21% (run vlsu_09). The supply enters from
the chip's bump array, one bump for each rail every 50 um in both directions,
the VSS bumps offset from the VDD bumps by 25 um in both directions. The array
is placed so that a VDD and a VSS bump stand as near the sensor as that pitch
allows: the sensor's centre lies midway between a VDD bump and the VSS bump
diagonally beside it, 17.7 um from each. Each bump is a pad at least 16 um
square on the M9 straps beneath it, so the drop analysis feeds every M9 strap
of the bump's rail under the pad, at points 2 um apart along it (three straps
and 27 points a bump), for every bump whose centre lies on the die and within
the die (36 bumps a rail). Over the sensor, M7 pairs every 5.4 um, in line
with the channels' pairs, and M8 pairs in line with the mesh's carry the M9
straps' supply straight down onto the sensor's M6 supply pins. M7 may be at
most 640 nm wide, so no via stack from a 1.6 um M9 strap can land on the
pins directly. The placement and routing are drawn with such stacks, which
a stage after the ECO stage replaces by these straps. The signal nets whose
M7 wires stand within 0.1 um of the new M7 straps are then routed again. The
clock nets among them keep their wires, which detailed routing mends where
they meet a strap, so that the tree's latencies stand.

The channels' rails end at each partition's 1 um grid halo, where the
nearest M5 strap of the 5.4 um pitch may stand up to 5.4 um away. The
clock tree's top buffers, which draw the largest currents, are placed in the
middle channel, and those at such open rail ends dropped up to 1.64% on VDD,
0.4% of it along the last 2 um of rail (run vlsu_23). A pair of M5 straps
therefore stands 0.2 um inside each end of the channels' rails wherever no
strap of the pitch is near (ten pairs). Beside the sensor the rails end at
its grid's 1 um halo, and east of it the first M5 straps stand 2.3 um beyond
its 4 um placement halo, where a clock buffer dropped 1.79% (run vlsu_22). A
placement blockage keeps cells off that open rail end.

.. list-table::
   :header-rows: 1

   * - static drop, each rail
     - limit
   * - top, from the feed points to every cell and partition pin
     - 1.5%
   * - partition, from the points where the top's M6 pairs cross its M5
       straps to every cell
     - 0.5%
   * - total at any cell
     - 2%
   * - at the sensor's supply pins
     - 1%

The drop analysis takes 2.5 mW for each 256x64 SRAM, 1.5 mW for each 64x64
SRAM and 3 mW for the sensor, 95 mW for the 41 macros, and the standard
cells' power from the activity of the sustained workload run. The
partition's analysis feeds its straps only at those crossings, 153 points a
rail, since the top feeds them nowhere else.

Timing
======

Setup is met at SS 0.63 V 100 C, and hold at FF and at SS, with 5% on-chip
variation early and late on cells and nets. The uncertainty is 30 ps for
setup and 10 ps for hold. The SRAMs have typical views only, and their delays
are derated by 10%. Mode ``func`` runs ``clk`` at 1.0 GHz and ``clk_reg`` at
100 MHz. Mode ``shift`` runs both at 10 ns with the resets held inactive. SLVT
cells are at most 28% of all cells, and LVT is not limited.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``rf_``
     - ``clk``
     - 400 ps
   * - ``dma_``
     - ``clk``
     - 550 ps
   * - ``reg_``
     - ``clk_reg``
     - 4 ns

Port delays count from the mean clock arrival at the registers. Every
crossing between ``clk`` and ``clk_reg`` passes through ``vlsu_sync`` or is
held stable by the handshake, and is bounded by a maximum delay of 1 ns
without clock latency, never by a false path or a clock group.

Partition budgets
-----------------

Every signal that crosses a partition boundary runs from a register on one
side to a register on the other, so its budget divides one period between the
two sides. Like the port budgets, the partition budgets count from the mean
clock arrival at the registers, so the clock insertion drops out once the top
balances both sides to the same arrival.

The top side is sized for the longest route in the top, about 300 um, from a
register at an edge of the die to the partition farthest from it. The west
input register drives each lane only to its own partition, and the east input
register each fill word only to the partition of its own number, through one
AND-OR with the row's lane. The west and east edge queues take
``west_data`` and ``drain_data`` from all eight partitions over the same
distance. The load crossbar's top stage and the store crossbar stage read and
drive all eight partitions, so both are placed in the middle channel between
the spines, where a bank's pins at its crossbar end are about 205 to 240 um
from the farthest lane's registers. A repeated wire on M5 or M6 is taken at
1.3 ps/um at the slow corner, a planning figure that the first placement
replaces, so the route costs about 390 ps. With about 70 ps of
clock-to-output, 80 ps of steering in a crossbar or an AND-OR and 30 ps of
setup, the top side needs about 570 ps, or 600 ps with on-chip variation, and
is given 600 ps. The partition side keeps the other 400 ps and carries the
setup uncertainty. An input passes only buffers to its first flop and an
output leaves a flop near the pin edge, so the partition side needs about 150
ps, and the rest is margin for the top. ``st_push`` passes one AND gate to
each entry's clock gate and one OR gate to the write pointer's, and
``st_push_data`` fans out to every entry of the lane buffer, all within the
250 ps that the partition side has left.

.. list-table::
   :header-rows: 1

   * - direction
     - top side
     - partition side
     - partition constraint
   * - into the partition
     - 600 ps, top register to partition pin
     - 400 ps, pin to partition register or clock gate
     - input delay 600 ps
   * - out of the partition
     - 600 ps, partition pin to top register
     - 400 ps, partition register to pin
     - output delay 600 ps

Hold is budgeted at zero on both sides, with minimum input and output delays
of 0 ps. The clock arrivals at two registers on either side of a boundary can
differ by up to the skew limit, so hold across the boundaries is closed in the
flat timing of both levels with each partition's parasitics, which is the
closing check for setup as well.

Size
====

The requirements estimate about 20,000 cells in each partition and 17,000 at
the top. The flops that this specification implies set a floor under both,
and the synthesized counts below agree with them.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - largest groups
   * - partition
     - about 1,160, and 65 an entry of the lane buffer (its word and its bit
       of the write pointer)
     - lane buffer words 512, 1,024 or 1,536 (depth 8, 16 or 24), drain word
       buffer 448, west slice 192, output registers 263, input registers 198
   * - top
     - about 9,300
     - west edge queue 2,156 (four rows of 528 bits, the write pointer and
       nine copies of the read pointer), east edge queue 2,088, west and east
       input registers 1,087, the two engines about 300 each, load crossbar
       top stage 568, store crossbar stage 512, writeback arrival record 512,
       issue queue 424

``STORE_QUEUE_DEPTH`` moves the partition most, by 65 flops and their entry
select for every entry, about 97 cells an entry in synthesis. The depth is
chosen from the synthesized counts below and the store stream's rate under
*Queue depths*. The partition at depths 8 and 16 was synthesized alone for
this choice with the flow's synthesis script, and the depth of 24 is the one
built.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - flops
     - placed or routed cells
   * - partition, depth 8
     - 3,225
     - 1,676
     -
   * - partition, depth 16
     - 4,010
     - 2,196
     -
   * - partition, depth 24 (built, run vlsu_bank_11)
     - 4,755
     - 2,716
     - 10,112 routed, without fill and taps
   * - top (run vlsu_17)
     - 32,738
     - 9,290
     - 62,584 after the global route

The counts are synthesis's own report; the sign-off command counts 4,750
cells in the same netlist of the built partition.

``STORE_QUEUE_DEPTH`` is 24. Every allowed depth keeps the L,S and L,L,S
mixes at their rate, and 16 and 24 both keep a stream of stores at one row a
cycle. Of the allowed depths, 24 gives the partition nearest the
requirements' estimate of 20,000 cells, and its extra entries take the rows
of a third store while two wait for their slots.

The specification's planned size is corrected by these counts. The
partition's function needs about 5,000 cells in synthesis, far below the
requirements' 20,000. The top needs about 33,000, about twice the
requirements' 17,000, because it holds both edge queues, both crossbar stages
and the sequencer with its two engines. No cell is added to reach a size, and
no function is left out to stay under one.

Before the store path moved into the partitions, the partition synthesized
to 5,436, 8,232 and 10,815 cells at depths 8, 16 and 24, and the top to 38,163
cells with 14,605 flops.
