Partition with a single scan clock entry
========================================

Flat timing of the first routed top read -190.3 ps of shift hold at SS
inside the partitions (runs/llanidloes_rld_signoff.rst): the partition took
scan_clk on three pins, its core_clk pin through the top's trunk some
300 ps after its scan_clk pin, and its views could not show the skew. The
partition now takes scan_clk on its core_clk pin alone and feeds its ev and
ring trees from that pin in shift, through ``u_ev_clk_mux`` and
``u_ring_clk_mux`` (commit 7bc8cd1). It was taken through its whole flow
again with ``make eco-channel views-channel`` on 8 threads.

Causes met on the way
---------------------

With the muxes' scan inputs on the core_clk pin, the floorplan's
``check_setup`` stopped the flow::

   Warning: There are 541 register/latch pins with multiple clocks.
     u_ev_write_reset_sync/align1_q$_DFF_P_/CLK

OpenSTA's clock network passed core_clk through the mux although
``scan_mode`` held its select at 0, and ``set_sense -stop_propagation`` on
the mux's input did not stop it; a disabled arc did. The mux is therefore
built of two named kit cells, and the functional SDC disables the scan arc
of ``u_mux``.

The tree builder then followed core_clk through the same inputs and
balanced the ev and ring trees into the core_clk tree (CTS-0033, 19 delay
buffers in place of 5). The scan inputs were taken off core_clk while the
trees are built and joined after, first to the pin's net, where their
wires to the muxes slowed the gate, then to a BUFx4 of their own beside the
pin.

========================================= ========= ========= ========= =========
figure at SS, after the tree              before    muxes on  muxes on  buffer
                                                    the tree  the pin   at pin
========================================= ========= ========= ========= =========
gated registers, mean latency             228.4 ps  255.6 ps  264.9 ps  229.5 ps
ungated registers                         .         256.2 ps  282.5 ps  235.7 ps
ring registers                            .         257.9 ps  305.2 ps  257.9 ps
setup after repair                        +101.7 ps +65.2 ps  +46.3 ps  +62.2 ps
========================================= ========= ========= ========= =========

The worst setup path after the tree runs from the core reset register
through the reset fanout buffers, which the route improves.

Result
------

Detailed route: 0 violations. The shift ECO on the extracted database took
shift hold at FF from -62.9 ps (TNS -995.9 ps) to +10.0 ps with 128
buffers, and its incremental route ended with 0 violations. The views
(one corner a session) show a worst clock-pin slew of 65.6, 59.6 and
57.4 ps at SS, TT and FF. The back end took 26 minutes.

Sign-off of the layout, logic and timing groups
(``signoff run signoff/rld_channel.toml --only logic,layout,decks,timing,goals``):
21 passed, none failed.

==================== ======================= =======================
figure               first pass (1c44539)    this run
==================== ======================= =======================
setup func SS/TT/FF  +82.9/+195.7/+240.5 ps  +104.8/+191.7/+236.5 ps
hold func SS/TT/FF   +31.6/+18.5/+10.0 ps    +32.5/+18.8/+10.0 ps
hold shift SS/TT/FF  +24.8/+16.7/+8.9 ps     +28.1/+18.8/+9.3 ps
core_clk insertion   192 ps                  192.5 ps (SS mean)
clock-pin slew TT    .                       59.6 ps (limit 60)
static drop          0.16%                   0.17%
power                3.00 mW                 3.00 mW
placed cells         25,547                  25,667
==================== ======================= =======================

The clock-pin slew at TT stands 0.4 ps under its limit, on the write
pointer's synchronizer in the ingest FIFO.

The whole sign-off (``signoff run signoff/rld_channel.toml --record``, with
the hand-off views committed under views/ and checked by ``rebuilt``) ends
``SIGNOFF PASS rld_channel: 28 passed``, not applicable: frozen, macros,
antenna, levels, faults, record. Bench 17 of 17, coverage 99.1% of lines
and 98.5% of branches, mutants 100% of all and of control, gate-level
simulation 24 of 24, DRC 0 beyond 12,879 stock markers in 13 rules, LVS
pass, 23,406 logic cells, die 6,720.4 um2 (goal at most 6,790).

The partition's route stamp records the detailed router's thread count. A
later ``make views-channel`` with 4 threads therefore routed the partition
again; the routed database came out the same, so its final database, GDS
and views did not change, and the views were written again only for the
full timing update of ``views.tcl``.
