llanidloes-rld interface
========================

This page gives what is seen at the pins and registers of ``llanidloes_rld``
and of its partition ``rld_channel``. The formats of events, records and
results are in the plan (sections Data formats and Clocks, resets and modes),
and a testbench needs this page and those two sections to drive and check the
design.

Top-level ports
---------------

================== ===== ====== ========= ===========================================
port               dir   width  clock     function
================== ===== ====== ========= ===========================================
core_clk           in    1      .         core clock, 0.941 ns
core_rst_n         in    1      async     core reset, active low
scan_clk           in    1      .         scan shift clock, 10 ns
scan_en            in    1      static    scan shift enable
scan_mode          in    1      static    scan mode, forces every regional gate open
scan_in            in    24     scan_clk  chain inputs, bits 4q + 3 to 4q for u_channel<q>,
                                          bits 23 to 16 for the top's own chains
scan_out           out   24     scan_clk  chain outputs, numbered as scan_in
ev_clk<q>          in    1      .         quadrant q event clock, 2.0 ns, timed;
                                          1.6 ns in the capacity test only
ev_rst_n<q>        in    1      async     quadrant q link reset, active low
ev_data<q>         in    64     ev_clk<q> two events, event 0 in bits 31:0
ev_valid<q>        in    1      ev_clk<q> ev_data<q> holds a word
ev_credit<q>       out   1      ev_clk<q> one credit returned (one-cycle pulse)
res_valid          out   1      core_clk  result valid
res_ready          in    1      core_clk  result accepted when high with res_valid
res_data           out   48     core_clk  {count, com, rld}
res_frame          out   1      core_clk  first result of a frame
res_line           out   1      core_clk  last result of a line
ring_clk           in    1      .         ring clock, 10 ns
ring_rst_n         in    1      async     ring reset, active low
ring_in_valid      in    1      ring_clk  ring input nibble valid
ring_in_data       in    4      ring_clk  ring input nibble
ring_out_valid     out   1      ring_clk  ring output nibble valid
ring_out_data      out   4      ring_clk  ring output nibble
================== ===== ====== ========= ===========================================

Event ports
~~~~~~~~~~~

The sender of quadrant q holds credits, one per free word of the quadrant's
8-word ingest FIFO. It starts with none after ``ev_rst_n<q>`` and gains one
for each ``ev_clk<q>`` cycle in which ``ev_credit<q>`` is high. It may send
one word per cycle with ``ev_valid<q>`` while it holds a credit, and spends
one per word. After an ev reset the partition returns eight credits on eight
consecutive cycles. It never returns more than the FIFO holds, so a sender
that counts correctly never holds more than eight.

``ev_credit<q>`` can still pulse in the first 4 ``ev_clk<q>`` cycles of an
ev reset. The sender ignores it while ``ev_rst_n<q>`` is low and starts from
none when it rises. An ev reset discards the words still in the FIFO and
event 1 of a word whose event 0 has already been read, and their events
count nowhere.

A word sent during an ev reset is ignored and costs no credit. Words sent
before or during a core reset are discarded by the partition, and their
credits come back after the core reset ends. The core reset reaches the
write side through a synchronizer in ``ev_clk<q>``, so words sent in the
first 6 ``ev_clk<q>`` cycles after ``core_rst_n`` rises may be discarded as
well, with their credits returned in the same way.

Result port
~~~~~~~~~~~

A result is transferred on every ``core_clk`` cycle with ``res_valid`` and
``res_ready`` both high. ``res_data``, ``res_frame`` and ``res_line`` are
stable while ``res_valid`` is high and ``res_ready`` is low. Each read-out
delivers 8,192 results in raster order, line 0 to 63 and column 0 to 127, with
``res_frame`` on the first and ``res_line`` on the last of every line. The port
sends at most one result every two cycles.

Register ring
-------------

The ring carries 32-bit packets as eight nibbles on eight consecutive
``ring_clk`` cycles with valid high, bits 31:28 first. Valid is low for at
least one cycle between packets. The host sends one request and waits until a
packet leaves ``ring_out`` before it sends the next.

========== ======== ==============================================
bits       field    meaning
========== ======== ==============================================
31:28      node     hop count: 0 is the top, 1 to 4 are u_channel0 to 3
27:24      op       0x1 write, 0x2 read, 0x9 write done, 0xA read data
23:16      address  register address in the node
15:0       data     write data, or read data in a response
========== ======== ==============================================

The top node executes a request whose node field is 0 and forwards every
other packet unchanged. A partition node executes a request whose node field
is 1, and decrements a non-zero node field of every packet that it forwards.
An executed request leaves its node as the response, with op OR 0x8, node 0,
and as data the request's 16 data bits (write), also where the register is
narrower or read-only, or the register's value (read). Every response
therefore leaves ``ring_out`` with node 0. A request for a node beyond 4
leaves ``ring_out`` unexecuted with its node field reduced by 4. Packets of
any other op are forwarded like those for another node.

A write to a read-only register is ignored. A read of an unmapped address
returns 0. A ring access to a region whose clock is gated wakes the region
first, so the access and its response are the same as for an awake region,
only later.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

======= ============= ====== ======= ==================================================
address name          access reset   function
======= ============= ====== ======= ==================================================
0x00    ID            RO     0x52D1  design identifier
0x01    CONTROL       W      0       bit 0: frame-end command (reads 0)
0x02    STATUS        RO     .       bit 0: read-out in progress; bit 1: memory clear in progress
0x03    REFUSED       RO/WC  0       refused frame-end commands, saturating; a write clears
0x04    FRAME_COUNT   RO     0       completed read-outs, wrapping
0x10 on solver        RW     .       see the solver section of the plan
======= ============= ====== ======= ==================================================

A frame-end command is refused, and REFUSED counts it, while a read-out or
the memory clear after a core reset is in progress. A read-out is in
progress (STATUS bit 0) from the command until the sequencer has handed the
frame's last pixel to the solver and every flush handshake is back at rest,
and until the solver holds no pixel of the frame, which is when every pixel
handed over has written its last result into the solver's 16-entry result
queue. Results still in that queue or at the result port do not keep the
read-out in progress, so they can still be on their way to the result port
when the next command is accepted. When the result port holds back so that
the last pixel waits in the solver's input register, the read-out stays in
progress until the port takes results again.

Partition registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ============= ====== ======= ===========================================
address     name          access reset   function
=========== ============= ====== ======= ===========================================
0x00-0x3F   OFFSET        RW     0       TDC offset of column (address), bits 11:0
0x40        A_START       RW     0x400   gate A start (corrected code)
0x41        A_END         RW     0x800   gate A end, exclusive
0x42        B_START       RW     0x800   gate B start
0x43        B_END         RW     0xC00   gate B end, exclusive
0x44        BG_START      RW     0x000   background window start
0x45        BG_END        RW     0x400   background window end, exclusive
0x48        REJECT_COUNT  RO/WC  0       rejected events, saturating; a write clears
0x49        STATUS        RO     .       bit 0: a combining entry is valid; bit 1: flush in progress; bit 2: ingest FIFO not empty
=========== ============= ====== ======= ===========================================

Bits above a field's width read 0 and are ignored on write.

Classification
~~~~~~~~~~~~~~

The corrected time of an event is t = tdc - OFFSET[column], a signed value.
An event is rejected if its error flag is set or t is negative. Otherwise the
first window that holds t decides its class, in this order: gate A
(A_START <= t < A_END), gate B, background. An event in none of them is
rejected. A gate A or gate B event adds 1 to its gate count and t - A_START
(taken as 0 when negative) to the moment. A background event adds 1 to the
background count. A rejected event only counts in REJECT_COUNT, and an event
with present = 0 counts nowhere.

A register written while events arrive takes effect at one event. Every
earlier event uses the old value and every later one the new.

Where requests meet
-------------------

================================== ===================================================
case                               outcome
================================== ===================================================
events to one pixel on consecutive each adds into the pixel's record, in any order;
cycles                             one event per cycle is accepted
events to two pixels of one word   both records are updated, none lost
a hit on an entry that is being    the event goes to its own pixel's record, never into
reallocated or flushed             the new owner of the entry
flush against ingest               ingest continues; an event that entered the
                                   combining buffer before the flush belongs to the
                                   frame being read, a later one to that frame if its
                                   record reaches the word before the word's
                                   read-and-clear, else to the next frame. An event
                                   whose word was sent before the command's first
                                   nibble entered ``ring_in`` belongs to the frame
                                   that the command reads out.
read-and-clear against an update   the order is free; the update counts in exactly one
to the same word                   of the two frames
two frame-end commands             the second is refused while the first read-out runs
ring access to a gated region      the region is woken; the outcome is as if awake
ring access during a core reset    a request not yet acknowledged is executed after
                                   the reset ends; one whose acknowledge was raised
                                   keeps it, is not repeated, and its response carries
                                   that access's data (the request's data for a write,
                                   the value read before the reset)
event during the core reset        discarded, its credit returned after the reset
saturating update                  the whole record goes to its maximum and stays there
                                   until cleared
================================== ===================================================

Every event accepted at an event port is counted exactly once: in the
read-out of the frame it belongs to, in REJECT_COUNT, or nowhere (present = 0,
or discarded by an ev reset).
A core reset discards the counts of the frame in progress.

Partition ports
---------------

================ ===== ====== ========= ========== ===========================================
port             dir   width  clock     edge       function
================ ===== ====== ========= ========== ===========================================
ev_clk           in    1      .         south      event clock, deselected in shift mode
ev_rst_n         in    1      async     south      link reset
ev_data          in    64     ev_clk    south      event word
ev_valid         in    1      ev_clk    south      word valid
ev_credit        out   1      ev_clk    south      credit pulse
core_clk         in    1      .         north      core clock, and scan_clk in shift mode
                                                   (muxed at the top's root)
core_rst_n       in    1      core_clk  north      synchronized core reset, first distribution stage
evict0_valid     out   1      core_clk  north      record for the quadrant's first bank
evict0_addr      out   10     core_clk  north      record address
evict0_data      out   64     core_clk  north      record
evict0_credit    in    1      core_clk  north      credit pulse from the bank
evict1_*         .     .      core_clk  north      the same for the second bank
ctl_flush        in    1      core_clk  north      flush request, held until ctl_flushed
ctl_flushed      out   1      core_clk  north      flush done, held while ctl_flush
ctl_wake         out   1      core_clk  north      the partition's wake request, registered
scan_en          in    1      static    north      scan shift enable
scan_mode        in    1      static    north      scan mode
scan_in          in    4      scan_clk  north      chain inputs
scan_out         out   4      scan_clk  north      chain outputs
ring_clk         in    1      .         west       ring clock, deselected in shift mode
ring_rst_n       in    1      async     west       ring reset
ring_in_valid    in    1      ring_clk  west       ring link in
ring_in_data     in    4      ring_clk  west       ring link in
ring_out_valid   out   1      ring_clk  east       ring link out
ring_out_data    out   4      ring_clk  east       ring link out
================ ===== ====== ========= ========== ===========================================

Every core_clk and ring_clk signal leaves and enters the partition through a
register, so each side of the boundary has 40% of the period.

The partition has no scan clock pin. In shift mode the top drives
``scan_clk`` onto every partition's ``core_clk`` pin through its root mux and
trunk, and the partition's muxes ``u_ev_clk_mux`` and ``u_ring_clk_mux`` feed
its ``ev_clk`` and ``ring_clk`` trees from that pin. The scan pins are timed
on that clock, which the partition's shift SDC defines as ``scan_clk`` on
``core_clk``.
