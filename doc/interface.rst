Isiolo-TCA interface
====================

This document gives every port and register of ``tca_top`` and of the
head partition ``tca_head``, with the outcome wherever requests meet on one
address or resource. The function and number formats are in the
specification.

tca_top ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     - 
     - north
     - core clock, 888.8 ps
   * - hclk
     - in
     - 1
     - 
     - north
     - AHB clock, 2.0 ns, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low, asynchronous assertion and release
   * - hresetn
     - in
     - 1
     - hclk
     - north
     - AHB reset, active low, released synchronously to hclk
   * - scan_en
     - in
     - 1
     - 
     - north
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 5
     - 
     - north
     - scan chain inputs; chains 0 to 3 on core_clk, chain 4 on hclk
   * - scan_out
     - out
     - 5
     - 
     - north
     - scan chain outputs
   * - s_axis_tvalid
     - in
     - 1
     - core_clk
     - west
     - input beat valid
   * - s_axis_tready
     - out
     - 1
     - core_clk
     - west
     - input beat taken when tvalid and tready are both high
   * - s_axis_tdata
     - in
     - 512
     - core_clk
     - west
     - 64 INT8 channels of one pixel, channel c in bits 8c+7:8c
   * - s_axis_tuser
     - in
     - 2
     - core_clk
     - west
     - kind: 0 Q, 1 K, 2 V, 3 Q of pixel 0 (tile start)
   * - s_axis_tlast
     - in
     - 1
     - core_clk
     - west
     - high on pixel 255 of each kind
   * - m_axis_tvalid
     - out
     - 1
     - core_clk
     - east
     - output beat valid; no backpressure
   * - m_axis_tdata
     - out
     - 512
     - core_clk
     - east
     - 64 INT8 output channels of one pixel, as at the input
   * - m_axis_tlast
     - out
     - 1
     - core_clk
     - east
     - high on the beat of pixel 255
   * - ahb_hsel
     - in
     - 1
     - hclk
     - north
     - AHB-Lite slave select
   * - ahb_haddr
     - in
     - 12
     - hclk
     - north
     - byte address
   * - ahb_htrans
     - in
     - 2
     - hclk
     - north
     - IDLE, BUSY, NONSEQ, SEQ
   * - ahb_hwrite
     - in
     - 1
     - hclk
     - north
     - write
   * - ahb_hsize
     - in
     - 3
     - hclk
     - north
     - transfer size; only 2 (word) is supported
   * - ahb_hburst
     - in
     - 3
     - hclk
     - north
     - burst type, accepted and not used
   * - ahb_hprot
     - in
     - 4
     - hclk
     - north
     - protection, accepted and not used
   * - ahb_hready
     - in
     - 1
     - hclk
     - north
     - previous transfer complete
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - north
     - write data, in the data phase
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - north
     - read data
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - north
     - transfer done
   * - ahb_hresp
     - out
     - 1
     - hclk
     - north
     - 0 OKAY, 1 ERROR

tca_head ports
--------------

All ports are on core_clk and registered inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     - north
     - core clock
   * - core_rst_n
     - in
     - 1
     - north
     - synchronous reset from the top, active low, registered
   * - head_id
     - in
     - 2
     - north
     - head number h, tied at the top; sets the Gram send window
   * - scan_en, scan_in[3:0], scan_out[3:0]
     - in, in, out
     - 1, 4, 4
     - north
     - scan enable and four core_clk chains
   * - feat_valid
     - in
     - 1
     - west
     - write feat_data into bank feat_kind at feat_addr
   * - feat_kind
     - in
     - 2
     - west
     - 0 Q, 1 K, 2 V
   * - feat_addr
     - in
     - 8
     - west
     - pixel
   * - feat_data
     - in
     - 128
     - west
     - the head's 16 channels of that pixel
   * - res_valid
     - out
     - 1
     - east
     - one result word per pixel
   * - res_data
     - out
     - 128
     - east
     - 16 output channels, channel c in bits 8c+7:8c
   * - ctl_start
     - in
     - 1
     - north
     - one-cycle pass start, taken only while idle
   * - ctl_pass
     - in
     - 1
     - north
     - 0 pass 1, 1 pass 2
   * - ctl_slot
     - in
     - 1
     - north
     - attention slot read in pass 2
   * - ctl_busy
     - out
     - 1
     - north
     - high while the lanes are in use by a pass
   * - gram_valid
     - out
     - 1
     - north
     - one element of a finished sweep
   * - gram_kind
     - out
     - 2
     - north
     - 0 Q norm, 1 K norm, 2 Gram element
   * - gram_row
     - out
     - 4
     - north
     - Gram row i (0 for norms)
   * - gram_col
     - out
     - 4
     - north
     - Gram column j, or the channel of a norm
   * - gram_data
     - out
     - 24
     - north
     - signed Gram element or unsigned squared norm
   * - attn_valid
     - in
     - 1
     - north
     - write one weight
   * - attn_slot
     - in
     - 1
     - north
     - slot
   * - attn_row
     - in
     - 4
     - north
     - row i
   * - attn_col
     - in
     - 4
     - north
     - column j
   * - attn_data
     - in
     - 8
     - north
     - weight W[i][j]

The head runs a pass from a start command, with NG = 16 / LANES lane
groups. Edge 0 is the core_clk edge that samples ctl_start high, and an
output "at edge n" is set by the n-th rising edge after it.

- The head registers core_rst_n again, so its inputs are taken from the
  second cycle in which core_rst_n is high. A write or start in the first
  is lost. A write sampled at the first edge that sees core_rst_n low is
  still written. The banks and attention stores keep their contents
  through a reset.
- A start is taken when ctl_busy is low in the cycle after edge 0, so a
  start sampled at the edge at which ctl_busy falls is taken. ctl_busy
  rises at edge 1 and falls at edge 4,608 NG + 7 in pass 1 and
  4,096 NG + 4 in pass 2.
- Head h sends the burst of sweep s (0 Q norms, 1 K norms, 2 + i Gram
  row i) from edge 256 NG (s + 1) + 8 + 16h, one element a cycle in
  column order. The bursts of Gram row 15 end up to 64 cycles after
  ctl_busy falls.
- In pass 2, the result word of pixel p is at edge 16 NG (p + 1) + 8.
- A write sampled at or before edge 0 is seen by the pass. A feat write
  to a bank in a cycle in which the running pass reads it, or an
  attention write to the slot that pass 2 reads, is not allowed. These
  are Q and K writes sampled at edges 1 to 4,608 NG of pass 1, a V write
  sampled at edge 16 NG p + 1 of pass 2 (the read of pixel p), and
  writes to pass 2's attention slot sampled at edges 1 to 4,096 NG.

.. list-table::
   :header-rows: 1

   * - Event, from edge 0
     - LANES = 16 (NG = 1)
     - LANES = 8 (NG = 2)
   * - ctl_busy falls, pass 1
     - edge 4,615
     - edge 9,223
   * - ctl_busy falls, pass 2
     - edge 4,100
     - edge 8,196
   * - first Gram element of head h, sweep s
     - edge 256 (s + 1) + 8 + 16h, from 264
     - edge 512 (s + 1) + 8 + 16h, from 520
   * - result word of pixel p
     - edge 16p + 24, from 24
     - edge 32p + 40, from 40
   * - no Q or K write sampled, pass 1
     - edges 1 to 4,608
     - edges 1 to 9,216
   * - no V write sampled, pass 2
     - edge 16p + 1 for each pixel p
     - edge 32p + 1 for each pixel p
   * - no write to the attention slot sampled, pass 2
     - edges 1 to 4,096
     - edges 1 to 8,192

Register map
------------

AHB-Lite, 32-bit, zero wait states. Only word transfers are supported: a
transfer with another size gets a two-cycle ERROR response and changes
nothing, at any address, mapped or not. Unmapped addresses read 0 and
ignore writes, with OKAY. Writes to read-only registers are ignored. Bits
not named in the table read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7CA0_04nn
     - [7:0] LANES, [15:8] version, [31:16] 0x7CA0
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] OVERRIDE
   * - 0x008
     - PATTERN
     - RW
     - 0
     - [7:0] P, the override pattern
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] BUSY, a tile in flight in the core; [1] CORE_RESET, the core is in reset
   * - 0x010 to 0x01C
     - TEMP0 to TEMP3
     - RW
     - 0x3F80
     - [15:0] BF16 temperature tau of head 0 to 3
   * - 0x020
     - TILES
     - RW, write clears
     - 0
     - [15:0] tiles whose last output beat has been sent
   * - 0x024
     - ORDER_ERRORS
     - RW, write clears
     - 0
     - [15:0] input order errors
   * - 0x028
     - DROPPED
     - RW, write clears
     - 0
     - [15:0] input beats dropped
   * - 0x02C
     - COUNTS_CLEAR
     - WO
     - 0
     - a write of any value clears TILES, ORDER_ERRORS and DROPPED;
       reads 0 (from release 1.9)

STATUS is seen through the crossing. BUSY is 1 from the start mark that
begins a tile to the tile's last output beat, and while an abandoned
tile's pass 1 and softmax finish. A start mark that waits at the port or
in the receiver does not set it. BUSY follows the core within 19 core
cycles, and a change shorter than one round trip of the handshake (7 to 9
core cycles) may not show. CORE_RESET follows core_rst_n, on assertion
and on release, within 4 hclk cycles.

The version field is 4 from release 1.9, 2 in releases 1.6 and 1.7, and
1 up to release 1.5. Version 2 tells software how ORDER_ERRORS and DROPPED
behave at the top of their range, and version 4 that COUNTS_CLEAR exists.
Version 3 belongs to release 1.8, which made the one-write clear a bit of
CTRL (CLEAR_COUNTS). That release is withdrawn, since its top misses hclk
setup, and no released top reads version 3.

The core delivers its counts to the registers in updates, each of which
adds a step of 0 to 255 to every counter. TILES wraps at 2^16, since it is
a free-running count that software differences between two reads. With
version 2, ORDER_ERRORS and DROPPED saturate: an update whose sum would
pass 0xFFFF leaves 0xFFFF, whatever its step, and the counter then holds
0xFFFF until it is cleared. An error counter that wrapped would read small
again after 65,536 errors, so that software polling it could take a source
that keeps failing for a healthy one. With version 1 all three counters
wrap at 2^16.

A write that clears a counter in the same hclk cycle as an update leaves
the counter at the update's step, because the clear is applied first. A
read in the cycle right behind such a write already returns that value.

From release 1.9 (version 4), a word write of COUNTS_CLEAR clears TILES,
ORDER_ERRORS and DROPPED in the same hclk cycle, exactly as a write to
each of them would:

- HWDATA is not used. Any value clears all three.
- The clear is applied first to all three, so an update in the same cycle
  leaves its step in each counter (saturated where the counter saturates).
- A read of a counter in the cycle right behind the clearing write returns
  the cleared value, or the step of an update in the same cycle.
- A transfer of any size other than a word gets the ERROR response and
  clears nothing. A read of COUNTS_CLEAR returns 0 and changes nothing.
- A write of TILES, ORDER_ERRORS or DROPPED still clears that counter
  alone.
- CTRL is as in release 1.7: bit 2 is not stored and reads 0, and a write
  of CTRL with bit 2 set clears no counter.

Software measures a window by clearing the counters and reading them later.
With three separate writes, updates arrive between them, so one counter can
hold events that another has lost, and the counts of one window disagree by
up to two updates' steps. One write of COUNTS_CLEAR clears all three in the
same cycle. Release 1.7 (version 2) has no COUNTS_CLEAR, and 0x02C is
unmapped there.
