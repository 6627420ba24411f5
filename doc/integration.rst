Integration notes
=================

Isiolo-TCA is delivered as one hard block, ``tca_top``, with the four head
partitions already inside it. It sits between the Q/K/V projection stage
(west) and the residual add (east). These notes give what the chip team
needs to place and time it. The ports and registers are in the interface
document, and the derivation of every budget is in Timing budgets.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - West
     - East
     - North
     - Pin layers
   * - tca_top
     - 158.274 x 481.68
     - s_axis_*, head h's tdata bits beside head h
     - m_axis_*, head h's tdata bits beside head h
     - ahb_*, core_clk, hclk, core_rst_n, hresetn, scan_*
     - M4 west and east, M5 north
   * - tca_head
     - 125.442 x 101.52
     - feat_*
     - res_*
     - ctl_*, gram_*, attn_*, core_clk, core_rst_n, scan_*, head_id
     - M4 west and east, M5 north

Head h holds bits [128h+127:128h] of both streams, u_head0 at the south.
The valid, ready, user and last pins of both streams sit at mid-height. No
pin is on the south edge. Signals use M2 to M7 at the top and M2 to M5 in a
head. M8 and M9 carry power only, and the top's LEF covers M1 to M9 as
obstruction apart from its pins.

Supply
------

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Drop at virus power, limit
     - Drop at virus power, release run
   * - tca_top
     - 16 um M9 pads on a 48 um checkerboard, 15 VDD and 15 VSS
     - 2.04% (bumps to the heads' M5 straps and the top's cells)
     - 1.61% on VDD (11.2 mV), 1.19% on VSS (8.36 mV)
   * - tca_head
     - its M5 straps, VDD and VSS alternating
     - 0.36%
     - 0.24% on each rail (1.65 mV)

Supply enters only through bumps. The top has three bump columns at
x = 31.14, 79.14 and 127.14 um and ten rows from y = 40.68 to 472.68 um.
A bump carries VDD where its column and row numbers add up to an even
number, so the south-west bump is VDD. The package must connect every pad.
The limit of 3% of 0.7 V at 1.25 times virus power is 2.4% at virus power,
shared between the levels as above, since their drops add.

Clocks and timing
-----------------

core_clk runs at 1.125 GHz (888.8 ps) and hclk at 500 MHz, asynchronous to
each other. Every port budget counts from the mean clock arrival at the
port registers of the level, with the tree propagated, and minimum delays
are 0 against that arrival. Each port is assumed to be driven by
BUFx2_ASAP7_75t_L and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (func)
     - Output (func)
   * - s_axis_tvalid, s_axis_tdata, s_axis_tuser, s_axis_tlast
     - core_clk
     - 355 ps
     -
   * - s_axis_tready, m_axis_*
     - core_clk
     -
     - 400 ps
   * - ahb_*, hresetn
     - hclk
     - 1000 ps
     - 900 ps
   * - scan_en, scan_in[3:0], scan_out[3:0]
     - core_clk
     - 266.6 ps
     - 266.6 ps
   * - scan_in[4], scan_out[4]
     - hclk
     - 600 ps
     - 600 ps

In shift every port has 3.0 ns in and out against its own clock.

The Liberty views are timed with the level's own clock tree. Release 1.9
is ECO 3 on release 1.7's top, release 1.8 (withdrawn) is commit
``eaa34ed`` (ECO 2 on release 1.7's top), release 1.7
is commit ``f3e925c``, release 1.6 is
ECO 1 on release 1.5, release 1.5 is commit ``be84314``, release 1.4 commit ``9d8a9c6``, release 1.3 commit
``aad6c29``, release 1.2 commit ``627a2fd``, release 1.1 commit
``28cdea2`` and release 1.0 commit ``0a9f603``. From release 1.4 the views are timed on the routed level
extracted as sign-off extracts it, and earlier ones on the router's own
extraction. The clock insertion that the views give from the clock pin to
the registers, at the smallest input slew, is:

.. list-table::
   :header-rows: 1

   * - View, clock
     - Release
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - tca_top, core_clk
     - 1.7
     - 354 to 506
     - 273 to 386
     - 218 to 321
   * - tca_top, core_clk
     - 1.4 to 1.6
     - 347 to 490
     - 263 to 376
     - 211 to 312
   * - tca_top, core_clk
     - 1.2 and 1.3
     - 351 to 511
     - 267 to 377
     - 212 to 311
   * - tca_top, core_clk
     - 1.1
     - 363 to 514
     - 276 to 389
     - 220 to 323
   * - tca_top, core_clk
     - 1.0
     - 393 to 593
     - 296 to 447
     - 241 to 366
   * - tca_top, hclk
     - 1.7
     - 92 to 102
     - 68 to 76
     - 54 to 61
   * - tca_top, hclk
     - 1.4 and 1.5
     - 91 to 101
     - 67 to 75
     - 53 to 60
   * - tca_top, hclk
     - 1.2 and 1.3
     - 93 to 102
     - 68 to 75
     - 54 to 61
   * - tca_top, hclk
     - 1.1
     - 93 to 101
     - 68 to 75
     - 54 to 60
   * - tca_top, hclk
     - 1.0
     - 65 to 77
     - 48 to 57
     - 38 to 46
   * - tca_head, core_clk
     - 1.7
     - 131 to 255
     - 100 to 191
     - 82 to 154
   * - tca_head, core_clk
     - 1.4 to 1.6
     - 126 to 246
     - 96 to 183
     - 79 to 147
   * - tca_head, core_clk
     - 1.0 to 1.3
     - 136 to 256
     - 100 to 190
     - 80 to 153

The chip's tree must bring core_clk and hclk to the block's pins with the
latency that its own port registers expect from these figures. In release
1.7 the top's registers of core_clk, the spare flip-flops among them,
arrive at 489 ps on average at SS and 288 ps at FF, within 40 and 34 ps of
each other. In releases 1.4 to 1.6 the top's registers of core_clk arrive at 478 ps on average at SS, 353
at TT and 281 at FF, within 29 ps of each other at SS and 38 ps at FF
(releases 1.2 and 1.3: 491, 363 and 289 ps, within 40, 33 and 36 ps;
release 1.1: 498, 369 and 294 ps, within 36, 39 and 49 ps); hclk's
registers arrive within 5 ps.

Inside the top, the clock pins of the six SRAMs hang on a feed of their
own, aimed 50 ps ahead of the mean of the flip-flops at the fast corner, to
cover the SRAMs' input hold. The feed is set on the placement estimate and
trimmed to at least that lead, with 2 ps to spare, on the routed wires,
extracted with the platform's via resistance as sign-off extracts them,
since its route must go around the stores; each reroute of the trim is
extracted and measured again. On the routed release 1.7 top the lead is
54.8 to 60.9 ps at FF and 85.7 to 94.7 ps at SS. On the routed release
1.5 top it was
52.4 to 60.9 ps at FF and 73.0 to 90.2 ps at SS, and 15 hold buffers stand
on SRAM inputs. Release 1.4 had 49.6 to 53.8 ps and 70.5 to 74.8 ps, with
``u_norm_k`` 0.4 ps short, since its single trim counted a feed pad as
9.9 ps that gave back 8.8 ps once routed. Release 1.3 had 50.6 to
56.8 ps and 71.3 to 83.5 ps with 25 such buffers, release 1.2 51.5 to 61.3
ps and 72.0 to 90.4 ps, release 1.1 31 to 37 ps and 44 to 55 ps with 90
such buffers, and release 1.0 48.6 to 54.4 ps and 92 to 95 ps. The SRAMs
are no sinks of the port budgets.

Inside each head, the SRAM clock buffers hang on the upper tree net that
comes nearest the same 50 ps lead on the placement estimate, without a
trim. On the routed head the leads are 37.5 to 53.6 ps at FF; no hold
buffer stands on a head SRAM input, and the head's sign-off hold passed.

Streams
-------

- The source sends a tile as all Q beats (pixels 0 to 255), then K, then
  V: 768 beats, one pixel a beat. ``s_axis_tuser[1:0]`` is the kind
  (0 Q, 1 K, 2 V), and tuser = 3 marks the Q beat of pixel 0, which starts
  a tile. ``s_axis_tlast`` marks pixel 255 of each kind.
- tready falls while the bank for the next beat is busy, and while a
  start mark is due and CTRL.ENABLE is 0 (specification, section Input
  stream). The source must honour it. It may otherwise send at full
  rate, and the next tile's Q and K load during pass 2 of the current
  one.
- A beat whose kind or tlast breaks the order is consumed, dropped and
  counted. After a core reset or an order error the receiver drops beats
  until the next start mark, so the source must restart at a tile
  boundary.
- The output has no backpressure. Each pixel's beat leaves the east edge
  exactly 24 core cycles after its V read is issued, one beat every 16
  cycles within a tile, with ``m_axis_tlast`` on pixel 255. The residual
  add must be timed to that latency and must accept every beat.
- In steady state the first beats of consecutive tiles are 8,863 core
  cycles apart (bench run ``test=workload``), under the 9,000 of the
  specification.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - core_rst_n alone (asynchronous, active low)
     - the datapath and the tile in flight; s_axis_tready and m_axis_tvalid
       are low from the fourth rising core_clk edge after assertion until
       release. The register file keeps its contents
     - 20 ns
   * - hresetn alone (released synchronously to hclk)
     - the register file and the AHB slave; a tile whose pass 1 has started
       finishes with the configuration it holds, and any later pass 1 takes
       the reset values; events in the core while hresetn is asserted are
       not counted; a transfer in the first hclk cycle after release is
       accepted
     - 4 hclk cycles (8 ns)
   * - both
     - everything
     - 20 ns

Either reset alone clears both ends of the handshake between the clock
domains, so no count is added for an event that did not happen. Counts of
events that had not crossed when the reset came are lost.

Scan
----

Shift mode drives both clock ports at 100 MHz with ``scan_en`` high. There
is no scan clock port and no clock mux, and every clock gate is open while
scan_en is high. Every chain stays in one clock domain. Each scan flip-flop
has only an inverted output, so the data inverts at every stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
     - Length
   * - 0 to 3
     - core_clk
     - scan_in[c], chain c of u_head0 to u_head3, then the top's own
       core_clk registers, to scan_out[c]
     - 3,611 flops (chains 0 to 2) and 3,615 (chain 3), each with 803 of the
       top's
   * - 4
     - hclk
     - scan_in[4], the top's hclk registers, scan_out[4]
     - 272 flops

Software
--------

- Program TEMP0 to TEMP3 with ``t * log2(e)`` in BF16, since the softmax
  works in base 2, then set CTRL.ENABLE. A change of configuration takes
  effect from the next tile.
- The power virus is CTRL.OVERRIDE with a PATTERN whose bits alternate,
  such as 0x5A, and an input stream whose Q, K and V are complemented from
  pixel to pixel.

Power
-----

Power at the typical corner (TT, 0.7 V, 25 C) on the release layouts, from
``make check-power`` in runs release-1.5, release-1.4, release-1.3, release-1.2,
release-1.1 and release-1.0 (method and limits
in the run record Typical power beside the power virus):

.. list-table::
   :header-rows: 1

   * - Part
     - Typical workload (mW)
     - Power virus (mW)
   * - each head, releases 1.4 to 1.6
     - 34.95 to 35.13
     - 36.44 to 36.45
   * - each head, releases 1.0 to 1.3
     - 35.03 to 35.22
     - 36.55
   * - four heads, releases 1.4 to 1.6
     - 140.17
     - 145.80
   * - four heads, releases 1.0 to 1.3
     - 140.52
     - 146.20
   * - top's own cells and SRAMs, releases 1.4 to 1.6
     - 27.12
     - 27.47
   * - top's own cells and SRAMs, release 1.3
     - 27.18
     - 27.53
   * - top's own cells and SRAMs, release 1.2
     - 27.19
     - 27.54
   * - top's own cells and SRAMs, release 1.1
     - 27.48
     - 27.92
   * - top's own cells and SRAMs, release 1.0
     - 27.88
     - 28.51
   * - whole block, releases 1.4 to 1.6
     - 167.29
     - 173.27
   * - whole block, release 1.3
     - 167.70
     - 173.73
   * - whole block, release 1.2
     - 167.71
     - 173.74
   * - whole block, release 1.1
     - 168.00
     - 174.12
   * - whole block, release 1.0
     - 168.40
     - 174.71

The SRAMs draw the same in both workloads (28.01 mW a head, 18.93 mW at
the top), since their views charge a fixed energy on every clock edge. The
activity comes from zero-delay simulation, so glitches are not counted.
Sign-off's power check, which charges the SRAMs the specification's IR
figures on top of their Liberty power, gives 244.5 mW for the block under
the virus in releases 1.4 to 1.6 (244.9 mW in releases 1.2 and 1.3, 245.3 mW in
release 1.1, 245.9 mW in release 1.0), and the drop figures
above rest on that.

Release 1.6 and ECO 1
---------------------

Release 1.6 ships the top of ECO 1: release 1.5's routed top with the 268
cells that make ORDER_ERRORS and DROPPED saturate and ID read version 2
(record ECO 1). Outline, pins, bumps, grid, clock tree, scan chains and
every cell of release 1.5 stay where they were, which sign-off's frozen
check holds, and the head is release 1.4's. The top's LEF is the same file
as release 1.5's. A chip that has taken release 1.5 takes the top's GDS,
netlist, SPEF and Liberty again.

- Software tells the two apart by ID[15:8]: 1 up to release 1.5, 2 from
  release 1.6.
- Core-clock timing at the pins is unchanged, and the views' core_clk
  insertion moves by 0.2 ps at most. The router moved one hclk leaf net,
  which brings hclk's earliest register 1.2 ps later at SS.
- The AHB input paths to HRDATA now run through the patch's read mux. They
  keep +276.5 ps against the 1.0 ns budget at SS (+475.0 ps in release
  1.5), in the flow's timing of the ECO layout.

From release 1.7 ECO 1's function is in the base RTL, and the top is laid
out again from it. Release 1.6 is rebuilt from its tag (``git checkout
release-1.6``, then ``make signoff``).

Spare cells and metal-only fixes
--------------------------------

From release 1.7 each head carries 11 groups of spare cells and the top
44, each group 32 spares and 4 tie cells (specification, section Spare
cells). The picture of each level marks them (``doc/images/tca_head_spares.png``
and ``doc/images/tca_top_spares.png``), and ``flow/spares_plan.tcl`` gives
the sites. Every spare is an instance named ``spare_GROUP_KIND_N`` in the
level's netlist and DEF, with its inputs on the tie net
``spare_GROUP_tie_N_low`` and its output open. The heads' spares sit inside
the head's abstract, so a fix in a head is made in the head's database and
the head's GDS is merged into the top again. The top's view is not changed
by a fix inside a head unless a port changes.

A metal-only fix on a released layout goes as follows:

- pick the spares within 25 um of the logic to change, in a group of the
  same clock domain (every register has one of each kind that close);
- disconnect each input that the fix uses from its tie net, connect it and
  the output to the functional nets, and leave the unused spares tied;
- for a new register, use a spare flip-flop of the group. Its clock pin is
  already on the tree, so only D and QN are wired, and a synchronous reset
  goes through a spare NOR2 in front of D. It stays out of scan;
- reroute the touched nets incrementally on M2 to M5 in a head or M2 to M7
  at the top, with their vias, and keep every cell and base layer;
- sign the result off with a frozen table that keeps placement, clock
  tree, pins and outline, and the base layers (sign-off's ``frozen`` check,
  ``base_layers``).

A spare at the reach adds about 41 ps to the path that it joins, so a fix
on a path with less slack than that needs a nearer group or a second
spare as a repeater.

Release 1.9 and ECO 3
---------------------

Release 1.9 ships ECO 3 as a metal-only drop on release 1.7's top:
COUNTS_CLEAR at 0x02C and ID version 4 (interface document, section
Register map). Every cell, fill and tap cell stands as in release 1.7, and
the head is release 1.7's. Nine spare cells of the two hclk groups carry
the change. Three build the decode of a write to word 0x00B from the
registered write word, and the others stand between the old driver of a
net and its loads:

.. list-table::
   :header-rows: 1

   * - Spare
     - Drives
     - Adds
   * - ``spare_t44_nand2_2``, ``spare_t44_nand2_3``, ``spare_t44_nor2_4``
     - ``eco3_decode0_2``
     - write-word bits 0 and 1 high and bits 8 and 9 low
   * - ``spare_t44_mux2_0``
     - ``_09374_``, the clear of TILES
     - a write of word 0x00B
   * - ``spare_t38_mux2_0``
     - ``_09265_``, the clear of DROPPED
     - the same
   * - ``spare_t38_mux2_1``
     - ``_09310_``, the clear of ORDER_ERRORS
     - the same
   * - ``spare_t44_inv_2``, ``spare_t44_aoi21_0``
     - ``_09592_``, the D input of HRDATA[9]
     - 0 on a read of ID
   * - ``spare_t44_mux2_1``
     - ``_09606_``, the D input of HRDATA[10]
     - 1 on a read of ID

The drop changes these masks of the top, from a comparison of release
1.7's and release 1.9's top GDS layer by layer (``make check-masks-eco``):
V1, M2, V2, M3, V3, M4, V4 and M5. M1 and everything below it, and M6 to
M9 with their cuts, are unchanged. The head's GDS is unchanged.

Left for a later fix in the hclk domain: group t38 keeps 30 spares (4
INVx1, 2 BUFx2, 6 NAND2x1, 6 NOR2x1, 3 AOI21x1, 3 OAI21x1, 2 XOR2x1, 4
DFFHQNx1) and group t44 keeps 25 (3 INVx1, 2 BUFx2, 4 NAND2x1, 5 NOR2x1, 2
AOI21x1, 3 OAI21x1, 2 XOR2x1, 4 DFFHQNx1). No AO22x1 is left there. The
core_clk groups are untouched.

The clear is decoded from the registered address of the write, so the
hclk paths through the spares start early in the cycle. By the flow's
timing of the ECO top, hclk setup at SS is +409.3 ps against +463.2 ps on
release 1.7's top, with the AHB inputs at 1.0 ns after the edge, and the
core clock is unchanged at every mode and corner (record ECO 3).

Release 1.8 (ECO 2, CTRL bit 2 as CLEAR_COUNTS, ID version 3) is
withdrawn. Its top misses hclk setup at SS by 306.8 ps, and its hand-off
shipped that top (record ECO 2). It stays tagged as the record of the
attempt and should not be integrated. From release 1.9, ``make handoff``
ships the ECO top only when the ECO's configuration has passed under the
release bars on the layout that is there, and release 1.7's top
otherwise (``checks/shipping_top.py``; ``build/handoff/tca_top/built_from.txt``
names the source). Release 1.7's top remains buildable from its tag and
from ``make views-top``.

Hand-off views
--------------

``make signoff`` builds both levels from the committed sources and signs
them off, and its last step, ``make handoff``, gathers the views in
``build/handoff/tca_head`` and ``build/handoff/tca_top``. In release 1.6
the top's files were ECO 1's, in release 1.7 the top's own layout, in
release 1.8 ECO 2's, and in release 1.9 they are ECO 3's once its
configuration passes under the release bars:

.. list-table::
   :header-rows: 1

   * - File
     - Made from
   * - LEVEL.gds
     - the routed level streamed with its cells; the top's GDS takes in
       the head's. The SRAMs are empty cells, since the kit has no layout
       for them
   * - LEVEL.lef
     - the routed database; the head's supply pins are its M5 straps, the
       top's its M9 pads
   * - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - the routed database with the extraction below and propagated clocks, each
       corner written in a session of its own, from the functional SDC
       without its driving cells; the top's views are written with the
       head's view of the same corner
   * - LEVEL.v
     - the final netlist of the routed level
   * - LEVEL_slow.spef, LEVEL_typical.spef, LEVEL_fast.spef
     - the routed level extracted as sign-off extracts it, by OpenROAD with
       the platform's via resistance; the kit's extraction rules hold one
       process corner, so the three files are the same extraction
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - the constraints of each mode. They source the sign-off tool's
       helper that sets the port budgets against the mean clock arrival
   * - LEVEL_ir_virus.png
     - sign-off's static drop of the level at virus power, VDD and VSS

Estimates and limits of the checks
----------------------------------

- The kit's SRAM views are typical only. Every timing figure that rests
  on them is an estimate, and sign-off derates them by 10%. The SRAMs'
  power for the drop is the specification's figure or their Liberty's,
  also an estimate.
- Sign-off's DRC reads a sample of windows in each run, 157 of the top's
  784 and 36 of the head's 143. On the top's layouts of release 1.5 and of
  ECO 1 (release 1.6), and on the head's of releases 1.4 to 1.6, the
  release run and a second draw of each (seed 2) passed. So at most 314 of
  each top's windows and 72 of the head's were checked, and the rest were
  not.
- The SRAMs have no layout, so LVS traces the metal to their LEF pins and
  does not check inside them, and the head is traced to its pins at the
  top.
