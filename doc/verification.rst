Kokum-PIB verification
======================

Two self-checking testbenches verify the block from the interface note
(Kokum-PIB interface) alone: ``pib_slice_tb`` drives one hardened slice as the
top would, and ``kokum_pib_tb`` drives the whole block as the capture engine,
the storage writer and the ring master would. Both check every posting word
against one reference model, and both end each run with ``BENCH PASS`` or
``BENCH FAIL``.

Reference model
---------------

``tb/pib_model_pkg.sv`` is a SystemVerilog package written from the interface
note, not from the RTL. It holds:

* the default seed and the H3 hash;
* ``slice_model``, one slice with its two skewed ways, the 8-entry stash, the
  block count, the key and offset limits, the drop rules in the order of the
  trailer flags, and its stream of lists and end word;
* ``block_model``, the pair merge, the dispatch by hash, the merge of the eight
  streams by key and the trailer, which adds the end words as the merge chain
  does.

The model has no notion of time. Where the outcome depends on the RTL's timing,
the benches check consistency instead: an insert that met a full ingress queue
must be missing whole from the stream, and the model is then given exactly the
inserts that were stored and counts the rest as queue drops.

The model gives the same words in both simulators.

Slice bench
-----------

``tb/pib_slice_tb.sv`` runs ``clk`` at the ``+period_ns`` it is given and
``ring_clk`` at 8.0 ns with a 0.37 ns phase, so that no two edges meet. The
stimulus changes inputs at falling edges and the monitors sample at rising
edges. Stimulus is generated from ``+seed``. Indices come from the model's hash
or are set per key to force collisions.

The monitors check in every cycle:

* the posting stream word for word at the end of each chunk, and no word
  outside a stream;
* the credit protocol, with a 3-word receiver buffer that returns credits at a
  rate set per chunk;
* ``sl_idle`` low from the third cycle after ``ins_open`` rises until the end
  word, and low in the first cycle after a core reset;
* ``sl_idle``, once high, high until ``ins_open`` rises, except in the 200 ns
  after a ring write frame or a ring reset, when the slice may lower it to take
  the register;
* ``sl_full`` never high while every margin is met, counting inserts of the last
  24 cycles as new keys, and once high, high until the end word;
* ``ring_o_valid`` low during a ring reset, and no byte of a dropped frame
  passed on.

Every ring frame is checked byte by byte one cycle after it enters: hop count,
operation bits 7 and 6, address and data. Counters are read back 250 ns after
each chunk.

The bench drives the slice's inputs from module variables, which one process
copies from the bench's interface. Verilator 5.046 did not recompute netlist
gates whose only inputs were interface signals written from a class, so in the
gate-level runs the ring node's hop decode kept its value from time 0 and the
``ring`` run failed on both netlists. The copy changes no timing, since
stimulus changes at falling edges.

The RTL's assertions judge nothing before the first reset of their unit, and
their flags start at 0. The gate-level runs start from random and all-ones
states, where the top's copies of the slice resets start released for up to
four edges, which the interface allows. Sign-off starts the RTL runs from
zeros. The dispatch's assertions arm the same way as the slices', after a
reset of at least four edges: their ``rst_n`` comes from the top's reset copy
register, which has no reset of its own, and from a random start in Verilator
it can read high at the first two edges.

Runs
----

The slice bench's runs are given with their plusargs. The top bench's runs are
named by ``+test``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - What it covers
     - Finding or interface case
   * - slice ``+test=random +seed=1``, ``+seed=2``
     - Three chunks of random lanes, pairs and closes over 120 keys, some sharing a way-0 bucket, at up to one insert every two cycles. Random receiver speed. Limits set on the ring for the second chunk. Lanes and closes while ``ins_open`` is low.
     - Capacity rules, dispatch
   * - slice ``+test=sustain +pattern=spread +seed=3``
     - One insert every two cycles for 400 inserts over 64 keys. Prints ``FIGURE inserts_per_cycle``.
     - One insert every two cycles without loss
   * - slice ``+test=sustain +pattern=key +seed=4``
     - The same to one key, a third of the inserts pairs.
     - Back to back to one key, R1
   * - slice ``+test=sustain +pattern=bucket +seed=5``
     - The same to ten keys on one bucket pair, eight of them in the stash.
     - Back to back to one bucket, R1
   * - slice ``+test=collide +seed=6``
     - A new key twice one cycle apart, three times back to back, two new keys on one way-0 bucket one cycle apart and in one cycle, a third key to the stash, a key to the stash and again one cycle later, pairs, extreme keys for the unsigned order. Close with both lanes valid, an empty chunk, the same keys again on cleared tables, lanes in the cycle in which ``ins_open`` rises.
     - R1, R2, "Where requests meet" rows 1 to 6, ``rec_close`` with no record
   * - slice ``+test=stash +seed=7``
     - Ten keys on one bucket pair fill both ways and the stash; the eleventh is dropped (flag 50). With the stash full, a new key whose way-1 bucket is taken is stored in its free way-0 bucket. ``sl_full`` judged after each key against ``STASH_MARGIN``. ``STATUS`` read in the chunk. A stash margin of 9.
     - Capacity step 2, ``STASH_MARGIN``
   * - slice ``+test=limits +seed=8``
     - Key limit 10 and offset limit 36 from the ring (flags 48 and 49, header bit 96). The limit has bits 0, 1, 3 and 4 clear, so the drop moves if one of them is held high. Writes while busy, two writes to one register, an offset limit above its maximum, a full margin of 0, every block taken before the offset limit, a key limit of 0.
     - Capacity steps 2 and 3, R6 (slice part), ring write while busy
   * - slice ``+test=full +seed=9``
     - 128 keys and 1,024 offsets, then drops at both limits. ``sl_full`` must stay low at 100 keys and rise within 13 edges of the insert that crosses ``FULL_MARGIN``.
     - Full slice, ``sl_full``, S5 (slice part)
   * - slice ``+test=queue +seed=10``
     - Two lanes a cycle to four keys fill the 16-entry queue; the close with both lanes, or with a pair, meets the full queue. Consistency check and flag 51. Normal traffic in between.
     - R2, ``rec_close`` while a queue is full
   * - slice ``+test=ring +seed=11``
     - Reset values and field masks of all eight registers, writes to read-only and unmapped addresses, frames for other nodes with every kind of hop count, frames of nine and of five bytes. Ring reset in the middle of a write frame during a chunk, a frame in the first cycle after it, then the chunk's and the next chunk's limits. A ring reset of 300 ns during which ``KEYS`` goes from 3 to 6, then three reads of ``KEYS`` right after it, each of which must give 0 or 6.
     - S4, R7 (ring reset alone), ring frame in the first cycle after a ring reset
   * - slice ``+test=reset +seed=12``
     - Core reset in mid-traffic with a ring read across it, lanes and a close during and in the first two cycles after it. Core reset in mid-stream with a slow receiver. Core reset in an idle slice with all four writable registers away from their reset values, then a chunk whose stream and ``sl_full`` show each of them. Counters after each reset, then chunks that must start from cleared tables with the ring's limit.
     - R7, R8 (slice part), core reset in the first cycle after
   * - top ``workload``
     - Evenly spread keys at two records a cycle, three chunks. The first two close on the block's request, at the earliest and at the latest cycle, with records and ``rec_close`` in the cycles after each close. The third reads ``CHUNKS``, ``IDLE_DROPS`` and ``RECORDS``. Prints ``records_per_cycle`` and gives the activity for power.
     - Two records a cycle, S2, R3, records after the ``rec_close`` cycle
   * - top ``full_chunk``
     - 128 keys and 1,024 offsets in every slice, counters read before the close. Prints ``drain_cycles``.
     - R5, full chunk
   * - top ``hot_key``
     - One key at two records a cycle until close, queue-full drops checked for consistency.
     - R2
   * - top ``threshold``
     - Same-key pairs into one slice through the key and the offset threshold, closed at the latest cycle.
     - R4, S5
   * - top ``ring_regs``
     - Every register, unmapped and odd frames, limits above their fields, a new seed and its traffic.
     - S1, R6
   * - top ``config_timing``
     - Two writes to one limit in a chunk, writes timed onto the last cycle of a drain and just after.
     - R6, ring write on the last cycle of a drain
   * - top ``core_reset``
     - Core reset in mid-traffic and in mid-drain, each followed by a record in the first cycle.
     - R7, R8, S3
   * - top ``reset_pulse`` (run as ``core_reset+reset_pulse``)
     - ``rst_n`` and then ``ring_rst_n`` held low for exactly 3 cycles of their clocks in mid-traffic with a frame passing: ``cap_ready`` low during the reset, one reset trailer, counters restarted, ring values kept, the next chunks as the model gives them.
     - Minimum reset pulse (Kokum-PIB interface, Resets)
   * - top ``ring_reset``
     - Ring reset in mid-frame and mid-traffic with a frame in the first cycle, then both resets.
     - S4, R7
   * - top ``random``
     - Random chunks, traffic, limits and close timing.
     - Capacity rules, chunk handshake
   * - top ``buckets``
     - Four chunks of 128 new keys in every slice, which take every way-0 and way-1 bucket once, each key with one free slot, under a ``STASH_MARGIN`` of 1 and a ``FULL_MARGIN`` of 0. The last chunk rewrites the seed, and ``KEYS`` and ``OFFSETS`` of every slice are read while the core takes it after the trailer, before ``cap_ready`` rises.
     - Capacity step 2, counters of the last chunk
   * - top ``chains``
     - Sixteen keys in every slice, each given eight offsets a round for six rounds, so every list follows five block links. The keys share their upper 16, 32 or 48 bits across slices.
     - Capacity step 3, key order across slices
   * - top ``close_repeat`` (run as ``chains+close_repeat``, after ``chains``)
     - 28 chunks, each ending with a key in one slice one cycle before ``rec_close`` and another key in a second slice in the ``rec_close`` cycle, after 1 to 7 earlier records each, in way 0 or in way 1. Both keys come again on lane 1 in the two cycles after ``rec_close``, where the block drops them. Every posting word is checked against the model.
     - A slice that looks up a key two cycles after its last insert reads the state from before that insert and must write nothing

Every check was seen to fail on a bad input. We put a wrapper around the slice
that loses lane 1, loses one posting word, flips a bit of a header's count,
never marks the end word, holds ``sl_full`` low or high, holds ``sl_idle`` high,
or flips a bit of every ring byte. Each fault failed at least one of the
``collide``, ``full`` and ``ring`` runs.

The checks added for sign-off mutants were each seen to fail on a copy of the
RTL that carries the mutant, and to pass on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Failing runs and check
   * - core copy of ``OFFSET_LIMIT`` bit 3 held high
     - ``limits`` and ``reset``: counters and stream at offset limits of 36 and 20
   * - slot check without the way-0 bucket
     - ``stash``: the key with a free way-0 bucket is dropped
   * - ``need_all`` synchronizer inverted in the ring node
     - every run that idles between chunks: ``sl_idle`` falls with no ring write; ``reset``: ``sl_idle`` never rises after the core reset while idle
   * - counter snapshot kept from before a ring reset
     - ``ring``: ``KEYS`` reads 3 right after the ring reset
   * - top: link of block 62 in slice 3 with bit 5 of the next block held high
     - ``chains``: the list that owns block 62 continues in block 96
   * - top: counter hold of slice 7 cleared in every cycle out of reset
     - ``buckets``: ``KEYS`` and ``OFFSETS`` of slice 7 read 0 while the core takes the seed
   * - top: carry of an equal key part lost in the merge of slices 0 and 1
     - ``chains``: keys that share their upper bits leave out of order
   * - top: way-1 bucket 33 of slice 6 held taken
     - ``buckets``: a key goes to the stash and the block asks to close
   * - top: ``w_first`` held high in the first-offset select of offset SRAM 1 in slice 0
     - ``chains+close_repeat``: a dropped repeat or a queued repeat of a key whose count is 1 mod 4 overwrites its last offset

Release 1.2
-----------

Release 1.2's benches are the frozen ones with a patch in ``eco/`` that make
applies to a copy (Kokum-PIB plan, Metal-only ECO). The model sets every
trailer flag whose condition holds for a dropped new key, judged on the slice
as it stood before the insert. Each level's run list already holds the 12 runs
that sign-off takes, so the new tests join a run:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Run
     - Stimulus and check
     - Requirement
   * - slice ``flags`` (run as ``stash+flags``)
     - Eleven chunks, each with one drop case: each flag alone (a free block missing with 127 keys on all 128 blocks), key limit with no slot, key limit with the offset limit reached, no slot with no free block, all three, and three cases of two new keys of one bucket one cycle apart where the first takes the last stash entry (and, in two of them, the last key and offset or the last block). The end word's flags and dropped count and ``STATUS`` in and after the chunk are checked against given values and the model.
     - Every flag whose condition holds; the second key sees the first only through the forward (X4)
   * - top ``revision`` (run as ``ring_regs+revision``)
     - ``REVISION`` read, written three times (all ones, zero, random) and read again, each frame's bit 6 and value given by the test; 0x02 to 0x07 read, written and read (0, bit 6 set); ``ID``, ``CHUNKS`` and ``REVISION`` read at the end. ``ring_regs`` also writes and reads ``REVISION``.
     - ``REVISION`` read-only and mapped (X3)

Each new case was seen to fail on release 1.1. On the frozen RTL, ``flags``
fails in the five cases with more than one flag and passes the six others,
and ``revision`` fails on 18 checks. On release 1.1's ECO netlists the
sign-off command's gate-level runs fail at the new runs alone (run record
"Metal-only ECO").

Not covered
-----------

* The top bench reports a failed check as a ``BENCH FAIL`` line and exits 0;
  the sign-off command reads the line, but a run judged by its exit code
  alone would pass.
* The bucket-write latency of 8 and 9 edges cannot be seen at the slice's ports
  and is left to the RTL's assertion.
* The stream's word rate is not checked. The interface allows idle cycles
  between words and bounds only the trailer, at 10,000 cycles after the close.
  A walker that fetches one list ahead instead of three sends the same words,
  and a full slice's end word then leaves 4,781 cycles after the close instead
  of 4,527.
* A drain that holds its clear for a second cycle instead of passing through
  its finish state reaches idle in the same cycle. The extra clear can only
  meet lanes that arrive before ``sl_idle`` rises, which the top never sends,
  so no port shows it.
* Sign-off allows twelve bench runs, so ``close_repeat`` runs behind
  ``chains`` and ``reset_pulse`` behind ``core_reset`` in one simulation (a run
  may name several tests joined by ``+``).
* ``reset_pulse`` fails on a copy of the RTL whose reset copies are taken ahead
  of the synchronizer, and in the event simulator on one whose synchronizer is
  a stage short, which the Verilator build that sign-off runs does not catch.
  No port shows how long a reset was, because every register clears at its
  first reset edge, so the surviving mutant of the core reset synchronizer's
  first stage stays uncovered.
* Pulses shorter than the minimum leave the block in an undefined state and
  are not tested. On a debug copy, 1 and 2 cycle core pulses and a 0.3 ns
  glitch failed only the dispatch's assertions, which arm after four edges.
* The insert path's write stage computes its bucket match, count and tail from
  the SRAM outputs in every cycle, also in idle cycles, and only the terms with
  the insert's valid bit keep it from writing. The runs before ``close_repeat``
  never repeated a key as dropped lane data, and most directed keys came as
  same-key pairs with even counts, so a lost valid term in the offset selects
  of SRAMs 1 and 3 was seen by none of them.
* Five mutants of the top's sign-off draw change no port of the block in any
  run, and we found no input that lets them:

  * The walker's offset issue without its active term. A list is open only
    while the walker is active.
  * An ingress-queue entry of slice 2 clocked on the falling edge. The entry
    loads half a cycle early, but it is never read at the edge at which it
    loads, because a full queue takes no push.
  * The first stage of the core reset synchronizer held high. The core leaves
    reset one edge earlier, and the interface gives no number of edges from
    the release of ``rst_n`` to the reset trailer or to ``cap_ready``.
  * A count of a sorter bank that wins over its clear. The clear never meets a
    count.
  * A slice's counter snapshot loaded while the ring side copies it. The ring
    then reads fresher counts, which the 200 ns bound allows. A torn word
    needs a real crossing, which the simulator does not model.

* Scan and test mode are held off in both benches; the scan shift is checked by
  its own script.
* The model does not time queue-full drops; those runs are checked for
  consistency, not word for word.
