llanidloes-rld integration
==========================

``llanidloes_rld`` is delivered as a hard block of 439.344 x 220.320 um in
the ASAP7 kit. It holds its own logic, the 16 ``fakeram_256x128`` macros of
the accumulator banks and four copies of the channel partition
``rld_channel``, and runs on one supply (VDD, VSS) with M9 straps for its
bumps. This page gives what the chip needs to place, supply, clock, time and
test the block. The ports and their protocols are described in
``doc/interface.rst``, and the clocks and resets in the plan (section Clocks,
resets and modes).

Placement and pins
------------------

The block is a ``CLASS BLOCK`` macro. Its abstract blocks every layer up to
M9 over the whole outline, so no chip wire crosses it. Signals inside are
routed on M2 to M7, and M8 and M9 carry only the supply grid. Signal pins lie
on M5 on the north and south edges and on M4 on the east and west edges.

======== ===================================================== =====================================
edge     pins                                                  position
======== ===================================================== =====================================
north    ``core_clk``                                          middle of the edge (x = 219.9 um)
north    ``core_rst_n``, ``scan_clk``, ``scan_en``,            the middle 40 um
         ``scan_mode``
north    ``scan_in``, ``scan_out`` bits 4q to 4q + 3           over partition ``u_channel<q>``
north    ``scan_in``, ``scan_out`` bit 16 + k                  the k-th eighth of the edge
south    ``ev_clk<q>``, ``ev_rst_n<q>``, ``ev_data<q>``,       under partition ``u_channel<q>``,
         ``ev_valid<q>``, ``ev_credit<q>``                     quadrant 0 at the west
east     ``res_valid``, ``res_ready``, ``res_data``,           beside the partition row
         ``res_frame``, ``res_line``
west     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,          14 to 38 um above the south edge,
         ``ring_out_*``                                        level with partition 0's ring pins
======== ===================================================== =====================================

Inside, the four partitions stand abreast on the south edge over their event
pins, and the 16 macros stand in one band along the north edge. The exact
pin shapes are those of the LEF abstract.

Clocks
------

The functional clocks are asynchronous to each other. Every crossing between
them is made inside the block through synchronizers. ``scan_clk`` runs in the
shift mode alone and replaces every functional clock there.

============== ============== ========= =====================================================
clock          source         period    reaches
============== ============== ========= =====================================================
``core_clk``   north, middle  0.941 ns  the top and every partition, through
                                        ``u_core_clk_mux``, a trunk and 14 regional clock
                                        gates
``ev_clk<q>``  south          2.0 ns    the write side of quadrant q's ingest FIFO and its
                                        credits
``ring_clk``   west           10.0 ns   the register ring nodes, through ``u_ring_clk_mux``
``scan_clk``   north          10.0 ns   every scan flop in shift, through the top's root
                                        muxes and each partition's ``core_clk`` pin
============== ============== ========= =====================================================

Setup uncertainty is 3% of each period (28.23, 60 and 300 ps) and hold
uncertainty is 8 ps.

Latency of core_clk
~~~~~~~~~~~~~~~~~~~

A chip register that exchanges data with the result or scan ports needs
its clock at about the insertion of ``core_clk`` from the pin to the
block's registers. The figures below come from the clock report of the
release build (flow of commit 00292eb, runs/llanidloes_rld_release.rst),
which ``make handoff`` writes with ``scripts/clock_report.py`` on
``6_final`` and its SPEF (``build/handoff/llanidloes_rld/llanidloes_rld.clocks.txt``,
committed as runs/clock_report.rst).
The right-hand column holds the figures of the first routed top, before its
ECO stages (runs/llanidloes_rld_signoff.rst).

============================================= ====== ====== ====== ============================
figure (ps)                                   SS     TT     FF     first routed top, SS/TT/FF
============================================= ====== ====== ====== ============================
trunk spread at the 14 gate inputs            19.8   9.4    19.1   19.6 / 17.9 / 16.7
top registers and SRAM clock pins, earliest   308.6  229.1  180.6
top registers and SRAM clock pins, latest     350.1  281.6  245.0  530.0 / 411.7 / 343.5
partition flops, earliest                     357.7  269.2  219.5
partition flops, latest                       398.2  310.2  260.6  472.2 / 350.7 / 284.5
skew within the top                           41.5   52.5   64.4   92.2 / 85.7 / 89.6
skew between top and partition flops          89.6   81.1   80.0   39.9 / 28.0 / 21.8
============================================= ====== ====== ====== ============================

The partition adds 192, 140 and 110 ps at SS, TT and FF from its own
``core_clk`` pin to its registers (runs/rld_channel_signoff.rst). The plan
limits the insertion to 350 ps at top registers and 595 ps at partition
flops, at SS.

The clock report covers ``core_clk`` alone. The insertion of ``ev_clk<q>``
and ``ring_clk`` is carried in the arcs of the timing models but is not
reported on its own. The event ports need no such figure, because they are
budgeted against the ``ev_clk<q>`` pin.

Resets
------

Each reset is active low, asserted asynchronously and released through a
synchronizer in its own clock. The minimum assertion covers the
synchronizer's four stages, the distribution registers and, for an ev
reset, the clearing of the FIFO's read side in ``core_clk``. A core reset
must also cover the FIFO write side's synchronizer in each ``ev_clk<q>``.

================= ========================== ======================================= =====================
reset             clears                     leaves alone                            minimum assertion
================= ========================== ======================================= =====================
``core_rst_n``    every core_clk register,   ingest FIFO pointers, ev_clk credit     12 core_clk cycles,
                  combining entries, queues, state, ring nodes                       and at least 4 cycles
                  bank memories (cleared                                             of every ev_clk<q>
                  after release), solver
                  and result stream
``ev_rst_n<q>``   quadrant q's ingest FIFO   all other core_clk state                16 ev_clk<q> cycles
                  on both sides and its
                  credit state
``ring_rst_n``    every ring node's          the configuration registers             8 ring_clk cycles
                  ring_clk state             (core_clk)
================= ========================== ======================================= =====================

After a core reset each bank writes zero into both of its macros (256
cycles) before it returns its eviction credits, and a frame-end command
is refused until then. Event words sent in the first 6 ``ev_clk<q>`` cycles
after ``core_rst_n`` rises may be discarded, and their credits are returned.
In the shift mode every reset pin must be held at 1.

Port budgets
------------

Each budget is the delay that the chip may use outside the block, from the
reference clock edge to the pin for an input and from the pin to the
reference edge for an output. The minimum is 0 ps for every port, which
means that an input may change at the reference edge and an output changes
no earlier than it. Each input is timed as driven by a
``BUFx4_ASAP7_75t_R`` and each output as loaded with 5 fF.

=============================================== ===== ========== ======== ==================================
ports                                           mode  clock      max (ps) reference
=============================================== ===== ========== ======== ==================================
``ev_data<q>``, ``ev_valid<q>`` (in)            func  ev_clk<q>  900      the ``ev_clk<q>`` pin
``ev_credit<q>`` (out)                          func  ev_clk<q>  900      the ``ev_clk<q>`` pin
``res_valid``, ``res_data``, ``res_frame``,     func  core_clk   612      core_clk at the block's registers
``res_line`` (out)
``res_ready`` (in)                              func  core_clk   612      core_clk at the block's registers
``scan_in`` (in), ``scan_out`` (out)            func  core_clk   188.2    core_clk at the block's registers
``ring_in_valid``, ``ring_in_data`` (in)        func  ring_clk   4,000    ring_clk at the block's registers
``ring_out_valid``, ``ring_out_data`` (out)     func  ring_clk   4,500    ring_clk at the block's registers
``scan_in``, ``ev_data<q>``, ``ev_valid<q>``,   shift scan_clk   2,000    scan_clk at the block's registers
``res_ready``, ``ring_in_*`` (in)
every output                                    shift scan_clk   2,000    scan_clk at the block's registers
=============================================== ===== ========== ======== ==================================

The event ports are source-synchronous, so their budget counts from the
clock pin. The other references are the clock edge at the register whose
insertion lies nearest the mean of that clock's registers in the block
(``at_mean_arrival``), so the budgets of the result stream and the ring
leave out the block's clock insertion.

That mean is taken over the top level's own registers, which leaves out
the partitions' registers and the SRAMs' clock pins, because sign-off
reads the partitions and SRAMs as block masters. A chip that times the
block flat must take the same reference. Counted over the partitions'
registers as well, the reference moved by 24 ps (``core_clk``) and 176 ps
(``ring_clk``) at SS on the release build, and the ``ring_out`` ports
read -15.4 ps of hold flat where sign-off passed them with +46.4 ps.

The raw resets have no budget of their own. Each is bounded by one period
of the fastest clock it meets inside (941 ps for ``core_rst_n`` and
``ev_rst_n<q>``, 10 ns for ``ring_rst_n``) and has no hold check.

Supply
------

The block has one supply, VDD and VSS, at 0.70 V typical. Its grid runs
from the M1 and M2 rails to M9, and it is fed by bumps on its M9 straps.
Each partition has a grid to M6, which the top joins from M7.

========= ========== ========== ============================ =============================
net       layer      width (um) strap centres, x (um)        bump centres on a strap, y (um)
========= ========== ========== ============================ =============================
VDD       M9         3.2        39.66 + 50 k, k = 0 to 7     14.651 + 50 j, j = 0 to 4
VSS       M9         3.2        14.66 + 50 k, k = 0 to 8     39.651 + 50 j, j = 0 to 3
========= ========== ========== ============================ =============================

Coordinates are from the lower-left corner of the outline, and every strap
runs from y = 2.151 to 218.169 um. A bump is a 16 um pad centred on its
strap, and the bumps of VSS stand 25 um from those of VDD in both
directions. The pads of
the top VDD row reach past the end of their straps. ``pdn.tcl`` writes every
site, as five points along its pad, to ``reports/3_pdn_sources.toml`` of the
top's build, and the same list stands under ``[power]`` in
``signoff/llanidloes_rld.toml``.

Static drop
~~~~~~~~~~~

The chip delivers the supply at the bumps. Below them the block may lose
3% of the supply, split between the levels as follows.

============================== ================= ========================= ===============================
level                          budget            measured                  record
============================== ================= ========================= ===============================
top, bumps to the cells and    2.5% (17.5 mV)    1.27% at 109.5 mW         runs/llanidloes_rld_release.rst
partition supply pins
partition, its pins to its     0.5% (3.5 mV)     0.16% at 3.00 mW          runs/rld_channel_signoff.rst
cells
============================== ================= ========================= ===============================

Power
~~~~~

============================== ============= ===============================================
level                          power         record
============================== ============= ===============================================
``llanidloes_rld``, whole      109.5 mW      runs/llanidloes_rld_release.rst, release
                                             build, sign-off's power check
``rld_channel``, each copy     3.00 mW       runs/rld_channel_signoff.rst, at the workload
============================== ============= ===============================================

Sign-off counts each SRAM macro at its budget of 1.4 mW.

Scan
----

The block has two modes. The functional mode holds ``scan_mode``,
``scan_en`` and ``scan_clk`` at 0. The shift mode holds ``scan_mode`` and
``scan_en`` at 1, the functional clock pins and the event inputs at 0 and
every reset pin at 1. In shift every regional clock gate is open through its
test enable, and ``scan_clk`` reaches the top's flops through
``u_core_clk_mux`` and ``u_ring_clk_mux`` and each partition's flops through
its ``core_clk`` pin.

==================== ======== ====================================== =======================
chains               count    pins                                   flops per chain, plan
==================== ======== ====================================== =======================
``u_channel<q>``     4 each   ``scan_in``, ``scan_out`` bits         about 1,130
                              4q + 3 to 4q
top                  8        ``scan_in``, ``scan_out`` bits 23      about 1,680
                              to 16
==================== ======== ====================================== =======================

No chain may hold more than 1,750 flops. Every flop but the asynchronous
stages of the reset synchronizers is on a chain. Each chain starts and ends
on ``core_clk`` flops, and where it changes clock it passes a lockup latch
(``DLLx1``, named ``scan_lockup*``), which holds the data for half a cycle.
The scan flop (``SDFHx``) has only an inverted output, so a chain inverts its
data once per flop. ``reports/scan_chains.txt`` of each level's build gives
each chain's order, its lockup latches and its count of inversions.

Views
-----

``make handoff`` writes the views of both levels into
``build/handoff/<level>/``. The partition's views serve flat or hierarchical
analysis of the top, whose own views stand for the whole block.

=============================== ================================================================
file                            content
=============================== ================================================================
``<level>.gds``                 layout, the top's with the partitions' layout merged
``<level>.lef``                 abstract with outline, pins, supply pins and every used layer
                                blocked
``<level>_slow.lib``,           timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
``_typical.lib``, ``_fast.lib`` FF (0.77 V, 0 C), functional mode
``<level>.v``                   netlist without fill, decap and tap cells
``<level>.physical.v``          netlist with them
``<level>.spef``                parasitics of the final layout
``<level>.func.sdc``,           constraints of each mode
``<level>.shift.sdc``
``<level>.views.sdc``           the constraints from which the models were written
``llanidloes_rld.clocks.txt``   ``core_clk`` by region at SS, TT and FF
=============================== ================================================================

The cells of ``fakeram_256x128`` are empty in the top's GDS, because the kit
gives that macro a LEF and no layout. The chip must put the memory's own
layout in their place.

The kit's extraction rules (``rcx_patterns.rules``) hold one model, and
OpenRCX asked for three corners defines only the one process corner
(``MinMax0``). Each level therefore has one SPEF, which is read at every
corner, as the flow does. The SRAM has a typical Liberty view only, which
serves every corner with twice the cells' derate.

The models are written one corner a session from the functional SDC
without the ports' driving cell, with ``scan_en`` free so that the scan
ports keep their arcs, and with ``scan_mode`` (and at the top ``scan_clk``)
at 0. They do not time the shift mode, which is analysed on the netlists,
the SPEF and the shift SDC.
The top's models read the partition's model of the same corner.

The partition's models give each input's setup and hold against its clock
pin as one number: OpenSTA's ``write_timing_model`` writes scalar
constraints, computed with the edge that the partition's SDC puts on its
clock pins. A slower edge delays the partition's own clock tree, which the
model cannot show once written. The SDC from which the partition's views
are written therefore gives its clock pins the slew that the top delivers
there (``constraints/rld_channel.clock_pins.sdc``), from the fastest edge at
FF (``-min``) to the slowest at SS (``-max``). The release top delivered
11 to 21 ps at the ``core_clk`` pins behind their taps, 8 to 17 ps at the
``ev_clk`` pins and 11 to 68 ps at the ``ring_clk`` pins, and the SDC
bounds them by 10 to 25 ps, 7 to 20 ps and 10 to 70 ps. With the ideal
edge used before, the model's hold constraint of ``ring_in_valid`` at FF was
14.9 ps where flat timing of the same paths gave 28.9 ps, and the ring
master's ``out_valid`` into partition 0 read +5.0 ps of hold with the model
and -7.5 ps flat (top of e36cbfd, runs/llanidloes_rld_clock_third.rst). A
chip that drives the block's clock pins with slower edges than these must
time the block flat.

In shift, the scan clock reaches each partition's ``core_clk`` pin through
the top's port path, root mux and trunk. A buffer passes a fall more slowly
than a rise, so the falling edge arrives late against half a period after
the rising one, and only the half-cycle paths through the partition's
lockup latches see it. On the port path (the port buffer and the wire
buffers between the ``scan_clk`` port and the root muxes) that lag grew with
the corner: 11.3 ps at SS and 3.2 ps at FF of a lag of 28.9 and 18.4 ps at
the pin on the fourth attempt's working build, so that no one latency in
the partition's SDC came within 5 ps of flat timing at both corners. The
top's tree step therefore turns the port path's buffers into inverters in
pairs, each pair passing an edge once as a rise and once as a fall, and
the lag left at the pin, from the mux and the trunk, is about 14 ps at both
corners (the routed working build timed with its two wire buffers swapped
for inverters). The partition's shift SDC gives the falling edge a late
source latency of 21 ps for it. On the build of 89883e3 from a clean
clone, flat timing reads those paths 1.4 ps worse than the partition
alone at SS and 2.8 ps better at FF (runs/llanidloes_rld_scan_clock.rst).
The inverters' arrivals spread wider between early and late than the
buffers' did, which the scan ports' hold in shift pays for: 0.4 ps at FF
on that build in sign-off's reference, against 6.0 ps before.

Both SDC files of each level source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``. A chip flow that reads them must provide that file, or
replace the reference with the insertion given above.

Rebuilding
~~~~~~~~~~

``make handoff`` reads the final databases that ``make signoff`` (or
``eco-channel`` and ``final-top``) leaves and does not run the flow. A
stamp of each level's inputs decides what is written again, and the target
fails when any view is missing, empty or not of its level.
``make handoff-views`` copies both LEF files and the six models into ``views/``,
which is committed, and sign-off's ``rebuilt`` check compares those copies
with the ones just built.

========================== ========================== ========================================
variable                   default                    sets
========================== ========================== ========================================
``HANDOFF_DIR``            ``build/handoff``          where the views are written
``HANDOFF_CHANNEL_BUILD``  ``build/rld_channel``      the partition's final database
``HANDOFF_TOP_BUILD``      ``build/llanidloes_rld``   the top's final database
``HANDOFF_CONSTRAINTS``    ``constraints``            the folder of both levels' SDC files
``HANDOFF_VIEWS``          ``views``                  where ``handoff-views`` copies
``THREADS``                4                          threads of each OpenROAD session
========================== ========================== ========================================

Open items
----------

What is not met stands in ``signoff/pending``, one row a key, with its
figure and cause. The keys at the time of writing are the following.

==================================================== ==========================================================
key                                                  open item
==================================================== ==========================================================
``flat_timing``                                      shift setup inside the partitions 18.6 ps worse flat than
                                                     alone at SS, from the top trunk's rise and fall difference
==================================================== ==========================================================
