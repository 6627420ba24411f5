Extraction of the routed top
============================

Run top-scan-2 (the top rebuilt on the views of head-scan-4, record Hold
buffers on scan links) passed the flow's routed hold repair and then
missed hold at sign-off by 0.4 ps at FF, from ``s_axis_tdata[100]`` to
``u_stream_in.beat_data[100]``. We timed that one layout in one timer
session with three extractions of it:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Hold of that path at FF (ps)
   * - The router's own, as the flow used it
     - +16.7
   * - OpenROAD's, cut layers without resistance
     - +4.1
   * - OpenROAD's, with the platform's via resistance
     - -0.4
   * - Sign-off's
     - -0.4

The total resistance and capacitance of the trunk's nets agree within 1%
between the router's extraction and sign-off's, but the router's reduces
each net to a finer network, and the delays differ. On the capture clock
of that path the lowest station of the trunk read 37.1 ps with the
router's extraction and 47.2 ps with sign-off's, and the next 33.7 and
36.2 ps::

    clk_station_1/Y   115.7 ps (router)   118.2 ps (sign-off)
    clk_station_0/Y   152.8 ps            165.5 ps
    beat_data[100]/CLK 313.9 ps           328.0 ps

The technology LEF gives the cut layers no resistance, and the platform's
via resistance (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 on V8 and V9) reaches only the placement estimate. This fits the 10 ps by which
release 1.1's routed hold margin had to stand above what the ends needed;
that layout was not timed again.

``flow/route_hold_top.tcl`` now writes the routed top's DEF and extracts it
with OpenROAD and the platform's via resistance, for the SRAM clock trim and
for the routed hold repair, and the routed hold margin is set to 10 ps, the
margin that sign-off is to keep.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-scan-3
     - top-scan-2 with the new extraction
     - 9 routed hold buffers; sign-off hold +9.8 ps, setup +78.3 ps, skew
       48.8 ps at SS: three of the softmax's small clock gates stood west of
       store ``u_gram3`` with their registers east of it, and 16 registers
       came 8 ps after the next latest
   * - top-scan-4
     - top-scan-3 with every clock gate moved to the middle of its registers
     - setup +27.0 ps, skew 47.9 ps; rejected
   * - top-route-22
     - release 1.2's top with the new extraction (commit ``a1640c8``)
     - 1 routed hold buffer against 17; sign-off hold +10.4 ps, setup
       +86.2 ps, skew 40.4 ps at SS, clock slew 40.5 ps

The head of head-scan-4 therefore still waits on the top's clock gates in
the north strip, and release 1.3 takes only the extraction.

Not checked
-----------

- The final report, the timing views of both levels and the hand-off SPEF
  still come from the router's own extraction.
- The head's routed hold was not compared between the extractions beyond
  head-scan-2's worst link (10.5 ps on the router's extraction, 11.0 ps at
  sign-off).

Record run
----------

Run record-1.3 was ``make signoff-top SIGNOFF_FLAGS=--record`` at
``b82db8d``, after a head sign-off run on the same checkout. A first attempt
read the head's report of the release 1.2 run, whose GDS lay in another
folder, and failed ``levels`` (``no run of its own has judged this GDS``)
with the head's power left out of the top's total; it was not used. The
second gave SIGNOFF PASS with 29 checks passed::

    placed_cells 14645   cell_area_um2 2203.4   setup_slack_ns 0.086225
    hold_slack_ns 0.010362   clock_skew_ns 0.040389   clock_slew_ps 40.533
    port_skew_ns 0.025298   power_mw 244.9   drc_violations 0
    drop/VDD 1.4291 % (at most 2.04)   drop/VSS 1.1989 % (at most 2.04)
