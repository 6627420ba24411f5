Isiolo-TCA specification
========================

Isiolo-TCA is the transposed channel-attention engine of the camera ISP.
It takes tiles of 256 pixels with 64 INT8 channels of Q, K and V on a
512-bit AXI4-Stream from the west, computes a 16x16 channel attention
matrix for each of four heads, and sends each pixel's 64 attended channels
east on a 512-bit AXI4-Stream without backpressure. It is built in ASAP7
at 1.125 GHz (888.8 ps) as four hardened head partitions (``tca_head``)
and a top (``tca_top``).

The ports and registers, with the outcome wherever requests meet on one
address or resource, are in the interface document. This document gives
the function, the number formats, the schedule, resets, floorplan, clocks
and the derived budgets.

Function
--------

For head h (channels 16h to 16h+15), with Q, K and V its 256x16 INT8
slices of one tile:

- ``G[i][j] = sum_p Q[p][i] * K[p][j]``, exact, in 24-bit signed
  accumulators (the largest magnitude is 256 x 128 x 128 = 2^22).
- ``NQ[i] = sum_p Q[p][i]^2`` and ``NK[j] = sum_p K[p][j]^2``, the squared
  channel L2 norms, exact, at most 2^22.
- ``S[i][j] = tau[h] * G[i][j] / sqrt(NQ[i] * NK[j])``, the logit, with
  ``tau[h]`` a BF16 temperature per head (register TEMP0 to TEMP3).
- ``A[i][:] = softmax2(S[i][:])``, a base-2 softmax along the row, stored
  as 8-bit unsigned weights ``W[i][j]`` in units of 1/256.
- ``O[p][i] = sat8((sum_j W[i][j] * V[p][j] + 128) >> 8)``, with an
  arithmetic (flooring) shift and saturation to -128..127.

The softmax is base 2, so the natural softmax with temperature t is
obtained by programming ``tau = t * log2(e)``. Driver software does that
conversion.

Number formats
--------------

The softmax arithmetic is defined bit for bit here. The reference model
(``model/tca_model.py``) and the RTL implement exactly these steps.

BF16
  Sign bit 15, biased exponent bits 14:7 (bias 127), fraction bits 6:0.
  There are no subnormals, infinities or NaNs. An exponent field of 0
  reads as zero. An exponent field of 255 reads as the largest finite
  magnitude of its sign (0x7F7F). A result whose exponent falls below -126
  is flushed to +0, and one above 127 saturates to the largest finite
  magnitude. Rounding is to nearest, ties to even (RNE).

``bf16(x)`` for a signed integer x
  Zero gives +0. Otherwise the magnitude is rounded RNE to 8 significant
  bits; a carry out of the rounding renormalises.

``mul(a, b)``
  If either operand is zero the result is +0. Otherwise the 8-bit
  significands (hidden bit included) are multiplied exactly, the 16-bit
  product is normalised and rounded RNE to 8 bits, exponents add, the sign
  is the exclusive OR, and the range rules above apply.

``rsqrt(n)`` for a squared norm 0 <= n < 2^24
  ``c = max(n, 1)``, so a channel that is zero over the tile gives S = 0 in
  its row or column rather than 0/0. ``c`` is rounded to BF16 as above,
  giving unbiased exponent e >= 0 and 8-bit significand m (128..255). With
  ``p = e & 1`` and ``k = (m - 128) >> 1`` (6 bits) the result has
  significand ``RSQ[p][k]`` and unbiased exponent ``-1 - (e - p) / 2``,
  where ``RSQ[p][k] = min(255, floor(256 / sqrt((1 + (2k + 1) / 128) * 2^p) + 0.5))``.
  The table has 128 entries, all in 128..255.

Row scale factors
  ``RQ[h][i] = mul(tau[h], rsqrt(NQ[h][i]))`` and
  ``RK[h][j] = rsqrt(NK[h][j])``. They are computed once per norm as the
  norms arrive, and kept in the norm stores (bits 15:0 of the 28-bit word,
  the rest zero).

Logit
  ``S2[i][j] = mul(mul(bf16(G[i][j]), RQ[h][i]), RK[h][j])``, then the
  fixed-point logit ``X[i][j] = clamp(floor(S2 * 256), -32768, 32767)``,
  a 16-bit signed value with 8 fraction bits. ``X`` is kept in bits 15:0
  of the head's Gram store at address 16i + j (bits 31:16 zero).

Exponent
  ``M = max_j X[i][j]`` and ``D = X[i][j] - M`` (so D <= 0). If
  ``D < -4096`` then ``E = 0``. Otherwise, with ``n = D >>> 8`` (-16..0)
  and ``f = D & 255``, ``E = T[f >> 2] << (n + 16)``, where
  ``T[k] = floor(128 * 2^(k / 64) + 0.5)`` for k = 0..63 (values
  128..255). E is the BF16 value ``2^(D/256)`` as an unsigned integer with
  23 fraction bits, so the row maximum gives exactly 2^23.

Row sum
  ``SUM = sum_j E[i][j]``, exact (below 2^28), then ``SUMF`` is SUM rounded
  RNE to 24 significant bits, which is the FP32 row sum. SUMF lies in
  2^23..2^27.

Weights
  ``RCP = floor(2^38 / SUMF)`` (2^11 <= RCP <= 2^15) and
  ``W[i][j] = min(255, (E[i][j] * RCP + 2^29) >> 30)``. A row with one
  dominant element gives 255 there, and a uniform row gives 16 everywhere.

Weight override
  When CTRL.OVERRIDE is set for a tile, every weight that the softmax
  writes is replaced by ``PATTERN`` where i + j is even and by its
  complement where i + j is odd. The softmax still runs. In pass 2 each
  lane's weight then complements on every cycle, which is the power-virus
  set-up.

Tile schedule
-------------

The four heads run in lockstep from common start commands. With LANES
lanes per head (parameter, 16 by default, 8 allowed) there are
``NG = 16 / LANES`` lane groups. For LANES = 16:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Work
   * - Pass 1, Q-norm sweep
     - 256
     - lane j accumulates Q[p][j]^2
   * - Pass 1, K-norm sweep
     - 256
     - lane j accumulates K[p][j]^2
   * - Pass 1, Gram sweeps
     - 16 x 256
     - sweep i: lane j accumulates Q[p][i] * K[p][j]
   * - Softmax tail
     - at most 160
     - the last row of each head through the softmax
   * - Pass 2
     - 256 x 16
     - per pixel, output channel i in cycle i, the lanes as a 16-input dot product
   * - Turnarounds and pipeline fill
     - at most 40
     -
   * - Total
     - at most 8,904
     - requirement 9,000

With LANES = 8 every sweep is done once per lane group and pass 2 takes
two cycles per output channel, so the figures scale by 16/LANES. The head
then keeps the first half of a row in its holding register until the
second half is done, so that the top always receives whole rows.

Sweeps follow each other without a gap: the address counter runs on and
each lane loads its accumulator at the first pixel of a sweep instead of
adding. When a sweep ends each head copies its 16 accumulators into a
holding register and sends them north, one element per cycle, in cycles
16h to 16h+15 after the copy (h from the ``head_id`` port), in column
order j = 0 to 15. The top's norm stores and the softmax therefore receive
exactly one element per cycle. The Q norms go first, then the K norms,
then the Gram rows, so that each row can be scaled as soon as it arrives.

Banks
  Q, K and V banks are single-port 256x128 SRAMs, one pixel a word. Q and
  K are read every cycle of pass 1 and written with the next tile's Q and
  K from the moment the pass has issued its last read. V is written during
  pass 1 of its own tile and read once per pixel in pass 2 into a V
  operand register that is held for 16 cycles. No bank is ever read and
  written in one cycle.

Attention stores
  Three 32x46 1R1W register files per head hold 16 rows of 16 weights for
  two tiles (slot = tile parity). Row i of slot s is at address 16s + i,
  weight j in bits 8j+7:8j of the 138-bit concatenation (store 0 the least
  significant). They are written element by element through the write
  mask and read every cycle of pass 2.

Softmax
  One element per cycle, in three phases per row, each over 16 cycles.
  Phase A scales the arriving element, writes X into Gram store h and
  tracks the row maximum. Phase B reads the row back and forms the exact
  sum. After the reciprocal, phase C reads the row again, forms each
  weight and sends it to head h's attention port. Gram store h is written
  only in head h's 16-cycle window, so the reads of phases B and C never
  meet a write in the same store.

Pass starts
  The top's ``tile_ctrl`` starts a pass in all four heads in the same
  cycle. Pass 1 of a tile starts when its Q and K are in the banks and
  the lanes are free. Pass 2 starts when the softmax has written all 64
  rows of that tile and its V is in the banks. A head takes a start only
  while idle, and lowers ``ctl_busy`` when its lanes are free: for pass 1
  after the last accumulation has been copied, for pass 2 after the last
  product has left the multipliers. Gram sends and the pass-2 tree and
  result path drain on their own after that.

Input stream
------------

A tile is 768 beats: Q for pixels 0 to 255, then K, then V.
``s_axis_tuser`` gives the kind: 0 is Q, 1 is K, 2 is V, and 3 marks the
Q beat of pixel 0, which starts a tile. ``s_axis_tlast`` marks pixel 255
of each kind. Channels 16h to 16h+15 (``tdata[128h+127:128h]``) go to
head h, channel c of a head in bits 8c+7:8c.

The receiver expects the next beat of the order. A beat that breaks the
order (wrong kind, a start mark in the wrong place, a tlast on another
pixel or a missing tlast on pixel 255) is an order error. The partial tile
is abandoned and the receiver then consumes and drops every beat until the
next start mark. After a core reset it also drops beats until a start
mark. Dropping begins within 16 core cycles of an order error, and within
40 core cycles of the release of a core reset, since the receiver first
needs a configuration snapshot with ENABLE set. Every dropped beat is
counted in DROPPED and every error in ORDER_ERRORS. A start mark with
tlast set is an order error, also while dropping, and dropping goes on
behind it. A tile whose V breaks the order before its pass 1 has started
gets no pass 1 (for example a V pixel 0 with the wrong kind right behind K
pixel 255). A tile whose V breaks the order while its pass 1 is running
completes pass 1 but gets no pass 2 and sends nothing east.

``s_axis_tready`` is low during core reset, while the bank for the next
expected beat is still in use by the tile ahead, and while the receiver
waits for a start mark (at a tile boundary or while dropping) and either
CTRL.ENABLE, in the core's latest configuration snapshot, is 0 or the Q
and K banks are not free. The one exception is the beat right behind a
beat that breaks the order. tready is registered, so that beat is still
taken. A start mark taken there waits in the receiver until ENABLE and the
Q and K banks allow its tile to begin, and any other beat there is
dropped. After it, while dropping, tready follows ENABLE and whether the Q
and K banks are free, so that a later start mark is held at the port until
its tile can begin rather than consumed and lost. Beats of the next tile's
Q and K are taken during the previous tile's softmax tail and pass 2, and
V once that pass 2 has read its last V. A beat that breaks the order
counts once in ORDER_ERRORS and once in DROPPED, and a start mark in the
wrong place is dropped, not taken as a tile start.

Output stream
-------------

One beat per pixel, every 16 cycles (32 with LANES = 8), carrying the 64
output channels in the same positions as the input. ``m_axis_tlast``
marks pixel 255. There is no backpressure, so the output is a fixed
number of cycles after the V read, which the residual add depends on.
The pass-2 latency, from the cycle in which a pixel's V read is issued to
the cycle in which its beat is valid on the east edge, is fixed at 24
cycles with 16 lanes and at most 27, and at most 43 with 8 lanes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - V read
     - 1
   * - wait for channel 15
     - 15
   * - attention read into the lane operand registers
     - 1
   * - multiply (carry-save rows, then the product)
     - 2
   * - adder tree, rounding constant included
     - 2
   * - final carry of the tree
     - 1
   * - saturate and pack into the partition output register
     - 1
   * - top output register (m_axis)
     - 1
   * - Total at 16 lanes
     - 24

Registers and configuration
---------------------------

The register file is on hclk, behind an AHB-Lite slave; its map is in the
interface document. The core never reads it directly. A single toggle
handshake between the domains runs continuously: the core's request
carries its status (busy, and its running event counts) to hclk, and
hclk's acknowledge returns a snapshot of the configuration (ENABLE,
OVERRIDE, PATTERN, TEMP0 to TEMP3) into a core-side holding register.
Every bundle is held stable from its toggle until the other side's answer.
The core copies the latest snapshot into its active configuration when a
tile's pass 1 starts, so one tile always uses one configuration.

An event reaches its counter at most 19 core cycles after the edge that
takes the input beat causing it, and 17 after the edge at which the sink
samples a tile's last output beat. A read whose address phase ends at
that hclk edge returns it, so the count reaches the master at most 22
core cycles after the beat. In the worst case the event just misses one
capture of the handshake and waits a whole round trip before it is sent.
That takes one core cycle into the receiver's event register, at most 3
hclk cycles to the answer, 2 until the core's next request is sampled in
hclk (its 3 core cycles fit in them) and 3 more to the counter, 19 core
cycles in all.

Each answer of the handshake adds the events counted since the last one,
0 to 255 of each kind, to TILES, ORDER_ERRORS and DROPPED in one hclk
cycle. TILES wraps at 2^16. From release 1.6 (ECO 1, ID version 2)
ORDER_ERRORS and DROPPED saturate at 0xFFFF, also when one update would
carry them past it by several events. An error counter that wrapped would
read a small number again after 65,536 errors, so software polling it
could take a source that keeps failing for a healthy one. Up to release
1.5 (ID version 1) all three counters wrap. A clear written in the cycle of
an update leaves that update's step.

From release 1.9 (ECO 3, ID version 4) a word write of COUNTS_CLEAR
(0x02C) clears all three counters in the cycle of the write, as a write to
each of them would, so one window of counts is the same for the three.
The clear is decoded from the registered address of the write, as each
counter's own clear is, and uses no data bit. The registered write word is
stable from the start of the data phase, so the clear reaches the
counters' adders and the read mux early in the hclk cycle.

Release 1.8 (ECO 2, ID version 3) made the same clear a data bit, CTRL
bit 2 (CLEAR_COUNTS). In that cycle the counters' next values, and the
read mux that returns them, then started from HWDATA[2], which arrives
1.0 ns into the 2.0 ns hclk period, and the metal-only change missed hclk
setup at SS by 306.8 ps (record ECO 2). Release 1.8 is withdrawn, and its
CTRL bit is not part of the interface.

Resets
------

``core_rst_n`` is asynchronous, active low, and synchronised into
core_clk by two plain flip-flops (``reset_sync``); the partitions get the
synchronised reset from the top as a registered signal, and register it
again. ``hresetn`` is deasserted synchronously to hclk, as AHB requires,
and resets the AHB slave and register file directly, so that a transfer
in the first hclk cycle after its release is accepted. Every flip-flop is
reset synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset. Each reset is also synchronised into the other domain, and either
reset clears both ends of the handshake, so a reset of one domain alone
never adds a count for an event that did not happen. Counts of events
that had not crossed when a reset came are lost.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
   * - core_rst_n alone
     - Clears the datapath and drops the tile in flight. s_axis_tready and
       m_axis_tvalid are low from the fourth rising core_clk edge after
       assertion until release. The register file keeps its contents.
       After release the receiver drops beats until a start mark.
     - 20 ns (18 core and 10 hclk cycles)
   * - hresetn alone
     - Restores the register file to its reset values. A tile whose pass 1
       has started finishes with the configuration it holds. A tile whose
       pass 1 starts after hresetn takes the reset values, also one whose
       Q and K were loading when hresetn came, and with ENABLE = 0 no new
       tile begins. Events in the core while hresetn is asserted are not
       counted.
     - 4 hclk cycles (8 ns)
   * - both
     - Everything to reset values.
     - 20 ns

Floorplan
---------

The top is a column of the four partitions, u_head0 at the south, with
channels of at most 12 um between them. A west strip holds the stream
receiver, an east strip the output register, and a north strip the
register file, crossings, tile sequencer, softmax and the six top SRAMs.
The 128-bit buses then run straight west to east; only the narrow control,
Gram and attention ports go north, on M6 and M7 over the partitions.
These three ports have the same pipeline depth for every head: one
register in the partition and two in the top (the north strip and the
channel beside the head), so the heads stay in lockstep.

The six top SRAMs hang from the north edge. The Gram stores stand in two
pairs whose pin channels lie over the first two bump columns, and the norm
stores are stacked east of the second pair, so that every store stands in
a lane between bump pads, where M9 straps of both nets run (see Power grid
below).

In a partition the three banks stand upright along the south edge. Q is
mirrored (MY) at the west with its pins east, K is R0 with its pins west,
and the lane array and adder tree sit between them. V is R0 east of K.
Above the banks the north band holds the feature write path, control, the
Gram holding register, the three attention stores above the lanes and the
result packer at the east. Feature pins are on the west edge, result pins
on the east edge, and control, Gram and attention pins on the north edge.
Utilization (standard cells with taps, plus macros, over the core) is 53%
on the routed partition; the core is sized from the expected routed cell
area, since scan, the clock tree, repair and hold buffers add 15 to 25%
to the synthesized area.

The outlines, frozen with the RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Die and core (um)
     - Area (um2)
     - Layout
   * - tca_head
     - 125.442 x 101.52
     - 12,734.9
     - 376 rows; banks on the south edge, stores flush with the north edge
   * - tca_top
     - 158.274 x 481.68
     - 76,237.4
     - heads at x = 16.416 um, channels of 8.64 um, north strip of 49.68 um

Power grid
----------

Supply enters through bumps on a 48 um checkerboard, VDD where the column
and row numbers add up to an even number. The top has three columns at
x = 31.14, 79.14 and 127.14 um and ten rows from y = 40.68 um, pushed north
so that the last row covers the north strip. Each bump lands on a 16 um pad
of five 2 um M9 strips of its own net, which run on along the column to
1 um short of the midpoint to the next pad. The lanes between the columns
carry 2 um M9 straps, VDD and VSS alternating 1 um apart, over the full
height of the die. Below M9 the top has M8 straps of 2.0 um at a pair
pitch of 6.4 um, M7 and M6 over the whole die, and M5, M2 and M1 where it
has rows. A head's M5 straps are its supply pins and the top's M6 crosses
them. Each top SRAM has a macro grid of M5 to M7 joined to its M4 rails.

The drop limit of 3% of 0.7 V at 1.25 times virus power is 2.4% at virus
power, shared as 2.04% for the top (bumps to the heads' M5 straps and the
top's cells) and 0.36% within a head.

Size
----

The plan started from estimates of about 22,000 placed cells for a head,
16,000 for the top's own logic and 104,000 for the block. The design as
built is smaller, with LANES = 16, the largest value that the schedule
allows. Releases 1.1 (commit ``28cdea2``), 1.2 (commit ``627a2fd``) and
1.3 (commit ``aad6c29``) changed the top's clock tree and repair settings,
not its logic or the head. Release 1.4 (commit ``9d8a9c6``) stitched the
head's scan chains within its clock gates and changed the hold repair of
both levels, not their logic. Release 1.5 (commit ``be84314``) measures
the top's SRAM clock trim again after each reroute, which takes one more
feed pad out and puts two in front of SRAM buffers. Release 1.6 is ECO 1
on release 1.5's routed top, which adds the 268 cells of the saturating
counters' patch and changes nothing else. Release 1.7 takes ECO 1 into the
RTL and adds the spare cells. Release 1.8 is ECO 2 on release 1.7's routed
top, which rewires four spare cells in metal and changes no cell, and is
withdrawn because its top misses hclk setup. Release 1.9 is ECO 3 on
release 1.7's routed top, which rewires nine spare cells in metal and
changes no cell. Release 1.0 is commit
``0a9f603``:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Synthesized
     - Placed, release 1.0
     - Placed, release 1.1
     - Placed, release 1.2
     - Placed, release 1.3
     - Placed, release 1.4
     - Placed, release 1.5
     - Placed, release 1.6
     - Placed, release 1.7
   * - tca_head
     - about 22,000
     - 10,460
     - 12,867
     - 12,867
     - 12,867
     - 12,867
     - 12,487
     - 12,487
     - 12,487
     - 13,362
   * - tca_top, own cells
     - about 16,000
     - 9,799
     - 26,308
     - 15,559
     - 14,665
     - 14,645
     - 13,580
     - 13,581
     - 13,849
     - 14,987
   * - Block (four heads and the top)
     - about 104,000
     -
     - 77,776
     - 67,027
     - 66,133
     - 66,113
     - 63,528
     - 63,529
     - 63,797
     - 68,435

The head's outline is set by its six SRAMs, not by its logic. The three
banks and three attention stores take 4,519.9 um2, 68% of the routed
head's 6,614.3 um2, and their height (84.0 um for a bank, with the stores
above) fixes the core's height. No unit was cut or padded to approach the
estimate, and every lane and store is the one that the function needs.

In release 1.4 the top grows from 9,789 synthesized cells to 13,580 after
routing: 995 hold buffers, 934 setup buffers, 1,106 port buffers, 108 slew
and wire-length buffers and 495 clock cells, beside the logic, ties and
clock gates (counted by instance name on the routed top of run
release-1.4). Of its hold buffers, 345 stand on links into a scan input and
460 between the input stream's pins and the west-edge registers. Release
1.3 had 14,645 cells with 2,096 hold buffers, release 1.2 14,665 cells with
2,112, release 1.1 15,559 cells with 3,029, and release 1.0 26,308 cells,
9,367 of them hold buffers and 5,097 slew and wire-length buffers. Release
1.5 differs from release 1.4 by one clock cell, 13,581 cells in all: its
SRAM clock trim takes a second pad out of the SRAM feed and puts a pad in
front of two SRAM clock buffers (the routed tops' component lists
compared). The head of release 1.4 has 1,205 hold buffers against 1,647,
and releases 1.5 and 1.6 keep that head. In release 1.6 the 268 cells of
ECO 1 join the top, and the cells of the old cones stay in place, those
that fed only the changed registers now without a load (record ECO 1).
Release 1.7 lays both levels out again from the RTL with ECO 1 in it. It
adds 396 spare and tie cells to each head and 1,584 to the top (section
Spare cells below), and the repair after the tree, which now aims at a
70 ps setup margin, adds 479 cells to the head and takes 261 from the top
against a layout of the same RTL without the margin or the spares (record
Spare cells). The
causes and the
changes are in the run records of the top's buffers, clock tree, SRAM clock
lead and extraction, and of the head's chains by clock gate.

Spare cells
-----------

From release 1.7 both levels carry spare cells, so that a fix found after
the base layers are made can be wired in metal and vias alone. We size
them for a fix of some tens of gates and up to four registers in one unit
and one clock domain, the size of ECO 1's change without its read mux.

Each group holds the same mix:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Area (um2)
     - Use in a fix
   * - inv
     - INVx1
     - 4
     - 0.175
     - inversions, mux selects, XNOR from XOR
   * - buf
     - BUFx2
     - 2
     - 0.146
     - a long wire or a fanout split
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 6 each
     - 1.050
     - general logic and synchronous clears
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - 3 each
     - 0.700
     - enables and set-clear terms
   * - xor2
     - XOR2x1
     - 2
     - 0.350
     - parity, compare, count bits
   * - mux2
     - AO22x1
     - 2
     - 0.262
     - a two-input mux, with an inverter on its select
   * - dff
     - DFFHQNx1
     - 4
     - 1.166
     - new registers of the group's clock domain
   * - tie
     - TIELOx1
     - 4
     - 0.175
     - holds the inputs low

A group has 32 spares and 4 tie cells, 36 cells and 4.02 um2. The kit has
no two-input mux, so AO22x1 stands in with a spare inverter. The gates are
the x1 sizes of the LVT cells, the most common in both levels, and every
combinational kind can be rewired into another function with an inverter
on an input. A fix larger than one group draws on the next group, which in
the lane array and the north strip stands within about twice the reach.

Every input is tied low through a tie cell of its own group (at most 16
inputs to a tie) and every output is left open, so a spare has no path
and no activity. The spare flip-flops have no reset, like every register
of the design, whose resets are synchronous, so a fix builds its reset from
a spare NOR2 in front of D. Their clock pins hang on the domain's clock
port ahead of every clock gate, and the tree builder balances them with
the other registers, so a fix needs no clock wiring and meets the tree's
skew. That costs their clock pins' power at every edge (shown on the
spares' line of the power figures). They are not scan flip-flops and join
no chain, so an ECO that uses them leaves up to four registers a group out
of scan, and the tied spares add untestable fault sites of their own. We
accept both, since restitching a chain in metal would change the chain
lengths and every pattern.

A spare can serve a path only if the detour to it is short. A fix that
puts a spare gate into a path adds a wire from the driver out to the spare
and one back to the load. At the slow corner, with the platform's signal
wire (32.3 ohm and 0.173 fF a micron) and the drive of an x1 gate
(4.2 kohm), a spare at a Manhattan distance d adds

.. math::

   t(d) = 2 R_{drive} c\,d + 2 r d \left(\frac{c\,d}{2} + C_{in}\right)

which is 41.4 ps at 25 um (``flow/spare_reach.py``). We hold that to 5% of
the 888.8 ps period (44.4 ps), which leaves the worst path of either level,
+65.4 and +66.5 ps in release 1.6, positive with the wire alone. Every
register must therefore lie within 25 um of a spare of each kind in a group
of its own clock domain, measured between cell centres.

ECO 2 (release 1.8) gave the first measurement of the model. Its four
spares stand 10.2 to 20.7 um from the cells they join, and the routed
wires of their detours add 0.7 to 2.5 ps at SS against the model's wire
term of 0.8 to 3.0 ps. The model's larger term, the drivers charging the
wire, lies in the cells' delays and was not separated (record ECO 2). ECO 2
also showed the plan's limit: a change of a wide datapath's next state
needs a select for every bit, and the two hclk groups hold only four AO22.

ECO 3 (release 1.9) measured the drive term as well, as the old driver's
delay change over release 1.7 plus the spare's delay less its delay with
the same pin loads and no output wire. The two spares that drive a single
register input (HRDATA[9] and HRDATA[10], 7.3 and 10.7 um from their
farthest cell) add 8.1 and 19.1 ps of drive against the model's 11.4 and
16.7 ps, and 0.3 and 1.0 ps of wire against 0.5 and 0.9 ps. The three
spares of the clears each take over a net of 10 to 17 pins from its old
driver, so that driver gets faster, and the sum (-17.2 to +17.3 ps at 12.5
to 16.0 um) lies below the model's 19.5 to 24.9 ps (record ECO 3).

For the next base-layer revision we take ECO 2's shortfall as the plan.
The cheapest repair of its late clear that we found in the netlist needs
24 selects on the counters' low bytes. With their 55 combinational spares
the two hclk groups make at most 24 selects, and are then about five gates
short for the clear's control and fanout (record ECO 2). The hclk groups should therefore hold
one more group of the same mix, or about 20 more AO22x1 in place of
NAND2x1 and NOR2x1 in the two groups. No base layer changes in release
1.9. ECO 3 uses all four AO22x1 of the hclk groups, so a further select
there needs an AOI21 or OAI21 with an inverter. After ECO 3, group t38
keeps 30 of its 32 spares and group t44 keeps 25.

The groups stand where the registers are densest. ``flow/spare_sites.py``
picked the sites greedily from the placements of release 1.6: each new
site covers the most registers not yet within 21 um of a site, so that 4
um are left for legalization and for the registers to move in the next
placement. Six sites were added at the top after the first placement with
spares, where eight registers had fallen beyond the reach.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of standard-cell area
     - Where
   * - tca_head
     - 11, core_clk
     - 396
     - 44.3
     - 2.1%
     - eight in and around the lane array and adder tree, one beside the
       bank control, one at the attention stores, one at the result packer
   * - tca_top
     - 42 on core_clk, 2 on hclk
     - 1,584
     - 177.1
     - 7.8%
     - eleven beside the softmax and one at the crossings in the north
       strip, two on hclk in the AHB strip, fourteen beside the input split
       in the west strip, ten beside the east merge, six beside the channel
       registers

The top's share is three times the head's because its registers lie along
strips 480 um long and channels 8.6 um high, where each group serves few
registers. The sites are fixed in ``flow/spares_plan.tcl``, which both the
layout step and the floorplan check read.

The spares are created after global placement, once the scan chains are
stitched, and detailed placement legalizes them with the rest. A group
whose site lies in one of the top's strip regions joins that region. The
gates, the ties and the tie nets are dont_touch, so no repair step resizes,
buffers, swaps or removes them, and fill leaves them where they are. The
flip-flops are left free, since a dont_touch sink stops the tree builder,
and with no path through them no repair step touches them. The spares count
in the cell and area figures, the utilization and the power.

A metal-only fix cuts a spare's inputs from its tie net and wires them and
its output on the signal layers and their vias: M2 to M5 in the head and M2
to M7 at the top, with V1 to the cells' M1 pins. The cells, their places,
M1 and every base layer stay as they are.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
   * - core_clk
     - 888.8 ps
     - 10 ns
   * - hclk
     - 2.0 ns, asynchronous to core_clk
     - 10 ns

In shift mode the tester drives both clock ports at 100 MHz with scan_en
high. There is no scan clock port and no clock mux. Clock gates are ICGs
behind ``clock_gate`` with their test enable on scan_en. Every scan chain
stays in one clock domain: the head has four core_clk chains, and the top
has four core_clk chains that pass through the four heads and a fifth on
hclk. The head's chains are stitched by location, and each link takes the
next flop under the same clock gate where one stands among the next 16 of
the walk, since the trees of two gates can arrive 30 ps apart at FF.

The top's core_clk tree follows the floorplan. A root buffer at the clock
port on the north edge drives a trunk of four stations, one in the channel
above each head's clock pin, down the column of heads. Each station drives
its head's pin through a buffer of its own and a band buffer for the
registers beside that head: taps for the west strip, the east strip and the
channel, and the band's clock gates. The north strip has a band buffer on
the root, with a tap for each bay between its stores and one below them,
since no clock wire can cross a store's straps, and hclk has one of its
own. A small clock gate that placement left in another bay than its
registers moves to their middle. The tree builder builds only below the
taps and gates. Each band, tap, gate and head is then delayed by a chain of
buffers until its registers arrive with the latest head's registers at SS
(478 ps at the mean in release 1.4, 491 ps in release 1.2, 498 ps in
release 1.1, against 555 ps for the stock tree of release 1.0), so that
every port path between the top and a head starts and ends on the same
clock time and shares the trunk as common path. The six top SRAMs hang on a
feed of their own from the root, set 50 ps ahead of the flops' mean at FF
on the placement estimate and trimmed to at least that lead again on the
routed wires, extracted with the platform's via resistance as sign-off
extracts them, and measured again after each reroute of the trim.
