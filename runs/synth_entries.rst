Combining-buffer size at the first synthesis
============================================

The architecture sets ``COMBINE_ENTRIES`` after the first synthesis, within 16
to 64, so that the partition comes nearest 23,000 cells. The partition was
synthesized with ``flow/synth.tcl`` at three sizes from the same RTL (commit
eb14115, only the parameter's default changed in a copy of the RTL).

================ ======== ======= ============
entries          cells    flops   area (um2)
================ ======== ======= ============
16               26,471   4,536   3,302.6
24               29,340   .       3,711.2
32               33,426   5,817   4,179.6
================ ======== ======= ============

Even at 16 the partition is 15% over the planned 23,000, so 16 was chosen.
The cell counts include about 2,000 buffers that synthesis inserts. The
largest units at 16 entries:

======================== ======= ==========
unit                     cells   area (um2)
======================== ======= ==========
u_combine                8,368   1,070
u_registers              6,474   752.4
u_queue0, u_queue1       3,215   420.9 each
u_ingest                 2,313   308.0
u_classify               2,279   253.6
u_ring_node              489     62.1
======================== ======= ==========

The register unit is large because the 64-entry offset table is built of
flops with a read port for the ring and one for the pipeline.
