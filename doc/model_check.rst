Protocol model check
====================

The update protocol is checked with two explicit-state models in
``model/murphi``, written in Murphi and run with Debian's Rumur
(2025.02.02). ``messages.m`` holds the messages between one partition, its
two banks and the sequencer, with regional gating. ``bank_pipeline.m`` holds
one macro's read-modify-write pipeline cycle by cycle. ``make model`` builds
every verifier with ``cc -O2 -mcx16 -pthread``, runs it on four threads and
fails if a verifier reports an error or runs longer than 300 s. The logs are
left in ``build/murphi``.

Message model
-------------

The model is asynchronous. Every step of a unit is a rule that may fire at
any time, and every register between units is a channel that delivers
whenever it likes, so every order of arrival is explored. Each unit is
reduced to what its messages depend on.

=================== =====================================================================
unit                content of the model
=================== =====================================================================
partition           ingest slot, lookup stage, one stage for read, update and write,
                    combining entries with a FIFO victim pointer, early eviction, the
                    flush walk and token operation in place of the lookup result, two
                    queues with credit counts, ``ctl_flush`` and ``ctl_flushed``
ports               ``evict<k>`` records and tokens, credit pulses, read-and-clear
                    requests, all in flight independently
bank                input buffer, apply of the oldest record, read-and-clear ahead of
                    the buffer, token applied at the head of the buffer, credit return
sequencer           command, four-phase flush, sticky token bits, sweep in raster order
                    with two tags in flight, reorder buffer and hand-off
gates               partition, bank 0, bank 1 and sequencer gates, each following its
                    enable after any delay
=================== =====================================================================

Pixels 0 and 1 share word 0 of bank 0 (columns 0 and 4 of line 0) and
pixel 2 sits in bank 1 (column 1), so the sweep visits them as 0, 2, 1. A
record carries its pixel and an event count, and the token is a record
without events.

Checks
^^^^^^

Two ghost counters per pixel carry the data check. ``outstanding`` counts the
events of the pixel still in the system, and ``owed_to_frame`` counts those
that the read-out under way must return.

================================== ================================================================
property                           how it is checked
================================== ================================================================
ownership                          an event adds only into a valid entry with its own tag, and no
                                   two valid entries hold one pixel
data                               every event is held exactly once, summed over stages, entries,
                                   queues, ports, buffers, memory and reorder buffer; a hand-off
                                   returns at least ``owed_to_frame`` and at most ``outstanding``
order                              a bank applies its token only when every event owed to the frame
                                   is in its memory; a read-and-clear issues only after both tokens
credits                            credits held, records in flight, buffered records and credit
                                   pulses add up to the buffer size; a credit beyond it is an error
gating                             a record, credit, read-and-clear, read return or
                                   ``token_applied`` reaching a sleeping region is an error; every
                                   step of a region requires its gate open
unexpected messages                a token outside the flush state or twice, a read return for a tag
                                   not in flight, ``ctl_flushed`` without ``ctl_flush``, a push into
                                   a full queue or buffer
deadlock                           liveness: from every reachable state the sequencer can return to
                                   idle; Rumur's deadlock check also runs
================================== ================================================================

Sizes
^^^^^

=========================== ============= ===============
item                        main run      two-credit run
=========================== ============= ===============
pixels                      3             3
combining entries           2             2
events an entry holds       2             2
events in the system        4             3
queue depth                 2             2
credits per port            1             2
read-and-clears in flight   2             2
=========================== ============= ===============

Four events are the fewest that reach the victim case of R1: two entries
held, a miss that takes entry 0, and an event to its old pixel in the
lookup stage. Two credits are needed for a token queued behind a record in
the bank's buffer. Four events with two credits run far beyond five
minutes, so ``make model`` runs both sizes, the second generated from
``messages.m`` by changing the two constants.

What it leaves out
^^^^^^^^^^^^^^^^^^

The model leaves out the ingest FIFO and its credits, classification,
resets and the memory clear, the ring, the solver (every hand-off is taken at
once) and refused commands. The read, update and write stages of the
combining buffer are one atomic step, so the forwarding of records between
those stages is not checked here. A bank applies a record in one step, so its
pipeline is left to the second model, and the token holds its buffer entry
until it is applied instead of returning its credit at once. Field contents
and saturation are not modelled. The ``ctl_wake`` register and the term
registers of ``rld_gate_ctrl`` are folded into the delay of each gate, and
the wake timing itself is assumed, as stated below. One partition stands for
four.

Bank pipeline model
-------------------

The model is synchronous. One rule is one core cycle of one macro, with the
inputs of that cycle chosen freely: a record for one of three records or a
token, and a read-and-clear of one of the three. It follows the plan's
stages and tables.

===== ======== ==================================================================
cycle stage    model
===== ======== ==================================================================
0     issue    read-and-clear request, else the oldest waiting record, only when
               the update stage does not write; macro read of the word
1     fetch    old record and other half from the read data, or forwarded from
               the update stage for the same word
2     update   add one, or zero for a read-and-clear; both halves written; read
               data returned for a read-and-clear
===== ======== ==================================================================

Records 0 and 1 are the two halves of word 0 and record 2 is half 0 of
word 1. Record 3 gets no traffic and must stay zero. Two slots hold waiting
records, at most one read-and-clear is in flight, a record holds at most 3,
and a token marks the waiting records and pulses in the cycle after the last
mark has issued.

Checks
^^^^^^

==================================== ===============================================================
property                             how it is checked
==================================== ===============================================================
memory and pipeline                  for every record, the value after the pipeline drains equals
                                     the ghost sum of updates issued since its last read-and-clear
nothing lost or added                arrivals less returns equal the issued sum plus waiting records
                                     plus the return of a read-and-clear in flight
exact write                          each update writes the ghost value of its record and leaves the
                                     other half at its ghost value
read-and-clear                       returns exactly the ghost value at its issue, 3 to 5 cycles after
                                     ``clear_valid`` (the RTL adds one return register, 4 to 6)
token                                a read-and-clear after ``token_applied`` returns at least what
                                     had arrived before the token
turnaround                           a same-word record right behind an issue, with the port free in
                                     the next cycle, is written at most 3 cycles after that issue
coverage                             same word and same record back to back, and a read-and-clear
                                     directly behind or ahead of an update of its record, are reached
==================================== ===============================================================

What it leaves out
^^^^^^^^^^^^^^^^^^

The other macro is not modelled, so the age bits that let its records pass
are not checked. A record can issue in the cycle after it arrives, without
the entry register's extra cycle. The memory clear after reset, credits and
saturation are left out, and only one token waits at a time.

Results
-------

========================== ============ ============= =========
run                        states       rules fired   time
========================== ============ ============= =========
``messages``               7,519,488    30,854,672    195 s
``messages_credits``       4,057,072    18,442,168    88 s
``bank_pipeline``          568,306      2,306,910     5 s
========================== ============ ============= =========

Every run ended with no error, and every liveness property and cover point
held. The times are from one run on four threads of the shared machine and
vary by about 10% with its load. Most of the time of the message runs goes
into the liveness proof.
Neither model found a counterexample against the plan.

Each check was seen to fail on a copy of a model with one fault put in.

===================================== ============================================= ============
fault                                 failing check                                 states
===================================== ============================================= ============
lookup before the update's write      one pixel in two entries, and with that       436, 7,761
                                      invariant off, an event adds into an entry
                                      that is not its own (R1)
token pushed ahead of a record        token applied ahead of a record of its frame  50,266
no credit term in the wake request    record reaches a sleeping bank (R4)           6,392
read-out end never reached            deadlock                                      724,748
no forwarding in the fetch stage      memory and pipeline                           355
same-word interlock at issue          same-word turnaround                          14,338
``token_applied`` ignoring the marks  read-and-clear misses a record sent before    1,107
                                      the token
===================================== ============================================= ============

Rules the RTL must keep
-----------------------

The plan is silent on three points that the models depend on. Each is
stated here as a rule for the RTL.

1. An event's hit vector is computed in the cycle in which the event enters
   the lookup register, against the tags after that cycle's read-stage
   write. An event held back by a walk or token operation compares again and
   keeps no earlier result.
2. An event belongs to the frame being read if its record has been updated
   in an entry before the partition takes the flush. An event still in the
   pipeline at that moment may fall into either frame, and the testbench
   must accept both.
3. No record, credit, read-and-clear, read return or ``token_applied`` is
   sent before every wake request that is high has opened the receiving
   gate. The plan meets this by timing, with a wake path of three cycles, a
   first eviction in cycle 6 or later and a sweep that starts long after
   ``sequencer_busy`` rises. A shorter event path or a longer wake path
   breaks it, and the model cannot see that.
