Top SRAM clock lead, delay cells and north strip taps
=====================================================

Release 1.1 left three items open at the top: the SRAM clock pins led the
flops' mean by 31 to 37 ps at FF against the 50 ps that the integration
notes state, hold at FF kept 3.6 ps, and the kit's delay cells had been
tried at the top but not taken. This record covers the causes and the
fixes, in the order of the runs. Runs built the head of release 1.1 at 8
threads, and sign-off figures come from ``signoff run --only
slack,clocks,electrical`` unless a run says otherwise.

SRAM clock lead
---------------

The flow's final clock report of release 1.1 read the same leads as
sign-off (31.6 to 36.8 ps at FF), so the flow's extraction can be trusted
here, and the placement estimate cannot. The SRAM feed buffer stands at
the middle of the six SRAM clock pins, on the north edge, and drives one
net to a buffer at each pin, 90 um from end to end. Each store has M5, M6
and M7 straps over it, almost track for track, and the stores fill the top
of the north strip. The routed feed net therefore runs down the channels
between the stores and along their south edge::

    clk_sram_feed_out   M7 131.4 um, M6 102.4 um, M5 2.7 um, M4 2.3 um
                        (Steiner estimate about 90 um)

The estimate balances that net as if it were straight, so every SRAM came
15 to 35 ps late at FF, by its own share of the detour. The store straps
stay, since the top's drop rests on them.

``flow/route_hold_top.tcl`` now trims the SRAM clock on the extracted
routed wires, before the routed hold repair. It takes pads out of the
feed's delay chain until the latest SRAM leads by at least
``SRAM_CLOCK_LEAD`` at FF, and puts pads in front of the buffer of each
SRAM that then leads by a whole pad or more, counted by the removed pads'
mean delay. The changed nets are placed and routed incrementally and
extracted again.

Delay cells
-----------

The top's don't-use list now bars the ``xp`` families by name and leaves
the kit's delay cells (``HB1xp67`` to ``HB4xp67``) to hold repair. At the
top, most of the gain is on the input stream, whose hold needs are long:

.. list-table::
   :header-rows: 1

   * - Hold buffers by net group
     - Release 1.1
     - top-route-21
   * - Input stream, ports to west registers
     - 1,290
     - 469
   * - Scan chains
     - 1,139
     - 1,123
   * - Heads' results to east registers
     - 335
     - 294
   * - Softmax
     - 147
     - 45
   * - Other groups
     - 118
     - 181
   * - All
     - 3,029 (2,229 ``BUFx2``, 785 ``BUFx4``, 15 delay cells)
     - 2,112 (1,559 ``HB1xp67``, 447 ``HB2xp67``, 103 ``HB3xp67``, 3 ``HB4xp67``)

The head was tried the same way (head-hold-1) and came out with 1,770 hold
buffers (1,444 ``HB1xp67``, 146 ``HB2xp67``, 138 ``HB3xp67``, 42
``HB4xp67``) against release 1.1's 1,647, and 12,938 cells against 12,873
by the same count. Its ends, 979 scan links and 781 register inputs, each
need 10 to 25 ps, for which a ``BUFx2`` serves as well as a delay cell. The
head keeps its list and its layout, and its timing was not read in that
trial.

North strip taps
----------------

With the delay cells and the SRAM trim (top-sram-3), sign-off read a skew
of 48.2 ps at SS, over the 45 ps aimed at, and a clock slew of 48.0 ps at
TT. Both came from one register, ``u_softmax.c_tag[3][5]``, 13 um east of
store ``u_gram3`` on a leaf whose other nine registers stood west of it.
The leaf's wire ran around the store, 75.5 um for registers 17 um apart,
and that register's clock came 5 ps after the next latest. The tree builder
clusters by distance and does not see the store straps. ``flow/cts_top.tcl``
now gives the north strip's registers level with the stores one tap for
each bay between the stores, and those below the stores a tap of their own
(top-route-21: taps of 339, 500 and 228 registers). Skew at SS fell to
40.4 ps and the slew to 40.5 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - head-hold-1
     - the kit's delay cells allowed at the head
     - 1,770 hold buffers against 1,647; not taken
   * - top-sram-1
     - delay cells at the top; feed pads out by the earliest SRAM's excess
     - SRAMs 24.7 to 49.9 ps ahead at FF: the two nearest the feed buffer
       came 25 ps before the others, and the late ones had no pads of their
       own to take out
   * - top-sram-2
     - as top-sram-1, with pads behind each early SRAM's buffer
     - two ``BUFx2``, the second driving the SRAM's 25 fF clock pin, added
       43 ps at FF against the 20 counted; leads 23.6 to 47.5 ps at FF and
       12.6 to 84.5 at SS
   * - top-sram-3
     - feed pads out by the latest SRAM, pads in front of the early ones
       (commit ``7c7c154``)
     - leads 48.2 to 57.4 ps at FF; setup +65.1 ps, hold +8.3 ps, skew
       48.2 ps at SS, clock slew 48.0 ps
   * - top-route-21
     - north strip taps by bay (commit ``104bf17``)
     - leads 49.3 to 59.2 ps at FF and 69.9 to 88.4 ps at SS; setup +86.2
       ps, hold +9.6 ps, skew 40.4 ps at SS and 35.6 ps at FF, clock slew
       40.5 ps

Record run
----------

Run record-1.2 was ``make signoff-head signoff-top SIGNOFF_FLAGS=--record``
at ``104bf17``. The head gave SIGNOFF PASS with 28 checks passed, and its
figures in ``runs/signoff.csv`` did not move. The top gave SIGNOFF PASS
with 29 checks passed::

    placed_cells 14665   cell_area_um2 2204.6   setup_slack_ns 0.086225
    hold_slack_ns 0.009598   clock_skew_ns 0.04039   clock_slew_ps 40.533
    clock_latency_ns 0.49137   port_skew_ns 0.025299   power_mw 244.9
    drop/VDD 1.4593 % (at most 2.04)   drop/VSS 1.1989 % (at most 2.04)
    drc_violations 0   router_violations 0   lvs opens 0, shorts 0

The project's own checks and the release bars were left to the release
run.

Not checked
-----------

- The head trial's timing was not read, and its DRC was not run.
- DRC read a fifth of the top's windows, as in every sign-off run.
- The trim counts the pads that it adds by the removed pads' mean delay
  and does not measure them before routing. On the flow's extraction
  top-route-21 landed 49.3 to 59.2 ps against the aim of at least 50, one
  SRAM 0.7 ps short; the same layout read with sign-off's extraction of
  record-1.2 gives 51.5 to 61.3 ps at FF and 72.0 to 90.4 ps at SS.

Trim measured after the reroute
-------------------------------

Release 1.4 left ``u_norm_k`` 0.4 ps short of the 50 ps lead at FF on the
flow's extraction. Its trim took one feed pad out, read as 9.9 ps on the
extracted wires before the reroute, for a latest excess of 9.2 ps; once the
feed was routed again, the pad gave back 8.8 ps (route log of
release-1.4)::

    SRAM clock: aim 231.0 ps at fast, late by 8.9 8.2 4.9 6.1 9.2 8.7 ps, 1 feed pads out (9.9 ps)

A pad's delay read before the reroute is therefore an estimate of its gain
to about a picosecond. ``flow/route_hold_top.tcl`` now aims the trim
``SRAM_TRIM_GUARD`` (2 ps) past the lead, extracts the layout again after
each reroute, measures every SRAM again, and repeats the trim while one is
still short of ``SRAM_CLOCK_LEAD``, for at most ``SRAM_TRIM_ROUNDS`` (3)
rounds. Run top-sram-4 built the top at ``b0e9b38`` on the head of release
1.4 and needed one round::

    SRAM clock round 1: leads short of 50 ps by 8.9 8.2 4.9 6.1 9.2 8.7 ps at fast
    SRAM clock round 1: 2 feed pads out (19.8 ps)
    SRAM clock round 1: sram_clkbuf_2 1 pads in front
    SRAM clock round 1: sram_clkbuf_3 1 pads in front
    SRAM clock round 2: leads short of 50 ps by -10.3 -10.9 -3.4 -2.4 -10.0 -10.5 ps at fast

The other four SRAMs took no pad in front, since they led by less than a
whole pad past the guard. Against release 1.4, which had taken one feed
pad out, the top has one cell more (13,581 placed cells in sign-off's
count): a second feed pad out and two pads in front.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - top-sram-4
   * - SRAM clock lead on the flops' mean, FF (ps; final report)
     - 49.6 to 53.8
     - 52.4 to 60.9
   * - SRAM clock lead on the flops' mean, SS (ps; final report)
     - 70.5 to 74.8
     - 73.0 to 90.2
   * - Setup / hold, sign-off (ps)
     - +66.5 / +10.0
     - +66.5 / +10.0
   * - Skew SS (sign-off), clock slew TT, port skew (ps)
     - 37.5, 42.0, 21.1
     - 37.5, 42.0, 21.1
   * - Hold buffers on the SRAMs' inputs; added after routing
     - 15; 43
     - 15; 43

Sign-off figures come from ``signoff run --only slack,clocks,electrical``
on top-sram-4 (3 of 3 checks passed). The SRAM paths were also timed with
OpenROAD's ``report_checks`` on sign-off's layout and extraction of both
runs, with the functional constraints and no OCV derate, so these slacks
compare the two runs and are not sign-off's:

.. list-table::
   :header-rows: 1

   * - Worst SRAM path (ps)
     - Release 1.4
     - top-sram-4
   * - Hold into an SRAM input, FF (``u_norm_q`` ``wd_in[15]``)
     - +19.4
     - +30.6
   * - Setup into an SRAM input, SS
     - +142.4
     - +125.1
   * - Hold from an SRAM output, SS / FF
     - +47.3 / +107.7
     - +30.0 / +97.9
   * - Setup from an SRAM output, SS
     - +480.0
     - +500.0

The trim gives the SRAM inputs 11 ps more hold at FF and costs the paths
from the SRAM outputs 10 to 17 ps of hold, which keep 30 ps or more.

The head's SRAMs
----------------

The head hangs each SRAM's buffer on the upper tree net that comes nearest
the 50 ps lead on the placement estimate, and has no trim. On the routed
head of release 1.4 all six buffers hang on the first net below the root
buffer, and the final report gives leads of 37.5 to 53.6 ps at FF: the
attention stores 37.5 to 47.3 ps, ``u_bank_q`` 42.1 ps, ``u_bank_k`` and
``u_bank_v`` 53.6 and 51.1 ps. The only upper net nearer the root is the
root buffer's own, which the choice tried as well. None of the head's 1,205 hold buffers stands on an SRAM
input (count by the sinks of each chain of hold buffers on the routed
head), and sign-off's hold on the head passes with +14.1 ps, so the
shorter lead costs nothing there. The head was left as it is.
