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
regional gate is open through its test enable, and every reset is held
inactive at its synchronizer. At the top, ``scan_clk`` replaces ``core_clk``
and ``ring_clk`` in the root muxes ``u_core_clk_mux`` and ``u_ring_clk_mux``.

A partition has no ``scan_clk`` pin and takes the scan clock through its
``core_clk`` pin alone. In shift its muxes ``u_ev_clk_mux`` and
``u_ring_clk_mux`` feed its ``ev_clk`` and ``ring_clk`` trees from that pin,
and its shift SDC defines ``scan_clk`` on ``core_clk`` only. The skew between
its ev, ring and core trees in shift therefore lies inside the partition's
own timing, and flat and hierarchical timing of the shift mode must agree.

Every clock mux (``rld_clock_mux``) is built of two named kit cells, an
``INVx2`` on the select and one ``AO22x2`` on the clock path (``u_mux``), so
that the functional SDC can disable the scan arc of ``u_mux`` by name. This
is needed in the partition, where the scan input hangs on the ``core_clk``
pin. OpenSTA's clock network otherwise passes ``core_clk`` through both muxes
to 541 ev and ring register pins as a second clock, although ``scan_mode``
holds the select at 0 (the partition's floorplan ``check_setup`` report).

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
core     every core_clk register, every   ingest FIFO pointers, ev_clk credit state,  12 core_clk cycles, and at
         combining entry, queue, bank     ring nodes                                  least 4 cycles of every
         memory (cleared after release),                                              ev_clk<q>
         solver and result stream
ev<q>    quadrant q's ingest FIFO on both all core_clk state but the FIFO read side   16 ev_clk cycles
         sides and its credit state
ring     every ring node's ring_clk state configuration registers (core_clk)          8 ring_clk cycles
======== ================================ =========================================== ===========================

The minimum lengths cover the synchronizer (four stages), the distribution
registers, the regional gate's enable register and latch, and for an ev reset
the path of the synchronized reset into core_clk and the wake of the
partition's gate, so that the read side is cleared before the write side
leaves reset. The FIFO's write side sees a core reset only through its
synchronizer in ev_clk<q>, and a core reset shorter than 4 ev_clk<q> cycles
can let a word sent during it into a combining record instead of discarding
it. The 12 core_clk cycles cover this while ev_clk<q> is 2.8 ns or faster.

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
regional gates: one inside each partition under its ``core_clk`` pin, one
per bank, one for the sequencer and the ring master's core side in the
central column, and one for the solver and result stream in the south-east
corner. Each gate is an ``rld_clock_gate``, an ``ICGx2_ASAP7_75t_R`` with its
enable register beside it on a short ungated branch. Below each gate the flow
builds a local tree. Ungated core_clk flops are limited to the enable
registers, the synchronizers, the reset distribution and the gate control.

Budget
~~~~~~

The insertion limit of the top sets the trunk. The trunk may take at most
190 ps to every gate input, and 10 ps are kept as margin, which leaves 150 ps
for a top gate and the tree below it, 350 ps in all. A partition's gate stands
under its ``core_clk`` pin, so the trunk is balanced to the partition pins as
to the top's gates, and the hardened partition adds its own 192 ps after the
pin. Its flops are then reached at about 382 ps, against the limit of 595 ps.

Between top and partition flops the two tree depths differ by about 40 ps
(about 190 ps in a partition against about 150 ps in the top), which leaves
some 60 ps of the 100 ps limit for the trunk spread and the spread inside
each region. Top trees are therefore not cut below 150 ps, since trees of
130 ps would raise that skew to about 90 ps (design review, C5).

================================================ ============ ==============================
figure                                           limit        plan
================================================ ============ ==============================
trunk arrival at the 14 gate inputs              within 20 ps balanced by hand to the top's
                                                              gates and the partition pins
trunk, root to every gate input                  .            190 ps or less
insertion at top flops and macro clock pins      350 ps       190 ps trunk, 150 ps gate and
                                                              region tree, 10 ps margin
insertion at partition flops                     595 ps       190 ps trunk, 192 ps in the
                                                              partition
skew within the top                              80 ps        regions of similar depth, no
                                                              remote branches
skew between top and partition flops             100 ps       about 40 ps between the tree
                                                              depths, the rest for spreads
core_clk flops behind a regional gate            95% or more  ungated flops as listed above
================================================ ============ ==============================

The routed partition measures 192 ps of insertion from its ``core_clk`` pin
at SS, its registers between 184 and 217 ps (runs/rld_channel_route.rst).
The project's clock report (``scripts/clock_report.py``) gives, per region
and at every corner, the trunk arrival at the gate, the insertion and the
skew, and ``make signoff`` judges them against this table.

First routed top
~~~~~~~~~~~~~~~~

The first routed top missed the budget. Its trunk reached the gates at 269
to 288 ps at SS, and the region trees took about 180 ps more. The trunk's
wires had been estimated on M5 and left to the router, its clock cells were
LVT and RVT only, and the regions were padded to the slowest one. The ring
master's 31 core-side registers stood in the south-west corner on a remote
branch of the sequencer's gate, which set the top's skew. The figures are
those of the clock report with the routed SPEF
(runs/llanidloes_rld_signoff.rst).

====================================== ============ ==================
figure at SS                           limit        first routed top
====================================== ============ ==================
trunk arrival at the gates             190 ps       268.8 to 288.3 ps
trunk spread at the 14 gates           20 ps        19.6 ps
insertion at the latest top flop       350 ps       530.0 ps
skew within the top                    80 ps        92.2 ps
insertion at the latest partition flop 595 ps       472.2 ps
skew between top and partition flops   100 ps       39.9 ps
====================================== ============ ==================

The budget stands. The tree is built to it as follows:

* The trunk is routed as planned wires on M6 and M7 under a non-default
  rule of wider, spaced wires.
* The trunk repeaters are sized and spaced to the distances they drive.
* Clock cells may be SLVT, within the level's 25% share of SLVT cells.
* Each region is placed compactly around its gate, so that its tree stays
  shallow.
* No register stands on a remote branch of another region's gate. The ring
  master's core side therefore sits in the central column beside the
  sequencer and gate control, since its register bus reaches every unit,
  while its ``ring_clk`` side stays at the west pins.

Routed top with its ECO stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third clock attempt (runs/llanidloes_rld_clock_third.rst, flow of
commit e36cbfd) met every limit of the table above at SS, TT and FF on its
final top, with the trunk balanced and trimmed on the extracted top by
threshold-voltage steps, and 0.5 ps to spare on the insertion. The release
build (flow of 00292eb, runs/llanidloes_rld_release.rst), whose tree ran
at 4 threads and whose SRAM clock pins sit behind buffers of their own,
misses the insertion by 0.1 ps at the solver's latest register. Neither
keeps to the trunk budget: the trunk reaches the gates at 181 to 201 ps at
SS, and the trees below them are shorter than the 150 ps allowed.

====================================== ============ ================== ==================
figure at SS                           limit        top of e36cbfd     release build
====================================== ============ ================== ==================
trunk arrival at the gates             190 ps       182.6 to 200.9 ps  181.0 to 200.8 ps
trunk spread at the 14 gates           20 ps        18.3 ps            19.8 ps
insertion at the latest top flop       350 ps       349.5 ps           350.1 ps
skew within the top                    80 ps        46.6 ps            41.5 ps
insertion at the latest partition flop 595 ps       398.0 ps           398.2 ps
skew between top and partition flops   100 ps       95.2 ps            89.6 ps
====================================== ============ ================== ==================

Fourth attempt
~~~~~~~~~~~~~~

The release build's clock report, read stage by stage at SS, gave the
causes of its 350.1 ps. The trunk's common part took 98 ps to the branch
buffers, 32 ps of it in the centre buffer driving the inputs of all fifteen
branch buffers. The far branches (the solver's 227 um, the outer banks' and
partitions' 190 um) spent 37 to 52 ps in their wire alone. The solver's
region, spread over the whole south-east corner at 38% density, needed a
tree one level deeper than a bank's, and its trunk was the latest. The
outer banks' regions also took the zones beside the band, and their trees
came out some 15 ps longer than the other banks'. The ungated branch's
latest register was the reset distribution's ``gate_rst_n``, 80 um east of
the gate control. The sequencer's gate, beside the trunk's centre, was
padded to the latest arrival with RVT delay cells, whose delay scales
more from FF to SS than the far branches' wire does, which is what held
the spread at FF. The skew between top and partition flops, 89.6 ps at SS
against 100, rests on the top's earliest register and the partitions'
latest flop, and the partitions' flops come some 8 ps later once their
clock pins take the edge that the top delivers instead of an ideal one.

The tree is now built as follows:

* The centre is two drivers, one for each side's branches.
* A branch of more than 150 um takes a repeater halfway.
* A partition pin keeps its tap as its last driver; delay cells go ahead of
  the tap, so that the partition's models see the tap's slew.
* The solver and result stream are held to the corner's north part at 55%
  density, the outer banks to their own columns, and the core reset
  synchronizer and reset distribution registers to the central column.
* The functional ECO moves any register that the tree builder hung beside
  an inner buffer of a region's tree to the nearest leaf below it.
* The clock trim of the electrical ECO aims at 340 ps, the plan's margin,
  and also holds the skew between top and partition flops to 95 ps.

Each idea was judged on the placed top after the tree with the clock report
(``--stages``, placement estimates at SS, which read some 20 to 45 ps above
the routed figures). Splitting the solver's region between two gates on the
same enable was tried along both axes and left out: the far half's trunk
grew by as much as its tree shrank. A second ungated tap for the reset
registers put them later still. Near branches made as long in wire as the
farthest one, with a repeater at their far end, evened the corners (trunk
spread 10.5 and 16.2 ps at SS and FF after the tree, against 26.0 and
32.7 ps) but made every endpoint some 35 ps later, so they were left out
too.

====================================== =============== ==============
figure at SS, tree stage               release build   fourth attempt
====================================== =============== ==============
latest top register (solver)           394.6 ps        371.6 ps
latest bank register                   361.4 ps        348.7 ps
latest ungated register                378.0 ps        361.9 ps
latest partition flop                  401.9 ps        396.1 ps
skew between top and partition flops   88.0 ps         96.3 ps
====================================== =============== ==============

Floorplan and sizes
-------------------

Sizes
~~~~~

============================ ============= ============ ============ ===============
level                        planned cells synthesized  at sign-off  planned use
============================ ============= ============ ============ ===============
``rld_channel`` (4 copies)   23,000        26,471       23,406       58%
``llanidloes_rld``           90,000        89,451       83,931       52%
============================ ============= ============ ============ ===============

The partition's counts come from its first synthesis at
``COMBINE_ENTRIES`` = 16 (runs/synth_entries.rst) and its sign-off
(runs/rld_channel_signoff.rst). The top's come from the synthesis report of
the netlist that was signed off (``reports/1_synth_units.txt``, without the
16 macros) and from sign-off's size check on it, which counts logic cells
(runs/llanidloes_rld_signoff.rst). The top's counts leave out the
partitions.

The top is planned at 90,000 cells of its own besides the 16 macros. The
requirements estimated 18,000, and the first limits file held 36,000. The
top's own syntheses gave about 89,000, and the top has no sizing parameter,
since ``COMBINE_ENTRIES`` sizes the partition alone. The eight banks take
about 7,000 cells each, for an eight-record input buffer and a
read-modify-write pipeline per macro with forwarding. The solver takes about
28,000 for its four shared multipliers, the reciprocal, log2 and exponential
units and its result queue. Two attempts to cut them without cutting
function missed, so the plan follows the netlist.

==================================== ========= ======== ======= ==========
unit                                 instances cells    flops   area (um2)
==================================== ========= ======== ======= ==========
``u_bank0`` to ``u_bank7``, each     8         7,006    1,107   3,625.1
``u_solver``                         1         27,929   3,621   3,439.2
``u_sequencer``                      1         4,485    801     544.3
``u_ring``                           1         547      102     69.3
``u_result``                         1         271      51      36.4
``u_gate_ctrl``                      1         56       14      8.6
gates, muxes, reset synchronizer     13        68       14      10.6
top-level cells                      .         63       2       5.8
total                                .         89,467   13,461  33,114.4
==================================== ========= ======== ======= ==========

A bank's cells and area include its two macros (2 x 1,404.5 um2), so the
total holds 89,451 cells and the 16 macros.

Outlines
~~~~~~~~

Each outline was derived once, and from the RTL freeze on it is a fixed
number in the level's floorplan script, which a new synthesis no longer
moves. A goal on ``die_area_um2`` in each level's limits holds the level to
it.

=========== ================== ================== ============= ================
level       core (um)          die (um)           die (um2)     die-area goal
=========== ================== ================== ============= ================
partition   56.268 x 112.860   58.428 x 115.020   6,720.4       6,790 or less
top         435.024 x 216.000  439.344 x 220.320  96,796.3      98,000 or less
=========== ================== ================== ============= ================

The partition's outline was derived from its first synthesis (3,302.6 um2 of
cells at ``COMBINE_ENTRIES`` = 16), with the scan swap and taps, at 58% and
1:2 (the flow document, section Partition outline). The signed-off partition
fills 57.7% of its core (runs/rld_channel_signoff.rst). Its goal lies about
1% above its die.

The top's outline was derived from the first full pass, whose floorplan
counted 48,828 um2 of used area: 12,080.3 um2 of top cells with the scan
swap, 22,471.7 um2 of macros and 4 x 3,569.0 um2 of partition cells. At 52%
and a 2:1 die with margins of 2.16 um this gives the core above (the
floorplan document, section Core and die). The placed top filled 52.7% of it
(runs/llanidloes_rld_regions.rst), and its goal is the die that holds that
placed area at 52%, some 1.2% above the fixed die. A netlist whose outline
was derived again from its own synthesis came to 441.9 x 222.5 um
(98,322 um2) and would have missed it (design review, C4).

Top floorplan
~~~~~~~~~~~~~

The top keeps the die of the first full pass (see Outlines). The four
partitions stand abreast on the south edge, each over its event pins,
with plain channels of 10 to 12 um between them that carry only the ring and
scan wires. The 16 macros stand upright in one band along the north edge, in
pairs at MY and R0 whose pin edges face a bank channel of 11.9 um. Each bank's
pipeline sits in its channel and spills into the strip below its pair. With
the planned 8 um channel, legalization failed on 334 cells of the inner banks
(DPL-0036, runs/llanidloes_rld_regions.rst).

The sequencer, the gate control and the ring master's core side sit in the
central column, which is the trunk gap between banks 3 and 4 and the strip
below it, under the ``core_clk`` pin. The solver and result stream take the
south-east corner beside the result pins. The area west of the partition row
holds the ring master's ``ring_clk`` side beside the ring pins and leaves room
for repair and hold buffers, so the channels between partitions need not grow.
The floorplan document gives the derivation.

The grid runs to M6 in the partition, whose M6 straps are its supply pins,
and to M9 in the top, which joins the partitions from M7. Static drop is
budgeted at 0.5% in the partition and 2.5% in the top, with 1.4 mW per SRAM
macro.

Scan
----

Every flop but the asynchronous stages of the reset synchronizers is swapped
to its ``SDFHx`` twin after the floorplan and stitched by location after
global placement. A chain keeps to one clock domain or passes through a
lockup latch where it changes domain, and it never ends on a synchronizer's
first stage.

================== ======== ================ ==========================================
level              chains   flops per chain  pins
================== ======== ================ ==========================================
``rld_channel``    4        about 1,130      ``scan_in[3:0]``, ``scan_out[3:0]``
``llanidloes_rld`` 8        about 1,680      ``scan_in[23:16]``, ``scan_out[23:16]``
================== ======== ================ ==========================================

The top holds 13,461 flops of its own, so it takes eight chains. At the block
pins there are 24 chains, with bits 4q + 3 to 4q on partition ``u_channel<q>``
and bits 23 to 16 on the top's own chains. No chain may be longer than 1,750
flops. In shift, ``scan_clk`` reaches the top's flops through the root muxes
and a partition's flops through its ``core_clk`` pin, as given in section
Clocks, resets and modes.

A buffer passes a fall more slowly than a rise, and the partitions' lockup
latches open on the scan clock's falling edge. The buffers that repair puts
on the long net from the ``scan_clk`` port to the root muxes made that lag
differ between SS and FF by more than the partition's shift SDC could bound
with one figure, so the tree step turns them into inverters in pairs
(integration document, section Views).

RTL freeze
----------

The RTL was frozen at commit 835e2f8. The netlists of the routed partition and of the routed top
were synthesized from it. From then on, every change to ``rtl/`` names in its
commit message the report, review finding or failing test that calls for it,
and the partition and top are taken through the flow and sign-off again.

The first full pass called for three changes, and three more came at
b411c41. The freeze otherwise stands.

#. The partition takes the scan clock through its ``core_clk`` pin. Its
   ``scan_clk`` pin is removed, and ``u_ev_clk_mux`` and a new
   ``u_ring_clk_mux`` take their scan input from the ``core_clk`` pin.
   Flat timing of the routed top in shift had missed hold by 190.3 ps at SS
   and 125.3 ps at FF inside the partitions, because the ``scan_clk`` pin,
   fed from the port, led the ``core_clk`` pin by some 300 ps
   (runs/llanidloes_rld_signoff.rst, design review, C1).
#. The clock mux is built of named kit cells, an ``INVx2`` and the
   ``AO22x2`` ``u_mux``. Once the muxes' scan inputs hung on ``core_clk``,
   the partition's floorplan ``check_setup`` warned of a second clock on 541
   register pins, and the functional SDC needs the cell's name to disable
   that arc.
#. The top has 24 scan ports (``scan_in[23:0]``, ``scan_out[23:0]``). With
   four of the 20 ports, the top's chains held up to 3,365 flops against
   1,750 (runs/llanidloes_rld_signoff.rst).
#. The ring node's core side keeps a raised acknowledge, and the response
   in ``reg_wdata``, through a core reset until the request falls, and
   starts no access while it is high (Register ring, Resets). A 12-cycle
   core reset placed in the acknowledge's synchronization answered a write
   of 0x195 with data 0, and a read with its own data field (``reset_core``
   in the testbench).
#. The solver gives ``computing``, and the sequencer's finish state waits
   for it, so a read-out lasts until the solver holds no pixel of the
   frame. A write of WINDOW just after the last hand-off, which the
   documents allowed, changed the frame's last 15 CoM lifetimes
   (``stalls``).
#. The bank's and sequencer's protocol assertions are back, armed by a
   flag that the unit's own reset sets, so that they stay quiet before the
   first reset in runs from a random state.
