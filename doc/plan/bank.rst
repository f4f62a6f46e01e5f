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
``read_valid``      out   1      one-cycle pulse with the old record
``read_record``     out   64     old record, zero outside a ``read_valid`` cycle
``read_tag``        out   3      tag of the request, zero outside a ``read_valid`` cycle
``token_applied``   out   1      one-cycle pulse when a token has been applied
``busy``            out   1      anything held, in flight or owed, registered
``init_done``       out   1      level, 1 once the memory clear has finished
=================== ===== ====== ===========================================================

``read_valid``, ``read_record`` and ``read_tag`` come from the update stage
registers of the two pipelines through the half-word select, an AND with the
return bit and an OR of the two pipelines. At most one read-and-clear is in
flight in a bank, so the two never return together.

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
returned in the next cycle. Its record is read once more in the update stage,
through a registered one-hot select shared by both pipelines. This is safe
because a released slot is written at the end of the following cycle at the
earliest. Credits freed in one cycle (up to two, a slot and a token) are
counted and sent as one pulse per cycle.

The entry register and the slots are a small memory. Their address and record
flops have neither reset nor any use outside a valid entry, and neither have
the age bits, because every age bit of two valid slots was written when the
younger one was allocated. The valid and issued bits are reset.

Counted from the cycle in which ``evict_valid`` is high, a record is in the
entry register in cycle 1, in a slot in cycle 2, issued in cycle 2 at the
earliest and fetched in cycle 3, and its credit pulse leaves in cycle 4.

Update pipeline
^^^^^^^^^^^^^^^

Each macro has its own pipeline of three stages, counted from the issue.

===== ======== ============================================================================
cycle stage    work
===== ======== ============================================================================
0     issue    the read-and-clear request for this macro, or the oldest waiting record
               whose macro port is free; read of its word on the macro port
1     fetch    word out of the macro, or the word being written by the update stage
               (forwarding), registered whole; slot released
2     update   record half selected from the word; record read from its slot; four
               field adds with saturation, or a zero record for a read-and-clear;
               the new record merged into the word, which is written on the macro port
===== ======== ============================================================================

The fetch and update stages keep the word, the half, the tag and the fetch
stage's word address in flops without reset, qualified by the valid and clear
bits of their stage, which are reset. The update stage's word address is
reset because it counts the memory clear. The word register takes a new value
every cycle and needs no enable.

The write of the update stage takes the macro port. A record may therefore
issue on a macro in cycle t only when nothing issued on it in cycle t-2, and
one macro sustains one update every two cycles (two issues in a row, then two
writes). The two macros work in parallel, so a bank can take one record per
cycle when the records alternate between macros in pairs.

The update stage has two long paths, both ending at the macro's write-data
pins and, through the forwarding select, at the fetch stage's word register.
One starts at the registered word and passes the half select, the field
adders, the saturation and clear select and the merge. The other starts at the
registered slot select and adds the slot read ahead of the adders. The macro's
clock-to-output (about 240 ps at the slow corner) is spent in the fetch stage,
which has only the forwarding select after it.

Forwarding
^^^^^^^^^^

The macro read of cycle t returns the word as written up to cycle t-1. The
only write it can miss is that of the update in the stage ahead, which writes
in cycle t+1. The fetch stage compares its word address with the update
stage's and loads the word register as follows.

===================================== ==========================================
fetch stage against update stage      word register loads
===================================== ==========================================
no fetch                              zero
other word, or no update              macro read data
same word                             write data of the update stage
===================================== ==========================================

The zero of an empty fetch stage is also the data of the memory clear.

A younger update to the same word can therefore issue in the cycle after the
older one (cycle 1) and is written in cycle 3, three cycles after the older
update issued. An issue two cycles apart cannot happen because of the port,
and an issue three or more cycles later reads the word after it has been
written. The stale macro data is never used for a word still in flight.

Saturation
^^^^^^^^^^

The four fields are added separately, each with its carry out. If any field
overflows, every field of the new record is written at its maximum. A
saturated record (every field at its maximum) stays unchanged, because any
record with a non-zero field overflows that field. A record whose fields
reach their maxima exactly without overflow is written as the sum.

Read-and-clear
^^^^^^^^^^^^^^

A request is registered on entry and always accepted. It issues on its macro
ahead of every waiting record, as soon as the port is free, which is in the
cycle after it arrives or at most two cycles later, and no record issues on
that macro while it waits. It passes the pipeline like an update. Its old
record is the forwarded one, the update stage writes a zero record into its
half and writes the other half back as it was fetched. ``read_valid`` rises
3 to 5 cycles after ``clear_valid``.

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
token is waiting. It is also 1 in the cycle after a credit or token pulse, so
that no gate timing can stop the clock with a pulse held high. The gate
control keeps the clock for two more edges after ``busy`` falls.

Size
^^^^

The project's synthesis script (``flow/synth.tcl``, ASAP7, slow corner) gives
the following for one bank. The path delays are from OpenSTA on that netlist
with ideal clocks and wires, 28.23 ps of uncertainty, a 5% late derate on
cells and 10% on the macros.

================================================ ===========
item                                             value
================================================ ===========
cells, one bank (two macros included)            6,637
cells of ``rld_bank`` without the pipelines      3,208
cells of one ``rld_bank_pipeline``               1,715
flops, one bank                                  988
flops of the buffer (entry and slots)            592
flops of one pipeline                            158
slot select to write-data pins (worst path)      668 ps
word register to write-data pins                 461 ps
word register to itself                          451 ps
macro output to the word register                269 ps
port state to the macro address pins             575 ps
================================================ ===========

The worst path leaves 195 ps of the 863 ps that remain after the
uncertainty and the macro's setup. The buffer's enable muxes and the slot
read select are most of the cells of ``rld_bank``.
