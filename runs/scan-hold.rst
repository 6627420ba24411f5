Hold buffers on scan links
==========================

About 5,200 of the block's 8,700 hold buffers in release 1.2 stand on scan
links: 1,011 in each head and 1,123 at the top. We traced every scan input
of the routed head and top of release 1.2 back through its hold buffers to
the flop that drives it, and followed both flops' clocks up to their clock
gate or tap.

.. list-table::
   :header-rows: 1

   * - Scan links
     - Head, links
     - Head, with hold buffers
     - Top, links
     - Top, with hold buffers
   * - Both flops under one clock gate or tap
     - 1,809
     - 167
     - 3,061
     - 771
   * - Flops under different gates or taps
     - 987
     - 774
     - 369
     - 330
   * - From a scan input port
     - 13
     - 4
     - 54
     - 5

The head's chains are stitched by location, and its tree builder balances
the gated branches coarsely (sign-off's skew 25 ps at SS), so most links
that change gate need a hold buffer. One link of the head, with the flow's
extraction at FF::

    u_tree.sum_row[6]/CLK       135.5 ps  (under u_tree.u_cg_second)
    u_tree.first_rows[0]/CLK    164.9 ps  (under u_tree.u_cg_first)
    clock-to-output 34.4, hold time 7.1, uncertainty 8.0, pessimism -4.5

The link misses hold by about 6 ps without a buffer, and the repair aims
15 ps beyond that.

Run head-hold-2 built the head with no hold margin (``HOLD_SLACK_MARGIN =
0``, against 15) in a scratch copy: 1,230 hold buffers against 1,647, 612
of them on scan links against 1,011, and 616 on register inputs against
632. Its timing was not read, since the head keeps its margin. So the
margin accounts for about 400 of the head's scan link buffers, and the
skew between gated branches for most of the rest.

Stitching by clock gate
-----------------------

We tried chains that keep to one clock gate where they can, each in a
scratch copy with the layout's other settings of release 1.2. None was
taken into the project.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - head-scan-1
     - head: each stripe's flops walked gate by gate
     - links between gates 69, hold buffers 1,315 against 1,647 (330 on
       scan links, 979 on register inputs against 632); the inputs of the
       384 registers under ``u_gram_out.g_hold[0].u_cg_hold`` took 371 hold
       buffers against 16, which we take to come from the chains pulling
       each gate's flops together in placement (not measured)
   * - head-scan-2
     - head: the walk kept, each link taking the first flop of the same gate
       among the next 16
     - links between gates 217, hold buffers 1,196 (417 on scan links, 779
       on register inputs); sign-off setup +65.4 ps, hold +11.0 ps, under
       release 1.0's +12.4 ps on a link between gates that had no buffer
   * - head-scan-3
     - head-scan-2 with a hold margin of 17 ps
     - hold +14.9 ps, but 1,671 hold buffers
   * - top-scan-1
     - top: as head-scan-2
     - links between gates 122 against 369, hold buffers 2,016 against
       2,112 (916 on scan links, 1,057 on register inputs against 937), and
       999 setup buffers against 901: no fewer cells
   * - head-scan-4
     - head-scan-2, and hold repaired on the extracted routed head at a
       margin of 14 ps, padding only the ends under it (commit ``a82aca7``)
     - 5 buffers added after routing, 1,201 hold buffers in all; sign-off
       setup +65.4 ps, hold +13.6 ps
   * - top-scan-2
     - release 1.2's top on the views of head-scan-4
     - sign-off hold -0.3 ps at FF, from ``s_axis_tdata[100]`` to
       ``u_stream_in.beat_data[100]``, whose clock under stream gate 0 came
       61 ps after the reference register's under gate 3; skew 48.8 ps at
       SS, setup +78.3 ps; reverted (``ed50657``)

Placement sees the chains as nets, so a change to their order moved the
registers, and the functional hold and setup repair changed by about as
much as the scan links gained. At the head, a larger margin to hold the bar
of +12.4 ps cost about as many buffers as the stitching saved (head-
scan-3). A hold repair on the head's extracted routed wires then lifted the
few ends that fell under the bar with five buffers (head-scan-4), and the
head closed with 446 fewer hold buffers and 5.4 ps more setup. The top,
built again on that head's views, did not close: its input stream registers
sit under four clock gates whose trees the top balances at SS, and one port
path missed hold at FF by 0.3 ps. A new head therefore needs the top's
input stream hold settled first, and release 1.2 keeps its head. The head's
774 links between gates remain the largest single cause of hold buffers in
the block.

Not checked
-----------

- The scratch layouts were not run through DRC, LVS or the whole of
  sign-off; head-scan-2 to head-scan-4 and top-scan-2 were read by
  ``signoff run --only slack,clocks,electrical``, the others only by the
  flow's reports.
- head-hold-2's timing was not read.
- In top-scan-2, sign-off timed the input from the clock of
  ``u_stream_in.beat_data[438]`` (267 ps at FF, against sign-off's mean
  of 286 ps). Which register the flow's own session took as the reference,
  and so why its routed hold repair did not see the miss, was not read.
