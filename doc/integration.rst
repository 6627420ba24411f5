Integration notes
=================

Isiolo-TCA is delivered as one hard block, ``tca_top``, with the four head
partitions already inside it. These notes cover what the chip team needs to
place it between the Q/K/V projection stage and the residual add.

Placement and supply
--------------------

- The block is a rectangle with the input stream on the west edge, the
  output stream on the east edge, and the AHB port, clocks, resets and scan
  on the north edge. Head h's bits of both streams (tdata[128h+127:128h])
  are pinned beside head h, u_head0 at the south.
- Signals use M2 to M7. M8 and M9 carry power only.
- Supply enters through bumps on a 48 um grid over the whole block, VDD and
  VSS alternating along every row and column. Each bump lands on a 16 um M9
  pad of its own net. The package must connect every pad.
- The static drop limit of 3% of 0.7 V at 1.25 times virus power is shared
  between the levels: 2.04% for the top (bumps to the partitions' M5 straps
  and the top's cells) and 0.36% within a partition, both at virus power.

Clocks and resets
-----------------

- core_clk runs at 1.125 GHz and hclk at 500 MHz, asynchronous to each
  other. In scan shift both ports are driven at 100 MHz with scan_en high.
- core_rst_n may be asserted and released at any time. Hold it low for at
  least 20 ns. hresetn must be released synchronously to hclk and held low
  for at least four hclk cycles.
- After a core reset the receiver drops input beats until the next start
  mark, so the source must restart at a tile boundary with tuser = 3 on the
  Q beat of pixel 0.

Streams
-------

- The source sends Q, then K, then V of a tile, 768 beats, and may send at
  full rate. tready falls while the bank for the next beat is busy, so the
  source must honour it.
- The output has no backpressure. A pixel's beat leaves the east edge a
  fixed number of core cycles after its V is read (see the specification,
  Output stream), one beat every 16 cycles within a tile. The residual add
  must be timed to that latency and must accept every beat.
- The steady-state period between tiles is 8,863 core cycles (bench run
  ``test=workload``), under the 9,000 of the requirement.

Software
--------

- Program TEMP0 to TEMP3 with ``t * log2(e)`` in BF16, since the softmax
  works in base 2, then set CTRL.ENABLE. A change of configuration takes
  effect from the next tile.
- The power virus is CTRL.OVERRIDE with a PATTERN whose bits alternate,
  such as 0x5A, and an input stream whose Q, K and V are complemented from
  pixel to pixel.

Views
-----

``make signoff`` builds each level from the committed sources to GDS, and
``make handoff`` then gathers the views of both levels in
``build/handoff/LEVEL``: GDS, LEF abstract, Liberty for the slow, typical
and fast corners, netlist, SPEF, the SDC of each mode and the IR map at
virus power. Each Liberty view is written from the routed level with its
extraction and propagated clocks, one corner a session, from the functional
SDC without its driving cells. The top's LEF offers its M9 bump pads as
supply pins and covers M1 to M9 as obstruction. Timing figures that rest on
the SRAM models are estimates, because the kit's SRAM views are typical
only, and sign-off derates them by 10%.
