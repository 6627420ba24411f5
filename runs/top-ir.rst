Top static drop: the VSS spot at the norm stores
================================================

make-signoff-3 passed the top's drop at 1.94% on VSS against the 2.04%
share, with the worst point at the norm store ``u_norm_k``, while VDD
peaked at 1.35%::

    drop/VDD  1.3526 % (at most 2.04), 9.47 mV at clkbuf_2_0__f_core_clk (143.478, 285.93)
    drop/VSS  1.9384 % (at most 2.04), 13.6 mV at u_softmax.u_gram_store.u_norm_k.u_macro (75.315, 478.416)

The map showed a spot, not a grid problem. The grid beside the store stood
near 10 mV, the store itself at 13.6 mV, and VDD at the same place under
4 mV. Head by head the two rails differed by up to 2.7 mV, VSS higher at
u_head0 and u_head1 and VDD higher at u_head2 and u_head3.

.. image:: ../doc/images/tca_top_ir_before.png
   :width: 300
   :alt: IR map of the top in make-signoff-3, VDD and VSS

Both maps in this record are drawn by ``flow/ir_map.py`` from sign-off's
voltage files of the run named.

A model that follows sign-off
-----------------------------

The flow's own IR stage had read 5.5 mV on VSS for the same top, so it
could not judge a change. It charged each head 32 mW and each top SRAM
1.5 mW, and it set M8 and M9 by length, not by square. Sign-off charged
52.04 mW a head (its own virus run), 4.66 mW each top SRAM and 9.5 mW for
the top's cells, and reads every layer per square. With those loads and
sheet resistances in ``flow/ir_top.tcl`` and the ``tca_top_IR_*`` settings,
the floorplan-stage run of the make-signoff-3 top reads 13.58 mV on VSS at
``u_norm_k``, and the same analysis of its routed top with sign-off's
instance powers reads 10.1 mV (VDD) and 13.7 mV (VSS), against sign-off's
9.47 mV and 13.57 mV. Every trial below was judged with it at the floorplan
stage and after placement, before routing.

Cause
-----

Two faults added up.

- The M9 lanes held one VSS strap each. The lanes between the bump columns
  were meant to hold five VDD and VSS pairs. pdngen built every VDD strap
  but kept the VSS strap of the first pair only, so each 30 um lane had
  five VDD straps and one VSS strap. Listing the M9 shapes that cross
  y = 478 um showed it::

      VDD M9: 43.64-45.64 49.64-51.64 55.64-57.64 61.64-63.64 67.64-69.64 ...
      VSS M9: 23.14-25.14 ... 37.14-39.14 (pad)  40.64-42.64 (lane)

  Separate pdngen commands for each net and a narrower strap (1.2 um
  between pairs) left the same pattern, and with the nets swapped VDD lost
  its straps instead. Only four pairs a lane, 2.5 um apart, kept both nets.
  The lanes are now drawn by the grid script itself, as the pads are, and
  the pad step joins them to M8, so every lane has five straps of each
  net. Each lane has
  ten straps, VDD and VSS alternating 1 um apart. The record of the top
  floorplan lists "five pairs in each lane"; that was the request to
  pdngen, not what it built.
- The norm stores stood under a VDD pad. The bump row over the north strip
  has VSS at x = 31.14 and 127.14 um and VDD at 79.14 um, and the norm
  stores sat at x = 68.0 to 82.63 um. Under a pad only its own net has M9,
  so the stores' VSS came over M8 from lanes fed by VSS pads 48 um away,
  while their VDD came straight down from the pad (1.2 mV). The Gram
  stores u_gram1 and u_gram2 stood under the VSS pad at x = 31.14 um in the
  same way, with VDD at 6.5 to 7 mV. The store grids themselves were not
  the cause: the cut counts from M4 to M8 over u_norm_k are the same for
  both nets, and its VDD reads 1.2 mV.

The fix puts every top SRAM in a lane. Each pair of Gram stores centres its
pin channel on a bump column, moved off it only as far as the rows beside
the stores need to stay 14 um wide, and the norm stores follow the second
pair in the lane east of its column (``flow/floorplan_top.tcl``).

Trials
------

Floorplan-stage runs with the model above, worst drop of each rail (mV):

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD
     - VSS
     - u_norm_k VDD / VSS
     - u_head0 VDD / VSS
   * - make-signoff-3 grid and floorplan
     - 8.28
     - 13.58
     - 1.22 / 13.58
     - 6.08 / 10.14
   * - four pairs a lane (7.5 um pitch), both nets present
     - 8.39
     - 12.49
     - 1.24 / 12.49
     - 6.34 / 8.40
   * - lanes drawn by the script, ten straps each
     - 7.78
     - 11.67
     - 1.21 / 11.67
     - 6.04 / 8.15
   * - and every store in a lane
     - 8.16
     - 8.18
     - 8.16 / 7.95
     - 6.04 / 8.15

After placement the last trial read 8.81 mV (VDD) and 8.30 mV (VSS), both
at ``u_norm_k``, where the old floorplan had read 14.39 mV on VSS.

Clock gates and timing
----------------------

The new north strip moved the placement of the top, and the first routed
top (top-route-17) failed sign-off's port skew at 93.1 ps against 44.4 ps
and its setup by 5.6 ps. The clock gate of the second slice of input
registers had been moved beside its branch after the tree, but it belongs
to the west strip's placement region, so legalization pulled it 37 um back
into the strip, and its ICGx1 then drove a long wire (101.8 ps slew). The
step after the tree now takes each such gate out of its region before it
moves it (``flow/cts_repair_top.tcl``). top-route-18 passed sign-off's
clocks and slack checks with setup +22.5 ps and hold +3.1 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-3
     - top-signoff-6 (top-route-18)
   * - Drop, VDD
     - 9.47 mV, 1.35%
     - 11.25 mV, 1.61%
   * - Drop, VSS
     - 13.57 mV, 1.94%
     - 8.36 mV, 1.19%
   * - u_norm_k, VDD / VSS (mV)
     - 2.02 / 13.57
     - 9.63 / 8.36
   * - Heads, VDD (mV)
     - 6.38, 6.76, 8.52, 6.46
     - 6.37, 6.72, 8.47, 6.37
   * - Heads, VSS (mV)
     - 9.07, 7.25, 7.35, 4.51
     - 8.32, 6.41, 6.92, 4.30
   * - Setup, func, SS (ps)
     - +44.9
     - +22.5
   * - Hold, func, FF (ps)
     - +9.5
     - +3.1

.. image:: ../doc/images/tca_top_ir_after.png
   :width: 300
   :alt: IR map of the top in top-signoff-6, VDD and VSS

The VSS spot is gone. The worst point is now VDD at the north edge east of
the norm stores (11.25 mV at ``sram_clkbuf_4``, a buffer of 0.02 mW on a
short row piece beside the stores). The two norm stores draw 9.3 mW
together and stand 12 to 27 um from the VDD pad at x = 79.14 um, fed over
M8 and the lane straps. That, with the rails of the short rows beside the
stores, is what limits the top now. We did not spread the two norm stores
apart, since the softmax reads both in the same cycle.

Hold at the fast corner fell to +3.1 ps, on a scan path between two input
registers of one slice (``beat_data[373]`` to ``beat_data[380]``). It is
closed, but with less margin than before.

The routed top has 26,308 cells against 24,114 in make-signoff-3: 741 more
hold buffers and 1,326 more slew buffers from repair. We did not trace
where the slew buffers went.

top-signoff-6 ended ``SIGNOFF FAIL tca_top: 28 passed; failed: record``.
The record check compares the main figures with runs/signoff.csv, and the
cell area (3,204.8 against 3,029 um2), the wire length and the setup slack
moved by more than it allows. They are recorded again in the release run.
The lock check read N/A there, since the scratch copy did not sit beside
the locked files.

What was not run
----------------

The head was not changed. Flat timing and the other project checks ran on
this top in the release run (see the release record), where they passed.
