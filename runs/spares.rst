Spare cells
===========

Release 1.7 takes ECO 1 into the base RTL and adds spare cells to both
levels, so that a later fix can be wired in metal and vias alone. The plan
(the specification, section Spare cells) gives a group of 32 spares and 4
tie cells, a reach of 25 um from every register to a spare of each kind in
its own clock domain, and fixed sites. This record covers the layout runs
that put the spares in and what they cost against release 1.6.

Runs
----

All runs used 8 threads. The flow figures are those of the final report
(``6_timing_corners.txt``); the sign-off figures come from
``signoff run --only slack,clocks,electrical`` or from a whole run.

- spares-base-1 laid out the base RTL with ECO 1 and no spares, to part
  the effect of the new RTL from that of the spares. The top kept +41.9 ps
  of setup where release 1.6's flow report had +65.6 ps. The worst path is
  the same softmax adder chain (``u_softmax.c_tag[4][*]`` to
  ``u_softmax.c5_low[15]``), whose cells took 36 ps more in the new
  placement, with the clock skew against it unchanged (capture 63 ps ahead
  of launch). The repair after the tree worked to a setup margin of zero,
  so whatever slack a placement left above zero stayed as chance left it.
- spares-layout-1 added 38 groups at the top and 11 in the head. The head
  kept +60.7 ps and the top +46.6 ps in the flow's reports.
- spares-layout-2 set the post-tree repair's setup margin to 70 ps at both
  levels. Sign-off's timing (run spares-slack-1) read +109.4 / +14.1 ps at
  the head and +76.3 / +9.6 ps at the top. The floorplan check then found
  two faults of the layout step: the spare flip-flops' clock pins were left
  open (the step skipped every pin that is not a signal pin before it
  looked for the clock pin), and the placer had pushed the groups whose
  sites lie in the top's strip regions 14 to 61 um out of their strips,
  since it keeps every cell that belongs to no region out of a region.
- spares-layout-3 joined each such group to its region and hung the spare
  clocks on the tree. Eight of the top's registers then lay up to 5.1 um
  beyond the reach (worst 30.1 um), in the west and east strips.
- spares-layout-4 added six sites at the top (t39 to t44), proposed by
  ``flow/spare_sites.py --keep`` from that placement for the 27 registers
  beyond 21 um of the groups as placed. Every register is now within
  21.8 um of each kind. Sign-off's timing (run spares-slack-2) read
  +126.8 / +14.1 ps at the head and +105.7 / +8.1 ps at the top.
- The first whole sign-off of that layout stopped at the netlist checks,
  since each tie cell and the net that it drives had the same name, which
  the netlist reader refuses. The nets now end in ``_low``. Run
  spares-signoff-1 signed off both levels with ``--record``.

Count and area
--------------

From the plan and the kit's LEF. Every group holds the full mix.

.. list-table::
   :header-rows: 1

   * - Kind (cell)
     - A group
     - Area in a group (um2)
     - tca_head, 11 groups (um2)
     - tca_top, 44 groups (um2)
   * - inv (INVx1)
     - 4
     - 0.175
     - 1.92
     - 7.70
   * - buf (BUFx2)
     - 2
     - 0.146
     - 1.60
     - 6.42
   * - nand2 (NAND2x1)
     - 6
     - 0.525
     - 5.77
     - 23.09
   * - nor2 (NOR2x1)
     - 6
     - 0.525
     - 5.77
     - 23.09
   * - aoi21 (AOI21x1)
     - 3
     - 0.350
     - 3.85
     - 15.40
   * - oai21 (OAI21x1)
     - 3
     - 0.350
     - 3.85
     - 15.40
   * - xor2 (XOR2x1)
     - 2
     - 0.350
     - 3.85
     - 15.40
   * - mux2 (AO22x1)
     - 2
     - 0.262
     - 2.89
     - 11.55
   * - dff (DFFHQNx1)
     - 4
     - 1.166
     - 12.83
     - 51.32
   * - tie (TIELOx1)
     - 4
     - 0.175
     - 1.92
     - 7.70
   * - All
     - 36 cells
     - 4.024
     - 44.3 (396 cells)
     - 177.1 (1,584 cells)

Four heads carry 1,584 spare cells and the top 1,584, 3,168 in the block.
The top has 42 groups on core_clk and 2 on hclk.

Reach
-----

The floorplan check on the routed layouts of spares-layout-4 (the same
files as spares-signoff-1) reads::

    PASS spare groups           11 groups, 352 of 352 spares and 44 of 44 ties as planned, 0 problems
    PASS spare reach            2809 registers on {core_clk}, worst inv 21.0, buf 20.9, nand2 20.0, nor2 20.3, aoi21 19.3, oai21 21.0, xor2 21.1, mux2 20.0, dff 19.8 um (at most 25.0), 0 beyond reach, 0 with no clock port
    PASS spare ties             44 tie nets of at most 16 inputs, 44 clock pins on their domain's port, 0 problems
    PASS spare isolation        44 nets of 396 spare cells, 0 pins on nets shared with other cells or ports
    PASS spare groups           44 groups, 1408 of 1408 spares and 176 of 176 ties as planned, 0 problems
    PASS spare reach            3484 registers on {core_clk hclk}, worst inv 21.2, buf 21.8, nand2 21.1, nor2 20.7, aoi21 20.3, oai21 21.1, xor2 21.5, mux2 21.8, dff 21.0 um (at most 25.0), 0 beyond reach, 0 with no clock port
    PASS spare ties             176 tie nets of at most 16 inputs, 176 clock pins on their domain's port, 0 problems
    PASS spare isolation        176 nets of 1584 spare cells, 0 pins on nets shared with other cells or ports

The check's self-test (``make check-floorplan-selftest``, in CI) removes
head group h05, swaps a spare's cell and moves a spare input onto scan_en
in a copy of the placed head, and every spare item then fails, with the
earlier macro, pin and chain damages::

    FAIL spare groups           11 groups, 319 of 352 spares and 40 of 44 ties as planned, 37 problems {spare_h01_inv_0 is INVx2_ASAP7_75t_L} {spare_h05_inv_0 missing} ...
    FAIL spare reach            2809 registers on {core_clk}, worst inv 66.4, ... 253 beyond reach ...
    FAIL spare ties             ... {spare_h03_nand2_0/A on scan_en driven by {}}
    FAIL spare isolation        ... {spare_h03_nand2_0/A on scan_en with rebuffer890 {port scan_en}}

The damages were also tried one at a time on copies of the placed head (a
spare output on a functional net, a spare clock behind a clock gate, a tie
with 18 loads, a register clock left open, the plan file missing), and each
failed the item that it should.

Release 1.6 against release 1.7
-------------------------------

The figures of release 1.6 are those of run release-1.6 (its shipping top
is ECO 1's). Those of release 1.7 come from run spares-signoff-1 and from
the project's own checks on the same layouts (``make check-floorplan-final
check-vt check-scan check-x check-latency check-flat check-power``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Head setup / hold, sign-off (ps)
     - +65.4 / +14.1
     - +126.8 / +14.1
   * - Top setup / hold, sign-off (ps)
     - +66.5 / +10.0
     - +105.7 / +8.1
   * - Flat timing, func SS setup / FF hold (ps)
     - +65.4 / +10.0
     - +105.2 / +8.0
   * - Flat timing, shift SS setup (ps)
     - +647.8
     - +605.0
   * - Top registers' clock spread, SS / FF (ps)
     - 29.0 / 37.5
     - 39.7 / 34.0
   * - Port-register skew, SS (ps, at most 44.4)
     - 21.1
     - 19.0
   * - Top SRAM clock lead at FF (ps, at least 50)
     - 52.4 to 60.9
     - 54.8 to 60.9
   * - SLVT share, head / top
     - 0.14% / 7.49%
     - 5.78% / 5.72%
   * - Static drop at virus power, head (VDD / VSS)
     - 0.24% / 0.24%
     - 0.24% / 0.24%
   * - Static drop at virus power, top (VDD / VSS)
     - 1.40% / 1.20%
     - 1.52% / 1.24%
   * - Sign-off power at virus load, head / top (mW)
     - 51.94 / 244.46
     - 52.15 / 245.67
   * - Own power check, heads typical / virus (mW)
     - 140.17 / 145.80
     - 140.95 / 146.61
   * - Own power check, top typical / virus (mW)
     - 27.12 / 27.47
     - 27.50 / 27.84
   * - Spares, typical and virus (uW, leakage / total)
     -
     - head 0.358 / 54.6 each, top 1.431 / 213.8
   * - Head utilization (at most 53%)
     - 51.94%
     - 52.54%
   * - Cells, head / top / block
     - 12,487 / 13,849 / 63,797
     - 13,362 / 14,987 / 68,435
   * - Scan chains shifting
     - all
     - all (head 702 to 703 flops, top 3,611 to 3,615 through the heads and 272 on hclk)
   * - Pass-2 latency, throughput
     - 24 cycles, 8,863 cycles a tile
     - 24 cycles, 8,863 cycles a tile

Every figure holds its limit. Three lose against release 1.6, and their
causes are these:

- The top's static drop on VDD rose by 0.9 mV (1.40% to 1.52%) at the
  same point, the SRAM clock buffer ``sram_clkbuf_4`` on the north edge.
  The top's power at virus load rose 1.2 mW, 0.21 mW of it the spares'
  (the clock pins of the 176 spare flip-flops) and the rest the upsizing
  that the 70 ps repair margin made in the north strip.
- The spread of the top's register clocks at SS grew from 29.0 to 39.7 ps
  (38.0 ps without the spare flip-flops). The latest registers are the
  softmax divider's (507.7 ps) and the spares of group t43 (509.4 ps), the
  earliest the west strip's port registers (469.7 ps). The trunk is
  balanced to the latest head, whose registers now arrive at 503.6 ps,
  against 493.5 ps for the latest top register in release 1.6. The port
  skew, which the specification bounds, fell to 19.0 ps.
- In shift mode, hresetn's path into its core_clk synchronizer keeps
  +605.0 ps of setup at SS against +647.8 ps. With the repair margin the
  repair sizes for area where slack is ample, so the reset's fanout tree
  is now three small buffers (BUFx2, BUFx2, BUFx8) where it was two large
  ones (BUFx6f, BUFx10), 43 ps slower.

The top's hold slack (+8.1 ps against +10.0 ps) lies within 3 ps of
release 1.6's. Its worst end is an input of the stream port in the west
strip, whose clock arrives later than the mean that the port budget is set
against. The routed hold repair works to a 10 ps margin, and the wires
that it reroutes afterwards leave this end a little under it.

What failed or went unchecked
-----------------------------

- The reach is judged between cell centres as a straight Manhattan
  distance. A routed detour around a macro or through a crowded channel is
  longer, and the 41 ps of the detour model assumes an x1 driver and no
  coupling.
- The spares' fault sites are untestable, and the flip-flops that a fix
  takes stay out of scan. Neither is counted in a coverage figure here,
  since the project has no fault simulation.
- No metal-only fix was tried on the spares in this release, so the layers
  and the flow that the integration notes give for one are the plan, not
  a run.
- With the 70 ps margin the post-tree repair sizes every cell for slack
  and area together. It took 2,223 of the top's scan flops to RVT, and the
  head's SLVT share rose from 0.14% to 5.78% of its cells.
