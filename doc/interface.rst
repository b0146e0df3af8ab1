=========================
Wezen-VLSU interface
=========================

This is what is seen at the ports and registers of ``vlsu``. Every port is
synchronous to ``clk`` except the register port, which is synchronous to
``clk_reg``. Inputs are sampled, and outputs change, on the rising edge.
``rf_op_ready`` depends on ``rf_op_store`` in the same cycle, so
``rf_op_store`` must not depend on ``rf_op_ready``. Function and issue order
are given in the *Wezen-VLSU specification*.

Handshakes
==========

Every valid/ready interface transfers in a cycle in which valid and ready are
both high. Valid, once high, stays high with its payload stable until the
transfer. Ready may rise and fall at any time, and except for
``dma_fill_ready`` it does not wait for valid. No ready is high while the
logic behind it is in reset, and every ready is low in the cycle in which its
domain's reset is asserted. ``rf_ld_valid`` and ``dma_return_valid`` can stay
high in the cycle in which ``rst_n`` is asserted and in the two after it. A
row or line can still be transferred in those three cycles, and it is then
the next one of an item in flight, with its data. After ``rst_n`` is
released, ``dma_fill_ready`` stays low for one cycle longer than the other
readies, because a fill's words enter the partitions one cycle after its
acceptance and the partitions leave reset two cycles after the top.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - description
   * - ``clk``
     - 1
     - in
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - south
     - core reset, active low, asserted asynchronously
   * - ``clk_reg``
     - 1
     - in
     - south
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_reg_n``
     - 1
     - in
     - south
     - register-port reset, active low, asserted asynchronously
   * - ``rf_op_valid``, ``rf_op_ready``
     - 1, 1
     - in, out
     - west
     - operation handshake
   * - ``rf_op_store``
     - 1
     - in
     - west
     - 1 for a store, 0 for a load
   * - ``rf_op_base``
     - 13
     - in
     - west
     - word address of element 0
   * - ``rf_op_stride``
     - 13
     - in
     - west
     - signed stride in words, two's complement
   * - ``rf_op_vreg``
     - 5
     - in
     - west
     - vector register; returned with each load row
   * - ``rf_op_length``
     - 7
     - in
     - west
     - number of elements, 1 to 64; 0 is taken as 64
   * - ``rf_st_valid``, ``rf_st_ready``
     - 1, 1
     - in, out
     - west
     - store data handshake
   * - ``rf_st_data``
     - 512
     - in
     - west
     - one register row: lane ``l`` in bits ``64l+63:64l``
   * - ``rf_ld_valid``, ``rf_ld_ready``
     - 1, 1
     - out, in
     - west
     - load writeback handshake
   * - ``rf_ld_data``
     - 512
     - out
     - west
     - one register row: lane ``l`` in bits ``64l+63:64l``
   * - ``rf_ld_mask``
     - 8
     - out
     - west
     - lanes that hold elements of the load; other lanes' data is 0
   * - ``rf_ld_vreg``
     - 5
     - out
     - west
     - the load's ``rf_op_vreg``
   * - ``rf_ld_row``
     - 3
     - out
     - west
     - register row
   * - ``dma_fill_valid``, ``dma_fill_ready``
     - 1, 1
     - in, out
     - east
     - fill handshake
   * - ``dma_fill_line``
     - 10
     - in
     - east
     - line number; the line holds words ``8n`` to ``8n + 7``
   * - ``dma_fill_data``
     - 512
     - in
     - east
     - word ``w`` of the line in bits ``64w+63:64w``
   * - ``dma_drain_valid``, ``dma_drain_ready``
     - 1, 1
     - in, out
     - east
     - drain request handshake
   * - ``dma_drain_line``
     - 10
     - in
     - east
     - line number
   * - ``dma_return_valid``, ``dma_return_ready``
     - 1, 1
     - out, in
     - east
     - drain data handshake, one beat per drain line, in request order
   * - ``dma_return_data``
     - 512
     - out
     - east
     - word ``w`` of the line in bits ``64w+63:64w``
   * - ``reg_req``, ``reg_ack``
     - 1, 1
     - in, out
     - south
     - register access, four-phase
   * - ``reg_write``
     - 1
     - in
     - south
     - 1 for a write
   * - ``reg_addr``
     - 12
     - in
     - south
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - 32
     - in
     - south
     - write data
   * - ``reg_rdata``
     - 32
     - out
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - 21, 21
     - in, out
     - south
     - scan chains: bits 0 to 15 the partitions', 16 to 19 the top's
       ``clk`` chains, 20 the top's ``clk_reg`` chain

Operations
==========

An operation is one transfer on ``rf_op``. A store's data follows as
``ceil(length / 8)`` transfers on ``rf_st``, rows in order, stores in the order
of their operations. A row may be presented from the cycle in which its
operation is presented and is taken only after the operation's transfer.
Lanes of the last row at or past the length are ignored. ``rf_st_ready`` is
high only while an accepted store still owes rows and the unit has room for a
row. It can rise in the cycle after the store is accepted, and a row
presented while no accepted store owes rows is not taken. A BANK_HASH
write that waits for the unit to empty does not hold ``rf_st_ready`` low.

``rf_op_ready``, ``dma_fill_ready`` and ``dma_drain_ready`` are low while more
than six accepted operations and lines wait for an engine, counting the lines
accepted in the cycle before. A load also needs a free tag, of eight, room
for its rows (at most 22 rows of accepted loads not yet transferred on
``rf_ld`` at the end of the cycle before) and the acceptance rule of the
*Wezen-VLSU specification* (*Load latency and acceptance*), which takes a load
only when its first slot can leave the sequencer by cycle 4.

A load returns ``ceil(length / 8)`` transfers on ``rf_ld``, rows in order,
loads in the order of their operations. ``rf_ld_mask`` has bit ``l`` set where
``8 * row + l < length``.

``rf_ld_ready`` and ``dma_return_ready`` may each be held low for any time.
The unit then holds its rows and lines, stops accepting loads or drain lines
once it has no room for their data, and loses nothing. With ``rf_ld_ready``
held low from an empty unit, three 64-element loads are accepted, or up to
fifteen loads of one row each. A load or drain line refused for want of room
holds no other request.

``dma_fill_ready`` is low while an accepted store still owes rows, while the
unit has no room for the line's words, and in the first cycle in which a line
is presented. A fill line is taken no earlier than the second cycle in which
it is presented, so fills are taken at most every other cycle. With the unit
idle and no operation or drain line offered, a fill line is taken in exactly
the second cycle in which it is presented, and back-to-back fill lines every
other cycle. The order
between operations and DMA lines, which also decides when ``rf_op_ready``,
``dma_fill_ready`` and ``dma_drain_ready`` are high, is given in the
specification (*DMA port*).

Register port
=============

An access starts when ``reg_req`` rises. ``reg_write``, ``reg_addr`` and
``reg_wdata`` must be stable while ``reg_req`` is high. ``reg_ack`` rises when
the access is done and, for a read, ``reg_rdata`` is valid. The master then
drops ``reg_req``, and ``reg_ack`` falls. A new access starts only after
``reg_ack`` has fallen, and only once ``reg_req`` has been low since the last
access started, across ``rst_reg_n`` too. Unmapped addresses read 0 and ignore writes, and are
acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - BANK_HASH
     - RW
     - 0
     - bit ``r`` is the hash mode of region ``r`` (words ``1024r`` to
       ``1024r + 1023``). A write is applied when the unit is empty and
       acknowledged after that
   * - 0x004
     - SENSOR_TRIM
     - RW
     - 0
     - bits 1:0 drive the sensor's trim input
   * - 0x008
     - SENSOR_CODE
     - RO
     - 0
     - bits 9:0 are the sensor code, captured on every ``clk`` cycle
   * - 0x00C
     - STATUS
     - RO
     - 0
     - bit 0: an item, store row, load row or drain line is in flight;
       bit 1: a BANK_HASH write is waiting for the unit to empty (always 0
       when read, because reads wait for that write)
   * - 0x010
     - LOAD_COUNT
     - RW
     - 0
     - loads accepted, wraps at 2^32; a write of any value clears it
   * - 0x014
     - STORE_COUNT
     - RW
     - 0
     - stores accepted; as LOAD_COUNT
   * - 0x018
     - FILL_COUNT
     - RW
     - 0
     - fill lines accepted; as LOAD_COUNT
   * - 0x01C
     - DRAIN_COUNT
     - RW
     - 0
     - drain lines accepted; as LOAD_COUNT
   * - 0x020
     - ROW_ORDER_COUNT
     - RW
     - 0
     - operations issued in row order; as LOAD_COUNT

Other bits of these registers read 0 and ignore writes.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - operation, fill and drain presented in one cycle
     - an operation and a fill line are never accepted in the same cycle; a
       drain line accepted in the same cycle as either is issued after it
   * - load after a store, same words
     - the load returns the store's data
   * - store after a load, same words
     - the load returns the old data
   * - drain after a store or fill, same line
     - the drain returns the new data
   * - fill and drain of one line, accepted in one cycle
     - the fill is issued first, so the drain returns the fill's data
   * - fill presented while an accepted store still owes rows
     - ``dma_fill_ready`` stays low until the store's last row has been
       taken; the fill is issued after the store
   * - two writes to one word (two items, or one store with repeated
       addresses)
     - the word holds the data of the element that is last in issue order;
       within a store that is the highest element number
   * - BANK_HASH write with traffic pending
     - ``rf_op_ready``, ``dma_fill_ready`` and ``dma_drain_ready`` fall, and
       ``rf_st_ready`` still takes the rows owed to accepted stores; every
       accepted item completes under the old mode; the new mode applies to
       every later item; data in regions whose mode changed is not
       preserved
   * - BANK_HASH write while store rows are presented and no accepted store
       owes rows
     - the rows are not taken; the write is applied once the unit is empty
       and ``reg_ack`` rises
   * - register access while ``rst_n`` is asserted
     - ``reg_ack`` stays low until ``rst_n`` is released; the access is then
       performed on the reset register values. An access performed before the
       assertion may still be acknowledged during the reset, with the values
       from before it
   * - ``rst_reg_n`` asserted during an access
     - the access is performed once or not at all, and registers keep their
       values; ``reg_ack`` falls with the reset and the access is not
       acknowledged after it; ``reg_req`` must fall before the next access
       starts. A request raised in the first two ``clk_reg`` cycles of the
       reset counts as an access during it, unless the reset was asserted
       before the third ``clk_reg`` edge after an earlier release. A request
       raised later, or in that case, starts once the reset is over and is
       acknowledged
   * - ``rst_n`` asserted with items in flight
     - every item in flight is lost and may be partly performed; a load row
       or return line can still be transferred early in the reset
       (*Handshakes*), and no load row, return line or acknowledge of such an
       item appears after the reset
