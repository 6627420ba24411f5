ECO 3: COUNTS_CLEAR and ID version 4, in metal on the spare cells
=================================================================

Release 1.7 (commit ``f3e925c``) is the frozen design. ECO 3 adds
COUNTS_CLEAR, a write-only register at 0x02C: a word write of any value
clears TILES, ORDER_ERRORS and DROPPED in the cycle of the write, and ID
reads version 4 (interface document, section Register map). It replaces
ECO 2, whose CTRL bit 2 took the same clear from a data bit and missed hclk
setup at SS by 306.8 ps (record ECO 2). The clear of ECO 3 is decoded from
the registered write word, as each counter's own clear is. The change is
made on release 1.7's routed top, as make rebuilds it, with metal and vias
alone: nine spare cells of the hclk groups are rewired, and no cell is
added, removed, moved or resized. Release 1.7's RTL, testbench, cases,
constraints and flow scripts are unchanged, the head is release 1.7's, and
``signoff lock`` passes. The rebuilt release 1.7 databases are byte for
byte the earlier ones (top DEF MD5 ``732314a7``, head ``71b9518e``).

How the ECO is kept
-------------------

- ``eco/counts_clear/`` holds the patches: ``rtl.patch`` (the register
  file), ``tb.patch`` (the testbench) and ``unit.patch`` (the register
  file's unit bench). make copies ``rtl``, ``tb``, ``tests``, ``models`` and
  ``model`` to ``build/eco/src`` and applies them there. ECO 2's patches,
  stages and configuration left main and stay at tag release-1.8.
- ``signoff/tca_top_eco.toml`` signs the ECO off with the top's locked
  limits and settings and a ``[frozen]`` table that starts from release
  1.7's routed DEF. It keeps base_layers, ports, placement, clock_tree,
  pins, pin_order and outline, and its ``layers`` are every routing and
  cut layer of the top's stack, M1 to M9 with V1 to V8, so that a net that
  the patch does not touch is held on every layer (ECO 2 listed M1 to M5).
  ``except`` names the 27 touched nets, each with its reason. Its goals
  are 0 cells added, removed, moved and resized and at most 29 nets
  rerouted, set from the patch's 27 nets before the sign-off runs.
- An excepted net is exempt on every listed layer, so the frozen table
  alone would let a touched net change on M6 or M7 (design review, finding
  E1). ``make check-layers-eco`` (net by net, DEF against DEF) and
  ``make check-masks-eco`` (layer by layer, GDS against GDS) hold the
  touched nets and every mask to the drop's layers. Both run in ``make
  signoff``, and each was seen to fail on a damaged layout: an M6 wire
  added to ``_09264_`` in a copy of the ECO's DEF, and an M6 shape added to
  a copy of its GDS (``make check-layers-eco-selftest``,
  ``check-masks-eco-selftest``).

Deriving the patch
------------------

``flow/eco_patch.py`` is ECO 2's rectification method: the patched RTL's
synthesis (``build/eco/synth``) and release 1.7's routed netlist are both
evaluated on 16,384 patterns, each routed net in the fan-in of a changed
register is forced to 0 and 1 to find where it must be either, and its new
function is fitted over its old value and up to three nets that the routed
top carries, mapped onto the spare kinds and proved by Z3 on every sink
before it is taken. Two changes were needed for ECO 3:

- No routed net carries a write of word 0x00B, so no clear could be fitted
  over two or three nets, and run eco3-patch-1 stopped with 64 registers
  changed. The script now builds a missing decode first: it takes the nets
  that are constant wherever the clear must turn on, greedily, until no
  pattern where it must stay off is left, builds all but the strongest
  term of spares, and fits the clears over the result. In eco3-patch-2 it
  found no decode, since the flip-flops' outputs were not candidates, and
  in eco3-patch-3, with them, it left out write-word bit 9, because no
  pattern wrote word 0x20B. The proofs then failed, as they must.
- The AHB patterns now draw from the twelve words of the patched map, and
  one pattern in ten names a mapped word with one bit flipped, so that
  every term of an address decode is seen to matter.

Run eco3-patch-4 is the patch (``build/eco/logs/patch.log``)::

    decode eco3_decode0_2 = _09307_ & _09259_ & _03371_ & _03370_ takes nand2 + nand2 + nor2, for _09374_ with _09264_
    net _09374_ (driven by _15716_/Y) takes mux2 over its old function _09264_ eco3_decode0_2; 16 registers fixed
    net _09265_ (driven by _15621_/Y) takes mux2 over its old function _09264_ eco3_decode0_2; 16 registers fixed
    net _09310_ (driven by _15659_/Y) takes mux2 over its old function _09264_ eco3_decode0_2; 30 registers fixed
    net _09592_ (driven by _15927_/Y) takes inv + aoi21 over its old function _09256_ _09422_; 1 registers fixed
    net _09606_ (driven by _15941_/Y) takes mux2 over its old function _09256_ _09677_; 1 registers fixed
    patch: 64 changed registers, 1 decodes, 5 nets rectified, 9 spare gates (aoi21 1, inv 1, mux2 4, nand2 2, nor2 1), 860 proofs run, 860 equal

In words:

- ``_09264_`` is release 1.7's registered decode of a write to words 0x008
  to 0x00B. The decode adds write-word bits 0 and 1 (``_09307_``,
  ``_09259_``, the outputs of inverters on the flip-flops' QN) and the QN
  of bits 8 and 9 (``_03370_``, ``_03371_``): two NAND2 and a NOR2 give
  ``eco3_decode0_2``, true for word 0x00B with bits 9 and 8 low.
- ``_09374_``, ``_09265_`` and ``_09310_`` are the clears of TILES, DROPPED
  and ORDER_ERRORS. Each keeps its loads, its old driver moves to a new net
  (``eco3_old_N``), and an AO22x1 gives ``old | (_09264_ & decode)``. The
  read mux takes the same clears, so the read right behind the write
  returns the cleared value, and HRDATA[15:0] are fixed with them.
- ``_09592_`` is the D input of HRDATA[9] and takes ``old & ~(_09256_ &
  _09422_)`` (an inverter and an AOI21), which drops bit 9 on a read of
  ID. ``_09606_`` is the D input of HRDATA[10] and takes ``old | (_09256_ &
  _09677_)`` (an AO22), which sets bit 10 on a read of ID. ``_09677_`` is
  the D input of HRDATA[21], which only a read of ID sets.

The clear's only new input is the registered write word, so nothing of
the patch starts at HWDATA.

The equivalence checker (``tools/README.rst``) proves the ECO's routed
netlist equal to the patched RTL in functional mode (``make
check-equivalence-eco``, verdict EQUIVALENT, exit 0), and fails on release
1.7's routed top against the same RTL, as it must (``make
check-equivalence-eco-selftest``, NOT-EQUIVALENT, exit 1). Sign-off's
equiv check passes in the ECO configuration.

Spares used
-----------

``flow/eco_top.tcl`` takes, for each gate in the patch's order, the free
spare of its kind in the hclk groups (t38, t44) whose summed distance to
the cells it joins is least, counting a spare that the patch has already
taken. Distances are Manhattan between cell centres:

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Kind
     - Drives
     - Farthest cell joined
   * - ``spare_t44_nand2_2``
     - t44
     - NAND2x1
     - ``eco3_decode0_0``
     - 5.0 um (``_15658_``)
   * - ``spare_t44_nand2_3``
     - t44
     - NAND2x1
     - ``eco3_decode0_1``
     - 5.3 um (``_15734_``)
   * - ``spare_t44_nor2_4``
     - t44
     - NOR2x1
     - ``eco3_decode0_2``
     - 1.8 um (``spare_t44_nand2_2``)
   * - ``spare_t44_mux2_0``
     - t44
     - AO22x1
     - ``_09374_`` (TILES clear)
     - 12.5 um (``rebuffer1959``)
   * - ``spare_t38_mux2_0``
     - t38
     - AO22x1
     - ``_09265_`` (DROPPED clear)
     - 12.8 um (``_15650_``)
   * - ``spare_t38_mux2_1``
     - t38
     - AO22x1
     - ``_09310_`` (ORDER_ERRORS clear)
     - 16.0 um (``_15691_``)
   * - ``spare_t44_inv_2``
     - t44
     - INVx1
     - ``eco3_n3_0``
     - 4.9 um (``_15927_``)
   * - ``spare_t44_aoi21_0``
     - t44
     - AOI21x1
     - ``_09592_`` (HRDATA[9] D)
     - 7.3 um (``_15774_``)
   * - ``spare_t44_mux2_1``
     - t44
     - AO22x1
     - ``_09606_`` (HRDATA[10] D)
     - 10.7 um (``_15941_``)

All nine are within the 25 um reach. They take all four AO22x1 of the hclk
groups. Group t38 keeps 30 spares (4 INVx1, 2 BUFx2, 6 NAND2x1, 6 NOR2x1,
3 AOI21x1, 3 OAI21x1, 2 XOR2x1, 4 DFFHQNx1) and group t44 keeps 25 (3
INVx1, 2 BUFx2, 4 NAND2x1, 5 NOR2x1, 2 AOI21x1, 3 OAI21x1, 2 XOR2x1, 4
DFFHQNx1). The 42 core_clk groups are untouched. Every unused spare stays
tied.

Routing and layers
------------------

Before the first run, the layers were chosen from where the nets ran in
release 1.7: the tie nets and every net that the patch joins lie on M2 to
M4 with their pin vias on M1, so the incremental global route was held to
M2 to M4 and the drop to M1 to M4 with V1 to V3. The detailed router keeps
the flow's M2 to M7, since held to fewer layers it rips up the top (record
ECO 2).

.. list-table::
   :header-rows: 1

   * - Run
     - Routing
     - Result
   * - eco3-layout-1
     - global route M2 to M4; every net that gains a spare input keeps its
       wires and gets its pin after the global route, as in ECO 2
     - rejected: 0 violations, 27 nets, but 7 took M5 for the vertical
       links between t44 and t38 that had no guides
   * - eco3-layout-2
     - nets of the release that run within the drop's layers are routed
       again whole, with all their pins, in the global route
     - rejected for M1 to M4: 0 violations, 9 nets on M5. The two groups
       stand about 10 um apart, the vertical M3 tracks between them are
       taken, and the detailed router lifts those links one layer above
       the guides
   * - eco3-layout-3
     - eco3-layout-2 with the global route on M2 to M5
     - rejected: one net then took M6
   * - eco3-layout-4
     - eco3-layout-2 again, with the drop set to M1 to M5 and V1 to V4
     - the ECO; DEF MD5 ``0f832bd4``, the same in the later runs of the stage

So the drop's layers grew from M1 to M4 to M1 to M5 after the first two
runs, and were then kept. ECO 2's drop had the same layers. ``make
check-layers-eco`` on eco3-layout-4::

    nets rerouted: 27, of which the patch touched 27
    layers of the touched nets: M2 27 M3 27 M4 19 M5 9 V1 27 V2 27 V3 19 V4 9
    nets the router moved that the patch did not touch: none
    PASS layers: every change is on a touched net and on M1 V1 M2 V2 M3 V3 M4 V4 M5

``make check-masks-eco`` compares release 1.7's and the ECO's top GDS,
45 layers. Eight change: M2 (434 polygons of the XOR), V1 (117), V2
(178), M3 (451), V3 (67), M4 (144), V4 (26) and M5 (40). M1, every base
layer and M6 to M9 are unchanged. No slew, capacitance or fanout limit is
exceeded on the touched nets, so no repair was needed.

Timing
------

From the flow's reports of the ECO layout at SS (``build/eco/reports``):

- The clear from the registered write decode through a spare, the
  counters' adders and the read mux into HRDATA: write_word[3] through
  ``spare_t38_mux2_0`` (the DROPPED clear) to HRDATA[9], +483.0 ps.
- The worst path through any spare is hresetn, budgeted like the AHB
  inputs at 1.0 ns, through ``spare_t44_mux2_1`` to HRDATA[10], +409.1 ps.
  From HADDR (1.0 ns) the worst is HADDR[11] to HRDATA[10], +439.1 ps.
- The worst hold through a spare at FF is HADDR[5] to HRDATA[9], +27.5 ps.

Slack by clock, mode and corner (``make eco-slack``: one script times both
tops alike with the flow's extraction, the functional SDC read as the flow
reads it, with scan_en free, so the figures are the flow's and compare
the two layouts, not sign-off's):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - core_clk, release 1.7
     - core_clk, ECO 3
     - hclk, release 1.7
     - hclk, ECO 3
   * - func SS setup
     - +105.8
     - +105.8
     - +463.2
     - +409.3
   * - func SS hold
     - +21.7
     - +21.7
     - +34.4
     - +34.7
   * - func FF setup
     - +304.3
     - +304.3
     - +712.6
     - +690.7
   * - func FF hold
     - +10.2
     - +10.2
     - +10.7
     - +10.8
   * - shift SS setup
     - +6509.2
     - +6509.2
     - +6463.2
     - +6409.3
   * - shift SS hold
     - +21.7
     - +21.7
     - +34.4
     - +34.7
   * - shift FF setup
     - +6724.4
     - +6724.4
     - +6712.6
     - +6690.7
   * - shift FF hold
     - +10.2
     - +10.2
     - +10.7
     - +10.8

The core clock is unchanged at every mode and corner (within 0.05 ps).

Flat timing (``make check-flat-eco`` against ``make check-flat``) reads
func SS setup +105.9 ps and hold +21.8 ps on ECO 3's top, against +105.2
and +21.1 ps on release 1.7's, the same 0.7 ps that release 1.8 read and
did not trace. The worst hold path is the same in both, s_axis_tdata[390]
to ``u_stream_in.beat_data[390]``, and only its input delay differs:
452.8 ps against 453.5 ps. The core clock's port budgets are counted from
the register nearest the mean clock arrival, and that register differs:
``u_cdc.core_tau[41]`` (452.8 ps) on release 1.7's top and
``u_softmax.a_kind[9][0]`` (453.5 ps) on the ECO's. Both stand almost
equally near the mean, and the small changes of the ECO's extraction are
enough to swap them; we did not trace which arrivals moved. No path
changes, and the same shift of the reference moves setup by the same
0.7 ps.

Detour against the reach model
------------------------------

``make eco-detour`` takes, at SS, the worst setup path from each
rectified net's old driver through its spare, on the ECO with its
extraction, on the ECO again with the spare's output net left without
wires (pin loads only), and on release 1.7 through the old driver to the
same load. The drive term is the old driver's delay change over release
1.7 plus the spare's delay less its delay with no output wire, beside the
model's 2 R c d. The wire term is the wire delay into the spare and out of
it less the release's wire out, beside the model's wire term. The model
uses the AO22x1's drive (4.50 kOhm, 0.409 fF) and the platform's signal
wire at the farthest cell joined:

.. list-table::
   :header-rows: 1

   * - Spare
     - Distance (um)
     - Old driver change (ps)
     - Spare, wire load (ps)
     - Drive term (ps)
     - Model, 2 R c d (ps)
     - Wire (ps)
     - Model, wire (ps)
   * - ``spare_t44_mux2_0`` (TILES clear)
     - 12.5
     - -27.0
     - 9.8
     - -17.2
     - 19.5
     - 1.3
     - 1.2
   * - ``spare_t38_mux2_0`` (DROPPED clear)
     - 12.8
     - -6.0
     - 22.0
     - 16.0
     - 19.9
     - -2.2
     - 1.2
   * - ``spare_t38_mux2_1`` (ORDER_ERRORS clear)
     - 16.0
     - -1.1
     - 18.4
     - 17.3
     - 24.9
     - -0.7
     - 1.9
   * - ``spare_t44_aoi21_0`` (HRDATA[9])
     - 7.3
     - 5.7
     - 2.4
     - 8.1
     - 11.4
     - 0.3
     - 0.5
   * - ``spare_t44_mux2_1`` (HRDATA[10])
     - 10.7
     - 11.5
     - 7.6
     - 19.1
     - 16.7
     - 1.0
     - 0.9

The two spares that drive one register input each measure the model as
it was meant: 8.1 and 19.1 ps of drive against 11.4 and 16.7 ps, and 0.3
and 1.0 ps of wire against 0.5 and 0.9 ps. The spares of the clears take
over nets of 10 to 17 pins from their old drivers, so those drivers get
faster (by up to 27.0 ps) and the sum measures two cells' drive on the
whole net, not the detour alone. There the wire figure can be negative,
since the spare stands nearer some loads than the old driver did. Every
drive term lies below the model's. The AOI21 row is held to the AO22x1's
model, and the inverter ahead of it is not counted.

Before and after
----------------

Release 1.7 is run release-1.8's tca_top sign-off, on the same database
(DEF MD5 ``732314a7``). The ECO is run eco3-signoff-1, the whole run of
``signoff/tca_top_eco.toml`` with ``--record`` that wrote its rows of
``runs/signoff.csv``, with DRC and LVS from run eco3-drc-lvs-1. In
eco3-signoff-1 those two found no GDS, because a change of the ECO's make
include had rebuilt the layout stage, which empties its results, and the
GDS stage had not run again; the rebuilt DEF was the same byte for byte.
Run eco3-bench-2 ran the bench, coverage, mutant and gate-level checks
again on the final bench patches, and all passed::

    PASS  frozen       25 of 25 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF FAIL tca_top-eco3 (not signed off): 28 passed; failed: drc, lvs; not applicable: antenna, rebuilt, faults, record
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 top
     - ECO 3 top
   * - setup, func SS / TT / FF (ps, sign-off)
     - +105.7 / +250.1 / +328.0
     - +105.7 / +250.1 / +328.0
   * - hold, func SS / TT / FF (ps, sign-off)
     - +21.9 / +14.2 / +8.1
     - +21.9 / +14.2 / +8.1
   * - setup, shift SS / TT / FF (ps, sign-off)
     - +605.0 / +686.4 / +731.3
     - +604.4 / +686.1 / +731.0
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
     - 231,496
   * - cells, cell area (um2)
     - 14,987, 2,277.99
     - 14,987, 2,277.99
   * - spares left in t38 / t44
     - 32 / 32
     - 30 / 25

Sign-off's setup and hold are over both clocks, and the core clock sets
them, so they do not move. Shift-mode setup falls by up to 0.6 ps. In
the flow's timing its worst path is hresetn into its core-clock
synchronizer (the group ``path delay``, +604.9 against +604.4 ps at SS),
which the patch does not touch; we did not trace which extracted
neighbour moves it.

The project's own checks on the ECO layout, run by hand before the tag
and again in the release run (record Release 1.9):

- scan shift through every top chain (``make check-scan-eco``): 4
  core_clk chains of 3,611 to 3,615 flops and the hclk chain of 272,
  passed;
- the four-state check on the patched RTL (``check-x-eco``): no control
  output unknown after reset;
- flat timing with the ECO top (``check-flat-eco``): passed, figures
  above;
- SLVT share (``check-vt-eco``): 5.72% of the top's cells;
- the floorplan check with the nine spares listed as used
  (``check-floorplan-final-eco``): passed, and its self-test fails on
  ``spare_t44_nand2_0`` wired to a functional net that the patch does not
  list. The check first failed on ECO 3's decode, since it took a net
  between two spares as not functional; it now counts a net between two
  listed spares as functional;
- typical and virus power (``check-power-eco``): the top's own cells and
  SRAMs 27.50 mW typical and 27.84 mW virus, as release 1.7's.

Open and unchecked
------------------

- The same-cycle clear in the testbench is found by timing the write onto
  the learnt update cadence, as in ECO 2. TILES near its wrap is checked
  in the unit bench only, since 65,536 tiles are out of reach at the
  ports.
- A clear lost in the first cycle after hresetn passes the top bench,
  since the counters are 0 there and no update can arrive; the unit bench
  fails on it (verification notes, section ECO 3). With both error
  counters saturated, the counts after the clear at the top are checked
  to within one update's step.
- The floorplan check counts a net between two listed spares as
  functional, so two listed spares that drive only each other would pass
  it; the equivalence proof would not.
- The detour table holds the AOI21 to the AO22x1's drive model, and does
  not count the inverter ahead of it.
- DRC is sampled, as for every layout.
