Register ring
~~~~~~~~~~~~~

The register ring is a daisy chain of five nodes on ``ring_clk``. Packets
enter at the ``ring_in`` pins and pass through the top node (``u_ring``), then
through the node in each partition from ``u_channel0`` to ``u_channel3``, and
return to the top, where one register drives the ``ring_out`` pins. Each link
is four data bits and a valid bit. Every link is driven from a flop and
registered at the receiver, which leaves the whole period to the wire across
a partition boundary.

Every node is an instance of ``rld_ring_node``. The top node has
``MASTER = 1`` and the partition nodes have ``MASTER = 0``. The four partitions
share one GDS and cannot hold different node numbers, and addressing is
therefore by hop count.

Packet format
^^^^^^^^^^^^^

A packet is 32 bits long and is sent as eight nibbles on eight consecutive
``ring_clk`` cycles with valid high, bits 31:28 first. Valid is low for at
least one cycle between packets.

========== ======= ================================================
field      bits    meaning
========== ======= ================================================
node       31:28   hop count to the target node
op         27:24   operation
address    23:16   register address
data       15:0    write value, or the value returned in a response
========== ======= ================================================

============== ===== ================================================
op             code  meaning
============== ===== ================================================
OP_WRITE       0x1   write request
OP_READ        0x2   read request
OP_WRITE_DONE  0x9   response to a write, data as in the request
OP_READ_DATA   0xA   response to a read, data is the register value
============== ===== ================================================

A response carries the request op with bit 3 set. A packet with any other op
is not executed and is forwarded like a packet for another node.

Addressing
^^^^^^^^^^

The nodes are numbered by their distance from the ring input, with 0 for
the top and 1 to 4 for ``u_channel0`` to ``u_channel3``. The top node executes a
request whose node field is 0 and forwards every other packet unchanged. A
partition node executes a request whose node field is 1. It forwards every
other packet with a non-zero node field reduced by one, and a node field of 0
unchanged.

An executed request leaves its node as the response, with node field 0, the
op with bit 3 set and the address of the request. The data field holds the
request's 16 data bits for a write, also where the register is narrower or
read-only, and the register value for a read. Every response therefore
leaves ``ring_out`` with node field 0, and a request for a node beyond 4
leaves ``ring_out`` unexecuted with its node field reduced by 4.

A write to a read-only register is ignored. A read of an unmapped address
returns 0. The top node issues its accesses on the top register bus, where
the sequencer owns addresses 0x00 to 0x0F and the solver 0x10 to 0x1F.

The host sends one request and waits for a packet to leave ``ring_out``
before it sends the next. At most one packet is then on the ring.

Store and forward
^^^^^^^^^^^^^^^^^

A node collects all eight nibbles before it acts on a packet. It then sends
the forwarded packet, or for its own request it first completes the access
in the core clock domain and then sends the response. The node counts the
nibbles of a packet from the cycle in which valid rises. A packet that ends
after fewer than eight nibbles is dropped. A packet that begins while the
node is still executing or sending is dropped whole, up to its closing gap,
so a host that breaks the one-packet rule loses the packet but never
corrupts one.

================================================ ==================
path                                             ring_clk cycles
================================================ ==================
node input link to node output link, forwarded   10
``ring_in`` pins to ``ring_out`` pins, no node   52
executes the packet
extra for the node that executes a request       4 or 5
================================================ ==================

The latencies are counted from the first nibble on the input to the first
nibble on the output. The 52 cycles are the pin register, five nodes and the
output register. The extra time of an executed request depends on the phase
of ``core_clk`` against ``ring_clk`` and on whether the region was asleep.

Crossing into the core clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ring side and the core side of a node exchange a four-phase handshake.

#. The ring side holds the op, address and data of the request in its packet
   register and, one cycle later, raises ``request``. It raises a new request
   only while the synchronized acknowledge is low.
#. ``request`` is synchronized by ``rld_sync`` on the ungated clock
   (``core_free_clk``). The synchronized request drives the node's ``wake``
   output, so a sleeping region is woken before the core side can see it.
#. On the region's gated clock, the core side copies the request fields into
   its bus registers in the first cycle in which it sees the request with
   ``acknowledge`` low. It waits four cycles, issues exactly one cycle of
   ``reg_valid``, samples ``reg_rdata`` in the following cycle and raises
   ``acknowledge``. No access starts while ``acknowledge`` is high.
#. The ring side synchronizes ``acknowledge`` on ``ring_clk``, drops
   ``request``, loads the response into the packet register and starts to
   send it.
#. The core side drops ``acknowledge`` when it sees the request low.

The read value is returned through the ``reg_wdata`` register, which already
holds the written value for a write. ``reg_write``, ``reg_addr`` and
``reg_wdata`` are therefore valid only while ``reg_valid`` is high. They
change when a request is first seen, after a read when the read value is
captured, and at a core reset, which clears them but leaves ``reg_wdata``
alone while ``acknowledge`` is high. No unit may use them without
``reg_valid``.

``wake`` is the synchronized request ORed with ``acknowledge``. The
acknowledge term keeps the region clocked until the core side has seen the
request fall, because a gate that shut with the acknowledge still high would
stop the next request at that node.

With the top's gate control, the timing of a request to the top node is as
follows, counted in ``core_clk`` cycles from the cycle in which ``wake``
rises.

================================= ================= ===============
event                             region asleep     region awake
================================= ================= ===============
``wake`` high                     0                 0
first gated edge that sees it     end of cycle 2    end of cycle 0
``reg_valid`` high                7                 5
``reg_rdata`` sampled             end of cycle 8    end of cycle 6
``acknowledge`` high              9                 7
================================= ================= ===============

Both enables contain ``ring_wake`` through the same registers, and the
sequencer and solver gates open in the same cycle. Both units therefore see
five clock edges before ``reg_valid`` rises.

The signals that cross between the clocks are ``request`` and
``acknowledge``, each through its own ``rld_sync``. The other signals need
no synchronizer, because the handshake holds them stable whenever they are
sampled:

* The request fields (``packet_q[23:0]`` and ``request_write_q``) are loaded
  one ``ring_clk`` cycle before ``request`` rises and are held until the ring
  side sees the synchronized acknowledge. The core side copies them in its
  first cycle that sees the request high and ``acknowledge`` low, and again
  only after a core reset. A ring reset clears them earlier, which the copy
  covers (see Resets).
* ``reg_wdata`` takes its last value in the cycle in which ``acknowledge``
  rises and keeps it until the request falls, through a core reset as well.
  The ring side loads it into the response only once it sees the
  synchronized acknowledge.

Resets
^^^^^^

The ring side is reset by the ring reset, synchronized by ``rld_reset_sync``
in the top and in each partition. The core side is reset by the core reset
of its region.

============= ==================================== ======================================
reset alone   ring side                            core side
============= ==================================== ======================================
ring reset    packets on the links and in the      an access not yet issued is
              nodes are lost, ``request`` falls    abandoned, one already issued
                                                   completes, then ``acknowledge`` falls
core reset    keeps ``request`` high and waits,    an access without ``acknowledge`` is
              then sends the response, which       cleared and executed again after the
              carries that access's data           reset; a raised ``acknowledge`` is
                                                   kept with the response in
                                                   ``reg_wdata`` until ``request`` falls
============= ==================================== ======================================

After a ring reset the host sees no response to a request in flight and
sends it again. A write may then land twice with the same value. The ring
side raises no new request while an acknowledge from before the reset is
still high, so the core side never sees two requests merge.

Because the request fields are copied when the request is first seen, a
ring reset that clears the packet register cannot turn an access into one
with a mixed address or value. The copy is safe as long as the region's first
gated edge comes within seven ``core_clk`` cycles of ``wake``. The top's
gates give that edge at the end of cycle 2, and a partition's gate must open
within the same bound.

A ring reset from the pin reaches the nodes through ``rld_reset_sync``, and
``request`` then stays high for at least two ``ring_clk`` cycles (about 21
``core_clk`` cycles). A region that can be clocked issues its access in that
time. An access is abandoned only when its core side cannot run, for example
while it is held in a core reset.

After a core reset the gates are held open until the banks have cleared
their memories, so a held request is executed during that time. Its
response carries the request's data for a write and the value read after
the reset for a read. A core reset that meets an acknowledge already raised
keeps the acknowledge and the response in ``reg_wdata`` until the ring side
drops the request. The response then carries that access's data (the written
value, or the value read before the reset), and the access is not repeated.

The ring reset must be asserted for at least 8 ``ring_clk`` cycles, which
covers the four stages of every node's synchronizer with margin. The host
sends the first nibble after a ring reset no earlier than five ``ring_clk``
cycles after it releases ``ring_rst_n``, because the pin register leaves
reset on the fourth edge after the release.

Ports
^^^^^

``rld_ring_node``:

================= ===== ====== ================ ==============================================
port              dir   width  clock            meaning
================= ===== ====== ================ ==============================================
ring_clk          in    1      .                ring clock
ring_rst_n        in    1      ring_clk         synchronized ring reset
in_valid          in    1      ring_clk         input link valid
in_data           in    4      ring_clk         input link nibble
out_valid         out   1      ring_clk         output link valid, from a flop
out_data          out   4      ring_clk         output link nibble, from a flop
core_free_clk     in    1      .                ungated core clock, request synchronizer only
core_clk          in    1      .                the region's gated core clock
core_rst_n        in    1      core_clk         the region's core reset
reg_valid         out   1      core_clk         one-cycle register access
reg_write         out   1      core_clk         1 for a write
reg_addr          out   8      core_clk         register address
reg_wdata         out   16     core_clk         write value
reg_rdata         in    16     core_clk         read value, sampled the cycle after reg_valid
wake              out   1      core_free_clk    request pending or acknowledge high
================= ===== ====== ================ ==============================================

``rld_ring`` synchronizes the ring reset pin (held inactive in
``test_mode``), registers the ``ring_in`` pins into the top node, sends the
node's output to ``u_channel0`` on ``chain_out`` and registers ``chain_in``
from ``u_channel3`` onto the ``ring_out`` pins.
