Top clock tree, hold and repair buffers
=======================================

The causes are in the record of the release 1.0 buffers. This record covers
the planned tree that replaced the stock one, the router settings that
stopped the crosstalk and hold padding, and the trials on the way. Trials
ran in a scratch copy of the project with the head of release 1.0, at 8
threads; the head stayed unchanged throughout (its DEF and its three timing
views came out byte for byte equal when it was rebuilt). Sign-off figures
below come from ``signoff run --only slack,clocks,electrical`` unless a run
says otherwise.

Planned tree
------------

The heads' clock pins stand in a column, each on its head's north edge at
x = 106 um, one channel apart, and the clock port is on the die's north
edge. ``flow/cts_top.tcl`` now builds a trunk down that column: a root
buffer at the port, and a station (``BUFx16f``) above each head's pin. Each
station drives its head through a ``BUFx12`` and a band buffer for the
registers beside that head. Taps take the west strip, the east strip and
the channel registers of each band, the north strip hangs on a band buffer
of the root, and hclk has one of its own. The four stream gates and the
other gates of over 32 registers take ``ICGx4``, stand at the middle of
their registers and drive them through a tap: as ``ICGx1`` where placement
left them, their trees took 150 to 190 ps at SS with 20 ps of skew. The
tree builder then builds only below the taps and the gates
(``-clk_nets``), with ``-max_skew 10``.

After the tree, ``flow/cts_repair_top.tcl`` aims every register of core_clk
at the latest head's registers (its pin plus the view's 256 ps at SS): each
band buffer is delayed by a chain of ``BUFx2`` until the band's latest tap
or gate reaches the aim, then each early tap, gate and head buffer alone, in
two rounds around legalization. The delay stands in front of the band, so
a band's registers share it and the common path of their clocks. The six
SRAM clock pins hang on a feed buffer of their own on the root net, delayed
to 50 ps before the flops' mean at FF on the placement estimate. The old
port-gate and port-leaf balancing is gone: the port registers come within
the window as part of the whole.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-clock-1
     - stock tree with the heads taken off it
     - builder's latency 367 to 523 ps and skew 156 ps at SS: the stock
       tree itself, not the heads, made the latency and skew
   * - top-clock-2
     - planned trunk, one round of balance, SRAMs on tree nets
     - routed spread 65 ps at SS; three SRAM buffers on band 3's net made it
       20 ps late, and legalization spread the stacked delay buffers
   * - top-clock-3
     - SRAMs moved to the net in front of the north band buffer
     - the north band came 75 ps late; rejected
   * - top-clock-4
     - SRAM feed of their own, second round, large gates with taps
     - spread 35 ps at SS on the flow's extraction; 5,723 hold buffers
   * - top-clock-5
     - balance on SS plus 1.7 times FF
     - spread 62.5 ps at SS, 25 at FF; rejected
   * - top-clock-6
     - hold margin 5 ps at global route
     - 19 ends under the margin, 2,777 hold buffers: the repair pads ends
       that meet the margin narrowly
   * - top-clock-7
     - the repair pads only ends under the margin; crosstalk cures off
     - 3,017 hold buffers; sign-off setup +89.1 ps, hold +2.3 ps (FF), skew
       36.0 ps at SS and 48.9 at FF, clock slew 40.7 ps; hold under release
       1.0's +3.1
   * - top-clock-8
     - balance on SS plus 0.5 times FF
     - hold -1.8 ps, skew 51.5 ps at SS; rejected
   * - top-clock-9
     - hold margin 20 ps at every stage, or at global route alone
     - 4,667 or 4,734 hold buffers, hold +4.8 ps; rejected
   * - top-clock-10
     - hold repair on the extracted routed wires, margins 10, 14, 16, 20 ps
     - 1, 12, 431 and 1,666 buffers; sign-off hold +2.3, +3.6, +3.7 and
       +6.7 ps. Kept at 14
   * - top-clock-11
     - the kit's delay cells (``HB1xp67`` to ``HB4xp67``) allowed at the top
     - see Delay cells below

The worst hold of top-clock-7 was a scan link from ``feat_data[140]`` in
band 1 to ``feat_data[83]`` in band 0, both in the west strip::

    u_stream_in.feat_data[140]$_DFF_P_/CLK   0.2843  (band 1, launch)
    u_stream_in.feat_data[83]$_DFF_P_/CLK    0.3435  (band 0, capture)
    clock reconvergence pessimism           -0.0163
                                             0.0023   slack (MET)

A station's wire takes a larger share of its delay at FF than a delay
buffer does, so band 0, balanced at SS through four stations and five delay
buffers, comes about 28 ps late at FF against the north strip, balanced
through fifteen delay buffers. Balancing on a mix of corners spread SS
instead (top-clock-5 and -8). The links that cross bands are few, so they
are mended where they are: ``flow/route_hold_top.tcl`` extracts the routed
top and pads the ends under 14 ps. The flow's extraction reads those links
about 10 ps longer than sign-off, which sets that margin.

Delay cells
-----------

With the don't-use list at the top barring the ``xp`` families by name
(``A*``, ``O*``, ``N*``, ``INV*``, ``MAJI*``, ``HA*``, ``X*``) instead of
``*xp*``, hold repair took 1,580 ``HB1xp67``, 422 ``HB2xp67``, 97
``HB3xp67`` and 12 ``HB4xp67``: 2,111 hold buffers instead of 3,029, and
14,557 instances. The router closed with no violation and no antenna. Sign-off
read setup +65.1 ps and hold +8.3 ps, but the SRAM feed came later, with
SRAM leads of 15 to 40 ps at FF and 61 hold buffers on SRAM inputs.
Sign-off's DRC (157 of the 784 windows), LVS and routing checks passed on
that layout, so the kit's delay cells did no harm to routing or DRC there.
Release 1.1 keeps ``BUFx2`` hold repair all the same: the delay cells came
late in the work, their layout cost 24 ps of setup and 16 to 22 ps of SRAM
lead, and it was not carried through a whole sign-off. They stay the next
step for the hold buffers, at both levels.

Before and after
----------------

Release 1.0 is the record run top-signoff-6 and its rebuild at ``86e0fe7``
(top-causes-1; the power and IR columns of both sides come from one
``--only power,ir`` run each, with the head's sign-off report of the
release). Release 1.1's candidate is top-route-19, built at ``be16b09``
and read by one whole top sign-off run (28 checks passed; ``levels`` failed
because the head's GDS had been written again after the head's own run, and
``record`` because the figures moved, as expected).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - top-route-19
   * - Placed cells (sign-off's count)
     - 26,308
     - 15,559
   * - Hold buffers
     - 9,367
     - 3,029
   * - Slew and wire-length buffers
     - 5,097
     - 120
   * - Setup buffers
     - 808
     - 851
   * - Clock cells (tree, trunk and delay, SRAM, head)
     - 463
     - 523
   * - Cell area (um2)
     - 3,204.8
     - 2,311.7
   * - Clock latency, mean at SS (ps)
     - 555.4
     - 497.8
   * - Skew among the top's registers, SS / FF (ps)
     - 125.3 / 81.5
     - 36.0 / 48.9
   * - Port-register skew (ps, limit 44.4)
     - 33.8
     - 31.4
   * - Clock slew at TT (ps, limit 60)
     - 57.6
     - 40.7
   * - SRAM clock lead at FF / SS (ps, aim 50 at FF)
     - 48.6 to 54.4 / 92 to 95
     - 31 to 37 / 44 to 55
   * - Setup, func SS / shift SS (ps)
     - +22.5 / +610.5
     - +89.1 / +573.4
   * - Hold, func FF / shift FF (ps)
     - +3.1 / +3.1
     - +3.6 / +3.6
   * - Hold, func SS / TT (ps)
     - +14.0 / +8.8
     - +30.0 / +20.9
   * - Top's own cells at sign-off's virus load, TT (mW)
     - 9.77, of it clock 3.11, hold buffers 1.13
     - 9.18, of it clock 3.31, hold buffers 0.36
   * - Leakage of the top's own cells, TT (uW)
     - 33.9
     - 19.2
   * - Static drop at virus power, VDD / VSS
     - 1.56% / 1.17%
     - 1.41% / 1.18%
   * - Top's own cells and SRAMs, check-power, typical / virus (mW)
     - 27.88 / 28.51 (release-1.0)
     - 27.48 / 27.92 (release-1.1)

The release runs read the top's drop as 1.61% / 1.19% (release-1.0) and
1.46% / 1.20% (release-1.1), with the head's report of their own run; the
two runs above took the head's report of one run for both sides.

The SRAM lead misses the 50 ps at FF. The feed's pads stand together at
the north edge and its long wire to the six SRAM buffers is routed lower
than the estimate assumes, so the SRAMs come about 15 ps later at FF than
aimed. Their input hold is met by 90 hold buffers on SRAM inputs, where
release 1.0 needed none. Skew at FF, 48.9 ps, is sign-off's
``clock_skew_ns``; at SS, where the target stands, it is 36.0 ps.

Not checked
-----------

- The flow's clock balance rests on the placement estimate with M6's
  resistance. Its spread of the top's registers was 38.6 ps at SS and
  48.4 ps at FF; the flow's extraction of the routed top read 34.5 and
  36.3 ps, and sign-off 36.0 and 48.9 ps. No run balanced on extracted
  wires.
- The head was not rebuilt. Its don't-use list still bars the delay cells.
