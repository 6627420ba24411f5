ECO 2: CLEAR_COUNTS and ID version 3, in metal on the spare cells
=================================================================

Release 1.7 (commit ``f3e925c``) is the frozen design. ECO 2 adds
CLEAR_COUNTS: a write of CTRL with bit 2 set clears TILES, ORDER_ERRORS and
DROPPED in the cycle of the write, and ID reads version 3 (interface
document, section Register map). The change is made on release 1.7's
routed top, as make rebuilds it, with metal and vias alone: four spare
cells of the hclk groups are rewired, and no cell is added, removed, moved
or resized. Release 1.7's RTL, testbench, cases, constraints and flow
scripts are unchanged, the head is release 1.7's, and ``signoff lock``
passes.

The ECO is functionally complete and proved, but it is not signed off:
hclk setup at SS misses by 306.8 ps, and no repair within the spares can
recover it (see Timing).

How the ECO is kept
-------------------

- ``eco/clear/`` holds the patches: ``rtl.patch`` (the register file),
  ``tb.patch`` (the testbench) and ``unit.patch`` (the register file's unit
  bench). The reference model has no register file, so it has no patch.
  make copies ``rtl``, ``tb``, ``tests``, ``models`` and ``model`` to
  ``build/eco/src`` and applies the patches there.
- The testbench patch was written from the interface document's new text,
  not from the patched RTL. It adds the run ``clear``. The bench may hold
  twelve runs, so ``clear`` follows ``zero`` in one simulation
  (``+test=zero +then=clear``), and ``zero`` runs as before. ``clear``
  uses CLEAR_COUNTS in mid-traffic and checks the counters against the
  events caused after it, times one onto an update with ORDER_ERRORS at
  0xFFFF (the same-cycle case was met on the first try), reads each counter
  right behind the write, writes CTRL with bit 2 in byte, halfword and
  doubleword sizes (ERROR, nothing cleared) and as a word with bit 2 clear,
  and writes it as the first transfer after hresetn. The ID checks expect
  version 3.
- The unit bench drives the steps directly: clears in the cycle of an
  update with steps of 255 at 0xFFF0 and 0xFFFF and with TILES near the
  wrap, reads right behind, ERROR-size writes, and a clear in the first
  cycle after hresetn (21 clears met an update, 0 failed).
- ``signoff/tca_top_eco.toml`` signs the ECO off with the top's locked
  limits and settings, a ``[frozen]`` table that starts from release 1.7's
  routed DEF and keeps base_layers, ports, placement, clock_tree, pins,
  pin_order and outline, ``layers`` set to M1 to M5 and their cuts with
  the 14 touched nets excepted by name (a reason for each is in the file),
  and goals of 0 cells added, removed, moved and resized and at most 16
  nets rerouted. The bound was set from the patch (14 nets) before the
  sign-off runs.

Deriving the patch
------------------

``flow/eco_patch.py`` works on the patched RTL's synthesis
(``build/eco/synth``) and release 1.7's routed netlist, both evaluated on
16,384 patterns. The AHB leaves are drawn from the register map (a mapped
word nine times in ten), since uniform patterns almost never address one
register.

- 64 registers change: the 48 counter bits and HRDATA[15:0]. Every
  register of ``u_ahb_regs`` that the patterns show unchanged is proved
  unchanged by Z3.
- ECO 1's method, cones of the changed registers cut at nets that the
  routed top carries, gave 14 cut inputs for the first clear alone, since
  the patched synthesis merges the new term into the address decode
  (eco2-patch-1). No spare mapping of that size exists.
- The patch is therefore found by rectification. For each routed net in
  the fan-in of the changed registers, the script forces the net to 0 and
  to 1 and reads, pattern by pattern, where it must be 0 or 1 for every
  register behind it to take the patched synthesis's next state and every
  other sink to keep its value. The net that fixes the most registers is
  taken, its new function is fitted over its old value and up to two
  other nets that the routed top carries outside its fan-out (ports behind
  their input buffers), mapped onto the smallest set of spare kinds, and
  proved by Z3 on every sink before it is taken. The next net follows on
  the rectified netlist.
- A first version let the later clears reuse the rectified TILES clear
  through its buffer (eco2-patch-2). Nets behind a rectified net are now
  left out, so that no patch stands on another.

eco2-patch-3 is the patch::

    net _09374_ (driven by _15716_/Y) takes mux2 over its old function _09424_ net148; 16 registers fixed
    net _09265_ (driven by _15621_/Y) takes mux2 over its old function _09424_ net148; 16 registers fixed
    net _09310_ (driven by _15659_/Y) takes mux2 over its old function _09424_ net148; 31 registers fixed
    net _09583_ (driven by _15918_/Y) takes mux2 over its old function _09256_ _09677_; 1 registers fixed
    patch: 64 changed registers, 4 nets rectified, 4 spare gates (mux2 4), 694 proofs run, 694 equal

Each rectified net keeps its loads. Its old driver moves to a new net
(``eco2_old_N``) that feeds the spare, and the spare, an AO22x1 with both
inputs of one pair on the old net, gives ``old | (a & b)``:

- ``_09374_``, ``_09265_``, ``_09310_`` are the clears of TILES,
  ORDER_ERRORS and DROPPED, and gain ``_09424_ & net148``, a write of CTRL
  (registered decode) with HWDATA[2]. The read mux takes the same clears,
  so the read behind the write returns the cleared value (15 HRDATA bits
  are fixed with the DROPPED clear).
- ``_09583_`` is the D input of HRDATA[8] and gains ``_09256_ & _09677_``,
  a read access with the address of ID, for version 3.

The equivalence checker (``tools/README.rst``) proves the ECO's routed
netlist equal to the patched RTL in
functional mode (``make check-equivalence-eco``, verdict EQUIVALENT, exit
0), and fails on release 1.7's routed top against the same RTL, as it must
(``make check-equivalence-eco-selftest``, exit 1). Sign-off's equiv and
rtl checks pass in the ECO configuration.

Spares used
-----------

``flow/eco_top.tcl`` takes, for each gate, the free spare of its kind in
the hclk groups (t38, t44) whose summed distance to the cells it joins is
least. Distances are Manhattan between cell centres:

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Kind
     - Drives
     - Farthest cell joined
   * - ``spare_t38_mux2_0``
     - t38
     - AO22x1
     - ``_09374_``
     - 12.7 um (``input149``)
   * - ``spare_t38_mux2_1``
     - t38
     - AO22x1
     - ``_09265_``
     - 16.3 um (``_15625_``)
   * - ``spare_t44_mux2_0``
     - t44
     - AO22x1
     - ``_09310_``
     - 20.7 um (``_16026_``)
   * - ``spare_t44_mux2_1``
     - t44
     - AO22x1
     - ``_09583_``
     - 10.2 um (``_15918_``)

All four are within the 25 um reach. They are the hclk groups' four AO22
cells. Each group keeps 30 spares: 4 INVx1, 2 BUFx2, 6 NAND2x1, 6 NOR2x1,
3 AOI21x1, 3 OAI21x1, 2 XOR2x1 and 4 DFFHQNx1, and no AO22x1. The 42
core_clk groups are untouched. The spares' tie nets ``spare_t38_tie_3_low``
and ``spare_t44_tie_3_low`` lose the used inputs, and every unused spare
stays tied.

.. image:: ../doc/images/tca_top_eco2_patch.png
   :width: 320
   :alt: the four used spares framed in white, with the wires of the 14 touched nets

*The used spares (framed) among the hclk spares (dark green) and the
registers (blue), with the wires of the touched nets: M2 red, M3 blue, M4
yellow, M5 magenta.*

Routing and layers
------------------

Before the run, the layers were chosen from where the nets ran in release
1.7: the tie nets and the four rectified nets on M2 to M4, with their pin
vias on M1, and the nets that gain a spare input (``_09424_``,
``net148``, ``_09256_``, ``_09677_``) up to M5, ``_09424_`` also on M6
and M7. The drop is held to M1 to M5 and V1 to V4.

.. list-table::
   :header-rows: 1

   * - Run
     - Routing
     - Result
   * - eco2-layout-1
     - detailed route held to ``-top_routing_layer M4``
     - rejected: the router took every wire above M4 as out of bounds and
       ripped up the top, 12,830 violations left (excerpt ``eco2.txt`` in
       ``tools/excerpts``)
   * - eco2-layout-2
     - the wires of all 14 nets destroyed, incremental global route on M2
       to M4, detailed route on the flow's M2 to M7
     - rejected: 0 violations, but ``_09424_`` was rerouted whole and its
       M6 and M7 wires changed, and four nets took M5
   * - eco2-layout-3
     - the four nets that only gain a load keep their wires, and their new
       pins join after the incremental global route
     - taken: 0 violations, changes on M2 to M5 alone. It needed the
       touched list to name those four nets, which it first left out
   * - eco2-layout-4
     - eco2-layout-3 with the script cleaned up
     - the ECO; the same DEF (MD5 ``0e2374e1``) in two runs

The script's own lines, with the router's count of violations left
(0) between them (``tools/excerpts/eco2.txt``)::

    patch: 4 spares used, 14 nets to route
    patch nets over an electrical limit: 0

``make check-layers-eco`` compares the DEFs net by net::

    nets rerouted: 14, of which the patch touched 14
    layers of the touched nets: M2 14 M3 14 M4 11 M5 4 V1 14 V2 14 V3 11 V4 4
    nets the router moved that the patch did not touch: none
    PASS layers: every change is on a touched net and on M1 V1 M2 V2 M3 V3 M4 V4 M5

It failed as it must on eco2-layout-3's first touched list (4 nets changed
that the list did not name) and with the allowed layers cut to M4 ("changes
on layers outside the drop: M5 V4").

``make check-masks-eco`` compares the two GDS files layer by layer, 45
layers in all. Eight changed: M2 (384 polygons of the XOR), V1 (80), V2
(116), M3 (246), V3 (53), M4 (96), V4 (9) and M5 (11). M1, every base layer
and M6 to M9 are unchanged. With M5 and V4 left out of the allowed set, the
same comparison fails, as it must. Sign-off's frozen check passes all 17
items (base layers, ports, placement, clock tree, pins, pin order,
outline, and M1 to M5 with their cuts outside the excepted nets), and its
goals read::

    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 14 (at most 16)

Timing
------

The issue is the path that the change creates. CLEAR_COUNTS depends on
HWDATA[2], which arrives 1.0 ns into the 2.0 ns hclk period, and in the
same cycle the counters' next values and the read mux, which returns next
values, must see the clear. The clear enters the counters' 16-bit ripple
adders at their operands, then saturation and the read mux follow. The
worst path at SS (eco2-signoff-2, sign-off's extraction) is HWDATA[2] to
HRDATA[6] at -306.8 ps, and 51 of 7,786 endpoints miss, 8.23 ns in all:
HRDATA[15:0] (to -314 ps in the flow's timing) and 35 counter bits (to
-194 ps, DROPPED[4]).

From the flow's report of the worst path (``build/eco/reports``)::

    1000.0 1120.1 v input external delay
      51.5 1173.1 v input149/Y (BUFx2_ASAP7_75t_R)
      90.6 1263.8 v spare_t38_mux2_1/Y (AO22x1_ASAP7_75t_L)
      ...  (7 full-adder carries, saturation, read mux)
      41.9 2357.6 ^ spare_t44_mux2_1/Y (AO22x1_ASAP7_75t_L)
           2043.1   data required time
           -314.9   slack (VIOLATED)

After the spare, 1.09 ns of release 1.7's logic remains, which a
metal-only ECO cannot change. Even a spare of no delay would leave -224
ps, so no buffering or sizing with spares can close the path, and none was
tried. The repair is structural: select the cleared value after the adders
instead of clearing their operands. By our count that needs, for each of
the 48 counter bits, a select between the old next value and the step (or
0 above bit 7), and for each of HRDATA[15:0] a select on reads of a
counter, with the control and its fanout buffers: about 94 gates, of which
about 72 are AND-OR selects, within the reach of the AHB registers. The
hclk groups hold 56 combinational spares, 4 of them AO22. The spare plan
would have needed about three more hclk groups with a select-heavy mix to
make this change in metal. This is an estimate from the logic, not a
built patch. The item stands in ``signoff/pending`` under
``tca_top_eco:slack`` with that figure.

With the AHB inputs still 1.0 ns after the edge, the path closes at SS
with a longer hclk period: the flow's timing of the ECO layout of run
release-1.8, with the functional SDC and only the hclk period raised,
reads -4.6 ps at 2.31 ns (run eco2-period-1) and +5.4 ps at 2.32 ns (run
eco2-period-2, 431 MHz). At 2.0 ns the same timing reads -314.6 ps,
7.8 ps worse than sign-off. Sign-off was not run at those periods.

A cheaper structure was then looked for in the routed netlist (read by a
script in a scratch folder, not committed; no patch was built or proved).
Flow timing of ECO 2 at SS lists the 51 missing endpoints: HRDATA[15:0],
all 16 bits of DROPPED and of ORDER_ERRORS (their saturation takes the
carry out of bit 15), and TILES[15:13]. The cheapest repair found keeps
the late clear out of the adders altogether:

- HRDATA needs no gate: its read mux takes each counter's next value from
  the net ahead of the counter's last gate (for example ``_09622_`` into
  HRDATA[12]'s AO221), and that input can be moved to the counter's D net.
- The high byte of each counter clears to 0, since a step is at most 255.
  Every bit of DROPPED and ORDER_ERRORS and TILES[15:13], 35 bits, ends in
  an AND2 or NOR2 whose other input is a shared reset net (``net1644``,
  ``net1643``, ``net1884``), which a net that also carries the clear could
  replace without a gate per bit. TILES[12:0] end in an AND2 or NOR2 of
  two other nets, which were not traced.
- The low byte takes the step when cleared, so each of its 24 bits needs a
  select of its own. One AO22x1 makes a select; every other kind in the
  mix needs two gates or more (AOI21 or OAI21 or XOR2 with a NAND2, NOR2
  or INV; three NAND2 or NOR2).

Undoing the clear part of ECO 2 gives back three AO22x1, so the two hclk
groups hold 55 combinational spares. Matched kind by kind, they make at
most 24 selects, which leaves one NOR2x1 and four BUFx2 for the clear's
decode, its complements and its fanout to 24 selects and the high
bytes' last gates: a few
gates short, and that is before the reach of each select and the
complement nets that some forms need were checked. One more hclk group,
or about 20 AO22x1 in place of NAND2x1 and NOR2x1 in the two groups, would
have held this structure. This is our count from the netlist, not a
built patch, and it does not change the conclusion that the change
cannot be made within the spares.

Every other timing figure holds. Slack by clock, from one timing script
run by hand on both layouts with the flow's extraction (so the figures are
the flow's, not sign-off's, and are for comparison):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - core_clk, release 1.7
     - core_clk, ECO 2
     - hclk, release 1.7
     - hclk, ECO 2
   * - func SS setup
     - +105.8
     - +105.8
     - +462.9
     - -314.9
   * - func SS hold
     - +17.4
     - +17.4
     - +34.7
     - +34.7
   * - func FF setup
     - +289.5
     - +289.5
     - +712.6
     - +351.2
   * - func FF hold
     - +0.4
     - +0.4
     - +10.7
     - +10.7
   * - shift SS setup
     - +6630.9
     - +6630.9
     - +6471.8
     - +5696.0
   * - shift SS hold
     - +34.7
     - +34.7
     - +38.9
     - +38.9
   * - shift FF setup
     - +6792.7
     - +6792.7
     - +6721.7
     - +6357.7
   * - shift FF hold
     - +12.3
     - +12.3
     - +14.2
     - +14.2

The core clock is unchanged at every mode and corner. Through the spares,
the worst hold paths are +65.7 ps at SS and +30.2 ps at FF (HSEL to
HRDATA[8]), and the worst setup at FF is +351.2 ps (HWDATA[2] to
HRDATA[8]). In shift mode every port has 3.0 ns, and the same path passes
at +5,696 ps. No slew, capacitance or fanout limit is exceeded on the
touched nets, so no repair was needed for them.

Detour against the reach model
------------------------------

This is the first measurement of the model behind the 25 um reach
(specification, section Spare cells). For each spare, ``make eco-detour``
takes the worst setup path at SS through each of its inputs and reads the
routed wire delay into the spare and out of it to the next cell, less the
wire delay from the old driver to that cell in release 1.7. The model is
evaluated at the spare's farthest joined cell with the AO22x1's drive
(4.50 kOhm, 0.409 fF) and the platform's signal wire:

.. list-table::
   :header-rows: 1

   * - Spare
     - Distance (um)
     - Wire in / out / release out (ps)
     - Measured wire (ps)
     - Model, wire term (ps)
     - Model, total (ps)
   * - ``spare_t38_mux2_0``
     - 12.7
     - 2.6 / 0.6 / 1.2
     - 2.0
     - 1.2
     - 21.0
   * - ``spare_t38_mux2_1``
     - 16.3
     - 2.5 / 4.1 / 6.0
     - 0.7
     - 1.9
     - 27.4
   * - ``spare_t44_mux2_0``
     - 20.7
     - 0.9 / 6.8 / 5.1
     - 2.5
     - 3.0
     - 35.2
   * - ``spare_t44_mux2_1``
     - 10.2
     - 0.6 / 0.3 / 0.1
     - 0.9
     - 0.8
     - 16.8

The wire term agrees within about 1 ps. The model's larger term, the
drivers charging the added wire (2 R c d, 16 to 32 ps here), lies in the
cell delays of the drivers and the spares and was not separated from their
logic delay, so the model's total is not checked by this table. The
spares were chosen near their loads, so none was at the reach.

Before and after
----------------

Release 1.7 is run release-1.7. The ECO is run eco2-signoff-2, the whole
run of ``signoff/tca_top_eco.toml`` that wrote its rows of
``runs/signoff.csv``::

    PASS  frozen       17 of 17 items passed
    PASS  goals        7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN tca_top-eco2 (not signed off): 29 passed; open: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 top
     - ECO 2 top
   * - setup, func SS / TT / FF (ps, sign-off)
     - +105.7 / +250.1 / +328.7
     - -306.8 / +117.5 / +328.7
   * - hold, func SS / TT / FF (ps, sign-off)
     - +21.9 / +14.2 / +8.1
     - +21.9 / +14.2 / +8.1
   * - setup, shift SS / TT / FF (ps, sign-off)
     - +605.0 / +686.4 / +731.3
     - +604.8 / +686.3 / +731.2
   * - top's own power at virus load (mW)
     - 245.675
     - 245.675
   * - static drop, VDD / VSS
     - 1.52% / 1.24%
     - 1.52% / 1.24%
   * - DRC (sampled, 157 of 784 windows)
     - passed
     - passed
   * - wire length (um)
     - 231,365
     - 231,446
   * - cells, cell area (um2)
     - 14,987, 2,277.99
     - 14,987, 2,277.99
   * - spares left in t38 / t44
     - 32 / 32
     - 30 / 30

The four spares switch with their inputs now, but their share does not
show in the power at the reported precision. The project's own checks on
the ECO layout are in the record Release 1.8.

Open and unchecked
------------------

- hclk setup misses at SS by 306.8 ps (pending, above). The ECO is not
  signed off, and release 1.8 ships it with that miss.
- The same-cycle clear in the testbench is found by timing the write onto
  the learnt update cadence; it was met on the first try, and four misses
  would fail the run. The port-level hresetn case checks the response and
  the counters' agreement; the exact case is in the unit bench.
- The testbench run ``clear`` was seen to fail on release 1.7's RTL only
  at its ID check, which comes first; its other checks were not run on the
  unpatched RTL by themselves. The unit bench fails on them (8,350 checks).
- The detour table measures the wires alone, not the drive term.
- DRC is sampled, as for every layout.
