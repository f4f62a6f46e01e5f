Lifetime solver
~~~~~~~~~~~~~~~

``rld_solver`` turns each pixel record into an RLD lifetime, a CoM lifetime
and a photon count. It accepts one pixel every eight cycles and returns the
results in input order, each with the ``first`` and ``line_end`` marks of
its pixel. The arithmetic is fixed point throughout and is defined bit for
bit below. ``model/solver.py`` implements the same steps, and the RTL
matches it exactly.

The work of a pixel is spread over 120 cycles and shared units. Four
multipliers, one reciprocal unit, one log2 unit and one exponential unit
each start at most one operation per cycle, and the cycle in which an
operation starts is fixed by its slot (the cycle count modulo 8) and by the
pixel's age. Since a pixel only enters at slot 0, every operation of the
schedule below finds its unit free.

=================== ====================================================
unit                content
=================== ====================================================
``g_multiplier[i]`` ``rld_multiplier``, 20 x 16 bits unsigned, radix-4
                    Booth, three cycles (operands, carry-save rows,
                    product)
``u_reciprocal``    ``rld_reciprocal``, 32-bit input, five cycles
``u_log2``          ``rld_log2``, 26-bit input, five cycles
``u_exp``           ``rld_exp``, e^-x for x in Q7.13, seven cycles
=================== ====================================================

``rld_normalize`` (leading-zero shift), ``rld_interpolate`` (table line
with a radix-4 Booth product of slope and fraction) and ``rld_compressor`` (carry-save tree) are the
sub-units of these four.

Ports
^^^^^

================ ===== ========= ============================================
port             width direction meaning
================ ===== ========= ============================================
``reg_valid``    1     in        register access, one cycle
``reg_write``    1     in        1 for a write, 0 for a read
``reg_addr``     8     in        register address
``reg_wdata``    16    in        write data
``reg_rdata``    16    out       read data of the access one cycle earlier,
                                 0 in every other cycle
``in_valid``     1     in        a pixel record is offered
``in_record``    64    in        pixel record
``in_first``     1     in        first pixel of a frame
``in_line_end``  1     in        last pixel of a line
``in_ready``     1     out       the input register is empty
``out_valid``    1     out       a result is offered
``out_data``     48    out       {count, com, rld}
``out_first``    1     out       ``first`` of the pixel
``out_line_end`` 1     out       ``line_end`` of the pixel
``out_ready``    1     in        the result stream takes the result
``computing``    1     out       registered, high from the cycle after a
                                 pixel is offered until every pixel taken
                                 has written its last result into the queue
``busy``         1     out       a pixel, a result or a register access is
                                 in the unit
================ ===== ========= ============================================

Registers
^^^^^^^^^

The registers are read and written on the register bus. Addresses 0x15 to
0x1F read as 0 and ignore writes, and no other address returns data. The
reset values suit gate A at [0x400, 0x800), gate B at [0x800, 0xC00) and the
background window at [0, 0x400). Every register must be written while no
read-out is in progress (STATUS bit 0 low). A pixel reads the registers at
every slot of its schedule, and a read-out ends only when every pixel handed
over has written its last result, so a register written then reaches only
pixels of later read-outs.

======= =================== ================== ======== ===================================================
address name                format             reset    value
======= =================== ================== ======== ===================================================
0x10    ``RLD_SCALE``       unsigned, 1/16     0x5C56   16 x delta_t / ln 2, with delta_t the start of
                            TDC step                    gate B minus the start of gate A; the reset
                                                        value 0x5C56 (23,638) is one step above the
                                                        formula's 23,637 for the reset gates
                                                        (delta_t = 1,024)
0x11    ``BG_GATE_SCALE``   unsigned Q4.12     0x1000   g, gate width over background window width
0x12    ``BG_WINDOW_SCALE`` unsigned Q4.12     0x2000   h, T over background window width
0x13    ``WINDOW``          unsigned, bits     0x0800   T = B_END - A_START in TDC steps (bits 15:12
                            11:0                        read 0)
0x14    ``IRF_CENTROID``    signed Q11.4       0x0000   c, IRF centroid relative to A_START in TDC steps
======= =================== ================== ======== ===================================================

Notation
^^^^^^^^

A, B, G and M are the record's gate A, gate B, background and moment
fields. S_R, g, h, T and c are the raw register values. ``x >> n`` is
floor(x / 2^n), also for negative x, and ``round(y)`` is floor(y + 1/2).
Qm.n is an unsigned fixed-point value with m integer and n fraction bits.
"Reserved" sets the lifetime concerned to 0xFFFF, after which its remaining
steps do not affect any output.

Shared units
^^^^^^^^^^^^

The three function units share one interpolation rule. An index i (6 bits)
and a fraction f (10 bits) are taken below the leading one of the
normalized input, and the table line gives

    F(i, f) = (1024 T0[i] - T1[i] f) >> 10   (falling tables)

    F(i, f) = (1024 T0[i] + T1[i] f) >> 10   (rising tables)

with T1[i] = \|T0[i + 1] - T0[i]\|. The tables are written into the RTL as
case statements and are generated by these rules:

=========== ====================================== ============== ============
unit        T0[i], i = 0 ... 63                    T0[64]         widths
=========== ====================================== ============== ============
reciprocal  min(65535, round(65536 x 64 / (64+i))) 32768          16, 10
log2        round(65536 x log2(1 + i/64))          65536          16, 11
exponential round(2^(20 - i/64))                   2^19           21, 14
=========== ====================================== ============== ============

The reciprocal RCP(v) takes 0 < v < 2^32. z is the number of leading zeros
of v in 32 bits, n = v x 2^z, i = n[30:25] and f = n[24:15]. It returns the
mantissa R = F(i, f), about 2^47 / n, and z, so 1/v is about R x 2^(z-47).
The first cycle shifts by 16, 8 and 4 and the second by 2 and 1 before the
table.

The log2 unit LG2(v) takes 0 < v < 2^26. z counts leading zeros in 26
bits, n = v x 2^z, i = n[24:19] and f = n[18:9]. The result is
(25 - z) x 2^16 + F(i, f), log2(v) in Q5.16.

The exponential unit EXP(x) takes x in Q7.13 and returns e^-x in Q0.20. It
forms y = (23637 x) >> 11, which is x log2(e) in Q8.16 (23637 / 2^14 is
log2(e) within 5 x 10^-6), from the eight set bits of 23637 in a carry-save
tree. With s = y >> 16, i = y[15:10] and f = y[9:0] it returns 0 if s > 20
and otherwise min(F(i, f) >> s, 2^20 - 1).

Count
^^^^^

The count is A + B + G. A record with every field at its maximum returns
0xFFFF for the count and for both lifetimes.

RLD lifetime
^^^^^^^^^^^^

1. gG = g x G in Q14.12, A' = 4096 A - gG and B' = 4096 B - gG (signed,
   27 bits). Reserved if B' <= 0 or A <= B, which is A' <= B'.
2. D = LG2(A') - LG2(B') in Q5.16. D is at least 4 LSB whenever A > B, so
   the reciprocal never sees 0.
3. (R, z) = RCP(D), P = S_R x R (32 bits), and the lifetime is P x 2^(z-31)
   rounded as described under Rounding.

CoM lifetime
^^^^^^^^^^^^

The CoM lifetime solves m = tau - T / (e^(T/tau) - 1) for the corrected mean
m by four Newton steps on x = T / tau. The equation is written as
r = 1/x - 1/(e^x - 1) with r = m / T, and Newton works on

    k(x) = (1 - q)(1 - r x) - x q,   q = e^-x,

whose derivative is k'(x) = x q (1 - r) - r (1 - q). Multiplying through by
x (1 - q) keeps every term bounded for large x, where q underflows to 0 and
the step becomes the Newton step for 1/r.

1. nb = (h x G) >> 8, background photons in Q14.4. Nc = 16 (A + B) - nb,
   signed Q15.4. Reserved if Nc <= 0.
2. Dn = Nc x T (31 bits), Mb = nb x T (30 bits) and Mc = (Nc x \|c\|) >> 3
   (31 bits). S = 32 M - Mb - Mc for c >= 0 and S = 32 M - Mb + Mc for
   c < 0, signed 34 bits. S is 32 times the corrected moment and Dn is 32
   times (N - nb) T / 2, so S <= 0 is m <= 0 and S >= Dn is m >= T/2. Both
   are reserved.
3. (R, z) = RCP(Dn), St = (S x 2^z) >> 12 (20 bits) and
   r21 = min((St x R) >> 15, 2^20 - 1), which is r in units of 2^-21.
   Reserved if r21 = 0.
4. Start value x0 = 1/r - 8 r^2 in Q7.13. (R, z) = RCP(r21), reserved if
   z > 17 (1/r >= 128). x0 = (R x 2^(z-13) rounded down) - (r21 x
   (r21 >> 5)) >> 21. The correction term brings the start within a few
   percent of the root for x from 0.3 to 50, and x0 >= 1 for every r21.
5. Four Newton steps, each from x to x' (Q7.13, 20 bits):

   ======= ============================================ ======== =========================
   value   definition                                   format   meaning
   ======= ============================================ ======== =========================
   q       EXP(x)                                       Q0.20    e^-x
   p       2^20 - 1 - q (the complement of q)           Q0.20    1 - q
   u       (x x ((2^21 - r21) >> 5)) >> 16              Q7.13    x (1 - r)
   v       (r21 x (p >> 4)) >> 17                       Q0.20    r p
   w       (u x (q >> 4)) >> 9                          Q0.20    x (1 - r) q
   d       v - w, reserved if d <= 0                    Q0.20    -k'(x)
   t       (q + v) >> 4                                 Q0.16    q + r p
   k       (p >> 7) - ((x x t) >> 16)                   signed   k(x)
                                                        Q7.13
   delta   (\|k\| x R) x 2^(z-27) rounded down, with    Q7.13    k / -k'
           (R, z) = RCP(d)
   x'      x + delta if k >= 0, else x - delta;         Q7.13
           reserved if x' <= 0 or x' >= 2^20
   ======= ============================================ ======== =========================

6. (R, z) = RCP(x4) and the lifetime is (T x R) x 2^(z-30), rounded as
   described under Rounding, which is 16 T / x4 in 1/16 TDC steps.

Rounding
^^^^^^^^

Both lifetimes are a product P times 2^(z-e), with e = 31 for RLD and
e = 30 for CoM, rounded half up to 1/16 TDC step. The hardware forms
H = (2^(32-e) P) >> (31 - z), which is twice the exact value rounded down,
clipped to 17 bits. The lifetime is 0xFFFF if H >= 0x1FFFD, that is if the
rounded value is 0xFFFF or more, and (H + 1) >> 1 otherwise.

Reserved codes
^^^^^^^^^^^^^^

======================================== ======== ======== ========
condition                                rld      com      count
======================================== ======== ======== ========
every field at its maximum               0xFFFF   0xFFFF   0xFFFF
A = B = G = 0                            0xFFFF   0xFFFF   0
A <= B, or B' <= 0                       0xFFFF   --       --
N - nb <= 0 (Nc <= 0)                    --       0xFFFF   --
corrected mean <= 0 or >= T/2            --       0xFFFF   --
r21 = 0, or 1/r >= 128                   --       0xFFFF   --
-k' <= 0, or x leaves (0, 128) in any    --       0xFFFF   --
Newton step
rounded lifetime >= 0xFFFF               0xFFFF   0xFFFF   --
======================================== ======== ======== ========

The empty record falls under A <= B and Nc <= 0. Since 1/r >= 128 is
reserved, the CoM lifetime is limited to tau > T/128.

Schedule
^^^^^^^^

Times are cycles after the pixel leaves the input register (t = 0, slot 0),
and an operation at time t starts on its unit in slot t mod 8. A Newton step
n (n = 1 to 4) starts at s = 25 + 21 (n - 1), so its slots move by 5 from
one step to the next.

============================= ============ ======================= =============
operation                     unit         t                       result ready
============================= ============ ======================= =============
h x G                         multiplier 1 1                       4
g x G                         multiplier 2 2                       5
nb x T                        multiplier 1 4                       7
Nc x \|c\|, Nc x T            multipliers  5                       8
                              2 and 3
LG2(A'), LG2(B')              log2         6, 7                    11, 12
RCP(Dn)                       reciprocal   8                       13
St x R                        multiplier 1 14                      17
RCP(D)                        reciprocal   15                      20
RCP(r21), r21 x (r21 >> 5)    reciprocal,  18                      23, 21
                              multiplier 3
S_R x R                       multiplier 2 20                      23
EXP(x)                        exponential  s                       s + 7
x (1 - r)                     multiplier 2 s                       s + 3
r p, x (1 - r) q              multipliers  s + 7                   s + 10
                              0 and 1
RCP(d), x t                   reciprocal,  s + 11                  s + 16, s + 14
                              multiplier 0
\|k\| x R                     multiplier 3 s + 16                  s + 19
RCP(x4)                       reciprocal   109                     114
T x R                         multiplier 1 115                     118
com lifetime into the queue   --           119                     120
============================= ============ ======================= =============

The reciprocal unit is busy in all eight slots, multipliers 0 and 1 in all
eight, multiplier 2 in seven and multiplier 3 in six. Values that live
longer than eight cycles are held in short shift chains that move at their
own write slot (x, r21), and the reserved flags travel with the pixel in a
fifteen-stage chain that moves at slot 0. Values of a fixed age (q, u, k
and the shift of delta) pass through delay lines that move in every cycle.

The slot is kept as a one-hot code in 24 rings of eight flops, all reset to
slot 0. Each ring serves one operand mux or a few register groups, so that
every select flop drives about 20 loads. A second copy of a decoder would
not do, because synthesis merges flops with the same input.

Each value in the pipeline is registered before it is checked for a
reserved code. The checks of Nc, B', d and x' therefore set their flag one
cycle after the value is formed, and the x that a Newton step updates is
chosen one cycle ahead. None of this moves an operation of the table.

Flow control
^^^^^^^^^^^^

The pipeline never stalls. The slot rings, every unit and every pipeline
register advance in every cycle, and a value that must live longer than a
cycle is loaded in its own slot. Only the valid bits, the slot rings, the
queue pointers and counters, the configuration registers and ``reg_rdata``
are reset. Every other register is qualified by a valid bit.

Results wait in a result queue of 16 entries inside the solver. An entry is
taken when a pixel leaves the input register, and the count with the
``first`` and ``line_end`` marks is written in the next cycle, while the
input register still holds them. The RLD lifetime is
written at t = 24 and the CoM lifetime at t = 119, always in input order. A
pixel leaves the input register only at slot 0 and only while fewer than 16
entries are taken, so every result in flight has its entry and nothing is
lost when the result stream holds. Fifteen pixels are in flight at the full
rate, so the sixteenth entry keeps the input moving while the oldest result
waits.

``in_ready`` is high while the input register is empty. The register takes
a record whenever it is empty, so a record offered in any cycle of a period
starts in the next period and the sequencer can keep the solver full. A
period without a record sends an empty stage down the pipeline.

``out_valid`` is high while the oldest entry holds both lifetimes, and
``out_data``, ``out_first`` and ``out_line_end`` show that entry. The entry
is freed in a cycle with ``out_valid`` and ``out_ready`` high. The oldest
entry is selected by two one-hot copies of the read pointer, each for half
of the output bits.

``busy`` is high while the input register holds a record or any queue entry
is taken, and in the cycle of a register access and the cycle after it, so
that ``reg_rdata`` returns to 0 before the gate closes.

Accuracy
^^^^^^^^

The accuracy is measured against the real-valued answer for the same record
and configuration (``reference()`` in ``model/solver.py``). ``reference()``
takes the register values, not the exact scales, so the rounding of the
registers is not part of the error. The tables below are the output of
``python3 model/accuracy.py`` with its fixed seed 1 and 20,000 records per
range of tau, which takes about 13 s on one core. They are a measurement of
the model on these records, not a limit.

Every record is noise-free. Gate A is w = 256 to 2,000 TDC steps wide and
gate B of the same width follows it directly, so T = 2w is 512 to 4,000
steps and the reset gates of 1,024 steps lie inside the range. The
background window, W_G = 128 to 1,024 steps wide, holds background only and
is placed at [0, W_G) with A_START = W_G. The signal is 1,000 to 16,000
photons in T, the background rate 0 to 0.5 per TDC step and the IRF
centroid c 0 to 20 steps. tau / T is drawn log-uniformly over the range and
every other value uniformly.

The signal is a decay from A_START that ends at B_END, so A / B is
e^(w / tau) before background, and every signal photon adds c and its time
in the decay to the moment. The reference therefore returns the drawn tau
except for the rounding of the record and the registers. A, B, G and M are
the expected values rounded to whole numbers by round(y), with the
background spread evenly over each window. ``config_for_windows()`` sets the
registers from the three windows and c.

A draw that the registers or the record cannot hold is replaced by a new
draw and counted in the second table. h = T / W_G reaches 16 for a
background window shorter than T / 16 and does not fit ``BG_WINDOW_SCALE``,
which ``config_for_windows()`` would clip to 0xFFFF. A B_END beyond 0xFFF
does not fit the channel's 12-bit window registers, and a gate A count
above 16,383 would saturate the record. The configurations are thus
uniform over those the chip can be set to.

============= =============== ===============
tau           worst RLD error worst CoM error
============= =============== ===============
T/50 to T/3   0.12%           0.28%
T/3 to T      0.020%          0.23%
T to 3.3 T    0.027%          6.3%
T/120 to T/50 0.15%           0.82%
============= =============== ===============

============= ====== ============= ====================== ========== ======= ================
tau           draws  scale clipped windows beyond 12 bits field full records reference failed
============= ====== ============= ====================== ========== ======= ================
T/50 to T/3   24,211 975           3,202                  34         20,000  0
T/3 to T      24,165 941           3,224                  0          20,000  0
T to 3.3 T    24,269 933           3,336                  0          20,000  0
T/120 to T/50 24,223 925           3,238                  60         20,000  0
============= ====== ============= ====================== ========== ======= ================

============= ======== ======== ======== ============= =========== ==========
tau           lifetime compared reserved beyond 0xFFFF no lifetime model only
============= ======== ======== ======== ============= =========== ==========
T/50 to T/3   RLD      16,617   0        0             3,383       0
T/50 to T/3   CoM      20,000   0        0             0           0
T/3 to T      RLD      20,000   0        0             0           0
T/3 to T      CoM      20,000   0        0             0           0
T to 3.3 T    RLD      12,509   1        7,490         0           0
T to 3.3 T    CoM      12,495   19       7,486         0           0
T/120 to T/50 RLD      9,927    0        0             10,073      0
T/120 to T/50 CoM      19,992   8        0             0           0
============= ======== ======== ======== ============= =========== ==========

================ ==========================================================
outcome          meaning
================ ==========================================================
compared         the model and the reference both give a lifetime, also a
                 reference above 0xFFFF, and only these records enter the
                 worst errors
reserved         the model returns 0xFFFF for a reference below 0xFFFF
beyond 0xFFFF    the model returns 0xFFFF for a reference at or above
                 0xFFFF (4,096 TDC steps)
no lifetime      neither gives a lifetime
model only       the model gives a lifetime that the reference does not
reference failed ``reference()`` raised OverflowError, which it does for a
                 corrected mean below T/237, and the record enters neither
                 lifetime
================ ==========================================================

In the two short ranges the largest relative errors fall on the shortest
lifetimes, where the rounding of the output to 1/16 TDC step alone is up to
half an LSB, 0.3% of a lifetime of 10 steps. Where gate B holds little
more than background, B' <= 0 and there is no RLD lifetime. Beyond tau = T
the CoM error grows because k(x) is of order x^2 (1/2 - r) and is formed as
a difference of terms of order 1. In T to 3.3 T the lifetimes of the longer
windows pass 0xFFFF, and the reserved records lie just below 0xFFFF, where
the model's own error carries the result over it. The reserved CoM
lifetimes of T/120 to T/50 fall under the 1/r >= 128 rule. They were drawn
close to T/120 with few photons, and the rounding of G up to a whole count
lowers their corrected mean below T/128.

Seeds 2 to 4 (``--seed``) move the worst errors by up to 0.15 percentage
points, most in the short ranges, because there the worst case depends on
how close a draw comes to the shortest lifetime. ``--range LOW HIGH``
measures another range of tau / T. The script exits with an error instead
of a table when a range has no compared record for either lifetime or when
a model result is missing.
