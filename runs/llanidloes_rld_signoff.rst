First whole sign-off of the top
===============================

``signoff run signoff/llanidloes_rld.toml -D build=build/top_pre -j 8`` on
the routed and filled top (``5_3_fill`` of runs/llanidloes_rld_route.rst,
the flow of commit c974c2a), before any ECO. The folder holds links to
``1_synth.v``, ``5_3_fill.odb`` as ``6_final.odb`` and a GDS streamed from
``5_3_fill.def`` by ``flow/llanidloes_rld/gds.py``. The partitions are
timed by their views, regenerated from the partition's final database.

The verdict::

   SIGNOFF FAIL llanidloes_rld (not signed off): 24 passed; failed: crossings,
   slack, clocks, electrical, record; open: size; not applicable: frozen,
   antenna, rebuilt, faults

Among the checks that passed: lvs (7 items), drc (no violation beyond the
127,637 markers of rules that stock blocks break, on 203 of the die's 1,012
windows), routing, grid, placement, macros, static drop (1.43% of the
supply at 105.95 mW, limit 2.5%), power, parasitics, corners, sdc,
constrained, exceptions, equiv, rtl, structure, gatesim (24 items), bench,
coverage (99.1% lines, 98.0% branches), mutants (90% of 30, 100% of the
control set, survivors 17, 21 and 22), levels and goals.

The run was made again with the mended crossing entry, the pending rows of
this record and ``--record``, which wrote the top's 16 main figures to
``runs/signoff.csv``::

   SIGNOFF OPEN llanidloes_rld (not signed off): 25 passed; open: size, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the first run's. Each open check is a row of
``signoff/pending``.

The crossings check of the first run read the ring reset into the partitions as
a reset crossing, whose pins are no flip-flops at this level. The entry is
now one of scheme ``other`` with its reason, and ``signoff run --only
crossings`` on the same database passes it (8 of 8 items). The record check
failed because ``runs/signoff.csv`` had no row for the top yet.

Two results of a first attempt changed the flow before this run. Its lvs
failed with ``rld_channel is not drawn as in its library``: the stream-out
had merged the partition's GDS so that only its own vias arrived, 419
instances against 327,694. The stream-out now copies the partition's tree
whole, and the copy XORs clean against the partition's GDS on every layer.
Its crossings check asked for an entry for ``ring_rst_n`` into the
partitions' pins, which are no flip-flops at this level.

What fails
----------

Setup at SS misses by 29.0 ps on 27 endpoints, all from the ring master's
register address to the solver's read data::

   fail setup/func/SS: -0.029036 ns (at least 0), u_ring/u_node.reg_addr[6]$_SDFFE_PN0P_/QN
        to u_solver/reg_rdata[12]$_SDFF_PN0_/D; 27 of 29400 endpoints miss

The ring master's core side stands in the south-west corner and the solver
in the south-east, and the core-side registers hang on a remote branch of
the sequencer's gate that arrives about 75 ps after the sequencer's
registers. Hold misses by 1.9 ps at FF on three scan paths, and in shift by
21.6 to 38.3 ps from ``ring_in_data`` into the ring master's pin registers.
The hold ECO stages (``eco.tcl``, functional then shift) answer these; the
functional one found 14 buffers, but its run was stopped so that the
sign-off could start, and the shift one has not run.

The electrical check finds slew of up to 580 ps (limit 320 ps) on the
regional gates' test enables, which the flow's slew repair skips because
case analysis holds ``scan_mode`` in both modes, and 519 ps inside the ring
clock mux, whose two cells stand apart. ``eco_electrical.tcl`` repairs the
first with the scan nets free; the mux needs its cells placed together.

The clocks check finds 86.5 ps of clock-pin slew at TT (limit 60 ps) on 95
pins, among them the ring master's 31 core-side registers, which hang on a
single ``BUFx12`` without a tree of their own.

The size check fails as before (83,931 cells against at most 54,000) and
stays open.

Project checks on the same database
-----------------------------------

``scripts/clock_report.py`` with the top's and the partition's SPEF:

============================== ======== ======== ======== ==========
figure                         SS       TT       FF       target
============================== ======== ======== ======== ==========
trunk spread at the 14 gates   19.6     17.9     16.7     20
top insertion, latest          530.0    411.7    343.5    350
top skew                       92.2     85.7     89.6     80
partition flops, latest        472.2    350.7    284.5    595
top to partition skew, worst   39.9     28.0     21.8     100
============================== ======== ======== ======== ==========

99.65% of the 29,381 ``core_clk`` flops stand behind a regional gate.

``make flat-timing TOP_BUILD=build/top_pre`` links the routed partition's
netlist and SPEF into each copy and times the top flat and with the views.
The functional figures agree to the picosecond (setup -29.0 ps at SS, hold
-1.9 ps at FF). In shift the flat top misses hold by 190.3 ps at SS and
125.3 ps at FF inside the partitions, from the ev-side write pointers into
the core-side first synchronizer stages, which the views cannot show: each
partition's ``core_clk`` pin gets ``scan_clk`` through the top's mux and
trunk, some 300 ps after its ``scan_clk`` pin.

``make scan-shift-top TOP_BUILD=build/top_pre`` shifts a pattern through
all 20 chains of the routed netlists (the top's and each partition copy's)
and reads it at ``scan_out``: 20 of 20 pass, 1,131 to 3,365 flops a chain.

``scripts/level_metrics.py`` on ``5_3_fill.odb``: utilization 53.6% by the
plan's count (52% planned), no SLVT cell (36.2% LVT, 63.8% RVT of 95,930
cells), signal and clock wires on M1 to M7 only.

Not run: the hold and slew ECO stages, and therefore ``6_final`` and a
sign-off of it.
