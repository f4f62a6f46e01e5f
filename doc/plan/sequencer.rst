Read-and-clear sequencer
~~~~~~~~~~~~~~~~~~~~~~~~

``rld_sequencer`` turns a frame-end command into a read-out. It flushes the
four partitions, waits until every bank has applied its frame-end token,
then reads and clears every pixel record in raster order and hands the
records to the solver. It owns the top registers 0x00 to 0x0F and sits at the
centre of the die on its own regional gate.

Registers
^^^^^^^^^

Read data is registered and valid in the cycle after ``reg_valid``. It is 0
in every other cycle and for every address the sequencer does not decode, so
it can be ORed with the solver's. Writes to read-only registers are ignored.

======= =============== ====== ============================================================
address name            access meaning
======= =============== ====== ============================================================
0x00    ID              RO     0x52D1
0x01    CONTROL         WO     a write with bit 0 set is a frame-end command, reads 0
0x02    STATUS          RO     bit 0 read-out in progress (flush, sweep or finish), bit 1
                               memory clear in progress (some ``bank_init_done`` low)
0x03    REFUSED         RO     refused frame-end commands, 16 bits, saturating at 0xFFFF;
                               a write of any value clears it
0x04    FRAME_COUNT     RO     completed read-outs, 16 bits, wrapping
======= =============== ====== ============================================================

Every register resets to 0 with the core reset.

Frame-end command
^^^^^^^^^^^^^^^^^

A frame-end command is refused and counted in REFUSED while a read-out is in
progress or while any bank is still clearing its memory. Otherwise it starts
a read-out, and STATUS bit 0 is 1 from the next cycle until the read-out has
finished. The read-out runs through four states.

========= ===================================================================================
state     leaves when
========= ===================================================================================
idle      a frame-end command is accepted; ``flush[3:0]`` rises and the token record is cleared
flush     every bank has pulsed ``token_applied`` since the command
sweep     the last pixel has been handed to the solver; FRAME_COUNT increments
finish    the flush handshake is back at rest (``flush`` and ``flushed`` low in every partition)
          and the solver holds no pixel of the frame (``solver_computing`` low)
========= ===================================================================================

``busy`` is a register that is 1 in every state but idle, and it keeps every
bank, the solver and the sequencer itself clocked. It is STATUS bit 0.

The solver's ``computing`` output (``solver_computing`` here) falls once
every pixel handed over has written its last result into the solver's
result queue. While that queue has room, the read-out therefore ends 123 to
130 cycles after the last hand-off. The count, taken from the RTL, is 1 to 8
cycles until the pixel leaves the solver's input register at slot 0, the
120 cycles of its schedule, and the ``computing`` and state registers.
Results still in the queue or at the result port do not hold the finish
state. When the port holds back and the last pixel waits in the solver's
input register, the read-out stays in progress until the port takes results
again.

Flush and tokens
^^^^^^^^^^^^^^^^

``flush[q]`` comes from a flop. It is held until the registered
``flushed[q]`` is seen high and then dropped, after which the partition drops
``flushed[q]``. The four partitions are released independently. The
``token_applied`` pulses are registered on entry and kept in one sticky bit per
bank, cleared by the command. The sweep starts when all eight bits are set,
whether or not every handshake has finished, because a partition places its
tokens only after its flush evictions.

Sweep
^^^^^

The sweep visits pixel p = 0 to 8,191 in raster order, with line y = p[12:7]
and x = p[6:0]. Each pixel is found as follows.

================== ===============================================
item               derived from the raster position
================== ===============================================
quadrant q         {y[5], x[6]}
quadrant pixel     {y[4:0], x[5:0]}
bank               2q + ``rld_pkg::pixel_bank`` (quadrant pixel)
record address     ``rld_pkg::record_address`` (quadrant pixel)
tag                p[2:0]
================== ===============================================

One read-and-clear leaves every eight cycles, as a one-cycle
``clear_valid[bank]`` with ``clear_addr`` and ``clear_tag``, all from flops.
A request is issued only when its reorder buffer entry is empty, so a solver
that falls behind slows the sweep instead of overrunning the buffer.
``clear_addr`` and ``clear_tag`` are loaded in every cycle and mean something
only with ``clear_valid``.

Reorder buffer and hand-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The buffer has eight 64-bit entries, and a request uses the entry given by
its tag. Requests are eight cycles apart and return within 16 cycles, so at
most three are outstanding, and the other entries hold records while the
solver falls behind without stopping the sweep. An entry is pending
from the issue until the bank's return with its tag, and full from the return
until the record moves to the output register. Returns are taken in any
order. At most one bank returns in a cycle, because requests are eight cycles
apart and a bank returns 4 to 6 cycles after the request, so the eight
returns are merged by an AND-OR and registered once on entry.

The output register holds ``pixel_valid``, ``pixel_record``, ``pixel_first``
and ``pixel_line_end``. It loads the entry of the next pixel in raster order
when that entry is full and the register is empty or being taken
(``pixel_valid`` and ``pixel_ready``). ``pixel_record`` is meaningful only
while ``pixel_valid`` is high. ``pixel_first`` marks pixel (0, 0) and
``pixel_line_end`` marks every pixel with x = 127.

Frame membership
^^^^^^^^^^^^^^^^

An event that entered a combining buffer before the flush belongs to the
frame being read. The flush evicts its record ahead of the token, and the
sweep starts only after the token has been applied, when that record is at
least in the bank's pipeline. A later event belongs to the frame being read
only if its record reaches the word before that word's read-and-clear, that
is, if it issues in the bank ahead of the request. Otherwise it is added
into the cleared record and belongs to the next frame. A read-and-clear
returns and zeroes exactly what has been added before it, so every event is
counted in exactly one frame.

Read-out time
^^^^^^^^^^^^^

The read-out must end within 70 us of the frame-end command, which is 74,388
cycles at 0.941 ns. The sweep alone is fixed at 8,192 requests eight cycles
apart.

=============================================================== ==============
step                                                            cycles
=============================================================== ==============
command to ``flush`` high                                       1
flush walk, token queued behind the evictions, token applied    tens to a few
(16 combining entries and eight queue entries per port)         hundred
token entry register, sticky bit and state change               3
first to last request                                           65,528
last request to its hand-off (request flop, bank 4 to 6, entry  about 11
register, buffer entry, output register)
last hand-off to the end of the finish state (see Frame-end     123 to 130
command); ``res_valid`` of the last result rises two cycles
before that end
=============================================================== ==============

The self-check with idle partitions answering the flush within 20 cycles
measured 65,564 cycles (61.7 us) from the command to the last hand-off. This
leaves about 8,800 cycles (8.3 us) for the flush under full traffic and for
the solver and the result stream. A read-and-clear takes priority over
evictions in its bank, so traffic does not slow the sweep. A result port that
stalls does, and the 70 us apply only while the result port takes every
result.

Interface timing
^^^^^^^^^^^^^^^^

The banks are up to 200 um away. ``clear_valid``, ``clear_addr`` and
``clear_tag`` leave from flops and are registered on entry in the bank.
``read_valid``, ``read_record`` and ``read_tag`` leave the bank from its
return register and reach the entry register here through the eight-way merge.
``flushed``, ``token_applied`` and ``bank_init_done`` are registered on entry.
Every one of these paths is a flop, at most six gate levels and one buffered
wire across half the die, so no register stage is added on the way in either
direction.

Size
^^^^

The project's synthesis script gives 2,697 cells with 536 flops. The entry
register, the reorder buffer, ``pixel_record``, ``clear_addr`` and
``clear_tag`` are data flops without reset, because each is read only under
a valid, full or pending bit. The entry register and the request registers
take a new value every cycle, so they need no enable either. The control
bits, counters, state and every register on the register bus are reset.
