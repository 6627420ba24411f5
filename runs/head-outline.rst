Head outline at 53%
===================

The routed head of head-route-3 stood at 53.47% utilization (6,668.6 of
12,471.7 um2, run own-checks-1), over the specification's 53%. Scan, the
clock tree and about 1,800 hold buffers had taken the placed 51.9% past it.
The height is set by the banks and the attention stores, so the core was
widened. We added 2.592 um (48 sites, six steps of 0.432 um, where the
0.054 um site and the 0.048 um M5 track meet), which keeps every pin and
strap of the head at the same offset from its west edge, and the top's die
grows by the same width.

The macro script places the banks and stores by query from the core edges,
so the extra width went to the lane array between Q and K. Nothing else in
the flow changed. The run from the floorplan to the views took about four
minutes on 8 threads (head-route-4), and head-signoff-5 then ran the whole
sign-off on it with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - head-route-3, head-signoff-4
     - head-route-4, head-signoff-5
   * - Core (um)
     - 122.85 x 101.52
     - 125.442 x 101.52
   * - Utilization, routed
     - 53.47%
     - 52.20% (6,647.3 of 12,734.9 um2)
   * - Placed cells
     - 13,135
     - 12,867
   * - Setup slack, func, slow (ps)
     - +98.9
     - +60.0
   * - Hold slack, func, fast (ps)
     - +13.1
     - +12.4
   * - Static drop at virus power
     - 0.33% / 0.32%
     - 0.24% / 0.24%
   * - Power, virus (mW)
     - 51.7
     - 51.6
   * - Routing violations
     - 0
     - 0

head-signoff-5 ended ``SIGNOFF PASS tca_head: 27 passed``. The worst setup
path is now inside the lane array (``u_lanes.g_lane[5].carry_low`` to
``u_gram_out.g_hold[0].part[143]``), where the wider placement gave the
placer longer wires. It keeps 60 ps. The drop fell with the wider grid
under the same macro currents.

The floorplan check on the routed head reads::

    PASS utilization            52.20% (6647.3 of 12734.9 um2, at most 53.0%)

This outline is the one declared at RTL freeze (see the README).
