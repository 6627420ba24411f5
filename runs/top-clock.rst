Top port register skew
======================

top-signoff-4 failed one item: the registers on port paths of core_clk
must sit within 5% of the period (44.4 ps) of their mean clock arrival, and
at the slow corner the latest stood 63.0 ps after it::

    port_skew/func/SS/core_clk: 0.063002 ns (at most 0.04444),
    u_stream_in.beat_data[380]$_DFF_P_/CLK at 0.58, mean 0.517;
    133 of 1035 port registers over

Cause
-----

The port registers are the 516 stream input registers in the west strip
and the 514 output registers in the east strip, with a few more. We listed
every one with its clock arrival and leaf driver at the slow corner, after
the tree and after routing. The output registers hang on the free tree.
The input registers all hung behind one clock gate, ``u_stream_in.u_edge_gate``,
whose branch spanned the 480 um strip. The tree builder put that gate at a
depth of its own, and the single ICGx1 drove the root of the branch through
a long wire (133.7 ps slew, 70.5 ps in the gate). After the tree the gated
registers came 518.6 to 594.9 ps and the free ones 503.3 to 559.3 ps; after
routing the spread grew further.

Trials
------

The first trials ran on a scratch copy of the top with the earlier head
views, from its own placement, and were judged after the tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers after the tree, slow (ps)
     - Hold buffers
     - Finding
   * - as top-route-12
     - 503.3 to 594.9
     - 3,211
     - the gated branch is late and spread
   * - every early leaf delayed to the latest
     - 576.3 to 600.4, 225 buffers
     - over 4,049 (stopped)
     - every output register is delayed against the heads, so hold on
       the result paths costs thousands of buffers
   * - leaves delayed to 40 ps before the latest
     - 551.6 to 593.1, 107 buffers
     - 3,805
     - still costly, and the gated branch stays late
   * - one gate a head slice, no delays
     - 441.4 to 546.4
     - 2,572
     - each gated branch is tighter (20 to 40 ps), but the four gates sit
       at four depths

Fix
---

- The RTL gives each head's 128-bit slice of the input edge register a
  clock gate of its own (commit 5347957), so each gated branch stays
  beside its head.
- After the tree, ``flow/cts_repair_top.tcl`` places each gate of port
  registers beside the first buffers of its branch, and tries ICGx1, ICGx2
  and ICGx3 on its own net and on every free tree net driven within
  ``PORT_GATE_REACH`` um. The nearest choice that brings the mean of the
  gate's port registers within 8 ps of the free port registers wins.
- Leaves that then drive port registers more than 40 ps before the latest
  get up to three delay buffers in front of their driver.

Runs on the top with the widened head:

.. list-table::
   :header-rows: 1

   * - Run
     - Gate choice
     - After the tree (ps)
     - Routed, own measure (ps)
     - Sign-off port skew, SS
     - Setup / hold, flow (ps)
   * - top-route-13
     - ICGx1 only, nets within 80 um
     - 522.2 to 561.1, 50 buffers
     - 491.9 to 549.3, mean 515.9
     - 45.4 ps, 14 over
     - +66.8 / -0.4
   * - top-route-14
     - ICGx1 to ICGx3, nets within 120 um
     - 509.6 to 548.4, 18 buffers
     - 482.7 to 560.1, 115 over
     - not run
     - +10.2 / +11.3
   * - top-route-15
     - as 14, within 60 um, nearest within 8 ps
     - 527.0 to 566.9, 80 buffers
     - not measured
     - not run
     - +49.6 / +0.9
   * - top-route-16
     - as 15, own net always tried, within 100 um
     - 511.2 to 551.7, 31 buffers
     - 484.1 to 538.3, mean 508.2
     - 37.4 ps, 0 over
     - +41.5 / +10.0

In top-route-14 one gate took a net whose driver stood about 150 um away.
The estimate after the tree put its registers on the target, and routed
they came 46 ps later, so the choice now prefers the nearest net that
meets the tolerance. In top-route-15 two gates found no net in reach, not
even their own. top-route-16 keeps 3,506 hold buffers against 3,182 in
top-route-13.

Our own measure (mean of early and late arrival on the flow's SPEF, 1,037
registers) reads the spread 8 to 12 ps narrower than sign-off, which finds
1,035 port registers on its own extraction. The sign-off figures above come
from ``signoff run signoff/tca_top.toml --only slack,clocks``.

Not checked
-----------

- The choice of gate size and net is made on estimated wires at the slow
  corner only. The fast and typical corners were read from sign-off
  (17.8 ps and 23.8 ps in top-route-16).

Whole sign-off
--------------

top-signoff-5 ran the whole sign-off on top-route-16 with ``--record``.
Every check passed but ``levels``, since the head's report of
head-signoff-5 predates the RTL change above::

    PASS  clocks       16 of 16 items passed
    FAIL  levels       0 of 1 items passed
          fail tca_head: build/signoff/tca_head/report.json says PASS, but
          changed since: rtl/stream_in.sv

Setup +44.9 ps, hold +9.5 ps, drop 1.35% (VDD) and 1.94% (VSS) against
2.04%, 24,114 placed cells. One new mutant survived: the reset term of the
third edge gate's enable inverted (top 8). It is taken up in
``doc/verification.rst``.
