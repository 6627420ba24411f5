Head clock tree and routing
===========================

Run head-route-1 took head-place-6 (worst slack at placement -70.2 ps
with scan_en free, +106.8 ps with scan_en held low) through the clock
tree, global and detailed routing, filler cells, the final report and the
GDS merge, with ``make route-head gds-head``. The whole run took under a
minute on 8 threads. The scratch runs head-cts-1 to head-cts-3 and
head-route-0 ran the same hooks on head-place-4's netlist while that
placement was being redone, and chose how the SRAMs join the tree.

Clock tree
----------

The tree is built from LVT buffers (BUFx4, BUFx8 and BUFx12) over the
flops and clock gates, with its skew bounded at 30 ps. The clock wires are
estimated with M5's resistance, because the tree is routed on M4 and M5
and the platform's clock wire value is nearly three times M5's. The
flow's own repair after the tree is skipped. The hook reads the functional
constraints again once the tree is built, so that the port delays follow
the mean clock arrival, and then repairs setup and hold at both corners
with a hold margin of 15 ps and legalizes.

Every SRAM input needs 50 ps of hold. The nine SRAM clock pins are taken off
the clock net before the tree is built and join it afterwards through a
buffer of their own, SRAM_CLOCK_LEAD (50 ps) ahead of the flops' mean
arrival at the fast corner. The buffer stands at the SRAM's clock pins and
is fed from the upper tree net that comes nearest that lead on the timer.
The net is chosen twice for each SRAM, the second time with all six
buffers in place.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock
     - SRAM lead, fast (ps)
     - Flop spread, slow (ps)
     - Hold buffers
     - Setup after repair (ps)
   * - head-cts-1
     - pins on an upper tree net
     - -42.2 to +68.8
     - 155.2
     - 2,521
     - +1.5
   * - head-cts-2
     - own buffer beside the tree driver
     - -4.7 to +52.9
     - 25.7
     - 1,522
     - +21.4
   * - head-cts-3
     - own buffer at the SRAM pins, two passes
     - +44.6 to +57.7
     - 35.1
     - 1,687
     - +20.0

Head-cts-1's lead and spread were read before repair, the others' after
it. In head-cts-1 the long M5 wires to the SRAMs loaded the upper nets,
which delayed every flop below them by up to 130 ps. With the buffer beside the
tree driver (head-cts-2) the tree kept its skew, but the SRAM pins sat at
the end of a wire of up to 100 um. That wire and its 25 fF pin loads cost
about 100 ps at M5's 19 ohm/um, so the lead was short by up to 55 ps.
The hook of head-cts-3 is the committed one. Head-route-0 took it on to the GDS, with
the bridged supply grid. After extraction it gave +15.6 ps of setup slack
at the slow corner and +10.8 ps of hold slack at the fast one, no routing
violation, and both supply nets in one piece in the final report's grid
analysis.

Results of head-route-1
-----------------------

The tree builder reported 141 buffers and a skew of 9.2 ps in the slow
corner's estimate: latency 239.6 to 248.8 ps, the largest slew at a
register 44.8 ps and 4,972 um of clock wire (its line is in
``tools/excerpts/tca_head.txt``).

The tree step's own report, written before the hook runs, gives -52.8 ps.
With the constraints read again, 128 endpoints failed setup. Repair left
+13.4 ps of setup slack and inserted 1,792 hold buffers. Of the 1,351 ends
below the hold margin, most were scan links into SI and the feature inputs'
paths into the bank write registers, whose input delay is at least 0.
Global routing added 242 more.

Global routing ended with no overflow on any layer. Its fullest spot was
at the mouth of the east passage, as at placement: the window from (68.4,
83.2) to (70.7, 85.5) um at 101% of what detailed routing can fill, with
none of the die above 100% (the router's line is in
``tools/excerpts/tca_head.txt``, head-route-1).

At global route the worst setup slack was +47.4 ps (shortest period
841.4 ps). Detailed routing went from 767 violations to none in six
passes. The kit has no antenna rules, and the antenna check found
nothing. The final report extracts the wires once and reads the SPEF for
each corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Overflow
     - DRC
   * - placement
     - -70.2
     - not timed
     -
     -
   * - clock tree, repaired
     - +13.4
     - +15.0
     -
     -
   * - global route
     - +47.4
     - not reported
     - 0
     -
   * - final, extracted
     - +58.5
     - +12.4
     - 0
     - 0

At the final stage the slow corner's worst hold slack is +26.7 ps and the
fast corner's worst setup slack +216.3 ps. Total negative slack is zero at
both corners. The flops' clock arrivals spread over 17.9 ps at the slow
corner and 19.2 ps at the fast one. The SRAM clock pins lead the flops'
mean by 49.9 to 58.9 ps at the fast corner and by 92.6 to 107.4 ps at the
slow one. The timer's
``report_clock_skew`` gives 173 ps, because it pairs a flop with a clock
gate, which the tree clocks early on purpose.

The routed head holds 13,317 standard cells besides taps and fillers,
among them 141 tree buffers, 6 SRAM clock buffers and 2,034 hold buffers.
The report gives 6,672 um2 of cells, taps and macros, which is 53.5% of
the core. The picture ``doc/images/tca_head_route.png`` is drawn
from the final DEF.

Head-route-2
------------

After head-signoff-1 the M5 strap pitch was halved to lower the static
drop (see the record of the head's supply grid). That changes the
floorplan, so ``make route-head gds-head views-head`` placed the head
again (head-place-7, same netlist, +61.0 ps at placement with scan_en
free) and routed it. The views for the top were written from this run's
routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - head-route-1
     - head-route-2
   * - Tree buffers, tree skew (ps)
     - 141, 9.2
     - 202, 8.7
   * - Hold buffers
     - 2,034
     - 1,797
   * - Setup at global route (ps)
     - +47.4
     - +29.2
   * - Overflow, routing violations
     - 0, 0
     - 0, 0
   * - Setup, slow, extracted (ps)
     - +58.5
     - +46.8
   * - Hold, fast, extracted (ps)
     - +12.4
     - +12.9
   * - Flop spread, slow and fast (ps)
     - 17.9, 19.2
     - 11.9, 10.8
   * - SRAM lead, fast (ps)
     - 49.9 to 58.9
     - 43.0 to 56.8
   * - SRAM lead, slow (ps)
     - 92.6 to 107.4
     - 73.4 to 97.5
   * - Standard cells
     - 13,317
     - 13,096

Global routing's fullest spot moved 2.3 um west, to (66.1, 83.2) to
(68.4, 85.5) um, still at 101%. Detailed routing started from 929
violations and ended with none. The clock report of this run is
``build/tca_head/reports/6_clock.txt``. The flow's final slack came
within 8 ps of sign-off's in both runs (setup +64.8 and +54.4 ps, hold +12.0 and
+12.4 ps in head-signoff-1 and head-signoff-2).

Not checked
-----------

- Hold at global route was repaired but not reported.
- The fast RVT Liberty lacks some arcs of XOR2 and XNOR2, which the timer
  passes over at the fast corner.
- The flow times the scan_en paths into SE at the core clock with a 460 ps
  input delay, because it reads the functional constraints with scan_en
  free. Those paths only matter in shift mode at 100 MHz, and their repair
  spends buffers on them.
- The views for the top are written from the routed database with the
  placement's wire estimate, not from the extracted SPEF, so their arcs
  are estimates.
- The static drop is above the head's share (see the record of the
  head's sign-off).
