Regional clock gates
~~~~~~~~~~~~~~~~~~~~

The core clock reaches the logic through 14 regional gates. Each gate is an
``rld_clock_gate``, an enable register on the ungated branch beside an
``ICGx2_ASAP7_75t_R`` cell. The enable register resets to 1. In the shift
mode every gate is open through its test enable (``scan_mode | scan_en``).

======================= ====== ============================ ==========================================
gate                    count  placement                    clocks
======================= ====== ============================ ==========================================
``u_core_gate``         4      in each partition, under     the partition's core_clk logic, including
                               its ``core_clk`` pin         the core side of its ring node
``g_bank_gate[b]``      8      beside bank b                ``u_bank<b>``
``u_sequencer_gate``    1      central column, in the       the sequencer and the core side of the
                               trunk gap                    top ring node (``u_ring``)
``u_solver_gate``       1      south-east corner            the solver and the result stream
======================= ====== ============================ ==========================================

A partition opens its own gate from its wake request, which includes the
wake output of its ring node. The ten gates of the top take their enables
from ``rld_gate_ctrl``.

Every register on a gate stands in that gate's region. The core side of the
top ring node is therefore placed in the central column beside the sequencer
and gate control, and only its ``ring_clk`` side stays at the west pins.

Enable terms
^^^^^^^^^^^^

======================= ===================================================================
enable                  open while
======================= ===================================================================
``bank_enable[2q]``,    ``channel_wake[q]``, the bank's own ``bank_busy``, or
``bank_enable[2q+1]``   ``sequencer_busy``, because a read-out needs every bank
``sequencer_enable``    ``sequencer_busy`` or ``ring_wake``
``solver_enable``       ``solver_busy`` (solver or result stream), ``sequencer_busy`` or
                        ``ring_wake``, because the register bus reaches the solver's registers
every enable            any ``bank_init_done`` is low
======================= ===================================================================

``rld_gate_ctrl`` registers ``channel_wake`` on entry, because it crosses
the partition boundary. The remaining terms of each enable are combined into one
register per bank and one each for the sequencer and the solver. A bank
enable is therefore one OR gate after two flops, and the sequencer and solver
enables come straight from flops, so the wire to an enable register at the
far side of the die can use nearly the whole period. The unit holds 14 flops
on the ungated clock.

Reset
^^^^^

Every enable is 1 from the core reset until every bank has cleared its
memories. The enable registers in the gates reset to 1, the term registers in
``rld_gate_ctrl`` reset to 1, and after the reset the term registers stay at
1 while any ``bank_init_done`` is low. The synchronous reset therefore
reaches every gated flop, and the memory clear runs with the bank clocks on.

Wake timing
^^^^^^^^^^^

Counted in ``core_clk`` cycles from the cycle in which a partition's wake
request first holds, the banks of that quadrant wake as follows.

===== ==========================================================
cycle event
===== ==========================================================
0     wake request true in the partition
1     ``ctl_wake`` register high
2     ``channel_wake`` register in ``rld_gate_ctrl`` high, so
      ``bank_enable`` is high
3     enable register of the bank gate high, first edge of the
      bank clock at the end of the cycle
===== ==========================================================

When the wake request is raised by the first event, the first eviction
follows in cycle 6 or later. The bank's input register captures it no
earlier than the end of cycle 6, three edges after the bank clock has
started.

A wake from the ring is one register shorter, because ``ring_wake`` comes
from the synchronizer flop in the same clock domain. The sequencer and solver
clocks start at the end of cycle 2, and the register access follows in cycle
7, as given in the register ring section.

When the last term of an enable falls in cycle 0, its term register falls in
cycle 1 and the enable register in cycle 2, so the region still receives the
edges at the end of cycles 0 and 1.
