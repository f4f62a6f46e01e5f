Channel partition
~~~~~~~~~~~~~~~~~

``rld_channel`` takes the event words of one quadrant, corrects and
classifies each event, merges events to the same pixel in a combining buffer
and sends the merged records to the quadrant's two banks. The partition is
hardened once and placed four times. It has one regional clock gate, its own
ring node (``u_ring_node``, ``MASTER = 0``) and the registers listed below.

============================ ============================================================
unit                         content
============================ ============================================================
``u_ingest``                 ``rld_ingest_fifo``, the eight-word asynchronous FIFO and the
                             ``ev_credit`` return
``u_classify``               ``rld_channel_classify``, unpack, offset, corrected time and
                             classification
``u_combine``                ``rld_combine``, the combining buffer with its lookup, update
                             and flush walk
``u_queue0``, ``u_queue1``   ``rld_evict_queue``, one queue and credit port per bank
``u_registers``              ``rld_channel_registers``, the partition registers
``u_ring_node``              ``rld_ring_node``, the partition's ring node
============================ ============================================================

``COMBINE_ENTRIES`` sets the number of combining entries. It may be set from
16 to 64, which an assertion checks, and it sets the partition's size but
not its throughput. The design uses 16, the value that brings the first
synthesis nearest the planned 23,000 cells (26,471 cells at 16, 29,340 at
24 and 33,426 at 32, run ``synth-entries`` in runs/). ``scan_out``
is tied to 0 in the RTL because the chains are stitched after placement.

Pipeline
^^^^^^^^

An event word is written on ``ev_clk`` and read one event per core cycle on
the partition's gated clock. Event 0 of a word is read first. An empty slot
(present = 0) still takes its cycle but becomes a bubble. Every stage below
ends in a register, and the table counts core cycles from the read.

===== ============ ==========================================================================
cycle stage        work
===== ============ ==========================================================================
1     unpack       event 0 or event 1 of the oldest word, the word freed as event 0 is read
2     offset       ``OFFSET[column]`` looked up
3     correct      t = tdc - OFFSET, 13 bits signed
4     classify     gate or window, moment contribution, reject pulse to ``REJECT_COUNT``
5     lookup       pixel compared with every tag as it stands after the read stage's write
                   in the same cycle, registered as a one-hot hit vector and a miss bit
6     read         allocation of the victim on a miss (tag, valid, victim pointer) or
                   clearing of the valid bit for a flush operation, entry record read
7     update       add into the record, or restart it, and the eviction decision
8     write        entry record written, evicted record pushed into its bank's queue
9     send         record leaves the queue through the ``evict<k>`` register on a credit
===== ============ ==========================================================================

The sum of the moment, 26 bits, is the longest add and sits alone in the
update stage. The tag compare over every entry sits alone in the lookup stage.

Classification
^^^^^^^^^^^^^^

The corrected time is t = tdc - ``OFFSET[column]`` as a signed 13-bit value,
with column = pixel[5:0]. An event with its error flag set, or with t < 0, is
rejected. Otherwise the first matching row of the table decides, and an
event that matches none is rejected.

=========== ================================== ==========================================
class       condition                          contribution
=========== ================================== ==========================================
gate A      ``A_START`` <= t < ``A_END``       gate A + 1, moment + (t - ``A_START``)
gate B      ``B_START`` <= t < ``B_END``       gate B + 1, moment + (t - ``A_START``),
                                               or + 0 when t < ``A_START``
background  ``BG_START`` <= t < ``BG_END``     background + 1
=========== ================================== ==========================================

A rejected event only increments ``REJECT_COUNT``. An empty slot is not
counted anywhere.

Combining buffer
^^^^^^^^^^^^^^^^

Each entry holds a valid bit, an 11-bit pixel tag and a 64-bit record in the
format of the banks. Entries are allocated in FIFO order by a one-hot victim
pointer that moves on every allocation. A hit adds the event into the entry.
A miss takes the victim, and the victim's old record, if the entry was valid,
is pushed into the queue of its bank (``rld_pkg::pixel_bank``) at its record
address (``rld_pkg::record_address``).

The lookup compares against the tags as they will be after the read stage's
write in the same cycle. An entry being allocated there compares as the new
pixel, and an entry being flushed there compares as invalid. An event
therefore never adds into an entry that was reallocated or flushed after its
lookup. For example, entry 0 is the victim, e1 to pixel 200 allocates it in
the read stage, and e2 to pixel 100, the old tag of entry 0, is in the lookup
stage. e2 misses on entry 0 and takes the next entry, and the record of pixel
100 leaves with e1's eviction.

Records are written in the write stage, two cycles after the read stage has
read them. The read stage takes the record from the write stage when that
stage writes the same entry in the same cycle. When the update stage holds
an event for the same entry, the read stage marks the operation, and the
update stage then uses the result of that event from the write stage
register. One event per cycle to one pixel is therefore merged without a
stall.

Early eviction
^^^^^^^^^^^^^^

An entry never saturates. If an event would overflow any field of the record
(gate A or gate B past 16,383, background past 1,023, moment past
2\ :sup:`26` - 1), the old record is pushed into the queue and the entry
restarts with the new event alone, for the same pixel. Saturation is left to
the banks.

Flush
^^^^^

``ctl_flush`` is registered first on the ungated clock and then on the gated
clock. A flush starts when it is seen high with ``ctl_flushed`` low. The walk
visits the entries in index order, one per cycle. For each valid entry it
inserts a flush operation in place of the lookup result. The operation clears
the valid bit in the read stage and pushes the record in the write stage.
After the last entry a token operation follows the same path and pushes the
frame-end token (address 0, data 0) into both queues in the same cycle.
``ctl_flushed`` rises in the next cycle and stays high until ``ctl_flush``
falls.

Every record pushed before the token, including evictions of events that
were ahead of the walk, reaches its bank ahead of the token. A flush or token
operation takes the slot of the event waiting for lookup, which waits one
cycle, so ingest continues at a lower rate during the walk. An event that
arrives during the flush and adds into an entry not yet walked belongs to the
frame being read. An entry allocated behind the walk belongs to the next
frame. Each event is held by exactly one record.

A walk with no stall takes ``COMBINE_ENTRIES`` cycles. With neither queue
stalled, ``ctl_flushed`` rises at most ``COMBINE_ENTRIES`` + 8 cycles after
``ctl_flush`` rises (24 at the built 16 entries), one cycle fewer when the
partition's gate is already open. The cycles are the two ``ctl_flush``
registers, the state change, the walk, the token's lookup, read and write
stages, the ``ctl_flushed`` register and the gate's opening. ``ctl_flushed``
falls 3 cycles after ``ctl_flush`` falls. Both counts are derived from the
RTL and counted from the ``core_clk`` edge that changes ``ctl_flush``.

Backpressure
^^^^^^^^^^^^

Each queue holds eight records and registers an almost-full flag when its
next count reaches seven. The two flags together form the stall, which
freezes every stage from the FIFO read to the update stage. The write stage
is not frozen, because it holds the result of an update that has already
taken place. A push can therefore arrive in the cycle after the stall is
raised, and the one free slot at the stall level takes it. When a queue
stops draining, the pipeline stops, the FIFO fills and ``ev_credit`` stops.
No event is lost or counted twice.

The stall comes straight from two flops. The only other hold term, the
insertion of a flush or token operation, comes from the flush state and from
the valid bit of the walked entry, which is looked up one cycle ahead. That
lookup can miss only an entry allocated in the same cycle, which was not
valid when the flush began.

Eviction ports
^^^^^^^^^^^^^^

A queue sends its oldest record whenever it holds a credit. Its credit count
is 0 after a core reset and rises to eight as the bank returns the credits
after its memory clear. The record address and data leave through the
``evict<k>`` registers and the credit pulses are registered on entry.

The credit loop is the send register, the bank's input register and buffer,
the bank's credit register, the partition's credit register and the credit
count, which is about six cycles. Eight credits keep a port at one record per
cycle. The queue depth of eight covers the credit window once more. A burst
of records to one macro, which the bank takes at one every two cycles, can
therefore run for about 20 cycles before the pipeline stalls.

Ingest FIFO and credits
^^^^^^^^^^^^^^^^^^^^^^^

The write side registers ``ev_data`` (the 50 bits that carry the two events)
and ``ev_valid`` on ``ev_clk`` and writes the word into one of eight slots in
the next cycle. Both pointers cross as four-bit Gray codes through
``rld_sync``. The write side returns one credit per freed word as a one-cycle
pulse on ``ev_credit``, at most one per ``ev_clk`` cycle.

The depth follows from the round trip at the capacity test's 1.6 ns
``ev_clk``, where the sender can supply 1.18 events per core cycle. From the
freeing of a word to the read of the word that replaces it are two
synchronizer stages and the credit register on ``ev_clk`` (up to 4.8 ns),
the sender's cycle (1.6 ns), the input register and the slot write (3.2 ns),
two synchronizer stages on ``core_clk`` and the read (2.8 ns), about 12.4 ns
in all. Eight words last 16 core cycles (15.1 ns), so eight slots keep the
read side busy with about 2.7 ns to spare. A word is freed when its event 0
is read, with event 1 held in a register, which gains one core cycle of that
margin.

================== ========================================= =============================================
event              write side                                read side
================== ========================================= =============================================
core reset         pointers kept, ``ev_credit`` low while    pointers kept, nothing read during the reset,
                   the synchronized core reset lasts, words  and every word in the FIFO dropped in the
                   arriving meanwhile dropped and their      first cycle after it
                   credits returned after it
ev reset           pointers and credit state cleared,        pointers cleared through the second
                   ``ev_valid`` ignored, eight credits       ``rld_reset_sync`` on the ungated core
                   returned on consecutive cycles once the   clock, which also wakes the gate
                   read pointer is seen at zero
================== ========================================= =============================================

The read side's reset synchronizer runs on the faster clock, so the read
pointer returns to zero before the write side leaves reset, and the jump of
the read pointer reaches the credit logic only after the write side is held
in reset. The sender's count therefore never drifts.

The memory slots are read on the core clock while they are written on
``ev_clk``. A slot is written at least two core cycles before its pointer is
seen, so the path from a slot register to the unpack register is exempt from
single-cycle timing and is constrained as an asynchronous crossing.

Clocks, resets and wake
^^^^^^^^^^^^^^^^^^^^^^^

``ev_clk`` and ``ring_clk`` pass through ``u_ev_clk_mux`` and
``u_ring_clk_mux`` before use. In the shift mode both muxes take the
``core_clk`` pin, which then carries ``scan_clk``, so the partition has no
scan clock pin of its own. The regional gate ``u_core_gate`` sits under the
``core_clk`` pin, and its test enable is ``scan_mode | scan_en``. The
following flops run on the ungated clock: the core reset register, the ev
reset synchronizer of the read side, the write pointer synchronizer, the
first ``ctl_flush`` register, the ``ctl_wake`` register, the gate's enable
register and the ring node's request synchronizer. These are 18 flops. The
gate's reset is the partition's registered core reset, so the enable is 1
throughout a core reset.

The wake request is an OR of flop outputs and one pointer compare.
``ctl_wake`` is the same request, registered.

========================== ===============================================================
term                       source
========================== ===============================================================
ingest FIFO not empty      synchronized write pointer against the read pointer, or event
                           1 held
ev reset                   the read side's synchronized ev reset, and its copy on the
                           gated clock, so the read side is clocked through the reset
discard after core reset   set by the core reset, cleared in the first cycle after it
flush                      the first ``ctl_flush`` register, the second register, a walk
                           or token in flight, or ``ctl_flushed`` high
ring access                ``wake`` of ``u_ring_node``
pipeline                   a valid bit in any stage from unpack to write, or a reject pulse
queue                      a record in either queue or in either send register
credits                    fewer than eight credits held on either port, or a credit
                           pulse in its entry register
========================== ===============================================================

Registers
^^^^^^^^^

The registers are reached over the ring as node 1 to 4, hold 16-bit data and
are reset by the core reset. Reads of other addresses return 0 and writes to
them are ignored, as are writes to read-only registers.

=========== =============== ============= ======== ==================================================
address     name            access        reset    meaning
=========== =============== ============= ======== ==================================================
0x00-0x3F   OFFSET[column]  RW            0        TDC offset of the column, bits 11:0
0x40        A_START         RW            0x400    gate A start, corrected code, 12 bits
0x41        A_END           RW            0x800    gate A end, exclusive
0x42        B_START         RW            0x800    gate B start
0x43        B_END           RW            0xC00    gate B end, exclusive
0x44        BG_START        RW            0x000    background window start
0x45        BG_END          RW            0x400    background window end, exclusive
0x48        REJECT_COUNT    RO, write     0        rejected events, 16 bits, saturating
                            clears
0x49        STATUS          RO            \-       bit 0 the combining buffer holds a valid entry,
                                                   bit 1 flush in progress, bit 2 ingest FIFO not
                                                   empty
=========== =============== ============= ======== ==================================================

A reject in the cycle of a write to ``REJECT_COUNT`` is counted after the
clear. STATUS bit 1 is set from the start of the walk until the token has
been pushed.
