Head chains by clock gate and the top's hold margin
===================================================

Release 1.3 left three items open that this work takes up. The head's scan
chains joined flops under different clock gates on 987 links, and 774 of
them carried hold buffers. A head stitched within its gates (head-scan-4)
had closed with 446 fewer hold buffers, but the top built on its views
(top-scan-3) had 48.8 ps of skew at SS. And the final reports, the timing
views and the hand-off SPEF still came from the router's own extraction.

Skew of top-scan-3
------------------

We timed the sign-off database of top-scan-3 at SS with its sign-off SPEF
and listed the clock arrival of every register of core_clk. The latest
were the 16 registers of ``u_softmax.g_reciprocal[1]``, under the small
gate ``g_reciprocal[1].u_gate.u_icg``, 552 ps against 501 ps for the
earliest. Placement had left the four ``g_reciprocal`` gates at x = 86 um,
west of the Gram store ``u_gram3`` (x = 90.9 to 99.2 um), while 12 of
those registers stood east of it::

    g_reciprocal[1].value[8]/CLK    x 106.0  549.6 ps  clkbuf_leaf_1_clk_gated_3
    g_reciprocal[1].value[10]/CLK   x 102.3  552.2 ps  clkbuf_leaf_0_clk_gated_3
    g_reciprocal[1].value[15]/CLK   x  88.3  551.2 ps  clkbuf_leaf_0_clk_gated_3

The stores' straps bar clock wires from crossing them, so the gate's leaf
ran around the store. The tree script already gives the north strip's
registers one tap for each bay between the stores. A small gate now joins
its registers too: where the gate stands in another bay of the north
strip than the middle of its registers, it moves to that middle before the
tree is built. In top-scan-4 of release 1.3 every gate was moved that way
and setup fell by 51 ps, so only gates in the wrong bay move. Three moved.

Changes
-------

- The head's chains take, of the next 16 flops of the walk, the first
  under the same clock gate as the flop before it (``SCAN_GATE_WINDOW``),
  as in head-scan-4.
- Both levels extract the routed layout as sign-off does, with OpenROAD and
  the platform's via resistance (``flow/routed_wires.tcl``), for the
  routed hold repair, the top's SRAM clock trim, the final reports, the
  timing views and the hand-off SPEF. The head's routed wires get hold
  buffers where an end is under 14 ps, the top's under 10 ps.
- The top's hold repair after the tree aims at 10 ps rather than 15 ps.
  With the routed wires extracted as sign-off extracts them, the routed
  repair keeps 10 ps at sign-off, and the larger margin before routing
  only added buffers. The head keeps 15 ps there, since it must keep the
  12.4 ps of release 1.0 and its routed margin is 14 ps.

Results
-------

Each run was read by ``signoff run --only slack,clocks,electrical``;
record-1.4 is the full sign-off of both levels at ``921580c``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - head-scan-5, top-scan-5
     - top-scan-6, record-1.4
   * - Head placed cells
     - 12,867
     - 12,487
     - 12,487
   * - Head hold buffers (on scan links)
     - 1,647 (1,011)
     - 1,205 (421)
     - 1,205 (421)
   * - Head setup, hold (ps)
     - +60.0, +12.4
     - +65.4, +14.1
     - +65.4, +14.1
   * - Top placed cells
     - 14,645
     - 14,475
     - 13,580
   * - Top hold buffers (on scan links)
     - 2,096 (1,117)
     - 1,900 (1,084)
     - 995 (345)
   * - Top setup, hold (ps)
     - +86.2, +10.4
     - +70.5, +11.7
     - +66.5, +10.0
   * - Top skew at SS, clock slew at TT (ps)
     - 40.4, 40.5
     - 37.3, 44.5
     - 37.5, 42.0
   * - Top mean latency at SS, port skew (ps)
     - 491.4, 25.3
     - 478.3, 21.0
     - 478.3, 21.1
   * - Routed hold buffers, head and top
     - none, 1
     - 9, 2
     - 9, 43

Of the head's scan links, 217 now join flops under different gates
(987 before), and 164 hold buffers stand on them (834 before). At the top,
the lower margin took the buffers on links within one tap or gate from
704 to 61. Flat timing (``make check-flat`` on top-scan-6 and the head's
sign-off extraction) gave setup +65.4 ps and hold +10.0 ps, and +107.3 ps
and +13.3 ps across the boundary. The head's drop is 0.235% at virus
power, its utilization 51.94%.

Setup at the top fell from +86.2 ps to +66.5 ps. The worst path is now in
the softmax, from ``u_softmax.c_tag[4][8]`` to ``u_softmax.c5_high[14]``
(748 ps of logic at SS). Its launch register hangs on the tap of north
bay 6, which the trunk balance delays by one pad (26.5 ps at SS), and its
capture register on the tap below the stores, which has none, so the
clock arrives 29 ps later at the launch than at the capture. We left it,
since the slack stands far above release 1.0's +22.5 ps.

Not checked
-----------

- On the flow's extraction after the trim, the SRAM clock leads the
  flops' mean by 49.6 to 53.8 ps at FF, so ``u_norm_k`` is 0.4 ps short of
  the 50 ps aim. The trim took out one feed pad read as 9.9 ps for an
  excess of 9.2 ps, and the pad gave back 8.8 ps once the feed was routed
  again. Sign-off's hold, which times the SRAM inputs against their views,
  passed with +10.0 ps.
- head-scan-5, top-scan-5 and top-scan-6 were not run through DRC, LVS or
  the rest of sign-off; record-1.4 and the release run were.
- Run head-hold-3 repaired the head's hold after the tree at 8 ps rather
  than 15 ps, with the routed margin of 14 ps: 1,105 hold buffers against
  1,205 (12,387 placed cells), 187 of them added after detailed routing,
  and hold +13.9 ps at FF on the flow's extraction. It was not read by
  sign-off and not taken, since it saves under 1% of the head's cells for
  187 buffers placed into a routed layout.
