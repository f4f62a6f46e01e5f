Accumulator bank
~~~~~~~~~~~~~~~~

``rld_bank`` holds 1,024 pixel records of one half of a quadrant in two
``fakeram_256x128`` macros and adds the records evicted by the partition into
them. It also serves the sequencer's read-and-clear requests and applies the
frame-end token. The eight banks are identical and each runs on its own
regional gate.

===================== ============================================================
instance              content
===================== ============================================================
``u_sram0``           ``rld_sram_256x128``, macro 0 (record address bit 9 = 0)
``u_sram1``           ``rld_sram_256x128``, macro 1 (record address bit 9 = 1)
``u_pipeline0``,      ``rld_bank_pipeline``, the read-modify-write pipeline of one
``u_pipeline1``       macro with its forwarding and the memory clear
===================== ============================================================

The entry register, the input buffer, the issue logic, the token and the
credits sit in ``rld_bank`` itself.

Ports
^^^^^

=================== ===== ====== ===========================================================
port                dir   width  meaning
=================== ===== ====== ===========================================================
``clk``             in    1      the bank's gated core clock
``rst_n``           in    1      synchronous core reset, distributed
``evict_valid``     in    1      a record on the eviction port, registered on entry
``evict_addr``      in    10     record address {macro, word[7:0], half}
``evict_data``      in    64     record, all zeros for the frame-end token
``evict_credit``    out   1      one-cycle pulse per freed buffer entry, from a flop
``clear_valid``     in    1      read-and-clear request, registered on entry
``clear_addr``      in    10     record address of the request
``clear_tag``       in    3      tag returned with the record
``read_valid``      out   1      one-cycle pulse with the old record, from a flop
``read_record``     out   64     old record, zero outside a ``read_valid`` cycle
``read_tag``        out   3      tag of the request, zero outside a ``read_valid`` cycle
``token_applied``   out   1      one-cycle pulse when a token has been applied
``busy``            out   1      anything held, in flight or owed, registered
``init_done``       out   1      level, 1 once the memory clear has finished
=================== ===== ====== ===========================================================

``read_valid``, ``read_record`` and ``read_tag`` leave from the return
register of ``rld_bank``, which is loaded in the cycle after the update stage
with the OR of the two pipelines' returns. Each pipeline gives zero outside
its return, and at most one read-and-clear is in flight in a bank, so the two
never return together.

Input buffer
^^^^^^^^^^^^

The buffer holds eight records, one for each credit of the partition. The
entry register is the eighth entry and the other seven are slots. A record
moves from the entry register into the lowest free slot in the cycle after it
arrives. When every slot is taken the entry register holds its record, and
because the partition has then spent all eight credits no other record can
arrive behind it.

The bank issues at most one record per cycle, the oldest waiting record whose
macro port is free and has no read-and-clear request waiting for it. Age is
kept as one bit for each pair of slots, written when a slot is allocated, so
records for one macro keep their order while records for the other macro may
pass them. A slot is released at the end of the fetch stage and its credit is
returned in the next cycle. Its record is read in the fetch stage through the
registered one-hot select of that stage, shared by both pipelines, and is
loaded into the delta register of the pipeline on the edge that releases the
slot. A released slot is written at the end of the following cycle at the
earliest, so the delta is taken one cycle before the slot can change. Credits
freed in one cycle (up to two, a slot and a token) are counted and sent as one
pulse per cycle.

The entry register and the slots are a small memory. Their address and record
flops have neither reset nor any use outside a valid entry, and neither have
the age bits, because every age bit of two valid slots was written when the
younger one was allocated. The valid and issued bits are reset.

Counted from the cycle in which ``evict_valid`` is high, a record is in the
entry register in cycle 1, in a slot in cycle 2, issued in cycle 2 at the
earliest and fetched in cycle 3, and its credit pulse leaves in cycle 4.

Update pipeline
^^^^^^^^^^^^^^^

Each macro has its own pipeline of three stages, counted from the issue. A
read-and-clear adds a fourth cycle for the return register.

===== ======== ============================================================================
cycle stage    work
===== ======== ============================================================================
0     issue    the read-and-clear request for this macro, or the oldest waiting record
               whose macro port is free; read of its word on the macro port
1     fetch    record half and other half of the word out of the macro, split by the
               half bit, or forwarded from the update stage; record read from its slot;
               all three registered; slot released
2     update   four field adds of the registered record and delta with saturation, or
               a zero record for a read-and-clear; the new record merged with the
               registered other half and written on the macro port
3     return   for a read-and-clear only, the old record and the tag in the return
               register of ``rld_bank``
===== ======== ============================================================================

The update stage holds the old record, the other half and the delta (64 bits
each) in flops without reset. They load every cycle and need no enable. The
half, the tag and the fetch stage's word address are kept in flops without
reset as well, qualified by the valid and clear bits of their stage, which
are reset. The update stage's word address is reset because it counts the
memory clear. The return register's valid bit is reset and its record and
tag load every cycle, which gives zero outside a return.

The write of the update stage takes the macro port. A record may therefore
issue on a macro in cycle t only when nothing issued on it in cycle t-2, and
one macro sustains one update every two cycles (two issues in a row, then two
writes). The two macros work in parallel, so a bank can take one record per
cycle when the records alternate between macros in pairs.

The update stage starts from registers only. Its long path runs from the
record and delta registers through the field adders, the saturation override
and the clear, and the merge with the other half into the macro's write-data
pins (11 gate levels). The new record also goes back through the forwarding
select into the fetch stage's record registers. The half select is in the
fetch stage, after the macro's clock-to-output (about 240 ps at the slow
corner), and the slot read is in the fetch stage after the registered slot
select.

Forwarding
^^^^^^^^^^

The macro read of cycle t returns the word as written up to cycle t-1. The
only write it can miss is that of the update in the stage ahead, which writes
in cycle t+1. The fetch stage compares its word address and half with the
update stage's and loads the record and other-half registers as follows.

=============================== ======================== ======================
fetch stage against update      record register loads    other-half register
stage                                                    loads
=============================== ======================== ======================
no fetch                        zero                     zero
other word, or no update        macro half of the fetch  other macro half
same word, same half            new record of the update other half of the
                                                         update
same word, other half           other half of the update new record of the
                                                         update
=============================== ======================== ======================

The zero of an empty fetch stage is also the data of the memory clear.

A younger update to the same word can therefore issue in the cycle after the
older one (cycle 1) and is written in cycle 3, three cycles after the older
update issued. An issue two cycles apart cannot happen because of the port,
and an issue three or more cycles later reads the word after it has been
written. The stale macro data is never used for a word still in flight.

Saturation
^^^^^^^^^^

The four fields are added separately, each with its carry out, from the
registered record and delta. If any field overflows, every field of the new
record is written at its maximum. The OR of the four carries is ORed into
every bit of the sum, and a read-and-clear then masks the record to zero with
its registered clear bit. A saturated record (every field at its maximum)
stays unchanged, because any record with a non-zero field overflows that
field. A record whose fields reach their maxima exactly without overflow is
written as the sum.

Read-and-clear
^^^^^^^^^^^^^^

A request is registered on entry and always accepted. It issues on its macro
ahead of every waiting record, as soon as the port is free, which is in the
cycle after it arrives or at most two cycles later, and no record issues on
that macro while it waits. It passes the pipeline like an update. Its old
record is the forwarded one, the update stage writes a zero record into its
half and writes the other half back as it was fetched. ``read_valid`` rises
4 to 6 cycles after ``clear_valid``.

When an update and a read-and-clear of the same record meet in the bank, the
issue order decides the frame.

====================================================== ===============================
case                                                   the update counts in
====================================================== ===============================
update issued before the request (in the pipeline or   the frame being read, through
already written)                                       forwarding or the macro
update waiting in the buffer when the request is       the next frame, added into the
pending, or arriving later                             cleared record
====================================================== ===============================

Either way the update is added exactly once, and the other record of the word
is never changed by the request.

Frame-end token
^^^^^^^^^^^^^^^

A record of all zeros in the entry register is the token. It takes no slot
and its credit is returned in the next cycle. When it leaves the entry
register, every slot whose record is still waiting to issue is marked as
ahead of it. The marks are cleared as those records issue, and
``token_applied`` pulses in the cycle after the last mark has gone. Every
record that came before the token is then at least in the fetch stage, so a
later read-and-clear of its word finds it through forwarding or in the macro.
A second token waits in the entry register until the first has been applied.

Memory clear and credits after reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the core reset each pipeline writes zero into the 256 words of its macro
through its update stage, both macros in parallel, with the update stage's
word address register as the counter. Counted from the first cycle with
``rst_n`` high, the writes take cycles 1 to 256, ``init_done`` is high from cycle 258
and the eight credits leave as pulses in cycles 259 to 266. The credit count
resets to eight and is held back until ``init_done``. No record can arrive
before, because the partition holds no credit.

Busy
^^^^

``busy`` is a register of the state of the previous cycle. It is 1 while the
entry register or a slot is occupied, a pipeline stage is valid or the memory
clear is running, a read-and-clear request is pending, a credit is owed or a
token is waiting. It is also 1 in the cycle after a credit, token or
``read_valid`` pulse, so that no gate timing can stop the clock with a pulse
held high. The gate control keeps the clock for two more edges after ``busy``
falls.

Size
^^^^

The project's synthesis script (``flow/synth.tcl``, ASAP7, slow corner) gives
the following for one bank. The path delays are from OpenSTA on that netlist
with every flop replaced by its scan twin (``SDFHx1``), ideal clocks and
wires, 28.23 ps of uncertainty, a 5% late derate on cells and 10% on the
macros.

================================================ ===========
item                                             value
================================================ ===========
cells, one bank (two macros included)            6,899
cells of ``rld_bank`` without the pipelines      3,363
cells of one ``rld_bank_pipeline``               1,767
flops, one bank                                  1,177
flops of the buffer (entry and slots)            592
flops of one pipeline                            222
record register to write-data pins               439 ps
update stage to the record registers             417 ps
macro output to the other-half register          347 ps
slot select to the delta register                263 ps
return register to ``read_record``               94 ps
port state to the macro address pins             572 ps
================================================ ===========

The worst path, from the issue logic to the macro address pins, leaves
290 ps of the 863 ps that remain after the uncertainty and the macro's
setup, and the write-data pins keep 423 ps. The buffer's enable muxes and the
slot read select are most of the cells of ``rld_bank``.
