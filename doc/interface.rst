Howse-ABT interface
===================

Howse-ABT computes the key-side gradients (dK and dV) of block-sparse attention
for the 16 key blocks that one cluster owns. You feed it a mask stream that
lists, for each query block, the key blocks that the block attends to, and an
operand stream that carries the key blocks and the query blocks. It returns
the accumulated dK and dV of all 16 key blocks on the drain stream at the end
of every pass. This document gives everything that is seen at the cluster
ports and registers. The arithmetic is defined in the plan (see *Number
formats and arithmetic*).

Ports
-----

Every port is synchronous to ``clk`` except the register port, which is
synchronous to ``reg_clk``, and the two resets.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - function
   * - ``clk``
     - 1
     - in
     - west
     - core clock, 937.5 MHz
   * - ``rst_n``
     - 1
     - in
     - west
     - core reset, active low, asynchronous assertion
   * - ``mask_valid``, ``mask_ready``
     - 1
     - in, out
     - west
     - mask stream handshake
   * - ``mask_data``
     - 64
     - in
     - west
     - mask beat
   * - ``mask_last``
     - 1
     - in
     - west
     - last beat of a list
   * - ``opnd_valid``, ``opnd_ready``
     - 1
     - in, out
     - west
     - operand stream handshake
   * - ``opnd_data``
     - 256
     - in
     - west
     - operand beat
   * - ``opnd_last``
     - 1
     - in
     - west
     - last beat of a packet
   * - ``drain_valid``, ``drain_ready``
     - 1
     - out, in
     - east
     - drain stream handshake
   * - ``drain_data``
     - 256
     - out
     - east
     - drain beat
   * - ``drain_last``
     - 1
     - out
     - east
     - last beat of a pass
   * - ``reg_clk``
     - 1
     - in
     - north
     - register port clock, 250 MHz, asynchronous to ``clk``; it may stop
       while no register access is open
   * - ``reg_rst_n``
     - 1
     - in
     - north
     - register port reset, active low, asynchronous assertion
   * - ``reg_req``, ``reg_ack``
     - 1
     - in, out
     - north
     - four-phase request and acknowledge
   * - ``reg_we``
     - 1
     - in
     - north
     - write when high
   * - ``reg_addr``
     - 12
     - in
     - north
     - byte address of a 32-bit register
   * - ``reg_wdata``, ``reg_rdata``
     - 32
     - in, out
     - north
     - write and read data
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - south
     - scan shift enable, scan mode
   * - ``scan_in``, ``scan_out``
     - 136
     - in, out
     - south
     - scan chains, bits ``[16t+15:16t]`` for tile ``t`` and ``[135:128]`` for the top

In functional operation ``scan_en`` and ``scan_mode`` are held low.

Streams
-------

All three streams use a valid/ready handshake. A beat transfers on a rising
edge of ``clk`` where valid and ready are both high. Once valid is high, the
sender must hold valid and the beat stable until it transfers. The cluster
may lower ready at any time, and it never makes ready depend combinationally
on valid. ``mask_ready`` and ``opnd_ready`` are low while the core is in reset
and for at most 16 cycles after ``rst_n`` rises. ``drain_valid`` is low over
the same time.

A pass is one run of the algorithm over one set of key blocks. It contains:

1. key-block loads on the operand stream, one for each tile that takes part,
2. one list on the mask stream for each query block with at least one active
   key block, in rising order of the query index, and the query packets of
   exactly these query blocks on the operand stream, in the same order. A
   pass holds at least one list.
3. one end-of-pass list on the mask stream,
4. the drain of all 16 key blocks, which the cluster sends by itself.

Each list and packet carries a pass bit. The cluster keeps a current pass bit,
which is 0 after a core reset and toggles when a drain ends. A list or packet
whose pass bit differs from the current one waits, with ready low, until the
drain of the current pass has ended. On the operand stream the cluster takes
its header and at most one more beat first. You can therefore send the next pass's
key loads and lists as early as you like. The pass bit tells only the current
pass from the next one, so a pass must hold a list: otherwise the packets of
the pass after it would look current. An end of pass with no list before it
in its pass is a mask list error.

Every header beat carries the value ``0xA5`` in bits ``[63:56]``.

Mask stream
~~~~~~~~~~~

A list is a header beat followed by index beats. ``mask_last`` is high on the
last beat of each list and low on every other beat.

.. list-table:: Mask header beat
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - kind: 1 for a list, 2 for the end of a pass
   * - ``[4]``
     - pass bit
   * - ``[7:5]``
     - zero
   * - ``[19:8]``
     - query index (0 to 4095), zero for an end of pass
   * - ``[24:20]``
     - number of key-block indices, 1 to 16 for a list, 0 for an end of pass
   * - ``[55:25]``
     - zero
   * - ``[63:56]``
     - ``0xA5``

A list with ``n`` indices has ``ceil(n/8)`` index beats after its header. Byte
``i`` of index beat ``b`` holds index ``8b + i`` in bits ``[3:0]``, with bits
``[7:4]`` zero. Bytes past the last index are zero. An index may appear more
than once, which has the same effect as once. An end of pass is a header beat
alone, with ``mask_last`` high.

The mask decoder turns each list into a 16-bit active set, appends one entry
(query index and the two bits of the tile's key blocks) to the queue of every
tile that owns an active key block, and then publishes the list as queued.
Tile ``t`` owns key blocks ``2t`` and ``2t+1``. The entries of a list are
appended over a few cycles, but no query packet is matched against them until
the whole list is published. After an end of pass, ``mask_ready`` stays low
until the drain of that pass has ended.

The queues share a pool of 64 entries, and a list takes one entry for each
tile that owns one of its active key blocks. An entry is freed when its query
packet is dispatched. When the pool is full, the decoder waits between two
appends of a list. It takes at most one more beat, and ``mask_ready`` then
stays low until a dispatch frees an entry. A list is published only once all
its entries are queued, so the packets of earlier lists can always be
dispatched and free the pool.

Operand stream
~~~~~~~~~~~~~~

.. list-table:: Operand header beat
   :header-rows: 1

   * - bits
     - key-block load
     - query block
   * - ``[3:0]``
     - 1
     - 2
   * - ``[4]``
     - pass bit
     - pass bit
   * - ``[7:5]``
     - zero
     - zero
   * - ``[19:8]``
     - tile index in ``[10:8]``, zero above
     - query index
   * - ``[23:20]``
     - zero
     - zero
   * - ``[31:24]``
     - K scale of key block ``2t``
     - zero
   * - ``[39:32]``
     - V scale of key block ``2t``
     - Q scale
   * - ``[47:40]``
     - K scale of key block ``2t+1``
     - dO scale
   * - ``[55:48]``
     - V scale of key block ``2t+1``
     - zero
   * - ``[63:56]``
     - ``0xA5``
     - ``0xA5``
   * - ``[255:64]``
     - zero
     - zero

A scale is an 8-bit two's complement exponent ``E`` that stands for the factor
``2^E``.

A key-block load has 129 beats: the header and 128 data beats. Data beat
``b`` (1 to 128) holds element row ``r = (b-1) mod 32 / 2`` of one block,
columns ``32((b-1) mod 2)`` to ``32((b-1) mod 2) + 31``, one FP8 byte a
column with the lowest column in bits ``[7:0]``. Beats 1 to 32 carry K of key
block ``2t``, 33 to 64 K of key block ``2t+1``, 65 to 96 V of key block ``2t``
and 97 to 128 V of key block ``2t+1``.

A query packet has 69 beats: the header, 32 beats of Q, 32 beats of dO, two
beats of LSE and two beats of D. Q and dO are laid out as K is, two beats a
row in row order. LSE beat ``j`` (0 or 1) holds the FP32 log-sum-exp of rows
``8j`` to ``8j+7``, row ``8j + i`` in bits ``[32i+31:32i]``, and D follows in
the same layout. LSE is the base-2 log-sum-exp of the forward pass, and D is
the row sum of dO times O.

``opnd_last`` is high on the last beat of each packet and low on every other
beat.

A key-block load is held at the broadcaster, with ``opnd_ready`` low, while
its pass is not the current one, and while its tile holds a query block in
an operand buffer, computes a pair, or runs its memory test. It then
replaces K, V and the four scales of that tile. Entries in the tile's queue
do not hold it, because a list may be queued before the key load of its pass
arrives, and the packet that would empty the queue comes after the key load
on the operand stream. Key loads of a pass must therefore come before the
tile's first query packet of that pass.

A query packet is held at the broadcaster while its pass is not the current
one, while no list of the current pass has been published, and while its
query index is above the index of the last published list. It is then sent to
every tile whose queue head holds its query index, and those heads are
removed. A tile computes one block pair for each of its key blocks that the
list named, key block ``2t`` first.

A tile takes a query packet into whichever of its two operand buffers is
free, while its lanes read the other one. A target tile with no free
buffer does not take the header, so the packet waits. Every beat of a
packet moves on only when each target tile can take it, so the slowest
target paces the whole packet, and ``opnd_ready`` stays low meanwhile.
Tiles outside the target set take no beat until the packet has passed,
because the operand stream is in order.

Drain stream
~~~~~~~~~~~~

The drain starts once the end-of-pass list has been decoded, every tile queue
is empty, the broadcaster holds no query packet and has handed the last one to
its tiles, and every tile has retired its last pair. It has 4,096 beats in this
order: tiles 0 to 7, and within a tile the four banks dV of key block ``2t``,
dK of key block ``2t``, dV of key block ``2t+1`` and dK of key block ``2t+1``,
128 beats each. Beat ``i`` of a bank holds bank rows ``2i`` in bits
``[127:0]`` and ``2i+1`` in bits ``[255:128]``. Bank row ``16k + c`` holds the
FP32 values of key row ``k``, columns ``4c`` to ``4c+3``, column ``4c + i`` in
bits ``[32i+31:32i]``. ``drain_last`` is high on beat 4,095 alone.

A key block that no pair touched in the pass is drained as zeros. After the
last beat is sent, the current pass bit toggles, every tile forgets which key
blocks were touched, and the next pass may start. Key-block loads and lists
of the next pass that have waited are then accepted.

Errors
~~~~~~

A header fails its format check when its kind is not one of those above for
its stream, a field that must be zero is not, or bits ``[63:56]`` are not
``0xA5``. A list also fails when its count is 0 or above 16, when its query index is not
above that of the previous list of the pass, or when ``mask_last`` does not
fall on its last beat. A packet also fails when ``opnd_last`` does not fall on
its last beat. A query packet that the broadcaster takes but no queue head
names is unmatched. So is a query packet whose index is above the index at
the head of any queue, and a header of the next pass while any queue still
holds an entry, because in both cases a packet that a queue waits for has
been lost from the operand stream. A packet lost at the end of the last pass
cannot be seen by the cluster, and the drain then never starts.

On any of these the cluster sets the matching sticky bit in ``STATUS``,
accepts and drops the beats of the faulty list or packet up to its last beat,
and then stops. After the stop, the other stream takes at most the rest of
one list or packet, the one that it has begun or whose header the cluster
holds, and then its ready stays low too. Both readies stay low until a core
reset. Tiles finish the pairs that they hold, but no new drain starts, and a
drain already under way completes and ends its pass. This keeps one lost
packet from silently misrouting every later pair.

A key-block load or query packet that the cluster has begun to send to its
tiles when it stops is still sent to its last beat, so its tiles take it
whole and compute its pairs. A packet whose ``opnd_last`` does not fall on
its last beat may already have its header at the tiles. The cluster then
passes its beats to those tiles up to the beat with ``opnd_last``, and each
of them drops the packet, frees its operand buffer and sets its broadcast
error (tile ``STATUS[6]``, shown in the top's ``STATUS[23:16]``). Once the
operand stream has delivered that packet, every tile therefore ends not busy.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and hold
them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high.
You then lower ``reg_req``, and ``reg_ack`` falls after it. A new request may
start once ``reg_ack`` is low. Addresses are byte addresses of 32-bit words,
with ``reg_addr[1:0]`` zero. The top registers ignore ``reg_addr[1:0]``,
while a tile takes an address with either bit set as unmapped. Reads of
unmapped addresses return zero, and writes to them and to read-only
registers are ignored and acknowledged. Bits that a register's table does
not list read zero, and writes to them are ignored. ``reg_rdata`` has no
defined value while the acknowledge of a write is high.

The bridge carries one access at a time, so register accesses never meet
each other. Each access reaches its register in the core clock, and its
order against stream traffic is free: a status or counter read returns the
value of some cycle between the request's crossing and the acknowledge.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x41425401``
   * - ``0x004``
     - ``STATUS``
     - RO
     - ``[0]`` stopped after an error, ``[1]`` operand header error, or a
       packet whose ``opnd_last`` does not fall on its last beat, ``[2]``
       unmatched query packet, ``[3]`` mask list error, ``[4]`` current pass
       bit, ``[5]`` drain in progress, ``[15:8]`` tile busy, ``[23:16]``
       tile error (each tile's ``STATUS[6]``)
   * - ``0x008``
     - ``PASSES``
     - RO
     - drains completed since the core reset
   * - ``0x00C``
     - ``POOL_FREE``
     - RO
     - free entries of the shared queue pool (64 after reset)
   * - ``0x010``
     - ``SCRATCH``
     - RW
     - 32 bits for software, 0 after a core reset
   * - ``0x014``
     - ``DISPATCH``
     - RO
     - cycles from the last query packet's dispatch decision to the first
       data beat accepted by a tile, see below; 0 until a query packet has
       been dispatched since the core reset

``DISPATCH`` measures the broadcaster's part of the dispatch latency. The
decision is the cycle in which the header at the broadcaster is found at the
head of a queue. A tile writes the first word of a data beat into its operand
buffer in the cycle after it accepts the beat, so the dispatch latency is
``DISPATCH + 1`` cycles. It is at most 6 without contention.

Tile registers
~~~~~~~~~~~~~~

Tile ``t`` decodes the addresses ``0x800 + 0x100*t`` to ``0x8FF + 0x100*t``.
The offsets below are from that base.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - content
   * - ``0x00``
     - ``CONFIG``
     - RO
     - ``[7:0]`` lanes (32), ``[10:8]`` 0
   * - ``0x04``
     - ``STATUS``
     - RO
     - ``[0]`` busy, ``[1]`` pass open, ``[2]`` memory test running,
       ``[3]`` memory test done, ``[4]`` memory test failed, ``[5]`` memory
       test refused, ``[6]`` broadcast error
   * - ``0x08``
     - ``CONTROL``
     - WO
     - ``[0]`` start the memory test, ``[1]`` clear ``STATUS[5:3]``
   * - ``0x0C``
     - ``PAIRS``
     - RO
     - block pairs retired since the core reset
   * - ``0x10``
     - ``BUSY_CYCLES``
     - RO
     - cycles with a pair in progress since the core reset
   * - ``0x14``
     - ``MEM_ADDR``
     - RW
     - ``[1:0]`` word of the row, ``[9:2]`` row, ``[11:10]`` bank (0 dV of
       key block ``2t``, 1 dK of ``2t``, 2 dV of ``2t+1``, 3 dK of ``2t+1``);
       kept through a core reset, unknown after power-up until written
   * - ``0x18``
     - ``MEM_DATA``
     - RW
     - the addressed 32-bit word of an accumulator bank
   * - ``0x1C``
     - ``TEST_FAIL``
     - RO
     - ``[2:0]`` store and ``[10:3]`` row of the first failing read
   * - ``0x20``
     - ``CYCLES``
     - RO
     - cycles since the core reset, wrapping
   * - ``0x24``
     - ``FIRST_RETIRE``
     - RO
     - ``CYCLES`` at the first pair retired since the core reset
   * - ``0x28``
     - ``LAST_RETIRE``
     - RO
     - ``CYCLES`` at the latest pair retired

The steady-state rate of a tile is
``(LAST_RETIRE - FIRST_RETIRE) / (PAIRS - 1)`` cycles a pair, which leaves out
the fill of the first pair.

A tile is busy from the acceptance of a query packet until its last pair has
retired. Its pass is open from the first key-block load or query packet after
a core reset or after its drain, until its drain ends.

Accumulator access
~~~~~~~~~~~~~~~~~~

A read of ``MEM_DATA`` reads the addressed word from its bank. A write of
``MEM_DATA`` replaces that word and leaves the other three words of the row
unchanged, so it is a read-modify-write of the row. The accumulator unit
applies lane updates, drain reads and register accesses to one row one at a
time, in the order in which it grants them, and each is atomic. The order of a
register access against a lane update or a drain read of the same row is free.
In a cycle where several requests could be granted, a lane update goes first,
then a register access, then a drain read. A read therefore returns the row as
it stood after some prefix of the pairs that update it, a write to a row that
a later pair updates is added into by that pair, and a write during the drain
of its row's key block may or may not appear in the drained beat. A row of a
key block that no pair has touched in the current pass still holds what it
held before, and the first pair on that key block overwrites it. A register
write does not count as touching a key block, so a key block that no pair
touched is drained as zeros whatever was written to it. ``MEM_DATA`` accesses
are refused while the memory test runs: reads return zero and writes are
ignored.

Memory test
~~~~~~~~~~~

Writing ``CONTROL[0]`` starts a March C- test over all eight stores of the
tile, if the tile's pass is not open, its broadcast input holds no beat and no
test runs. Otherwise the start is refused and ``STATUS[5]`` is set. The tile
holds its broadcast input for two cycles before it decides, so a packet that
reaches the tile together with the start either has had its header taken,
which opens the pass and refuses the start, or waits until the test ends. A
start clears ``STATUS[3]``, ``STATUS[4]`` and ``TEST_FAIL``. A refused start
changes only ``STATUS[5]``. A write of
``CONTROL`` with both bits set clears ``STATUS[5:3]`` and then decides on the
start. A clear during a test also clears a failure found so far, and the next
failing read sets ``STATUS[4]`` and ``TEST_FAIL`` again. Reads of ``CONTROL``
return zero. While the test runs the tile holds its broadcast input, so key
loads and query packets for it wait at the broadcaster. The test ends with
``STATUS[3]`` set and, on a mismatch, ``STATUS[4]`` and ``TEST_FAIL``. It
overwrites every store, so you must load the tile's key blocks again before
its next pass. A test takes about 2,600 cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 32 cycles of ``clk`` and 8 cycles of ``reg_clk``
     - clears the mask decoder, queues, broadcaster, drain, every tile's
       control, lane and accumulator pipelines and registers, and the core
       side of the register bridge. Memory contents and each tile's
       ``MEM_ADDR`` are kept. The pass bit returns to 0.
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk`` and 32 cycles of ``clk``
     - clears the ``reg_clk`` side of the register bridge only

Both resets are asserted asynchronously and released through synchronisers.
The minimum low times cover the synchroniser, the reset pipeline to the far
tiles, the clock gates, which run while their local reset is asserted, and the
handshake flag that crosses the bridge. Either reset may be asserted alone or
with the other, at any time.

A core reset in the middle of a stream transfer ends it. The mask and operand
senders and the drain receiver are reset with the core, and start again at a
list, packet and pass boundary. A core reset in the middle of a register
access either follows the access or delays it. If the core side had already
performed the access when the reset was asserted, ``reg_ack`` rises as
usual, possibly while the core is still in reset, and a register that the
core reset clears then holds its reset value. Otherwise the core side
performs the access after its reset ends, and then ``reg_ack`` rises. A core
reset asserted within the first two ``reg_clk`` cycles of ``reg_req``, before
the request can have crossed the bridge, therefore always delays the access.
A write that completed on the core side just before the reset may be
performed again, with the same data. Because ``MEM_ADDR`` is kept, a
``MEM_DATA`` access that a core reset meets acts on the word that
``MEM_ADDR`` names, whether it is performed before or after the reset.

A register-port reset in the middle of an access lowers ``reg_ack``. The
core side finishes the access that it has started, and the bridge then
returns to idle. Address, write data and read data cross the bridge in
registers that no reset clears and that change only at the start of a new
access, so a reset on one side never changes them while the other side
samples them. After ``reg_rst_n`` rises, ``reg_req`` is accepted from the
first ``reg_clk`` edge at which the bridge is idle.
