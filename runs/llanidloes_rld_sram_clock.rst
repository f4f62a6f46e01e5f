SRAM clock pins behind their own buffers
========================================

The top of e36cbfd (runs/llanidloes_rld_clock_third.rst) failed one
sign-off item: the clock-pin slew at TT, 88.6 ps against 60 ps on eight
register clock pins of one leaf of bank 6 (``clknet_leaf_10_bank_clk[6]``).
This record gives the cause read from sign-off's own parasitics, the fix
in the electrical ECO stage and the two runs of that stage that judged it.
Both runs start from the shift ECO's database of that top
(``6_2_eco_shift.odb`` of the flow of e36cbfd) in a scratch build folder,
with the stage run by hand as ``make`` runs it (10 threads), then
``finish.tcl``, ``gds.py`` and ``signoff run --only
parasitics,slack,clocks,electrical`` with ``-D build=`` that folder.

Cause
-----

From ``build/signoff/llanidloes_rld/parasitics/TT.spef`` of the sign-off
at a8bc478 and the routed DEF:

- The leaf buffer (SLVT ``BUFx16f`` at 342.3, 210.3 um) drives 30
  registers within 5 um and the clock pin of ``u_bank6/u_sram1`` at the
  macro's west edge (347.96, 217.74 um). The pin's capacitance is 25 fF
  (``fakeram_256x128.lib``), more than the 30 registers together.
- The router took the net on M2 and M3 with 95 resistors and 94 nodes,
  2,958 ohm in all, for 6.0 fF of wire. The path from the driver to the
  SRAM pin has 1,213 ohm; the registers on that branch (``fetch_word[4]``
  and its neighbours) have 890 to 1,010 ohm to the driver, with the SRAM's
  25 fF beyond them.
- With 1 kohm ahead of some 30 fF, the RC time constant is about 30 ps,
  and the slew at those registers reaches 88.6 ps from the driver's
  20.7 ps. The other 15 SRAMs hang on leaves in the same way with shorter
  detours: their leaves' worst pins read 32.6 to 57.7 ps at SS in the
  stage's own timing.

Fix (``eco_electrical.tcl``)
----------------------------

Each SRAM clock pin is taken off its leaf and driven by a buffer of its
own, placed 2 um west of the pin and fed from the leaf buffer's input net,
so it stands in parallel with the leaf buffer. Its nets and the leaf's are
routed again in the stage's incremental route.

First run, sizes matched on unrouted nets
-----------------------------------------

The buffer's size and flavour were chosen among 20 masters so that the
pin's SS arrival, timed with the new nets still without wires, stayed
closest to the arrival before. The stage routed with 0 violations.

- Clock-pin slew at TT in sign-off's ``timing/func/TT`` tables: the
  largest at any clock pin, partition and SRAM pins included, 58.2 ps at
  ``u_channel3/ring_clk`` (a partition pin on the ring tree, which this
  change does not touch); bank 6's leaf no longer appears among the
  worst, and ``u_bank6/u_sram1/u_macro/clk`` reads 42.8 ps. The clocks
  check itself was stopped before its end in this run.
- Routed, every SRAM pin arrived 10 to 14 ps later than the match had
  estimated. Clock report at SS: insertion to top flops and SRAM pins
  361.2 ps (limit 350), bank 4's region 361.2 ps, skew within the top
  58.4 ps.
- Sign-off slack: hold -4.2 ps at FF in both modes, from
  ``u_bank6/request_address[5]`` into ``u_bank6/u_sram1``'s ``addr_in[4]``
  (14 endpoints, -24.2 ps in all); setup +7.4 ps at SS.
- A timing session on that routed database, each buffer swapped in turn
  among seven masters with the extracted wires in place, gave for bank 0's
  first SRAM 348.8 ps with ``BUFx8`` LVT, 340.2 ps with ``BUFx8`` SLVT and
  329.6 ps with ``BUFx16f`` SLVT, against 341.6 ps before the change; the
  other pins spread alike.

Second run, flavour chosen on the extracted wires (b8455d9)
-----------------------------------------------------------

Every SRAM buffer was a ``BUFx8``, LVT during the route; after the route
and extraction each took the flavour (RVT, LVT or SLVT, one footprint)
whose arrival at its pin lay closest to the arrival before, at SS (latest)
and FF (earliest) alike. The route ended with 0 violations.

- Flavours chosen: SLVT for 14 buffers, LVT for bank 4's second SRAM
  (353.7 ps at SS against 346.9 before), RVT for bank 6's second SRAM
  (351.2 ps against 340.8); the rest within 0.8 to 7.2 ps of their
  arrival before at SS.
- The finish step's own timing: setup +0.3 ps at SS, hold +18.4 ps at SS
  and -2.1 ps at FF.
- Sign-off (parasitics, slack, clocks, electrical): setup +0.3 ps at SS;
  hold -2.1 ps at FF in both modes, from ``u_bank6/request_address[5]``
  into ``u_bank6/u_sram1``'s ``addr_in[4]`` (3 endpoints); electrical 13
  of 13; clocks: register clock-pin slew at TT 34.0 ps (limit 60, 0 of
  13,463 pins over), every item passed but the pending row of that slew,
  under which nothing failed any more.
- Clock report at SS: insertion 353.7 ps (limit 350), skew within the top
  50.8 ps; TT and FF within every limit.

The stage's hold and setup repairs ran before the new nets had wires, and
nothing repaired what the flavour swap moved after them. So the buffers
moved to the functional ECO (00292eb): each a SLVT ``BUFx8`` (on the
routed wires of the first run, 325.4 to 344.6 ps at SS against 326.2 to
346.9 ps before), inserted ahead of that stage's hold repair, so that
the shift and electrical stages time them on extracted wires, trim the
clock and repair setup and hold with them in place. Its figures are those
of the release run (runs/llanidloes_rld_release.rst).
