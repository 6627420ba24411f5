Top buffers and clock tree of release 1.0: causes
==================================================

Run top-causes-1 read the release 1.0 layout of the top, rebuilt from commit
``86e0fe7``, whose sign-off figures came out equal to those of release 1.0
(setup +22.5 ps, hold +3.1 ps, 26,308 placed cells). We counted the cells of each stage
database by their name class, traced each buffer forward and back through
buffers to the register, head pin or port that it serves, and read the clock
arrival of every register from the routed database with the flow's SPEF, one
corner a session. A top sign-off run on the same layout (rel10-top, setup
+22.5 ps, hold +3.1 ps, skew 125.3 ps) gave the clock and slack figures;
its power, IR and level checks could not run there, for want of the head's
report in that folder, and a later run of those two checks alone with the
head's report supplied the power and drop figures. No layout was changed
for this record.

Cells by stage
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
     - Global route (final)
   * - Logic from synthesis
     - 9,801
     - 9,736
     - 9,732
   * - Hold buffers
     - 0
     - 3,846
     - 9,367
   * - Slew buffers (``load_slew``)
     - 99
     - 67
     - 4,986
   * - Setup buffers (``rebuffer``)
     - 809
     - 756
     - 808
   * - Port buffers (input / output)
     - 555 / 554
     - 554 / 554
     - 96 / 554
   * - Wire and length buffers
     - 17
     - 15
     - 111
   * - Clock buffers (tree / port balance / SRAM / head)
     - 0
     - 379 / 74 / 6 / 4
     - 379 / 74 / 6 / 4

With 94 remapped cells and 107 tie cells the final count is the 26,308 of
the release. Nearly all slew buffers and 5,521 of the hold buffers come in at
the global-route stage. Its log (``tools/excerpts/tca_top.txt``,
top-causes-1) shows why: the repair found 3,324 nets that meet their
limits too narrowly for what routing may add and 3,679 nets into or over
blocks, inserted 7,472 buffers in 7,224 nets, removed 4,893 buffers,
resized 6,138 instances (1,178 up, 1,735 down, 3,225 to another threshold
voltage), found 1,543 endpoints with hold violations and inserted 6,416
hold buffers, where it reached its buffer limit and stopped.

The 7,472 buffers are the router's cures against crosstalk from neighbouring
wires, on nets that meet every slew and capacitance limit. No limit of the
specification asks for them. The setup repair that follows took 4,893
buffers out again and sized 6,138 cells, 3,225 of them to a faster threshold
voltage, which shortened many hold paths once more.

Where the buffers stand
-----------------------

Hold and slew buffers by the net group that they serve, on the final layout:

.. list-table::
   :header-rows: 1

   * - Net group
     - Hold
     - Slew
   * - Input stream, ports to west registers
     - 4,021
     - 456
   * - Head results to east registers
     - 2,728
     - 40
   * - Output stream, east registers to ports
     - 0
     - 1,053
   * - Scan chains (shift paths) and scan enable
     - 1,472
     - 1,169
   * - Gram, attention and control buses, channels and north strip
     - 387
     - 1,137
   * - Stream receiver inside the west strip
     - 554
     - 510
   * - Softmax
     - 158
     - 464
   * - Features, west registers to heads
     - 0
     - 110
   * - AHB and crossings, resets, other
     - 47
     - 47

Every output stream bit carries two slew buffers in a row, from the QN of an
``SDFHx1`` to the output buffer beside the port, on a wire of under 20 um,
and the 1,003 slew buffers of ``scan_en`` stand on its tree to every scan
flop. Both are crosstalk cures, not slew repairs.

The long buses run north over the heads, where only M6 and M7 are free. Of
the north buses' wire, 36% is on M4 and 22% on M7; the clock takes 41% of
its wire on M7 and 25% on M6. They carry 15 wire-length buffers and 13 of the
``max_length`` class, so their length costs few cells.

Clock tree
----------

The stock tree builder balanced the heads, by the insertion delay that their
views give (256 ps at SS, 153 ps at FF), together with the top's 3,212
registers, the 16 clock gates and the SRAMs. Its log
(``tools/excerpts/tca_top.txt``, top-causes-1) gives 13 levels at most,
latency 280.5 to 693.9 ps, a skew of 413.4 ps and a largest slew at a
register of 82.8 ps.

Registers sit 11 to 15 levels below the port (free registers 11 to 12, gated
ones 13 to 15), on a binary tree of ``BUFx4`` to ``BUFx12`` that spans the
whole die. Arrival by region on the routed layout (mean, earliest, latest, ps):

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - SS
     - FF
   * - North strip, free
     - 1,065
     - 551.6 (534.7 to 584.9)
     - 324.8 (316.4 to 342.2)
   * - North strip, gated
     - 278
     - 550.5 (527.0 to 592.7)
     - 324.4 (311.4 to 347.1)
   * - West strip, free
     - 552
     - 538.6 (473.1 to 581.4)
     - 320.9 (281.0 to 344.0)
   * - West strip, behind the stream input gates
     - 512
     - 561.2 (543.1 to 586.3)
     - 337.5 (322.4 to 364.5)
   * - East strip
     - 518
     - 554.2 (544.4 to 564.6)
     - 329.9 (324.3 to 336.7)
   * - Channels
     - 213
     - 529.9 (469.5 to 560.3)
     - 316.7 (281.3 to 335.8)
   * - All top registers of core_clk
     - 3,138
     - 549.8 (469.5 to 592.7)
     - 326.4 (281.0 to 364.5)
   * - Head clock pins / head registers
     - 4
     - 262 to 277 / 518 to 533
     - 164 to 177 / 317 to 330

The skew of 123 ps at SS comes mostly from the west strip: the free
registers there span 108 ps and the 512 input registers behind the four
``ICGx1`` gates of ``u_stream_in`` come 23 ps late on average and up to 37 ps
after the mean. Sign-off read 125.3 ps (``clock_skew_ns``) and a clock slew
of 57.6 ps at TT against its limit of 60.

Causes by item
--------------

- Input stream hold (4,021 buffers). The port budgets count from a register
  clocked at the mean (``at_mean_arrival``), and an input gets no credit for
  a common clock path against that register. The input registers stand
  behind the stream gates, 11 ps after the mean on average at FF and up to
  38 ps, and 5% OCV on two unrelated paths of about 330 ps costs another
  33 ps. In one path at FF the reference register's clock arrived at 311.9 ps
  and the capturing register's at 388.8 ps, behind a leaf ``BUFx4`` with
  49 ps of slew, so ten ``BUFx4_R`` hold buffers (about 165 ps) stood on that
  input.
- Head results to the east registers (2,728). The east registers come 0 to
  13 ps after the heads' registers at FF, and the two clock paths part at the
  tree's upper levels, so only 10 ps of common path is credited against the
  5% OCV on 330 ps each way. In one path the head's pin took its clock at
  158 ps and its view's clock-to-output of 187 ps gave 345 ps, against
  356.5 ps at the ``m_axis`` register.
- Port registers against the mean. Sign-off allows 44.4 ps (5% of the
  period). The release had 33.8 ps (``port_skew_ns``), after 74 balance
  buffers on port-register leaves and three resized gates that the flow
  added for that check alone.
- Heads against the east registers. The heads' registers came 17 to 31 ps
  before the top's mean at SS, and 0 to 13 ps before the east strip's
  registers at FF, so hold and not setup was spent on the results.
- Hold margin. The flow's hold repair aims 15 ps past the 8 ps uncertainty.
  The worst hold at sign-off was still +3.1 ps, on a scan link between two
  input registers under one gate whose leaves arrived 47 ps apart at FF: a
  skew that global routing did not see.
- Delay cells. The don't-use pattern ``*xp*_ASAP7*`` of both levels also bars
  ``HB1xp67`` to ``HB4xp67``, so hold repair builds chains of ``BUFx2`` and
  ``BUFx4``. The delay cells were tried at the top afterwards (see the
  clock-tree record).
- The router's own choices. The crosstalk cures, and the hold repair's habit
  of padding ends that meet the margin narrowly (found in the clock-tree
  trials), belong to the layout tool, not to a limit.
