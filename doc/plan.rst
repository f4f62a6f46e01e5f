llanidloes-rld design plan
==========================

llanidloes-rld is the lifetime engine of a stacked SPAD FLIM camera. It sits
in the logic tier under a 64 x 128 SPAD array, takes the photon events of the
four quadrants of the array, accumulates per pixel the counts in two time
gates and a background window together with the first moment of the arrival
times, and at each frame end reads every pixel out in raster order as two
lifetimes and a photon count. One lifetime comes from rapid lifetime
determination (RLD), the other from the center of mass (CoM) of the arrival
times, corrected for background, for the instrument response function (IRF)
and for the truncation of the window.

The design has two levels. The channel partition ``rld_channel`` is hardened
once and placed four times (``u_channel0`` to ``u_channel3``), one per
quadrant. The top ``llanidloes_rld`` holds the eight accumulator banks with
their 16 SRAM macros, the read-and-clear sequencer, the solver, the result
stream, the ring master and the regional clock gate control.

.. contents::
   :local:
   :depth: 1

Data formats
------------

Events
~~~~~~

Each quadrant's port carries one 64-bit word per ``ev_clk`` cycle while
``ev_valid`` is high. The word holds two events. Event 0 is in bits 31:0 and is
processed first, event 1 is in bits 63:32.

========== ======= ===================================================
field      bits    meaning
========== ======= ===================================================
pixel      10:0    quadrant pixel, {row[4:0], column[5:0]}
tdc        22:11   raw TDC code, in TDC steps
present    23      1 for an event, 0 for an empty slot (skipped)
error      24      1 marks an event that the pixel flagged as bad (rejected)
reserved   31:25   ignored
========== ======= ===================================================

A quadrant is 64 columns by 32 rows. In the full array of 128 columns by 64
lines, quadrant q holds lines 32 x q[1] to 32 x q[1] + 31 and columns
64 x q[0] to 64 x q[0] + 63, so a raster line of 128 pixels crosses two
quadrants.

Pixel records
~~~~~~~~~~~~~

A combining entry and a bank record hold the same 64-bit record.

=============== ======= ====== =======================================
field           bits    width  meaning
=============== ======= ====== =======================================
gate A          13:0    14     events in gate A
gate B          27:14   14     events in gate B
background      37:28   10     events in the background window
moment          63:38   26     sum of (t - A_START) over gate A and B events
=============== ======= ====== =======================================

A record saturates as a whole. An update that would overflow any field writes
every field at its maximum, and a record with every field at its maximum (the
saturated record) is left unchanged by later updates until it is cleared.

Storage map
~~~~~~~~~~~

Each quadrant q owns banks 2q and 2q + 1. Each bank holds two macros of 256
words of 128 bits, and each word holds two records (half 0 in bits 63:0).
With column = pixel[5:0] and row = pixel[10:6]:

=================== ==========================================
item                derived from the pixel
=================== ==========================================
bank (of 2)         column[0] XOR row[0]
macro (of 2)        column[1] XOR row[1]
half-word           column[2]
word address        {row[4:0], column[5:3]}
record address      {macro, word address, half-word} (10 bits)
=================== ==========================================

The exclusive-OR with the row spreads a single lit column, or a pattern of
columns four apart, over both banks and both macros, so no such pattern holds
a macro to one update every two cycles while the others idle.

Results
~~~~~~~

=========== ======= =================================================
field       bits    meaning
=========== ======= =================================================
rld         15:0    RLD lifetime, unsigned, in 1/16 TDC steps
com         31:16   CoM lifetime, unsigned, in 1/16 TDC steps
count       47:32   gate A + gate B + background, or 0xFFFF if saturated
=========== ======= =================================================

A lifetime of 0xFFFF is the reserved code for a pixel that has no valid
lifetime. The solver section gives each case.

Clocks, resets and modes
------------------------

========= =============== ========= =============================================
clock     source          period    domain
========= =============== ========= =============================================
core_clk  north, middle   0.941 ns  top and every partition
ev_clk<q> south           2.0 ns    write side of quadrant q's ingest FIFO, credits
ring_clk  west            10.0 ns   register ring nodes
scan_clk  north           10.0 ns   every scan flop, shift mode only
========= =============== ========= =============================================

The functional clocks are asynchronous to each other. In the ``func`` mode
``scan_mode`` and ``scan_en`` are 0. In the ``shift`` mode both are 1, every
regional gate is open through its test enable, ``core_clk`` and ``ring_clk``
are replaced by ``scan_clk`` at the top's clock muxes and ``ev_clk`` inside
each partition, and every reset is held inactive at its synchronizer.

Each domain has one active-low reset, asserted asynchronously and released
through ``rld_reset_sync`` in its domain. That synchronizer has two
asynchronous-reset stages followed by two plain stages, and only the last
plain stage drives logic. The plain stages align the assertion edge to the
clock as well as the release, so no synchronous-reset flop sees an edge of
the raw reset near its clock edge. The synchronizers' asynchronous-reset
flops are the only ones in the design, and they are left out of the scan
chains.

The core reset is synchronized once in the top. Its output is registered once
in the top (``core_rst_dist_n``), which drives every partition's
``core_rst_n`` pin and a second register per top region, and a second register
inside each partition drives the partition's logic. Every core_clk register
therefore leaves reset in the same cycle.

======== ================================ =========================================== ===========================
reset    clears                           leaves alone                                minimum assertion
======== ================================ =========================================== ===========================
core     every core_clk register, every   ingest FIFO pointers, ev_clk credit state,  12 core_clk cycles
         combining entry, queue, bank     ring nodes
         memory (cleared after release),
         solver and result stream
ev<q>    quadrant q's ingest FIFO on both all core_clk state but the FIFO read side   16 ev_clk cycles
         sides and its credit state
ring     every ring node's ring_clk state configuration registers (core_clk)          8 ring_clk cycles
======== ================================ =========================================== ===========================

The minimum lengths cover the synchronizer (four stages), the distribution
registers, the regional gate's enable register and latch, and for an ev reset
the path of the synchronized reset into core_clk and the wake of the
partition's gate, so that the read side is cleared before the write side
leaves reset.

No port accepts a transfer while the logic behind it is in reset. During a
core reset ``ev_credit`` stays low and the quadrant's ingest FIFO keeps its
pointers. Words already sent are discarded, and their credits are returned
after the reset ends, so the sender's count never drifts. An ev reset also
clears the FIFO's read side through a synchronizer into core_clk, and that
synchronized reset is a wake request that holds the partition's gate open
until the read side is clear, so a sleeping quadrant is cleared as well.
After an ev reset the write side returns eight credits, one per ev_clk cycle,
once it sees the read pointer at zero.

After a core reset each bank writes zero into every word of both macros
(256 cycles), then returns its eight eviction credits. Every regional gate
enable resets to 1 and is held at 1 until every bank has cleared its
memories, so the synchronous reset reaches every gated flop.

Internal interfaces
-------------------

The unit ports are fixed by ``rtl/llanidloes_rld.sv``. The rules that both
ends of each interface keep are given here.

Eviction ports
~~~~~~~~~~~~~~

Partition q's ``evict0`` feeds bank 2q and ``evict1`` feeds bank 2q + 1. A
transfer is one cycle with ``evict<k>_valid`` high, carrying the record
address and the 64-bit record. The sender holds one credit per free entry of
the bank's input buffer (eight after the bank's memory clear). Each credit
comes back as a one-cycle pulse on ``evict<k>_credit``. Every signal leaves and
enters each side through a register. A record of all zeros never carries an
event, so it serves as the frame-end token: the bank applies it as a no-op in
order with the records ahead of it and then pulses ``token_applied``.

Flush handshake
~~~~~~~~~~~~~~~

``ctl_flush`` and ``ctl_flushed`` form a four-phase handshake. The sequencer
raises ``ctl_flush`` and holds it until it sees ``ctl_flushed``. The partition
evicts every valid combining entry, then places a frame-end token in both
eviction queues, then raises ``ctl_flushed`` and holds it while ``ctl_flush``
is high. ``ctl_flush`` is a wake request and its first register in the
partition is on the ungated clock, so a sleeping partition sees it.

Wake and credits
~~~~~~~~~~~~~~~~

A region stays awake while it owes or is owed a credit or has a record in
flight to or from it. A partition's wake request is its ingest FIFO not
empty, a synchronized ev reset, a flush, a ring access, a non-empty pipeline
or queue, or a credit owed to it. ``ctl_wake`` is that request, registered.
A quadrant's banks are awake while its ``ctl_wake`` is high, while they are
busy (input buffer, pipeline or owed credits), and during a read-out. The
wake path (``ctl_wake`` register, gate control register, enable register) is
three cycles, and the first eviction follows the first event by at least six.

Register bus
~~~~~~~~~~~~

The ring master turns a ring request for the top into one cycle of
``reg_valid`` on the sequencer's gated clock, at least four cycles after its
wake request, so the sequencer and solver gates are open. The addressed unit
returns read data in ``reg_rdata`` on the next cycle and drives zero for
addresses that are not its own. The sequencer owns addresses 0x00 to 0x0F and
the solver 0x10 to 0x1F.

A partition node works the same way on the partition's gated clock, whose
gate opens through its enable register alone. A request to a sleeping
partition is therefore acknowledged one cycle later than one to an awake
partition, and a request to the sleeping top two cycles later. Counted from
the request's first nibble at the ``ring_in`` pins, a node raises ``request``
after 11 ``ring_clk`` cycles plus 10 for each node ahead of it, and the
response's first nibble leaves ``ring_out`` after 55 cycles plus one for each
ring edge from the request up to the first that samples ``acknowledge`` high.

Sequencer to banks
~~~~~~~~~~~~~~~~~~

The sequencer issues at most one read-and-clear every eight cycles over all
banks, as a one-cycle ``clear_valid[b]`` with the record address and a
three-bit tag. The bank always accepts it, gives it priority over eviction
updates, and returns the old record with the same tag as a one-cycle
``read_valid[b]`` within 16 cycles. The read-and-clear writes zero to the
record and leaves the other half of the word as it is.

Sequencer to solver to result stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are valid/ready interfaces with a transfer on every cycle where both are
high. ``first`` marks the first pixel of a frame and ``line_end`` the last
pixel of each line. The solver accepts at most one pixel every eight cycles.

Units
-----

.. include:: plan/channel.rst
.. include:: plan/bank.rst
.. include:: plan/sequencer.rst
.. include:: plan/solver.rst
.. include:: plan/result.rst
.. include:: plan/ring.rst
.. include:: plan/gates.rst

Clock structure
---------------

``core_clk`` enters at the middle of the north edge, passes the scan clock
mux ``u_core_clk_mux`` and drives a trunk of placed buffers that ends at 14
regional gates: one inside each partition next to its ``core_clk`` pin, one
per bank, one for the sequencer and the ring master's core side at the
centre, and one for the solver and result stream in the south-east corner.
Each gate is an ``rld_clock_gate``, an ``ICGx2_ASAP7_75t_R`` with its enable
register beside it on a short ungated branch. Below each gate the flow builds
a local tree. Ungated core_clk flops are limited to the enable registers, the
synchronizers, the reset distribution and the gate control.

================================================ ============ ===========================
figure                                           limit        plan
================================================ ============ ===========================
trunk arrival at the 14 gate inputs              within 20 ps balanced by hand, allowing for
                                                              the partition's pin to gate
insertion at top flops and macro clock pins      350 ps       170 ps trunk, 130 ps below
insertion at partition flops                     595 ps       170 ps trunk, 40 ps pin to
                                                              gate, 170 ps leaf tree
skew within the top                              80 ps        .
skew between top and partition flops             100 ps       leaf latencies matched
core_clk flops behind a regional gate            95% or more  .
================================================ ============ ===========================

The routed partition measures 192 ps of insertion from its ``core_clk`` pin at
SS, its registers between 184 and 217 ps (run record rld_channel_route in
runs/).

Floorplan and sizes
-------------------

The partition outline is derived from its synthesized cell area at 58%
utilization and a 1:2 outline, which gives 58.428 x 115.020 um at
``COMBINE_ENTRIES`` = 16 (the flow document, section Floorplan). The top
stands the four partitions abreast on the south edge with 10 um channels,
the 16 macros upright in one band along the north edge in pairs at MY and R0
around bank channels of 11.9 um, and sizes its core at 52% of the cell area of
the whole design. That gives 439.344 x 220.320 um with the synthesized top of
about 90,000 cells, against the estimate of 406 x 203 um for 18,000 (the
floorplan document, sections Blocks and Core and die). The bank channels are
wider than the 8 um first planned, because each bank's logic is about 950 um2
and its column of channel and strip must hold it at a density that
legalizes. The grid runs to M6 in
the partition, whose M6 straps are its supply pins, and to M9 in the top,
which joins the partitions from M7. Static drop is budgeted at 0.5% in the
partition and 2.5% in the top, with 1.4 mW per SRAM macro.

RTL freeze
----------

The RTL is frozen at commit 835e2f8, the last change to ``rtl/``. The
netlists of the routed partition and of the routed top were synthesized
from it. From here on, every change to ``rtl/`` names in its commit message
the report, review finding or failing test that calls for it, and the
partition and top are taken through the flow and sign-off again.
