Top-level floorplan and power grid
==================================

The top level ``llanidloes_rld`` holds its own cells, the 16 SRAM macros of
the eight accumulator banks and the four channel partitions, which are
placed as hard blocks. The partitions stand abreast on the south edge, each
over its event pins. The macros stand upright in one band along the north
edge, two to a bank, so that each quadrant's banks stand above its partition
and the eviction wires run north. The strip between the partition row and
the macro band holds, below each pair, the bank logic that does not fit into
the bank channel. The sequencer, the gate control and the ring master's core
side stand in the central column, the trunk gap between the middle pairs and
the strip below it. The solver and the result stream sit in the south-east
corner beside the result pins, and the ring master's ``ring_clk`` side west
of the partitions beside the ring pins.

The outline has been fixed in ``flow/llanidloes_rld/floorplan.tcl`` since
the RTL freeze. Every other size below is computed by that script from the
synthesized netlist, the partition's placed database and the settings in
``flow/llanidloes_rld/settings.tcl``, and written with the planned
utilization to ``reports/2_floorplan_outline.txt``. The figures quoted are
those of the first full pass (runs/llanidloes_rld_signoff.rst).

Blocks
------

============================ ================= ===========================================
block                        outline (um)      placement
============================ ================= ===========================================
``fakeram_256x128``          16.720 x 84.000   upright, flush with the core's north edge
``rld_channel``              58.428 x 115.020  R0, flush with the core's south edge
============================ ================= ===========================================

Blocks are found by query. A partition is a block instance named
``u_channel<q>``, and a bank macro one named
``u_bank<b>/u_sram<h>/u_macro``. Any other block instance stops the floorplan.
Every block position is kept on the 0.048 um track grid of M4 and M5, which
puts the SRAM pins and the partition pins on routing tracks.

Macro band
~~~~~~~~~~

The fakeram pins are all on the west edge of the macro at R0, on M4. Each
bank is a pair: ``u_sram0`` at MY on the west and ``u_sram1`` at R0 on the
east, so that both pin edges face the bank channel between them. The bank's
pipeline sits in that channel.

====================== ========== ==============================================
item                   size (um)  derivation
====================== ========== ==============================================
bank channel           11.90      rows of 9.90 um after a 1.00 um halo on each
                                  side, 832 um2 of rows beside 84 um of pins
pair                   45.34      2 x 16.72 + 11.90
pair gap               1.08       backs of neighbouring pairs, below two halos,
                                  so no row remains there
trunk gap              13.00      between banks 3 and 4, the column of the
                                  ``core_clk`` trunk and of the sequencer
band                   382.20     8 x 45.34 + 6 x 1.08 + 13.00
====================== ========== ==============================================

A bank's logic (954 um2 placed, about 1,050 um2 after repair and the clock
tree) takes its channel and the strip below its pair, 832 + 46.4 x 15.1 =
1,533 um2 of rows, at about 0.69. With the planned channel of 8 um those
rows were 1,141 um2, and legalization failed on 334 cells of the inner
banks (runs/llanidloes_rld_regions.rst). The wider channel stays within the
12 um of a plain channel. The trunk gap holds the sequencer and gate control
(612 um2) in 11 x 84 um of rows and the centre of the strip below it, at
about 0.55. The ring master's core side joins them there, and the whole ring
master is only 77 um2.

The band is centred on the core, so that the trunk gap lies under the
``core_clk`` pin.

Partition row
~~~~~~~~~~~~~

The four partitions stand in quadrant order from west to east with plain
channels between them, which carry only the ring and scan wires. The plan
allows 10 to 12 um, and the settings use 10.00 um. The row is
4 x 58.428 + 3 x 10.00 = 263.712 um and is centred under the band. The band
is wider than the row, so the outer pairs reach past the row's ends, and
each pair stands within one partition width of its own partition. A soft
placement blockage covers each channel between partitions. It keeps the
placer out and still lets legalization put a repair buffer there.

The row leaves 171.3 um of the core's width free, 85.7 um on each side. The
channels do not take a share of it, because three channels could grow by
only 6 um in all before they pass 12 um, and moving the row west would take
partition 3 away from banks 6 and 7. The east side holds the solver and
result stream. The west side holds the ring master's ``ring_clk`` side, a
compact group of some 360 small cells (51 um2) at the ring pins, which stand
12 to 36 um above the core's foot, level with partition 0's own ring pins.
The rest of the west side holds no logic of its own. It is left to the
port buffers of the ring pins, the ``ring_clk`` tree's root and the repair
and hold buffers of the paths from the ring master into partition 0, and it
cannot be given back, because the die's width is set by the macro band.

Core and die
~~~~~~~~~~~~

The core was sized once, from the first full pass, and has been fixed in
``floorplan.tcl`` since the RTL freeze, so that a new synthesis no longer
moves it. It was sized for 52% utilization, counted as the cell area of the
top (with the scan swap), the macros and the cells inside the four
partitions, over the core area. The die keeps the plan's 2:1 outline with a
margin of 2.16 um between die and core on every side.

==================== ============ =================================================
item                 area (um2)   source
==================== ============ =================================================
top cells            12,080.3     netlist, with 981.0 for the scan swap
macros               22,471.7     16 x 16.72 x 84.00
partition cells      14,276.0     4 x 3,569.0 from the partition's database
used area            48,828.0
core area            93,900       used area / 0.52
==================== ============ =================================================

With a die of twice the height in width, the core height h solves
2 h^2 + 4.32 h = 93,900, which gives h = 215.6 um. The height is rounded to a
multiple of 2.16 um, the common multiple of the row height (0.27 um) and the
M4 track pitch (0.048 um), so rows fill the core and the macros flush with
its top stay on their tracks. The width is rounded up to 0.432 um. That gives
a core of 435.024 x 216.000 um and a die of 439.344 x 220.320 um (1.99:1), at
52.0%. The script now reports the used area of each netlist against this
core, and it stops if the macro band is wider than the core.

The top's die-area goal at sign-off is 98,000 um2, about 1.2% above this
die. A trial netlist whose outline was derived again from its own synthesis
came to 441.936 x 222.480 um (98,322 um2), which would have missed it.

The strip between partition row and macro band is what the height leaves:
216.000 - 115.020 - 84.000 = 16.98 um. Its own logic (sequencer, gate
control, reset and clock root cells) is 629 um2. The banks' logic is
7,631 um2, of which the channels hold 8 x 832 x 0.62 = 4,127 um2 at the
placement density. The rest spills into the strip below each pair and into
the rows beside the band, so the floorplan checks the whole north zone. Its
17,439 um2 of rows hold 8,260 um2 of logic at a density of 0.47, below the
placement density of 0.62. The south-east corner beside the partition row is
85.7 um wide and holds the solver and result stream (3,743 um2) at about
0.38.

The strip and the corners are this large because the top holds about
89,000 cells of its own (the solver 27,929 and each bank 7,006), as given in
the plan, section Floorplan and sizes.

Pins
----

Pins lie on M5 on the north and south edges and on M4 on the east and west
edges. ``place_pins`` places them within the ranges below and orders them
against their loads, which lines the event pins up under the partitions'
own pins.

======== ================================================= ====================================
edge     pins                                              range
======== ================================================= ====================================
south    ``ev_clk<q>``, ``ev_rst_n<q>``, ``ev_data<q>``,   under partition ``u_channel<q>``
         ``ev_valid<q>``, ``ev_credit<q>``
north    ``core_clk``                                      the middle of the edge, within 0.5 um
north    ``core_rst_n``, ``scan_clk``, ``scan_en``,        the middle 40 um
         ``scan_mode``
north    ``scan_in`` and ``scan_out`` bits 4q to 4q + 3    over partition ``u_channel<q>``
north    ``scan_in`` and ``scan_out`` bit 16 + k           the k-th eighth of the edge, over
                                                           the top's k-th chain (k = 0 to 7)
east     ``res_valid``, ``res_ready``, ``res_data``,       beside the partition row
         ``res_frame``, ``res_line``
west     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,      12 to 36 um above the core's foot,
         ``ring_out_*``                                    level with partition 0's ring pins
======== ================================================= ====================================

Rows, halos and taps
--------------------

Rows fill the core and are cut 1.00 um away from every block. The halo
leaves room for M4 access to the SRAM pins and to the partitions' side
pins. ``tapcell`` puts ``TAPCELL_ASAP7_75t_L`` at both ends of every row
segment and every 25 um along it. Rows in the bank channels (9.90 um) and
in the trunk gap (11.00 um) are shorter than a tap distance, so their end
caps, which are well taps, serve every cell in them. No row remains in the
pair gaps.

Power grid
----------

The grid runs from the M1 and M2 rails to M9. M8 and M9 carry only power.
Every strap is a VDD and VSS pair.

========== ========== ========== ========== ==========================================
layer      direction  width (um) pitch (um) role
========== ========== ========== ========== ==========================================
M1, M2     rails      0.018      0.54       follow the rows
M5         vertical   0.120      5.40       from the rails up, 2.70 over each SRAM
M6         horizontal 0.288      5.40
M7         vertical   0.544      10.80      crosses the partitions' M6 supply pins
M8         horizontal 1.600      12.50      VSS 6.25 um from VDD
M9         vertical   3.200      50.00      VSS 25 um from VDD, bumps on every strap
========== ========== ========== ========== ==========================================

Each SRAM has its own M5 straps, set from its outline, which land on its M4
supply bars and join the core's M6 straps. Core straps that crossed a
macro's edge overlapped the bars too little for a via. Each partition is
joined where the core's M7 straps cross its M6 supply straps, through a
macro grid that adds only the M6 to M7 vias. M9 carries the top's supply
pins.

The via arrays above M6 use cut pitches of 0.078 um between M6 and M7 and
0.114 um between M8 and M9, since pdngen's own arrays break the cut spacing
of V6 and V8. The kit gives M8 and M9 no resistance, which stops OpenROAD's
drop analysis, so the analysis sets them to the extraction rules' 8.4 and
8.9 ohm per um of minimum-width wire.

Bumps
~~~~~

The top is fed by bumps on its M9 straps, 50 um apart along each strap,
those of VSS 25 um from those of VDD. ``pdn.tcl`` writes them to
``reports/3_pdn_sources.toml`` as the ``[power]`` table for sign-off:
``sources.VDD`` and ``sources.VSS``, each bump as five points on its strap
spread over the 16 um of its pad. A single point for each bump would
overstate the drop, since the thin M9 (0.4 ohm per square) would then carry
all of a bump's current away from one spot.

Drop budget
~~~~~~~~~~~

The top's static drop may reach 2.5% of the 0.70 V typical supply, 17.5 mV
on each net, and each partition's own 0.5% (3.5 mV) comes on top at its
cells. ``ir.tcl`` checks it on the placed database at the typical corner and
fails above the budget. Each SRAM draws its budget of 1.4 mW, each partition
the power of its own placed database (4.3 mW at the default activity), and
the top's cells their own at the default activity. Bumps of 16 um stand
50 um apart each way.

=========================== ========== ==========
grid                        VDD        VSS
=========================== ========== ==========
M8 at 25 um, M9 1.6 um      2.79%      (not run)
M8 at 12.5 um, M9 3.2 um    1.94%      0.94%
=========================== ========== ==========

The worst drop lies in the top rows of the strip, under the bank macros,
where the banks' overflow is densest. Note that the default activity
understates the partitions' power, so the margin of about 0.5% on VDD is to
be confirmed with the workload's activity.

Placement
---------

Global placement is timing driven with the functional SDC at the slow
corner and a target density of 0.62. Regions hold each gated region of the
top together, so that the tree below its gate stays short.

=================== ============================= ============================================
region              members                       box
=================== ============================= ============================================
``bank<b>``         ``u_bank<b>`` and its two     the pair's column from the strip's foot to
                    macros (954 um2 of cells)     the core's north edge, 46.4 x 100 um; banks
                                                  0 and 7 also take the zone beside the band
``sequencer``       ``u_sequencer``,              the trunk gap between banks 3 and 4 from the
                    ``u_gate_ctrl``, the ring     strip's foot to the core's north edge
                    master's core side
``solver_corner``   ``u_solver``, ``u_result``    the corner east of ``u_channel3``, from the
                    (3,743 um2)                   core's south edge to the partitions' top
``ring_corner``     the ring master's             a box at the west ring pins, 24 um tall and
                    ``ring_clk`` side (51 um2)    wide enough for half density (6 um)
=================== ============================= ============================================

The placer sees no fixed cell inside a region unless it belongs to the
region's group, so each bank's macros join its group. Without them the
banks' cells were placed over the macros. The placer also counts every
placement blockage as fixed area inside each region, and the channels'
blockages (3,472 um2) left the sequencer's region with a negative free area
and made the placer diverge (GPL-0305). Those blockages are therefore lifted
for global placement and laid again after it.

The regions guide global placement only and are removed after it. The
legalizer keeps every cell outside a region's group out of the region, and
the port buffers, the clock tree and the repair buffers must stand there.

Without the regions, the banks spilled over half the band and the
sequencer went to the east end of the strip beside the solver, and the trees
below their gates reached 890 ps of insertion with 466 ps of skew
(runs/llanidloes_rld_cts.rst).

After the scan stitch, ``place.tcl`` buffers the ports, repairs slew and
capacitance with ``scan_en`` and ``scan_mode`` free, legalizes, repairs
setup, and checks the placement, the supplies and the constraints. Setup
repair runs with a utilization limit of 80%, because the limit counts the
macros and the partitions' outlines, which alone fill over 60% of the core.
The partitions are timed by their Liberty views.

Stages
------

Every file of the top lies in ``build/llanidloes_rld``, with logs in
``logs/``, reports in ``reports/`` and the partition's views in
``abstract/``. ``flow/llanidloes_rld.mk`` runs the stages. Like the
partition's, a stage runs again only when the content of its inputs
changes, by the stamps of ``flow/stamp.py``.

================= ========================== =============================== ==================== =========================================
stage             script                     writes                          target               does
================= ========================== =============================== ==================== =========================================
views             ``abstract.tcl``           ``abstract/rld_channel.lef``,   ``abstract-channel`` the partition's outline, pins and
                                             ``rld_channel_<corner>.lib``                         obstructions, a timing view per corner
synthesis         ``flow/synth.tcl``         ``1_synth.v``                   ``synth-top``        the top, the partition a black box
floorplan         ``floorplan.tcl``          ``2_floorplan.odb``             ``floorplan-top``    outline, blocks, pins, blockages, taps
power grid        ``pdn.tcl``                ``3_pdn.odb``                   ``floorplan-top``    the grid to M9 and the bump list
scan swap         ``scan_swap.tcl``          ``4_1_scan_swap.odb``           ``place-top``        every flop to its scan twin
global placement  ``global_place.tcl``       ``4_2_global_place.odb``        ``place-top``        regions, timing-driven placement
scan stitch       ``scan_stitch.tcl``        ``4_3_scan_stitch.odb``         ``place-top``        eight chains on ``scan_in[23:16]``
placement         ``place.tcl``              ``4_place.odb``, ``.v``         ``place-top``        repair, legal placement, checks
reports           ``report.tcl``, ``ir.tcl`` ``reports/4_place_*``           ``place-top``        timing at SS, drop at TT, figures
================= ========================== =============================== ==================== =========================================

The scan swap and stitch are the partition's own scripts, run with the top's
settings (``FLOW_SETTINGS``): eight chains, the first on ``scan_in[16]``,
with ``core_clk`` as the main clock and ``ring_clk`` joining through lockup
latches. The floorplan marks the SRAM and partition masters as not
sequential in its database, because the swap takes every sequential master
for a flop.

Each timing view of the partition is written in its own OpenROAD session
with only its corner loaded, since with several loaded every view gets the
slow clock-to-output. Its SDC is the partition's functional SDC without
``set_driving_cell``, which ``write_timing_model`` would fold into every
arc, and without the case analysis on ``scan_en`` and ``scan_mode``, so that
the scan pins keep their arcs. ``CHANNEL_BUILD`` chooses the partition's
build folder and ``CHANNEL_LEF`` another set of views, such as those of the
routed partition.
