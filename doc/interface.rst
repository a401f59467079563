Kokum-PIB interface
===================

Kokum-PIB takes flow records from the capture engine, two per cycle, and builds a
posting index of each chunk: for every flow key, the capture offsets of its
records in capture order. When the chunk closes, the index leaves on one 128-bit
stream to the storage writer, one posting list per key in ascending key order,
followed by a trailer word. A register ring on its own clock carries the hash
seed, the chunk limits and the counters.

This note gives what is seen at the ports of the top ``kokum_pib`` and of the
hardened slice ``pib_slice``, and the outcome wherever requests meet on one
resource. All of it is checked by the testbenches.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Domain
   * - ``clk``
     - 1.0 ns
     - ``rst_n``, asserted low, asynchronous at the top
     - records, dispatch, slices, posting output
   * - ``ring_clk``
     - 8.0 ns, asynchronous to ``clk``
     - ``ring_rst_n``, asserted low, asynchronous at the top
     - register ring and register maps

Every port is sampled and driven on the rising edge of its clock. The top
synchronizes each reset with two flops and passes a registered reset to the
slices, which therefore see a synchronous reset on each clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rec_valid``
     - in
     - 2
     - clk
     - bit 0 qualifies record 0, bit 1 record 1
   * - ``rec_key0``, ``rec_key1``
     - in
     - 64
     - clk
     - flow key of record 0 and record 1
   * - ``rec_off0``, ``rec_off1``
     - in
     - 32
     - clk
     - capture offset in 64-byte units
   * - ``rec_close``
     - in
     - 1
     - clk
     - last cycle of the chunk
   * - ``cap_ready``
     - out
     - 1
     - clk
     - a chunk is open
   * - ``cap_close_req``
     - out
     - 1
     - clk
     - the block asks the engine to close the chunk
   * - ``post_valid``
     - out
     - 1
     - clk
     - a posting word is on ``post_data``
   * - ``post_hdr``
     - out
     - 1
     - clk
     - the word is a list header
   * - ``post_last``
     - out
     - 1
     - clk
     - the word is the chunk trailer
   * - ``post_data``
     - out
     - 128
     - clk
     - posting word
   * - ``ring_i_valid``, ``ring_i_data``
     - in
     - 1, 8
     - ring_clk
     - ring bytes in (west)
   * - ``ring_o_valid``, ``ring_o_data``
     - out
     - 1, 8
     - ring_clk
     - ring bytes out (east)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - none
     - scan shift enable, test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38
     - none
     - scan chains; 0 to 31 are the slices' (slice s, chain c is 4s + c), 32 to 36 the top's core chains, 37 the top's ring chain

Record 0 precedes record 1 within a cycle. Capture order is cycle order, then
record 0 before record 1.

Chunk handshake
---------------

A chunk is open from the cycle in which ``cap_ready`` is high until the cycle in
which ``rec_close`` is presented. In normal operation:

* The block raises ``cap_ready`` when it is idle: the previous chunk's trailer
  has left, every slice has cleared its tables, every register written on the
  ring has been taken by the core (see `Register ring`_) and ``cap_close_req``
  is low.
* Records presented in a cycle in which ``cap_ready`` is high, up to and
  including the cycle with ``rec_close``, belong to the chunk.
* ``cap_close_req`` is high only while a chunk is open and some slice has
  fewer than its full margin of keys, blocks or offsets left, or uses
  ``STASH_MARGIN`` or more stash entries (see `Capacity`_).
* The engine presents ``rec_close`` within 4 cycles after it samples
  ``cap_close_req`` high. It may close earlier at any time.
* ``cap_ready`` falls by the second cycle after the ``rec_close`` cycle, and
  ``cap_close_req`` is low from the second cycle after the ``rec_close`` cycle
  until the next chunk is open.
* After ``rec_close`` the engine sends no record until it has sampled
  ``cap_ready`` low and then high again.

Every chunk ends on the posting port with exactly one trailer word. The trailer
of a chunk leaves at most 10,000 cycles after its ``rec_close`` cycle.

Special cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - record presented while no chunk is open (``cap_ready`` low, or after the ``rec_close`` cycle of the chunk)
     - dropped and counted in ``IDLE_DROPS``; not in any trailer
   * - ``rec_close`` presented while no chunk is open
     - ignored
   * - ``rec_close`` with no record in the chunk
     - a trailer with zero counts
   * - record or ``rec_close`` presented while ``rst_n`` is asserted, or before ``cap_ready`` has risen after a core reset
     - dropped, not counted
   * - ``cap_ready`` falls before the engine has presented ``rec_close`` (only a core reset does this)
     - the chunk is aborted: the engine stops, presents no ``rec_close`` for it, and starts a new chunk after the next rise of ``cap_ready``; the block sends a reset trailer for it

Posting stream
--------------

The storage writer takes a word in every cycle in which ``post_valid`` is high.
There is no backpressure, and words of a chunk may have idle cycles between
them. A chunk's stream is a posting list for each stored key, in ascending
order of the unsigned 64-bit key, then one trailer word. A posting list is a
header word followed by ceil(n/4) offset words, where n is the key's stored
offset count (at least 1).

Header word (``post_hdr`` = 1, ``post_last`` = 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - key
   * - 74:64
     - n, stored offsets of this key (1 to 1,024)
   * - 96
     - 1 if an offset of this key was dropped at the slice's offset limit or for want of a block in this chunk; an insert dropped at a full ingress queue does not set it
   * - all others
     - 0

Offset word (``post_hdr`` = 0, ``post_last`` = 0): lane k (bits 32k+31 to 32k)
of the m-th offset word of a list holds offset 4m + k of the key, in capture
order. Lanes past offset n-1 in the last word are 0.

Trailer word (``post_hdr`` = 0, ``post_last`` = 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - keys stored in the chunk
   * - 31:16
     - offsets stored in the chunk
   * - 47:32
     - records dropped by the slices in the chunk, saturating at 65,535
   * - 48
     - a new key was dropped at a slice's key limit
   * - 49
     - an offset was dropped at a slice's offset limit or for want of a block
   * - 50
     - a new key was dropped because both its buckets and the stash were taken
   * - 51
     - an insert was dropped at a full ingress queue
   * - 52
     - reset trailer: the chunk was cut by a core reset; every count and every other flag is 0
   * - all others
     - 0

After every core reset the block sends one reset trailer, before ``cap_ready``
rises. It also follows the reset that starts the block, so the storage writer
can always take the word after a trailer as the start of a chunk.

Hash and dispatch
-----------------

Each valid key is hashed by an H3 hash with a 64 x 19 seed matrix S:
hash bit j is the XOR over i of (key bit i AND S[i][j]). S[i][j] is bit
19i + j of the seed, which the ring holds as 38 words of 32 bits (word w holds
seed bits 32w + 31 to 32w). Hash bits 2:0 choose the slice, bits 10:3 the
bucket in way 0 and bits 18:11 the bucket in way 1.

The default seed word w is x(w+1), where x(0) = 0x9E3779B9 and x(n+1) is
x(n) after the 32-bit xorshift ``x ^= x << 13; x ^= x >> 17; x ^= x << 5``.

When both records of a cycle are valid and their keys are equal, the top merges
them into one insert that carries both offsets (record 0's first). Otherwise
each valid record is one insert. An insert goes to the slice that its hash
chooses, on the lane of its record.

Capacity
--------

Each slice has 512 bucket slots (two ways of 256), an 8-entry stash, 128
blocks of 8 offsets, and the limits ``KEY_LIMIT`` (at most 128 keys) and
``OFFSET_LIMIT`` (at most 1,024 offsets) from its ring registers. A slice
stores an insert as follows, one insert at a time in capture order:

1. The key is looked up in way 0 at its way-0 bucket, in way 1 at its way-1
   bucket and in the stash. If it is found, its offsets are appended.
2. A new key is stored if the slice holds fewer than ``KEY_LIMIT`` keys, fewer
   than ``OFFSET_LIMIT`` offsets, has a free block, and has a slot: its way-0
   bucket if free, else its way-1 bucket if free, else the lowest free stash
   entry. Otherwise the insert is dropped whole, and every trailer flag
   whose condition holds is set: key limit (bit 48) when the slice holds
   ``KEY_LIMIT`` keys, no slot (bit 50) when neither bucket nor a stash entry
   is free, and offset limit or block (bit 49) when the slice holds
   ``OFFSET_LIMIT`` offsets or has no free block. Releases 1.0 and 1.1 set
   only the first of these in the order key limit, no slot, offset limit or
   block.
3. Offsets are appended one at a time. A key's offsets fill its blocks in
   order, eight to a block; a new block is taken when the last one is full.
   An offset is stored if the slice holds fewer than ``OFFSET_LIMIT`` offsets
   and either the key's last block has room or a free block exists. Otherwise
   that offset and the rest of the insert are dropped, trailer bit 49 is set
   and the key's header bit 96 is set.

Every dropped record counts once in the trailer's dropped field. A limit
written above its maximum acts as the maximum.

The slice reports ``sl_full`` when, counting every insert that has reached it
but is not yet stored as if it brought a new key, a new block and all its
offsets, fewer than ``FULL_MARGIN`` keys, blocks or offsets remain under the
limits, or when ``STASH_MARGIN`` or more stash entries are used. Because a
queued insert counts as a new key, a slice at its key limit raises ``sl_full``
on the next insert even with a margin of 0. ``sl_full`` stays high until the
slice has sent its stream. The default ``FULL_MARGIN`` of
26 covers every record that a compliant engine can still send after the
reservation that crosses it (see the plan, Capacity and close), so no record is
dropped at a limit unless the ring lowers the margin or sets a limit below it.

An insert that meets a full 16-entry ingress queue is dropped whole (trailer bit
51). The queue is full while it holds 16 inserts, even in a cycle in which one
of them starts its lookup. With the throughput below this never happens.

Throughput and latency
----------------------

* Two records a cycle are taken without loss for as long as the chunk stays
  open, with evenly spread keys.
* A slice stores one insert every two cycles without loss, including inserts
  back to back to one key or one bucket.
* An insert without contention, that is with no insert queued ahead of it in
  its slice and at most one lookup in progress there, writes its bucket at the
  8th rising edge counted from the edge that captures its record at the port
  (the port register edge is the 1st), or at the 9th when the write of the
  insert ahead holds the bucket SRAM's port. Behind a backlog, lookups start
  in pairs on two cycles in every four (read, read, write, write), so an
  insert waits one or three cycles behind the one ahead.
* A chunk's trailer leaves at most 10,000 cycles after its ``rec_close`` cycle.

Register ring
-------------

The ring passes bytes west to east through nine nodes, each one ``ring_clk``
register stage: slice 0 to slice 3, the top node, slice 4 to slice 7. A byte
entering ``ring_i`` leaves ``ring_o`` nine cycles later. A frame is seven
bytes on consecutive cycles with ``ring_i_valid`` high, and frames are
separated by at least one cycle with ``ring_i_valid`` low:

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - hop count
   * - 1
     - register address
   * - 2
     - operation: bit 0 is 1 for a write, 0 for a read; bit 6 is set by the selected node when the address is not in its map and cleared when it is; bit 7 is set by the selected node; bits 5:1 pass unchanged
   * - 3 to 6
     - data, least significant byte first

Each node forwards every byte with the hop count lowered by one (modulo 256).
The node that receives a hop count of 0 is the selected node and executes the
frame: a write takes the data into its register after the seventh byte, a read
replaces the data bytes with the register's value as it stands when the
operation byte passes. Hop counts 0 to 3 reach slices 0 to 3, 4 the top node
and 5 to 8 slices 4 to 7. A write frame shorter than seven bytes is forwarded
but not executed, though its operation byte already carries bits 7 and 6. A
short read frame has the data bytes that it carries replaced. Bytes past the
seventh are forwarded unchanged.

Slice registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``KEY_LIMIT``
     - rw
     - 7:0
     - 128
     - most keys the slice stores in a chunk
   * - 0x01
     - ``OFFSET_LIMIT``
     - rw
     - 10:0
     - 1024
     - most offsets the slice stores in a chunk
   * - 0x02
     - ``FULL_MARGIN``
     - rw
     - 7:0
     - 26
     - ``sl_full`` threshold in records
   * - 0x03
     - ``STASH_MARGIN``
     - rw
     - 3:0
     - 4
     - ``sl_full`` at this many used stash entries
   * - 0x08
     - ``KEYS``
     - ro
     - 15:0
     - 0
     - keys stored in the chunk in progress or the last one
   * - 0x09
     - ``OFFSETS``
     - ro
     - 15:0
     - 0
     - offsets stored in the same chunk
   * - 0x0A
     - ``DROPS``
     - ro
     - 15:0
     - 0
     - records dropped in the same chunk, saturating at 65,535
   * - 0x0B
     - ``STATUS``
     - ro
     - 11:0
     - 0
     - bits 3:0 are the trailer flags 48 to 51 of the same chunk, bits 11:8 the used stash entries

Top registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - ro
     - 31:0
     - 0x4B504942
     - block identifier
   * - 0x01
     - ``REVISION``
     - ro
     - 15:0
     - 0x0102
     - bits 15:8 the major and 7:0 the minor revision of the block; releases 1.0 and 1.1 leave 0x01 unmapped
   * - 0x08
     - ``CHUNKS``
     - ro
     - 31:0
     - 0
     - trailers of closed chunks since the last core reset
   * - 0x09
     - ``IDLE_DROPS``
     - ro
     - 31:0
     - 0
     - records presented while no chunk was open, since the last core reset, saturating
   * - 0x0A
     - ``RECORDS``
     - ro
     - 31:0
     - 0
     - records taken into the chunk in progress or the last one
   * - 0x40 to 0x65
     - ``SEED0`` to ``SEED37``
     - rw
     - 31:0
     - default seed
     - hash seed words

Bits outside a register's field read as 0 and are ignored on writes. A read of
an unmapped address returns 0 and a write to one changes nothing; both set bit
6 of the operation byte. A write to a read-only register changes nothing and
leaves bit 6 clear.

The core side of each node keeps its own copy of the node's writable registers
and uses only that copy. A ring write changes the register at once, and a read
that follows returns the new value. The core takes a changed register only
while it is idle, that is while no chunk is open and no chunk is being sorted or
sent, so a chunk runs from start to end with one set of values. A write made
while the core is busy waits, and the core takes it at its next idle, before
``cap_ready`` rises. No write is lost, and several writes to one register while
busy leave the last value. Read-only registers follow the core's counters with
a delay of under 200 ns. While ``rst_n`` is asserted they keep their last
values, and they restart from 0 after it.

Resets
------

Each reset must be held low for at least 3 cycles of its own clock, which is
3 ns for ``rst_n`` and 24 ns for ``ring_rst_n``. The synchronizer clears at once
and releases two edges after the input, so a pulse of that length reaches every
unit and slice as a reset of at least 4 edges, the least that a slice takes,
whatever its phase to the clock. A shorter pulse is not a full reset. A pulse
of 2 cycles that falls just before a rising edge can reach the slices as a
reset of 3 edges, one that spans no rising edge as a reset of 2, and a glitch
narrower than the flops' minimum reset pulse can be missed entirely. A core
reset that the synchronizer takes still drops ``cap_ready``, ``cap_close_req``
and ``post_valid`` at once, but the state it leaves the block in is not
defined.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - ``cap_ready``, ``cap_close_req`` and ``post_valid`` go low at once and stay low during the reset. The chunk in progress is lost, a posting list in progress is cut short, and every table is cleared. After the reset the block sends one reset trailer, takes every writable register from the ring again, and then raises ``cap_ready``. The ring and its register values are unaffected. Counters restart from 0.
   * - ``ring_rst_n`` alone
     - Every ring register returns to its reset value, ``ring_o_valid`` is low, and bytes arriving during the reset are dropped. After the reset each node drops bytes until it has seen ``ring_i_valid`` low in a cycle after its own reset has ended, so a frame cut by the reset, or begun within 4 cycles after ``ring_rst_n`` rises at the top, is never executed or passed on. A frame begun 6 cycles or more after ``ring_rst_n`` rises, after a cycle with ``ring_i_valid`` low, is executed. The chunk in progress runs on with the core's copies; the core takes the reset values at its next idle.
   * - both
     - as ``rst_n`` alone, with the ring registers at their reset values

Slice ports
-----------

The slice's ports carry the dispatch from the top, its status to the top's
close logic, its posting stream to the merge chain, and its part of the ring.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset, asserted low
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock; synchronous reset, asserted low
   * - ``ins_open``
     - in
     - 1
     - the top's chunk is open
   * - ``ins_valid``
     - in
     - 2
     - bit 0 qualifies lane 0, bit 1 lane 1
   * - ``ins_pair``
     - in
     - 1
     - lane 0 carries two offsets, ``ins_off0`` then ``ins_off1``; lane 1 is then not valid
   * - ``ins_close``
     - in
     - 1
     - close marker; lanes valid in the same cycle belong to the chunk
   * - ``ins_key0``, ``ins_key1``
     - in
     - 64
     - key of lane 0 and lane 1
   * - ``ins_off0``, ``ins_off1``
     - in
     - 32
     - offset of lane 0 and lane 1
   * - ``ins_idx0``, ``ins_idx1``
     - in
     - 16
     - bits 7:0 are the way-0 bucket and bits 15:8 the way-1 bucket of lane 0 and lane 1
   * - ``sl_full``
     - out
     - 1
     - the slice asks for the chunk to be closed (see `Capacity`_)
   * - ``sl_idle``
     - out
     - 1
     - no chunk in progress, tables cleared and every ring register taken
   * - ``pst_valid``, ``pst_hdr``, ``pst_last``, ``pst_data``
     - out
     - 1, 1, 1, 128
     - posting stream of the slice
   * - ``pst_credit``
     - in
     - 1
     - one credit returned
   * - ``ring_i_valid``, ``ring_i_data``, ``ring_o_valid``, ``ring_o_data``
     - in, out
     - 1, 8
     - the slice's ring node
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - scan; chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``

Dispatch. The slice takes lanes only while ``ins_open`` is high and only once
its reset has ended and ``sl_idle`` has been high since; it ignores
``ins_valid`` and ``ins_close`` at other times. Lane 0 is older than lane 1. A
chunk starts at the rise of ``ins_open`` and ends with the one cycle in which
``ins_close`` is high, after which the top keeps ``ins_valid`` low until
``ins_open`` has fallen and risen again. ``sl_idle`` is low from the rise of
``ins_open`` until the slice has sent its stream and cleared its tables.

Posting stream. After the close the slice sends its stored keys' posting lists
in ascending key order, in the top's word formats, and then one end word
(``pst_last`` = 1) that has the trailer's layout for bits 51:0, with the slice's
own counts and flags, and bit 52 clear. The merge chain adds the counts of the
eight end words (saturating the dropped field) and ORs their flags to form the
trailer. The slice holds 3 credits after reset. It sends a word only while it
holds a credit, and each word spends one. Each cycle with ``pst_credit`` high
returns one. The receiver must take 3 words and returns a credit for each word
that leaves its buffer.

Reset. ``rst_n`` and ``ring_rst_n`` must each be held low for at least 4
cycles of their clock. A core reset alone cuts the slice's stream with no end
word, clears the tables and counters, and leaves ``sl_idle`` low until the
slice has taken its ring registers again. A ring reset alone acts as at the
top.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two records with one key in one cycle
     - one insert with both offsets, record 0's first; one list entry each
   * - two records with different keys to one slice in one cycle
     - two inserts, record 0's first
   * - back-to-back inserts to one key, one cycle apart
     - both stored in order in one list; the key is stored once
   * - two new keys that share a way-0 bucket, one cycle apart
     - the first takes way 0, the second way 1 (or the stash if its way-1 bucket is taken)
   * - a new key placed in the stash and the same key again one cycle later
     - the second insert finds the key in the stash
   * - ``rec_close`` with both records to one slice
     - both records belong to the chunk; the close never takes a queue entry
   * - ``rec_close`` while a slice's ingress queue is full
     - the close is taken; records of that cycle that do not fit are dropped (bit 51); the slice closes after its queued inserts
   * - ring write while the core is busy
     - the register changes at once; the core takes it at its next idle, before ``cap_ready`` rises
   * - two ring writes to one register within a chunk
     - the core takes the last one at its next idle
   * - ring write on the last cycle of a drain
     - taken at this idle if it reaches the core before ``cap_ready`` rises, else at the next idle; never torn
   * - ring reset during a frame
     - the frame is dropped at every node; a later frame is executed as `Resets`_ gives
   * - core reset during a chunk or its drain
     - chunk lost, reset trailer, registers taken again, then ``cap_ready``
   * - record in the first cycle after a core reset ends
     - dropped, not counted (``cap_ready`` is still low)
   * - ring frame in the first cycle after a ring reset ends
     - dropped, because no node has yet seen ``ring_i_valid`` low after its reset; a later frame is executed as `Resets`_ gives
