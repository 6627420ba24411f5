Timing budgets
==============

Isiolo-TCA is closed as two levels: the head partition ``tca_head``, placed
four times, and the top ``tca_top``, which reads each head through its
Liberty view. Every path that crosses a level boundary is split between the
two levels by a port budget. Every budget is counted from the mean clock
arrival at the registers of the level that owns the SDC, so a budget still
holds when the clock tree has been built.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Uncertainty (setup, hold)
   * - core_clk
     - core_clk
     - 888.8 ps
     - 10 ns
     - 25 ps, 8 ps
   * - hclk
     - hclk
     - 2000 ps
     - 10 ns
     - 25 ps, 8 ps

Cells and nets are derated by 5% early and late. The four SRAM masters have a
typical timing view only, so their cell delays carry 10% instead. At the top
the derate on the head views is the ordinary 5%, because the head writes a
view for every corner. Units in the SDC are ps and fF, as in the kit's
Liberty.

Top ports
---------

The outside budgets at the top are the specification's. Every port is driven
by BUFx2_ASAP7_75t_L and loaded with 4 fF. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input (func)
     - Output (func)
   * - input stream
     - s_axis_tvalid, s_axis_tdata, s_axis_tuser, s_axis_tlast
     - core_clk
     - 355 ps
     -
   * - input stream
     - s_axis_tready
     - core_clk
     -
     - 400 ps
   * - output stream
     - m_axis_tvalid, m_axis_tdata, m_axis_tlast
     - core_clk
     -
     - 400 ps
   * - AHB-Lite
     - ahb_*
     - hclk
     - 1000 ps
     - 900 ps
   * - AHB reset
     - hresetn
     - hclk
     - 1000 ps
     -
   * - scan, chains 0 to 3
     - scan_en, scan_in[3:0], scan_out[3:0]
     - core_clk
     - 266.6 ps
     - 266.6 ps
   * - scan, chain 4
     - scan_in[4], scan_out[4]
     - hclk
     - 600 ps
     - 600 ps

hresetn is released synchronously to hclk and resets the AHB slave directly,
so the specification's limits give it the AHB input budget.
The scan ports carry functional paths only through the scan inputs of the
flip-flops, and we give them 30% of their clock's period, the same share as
in shift. In shift every port has 3.0 ns in and out (30% of 10 ns) against
its own clock, at both levels.

Partition ports
---------------

Each path across the head boundary is flop, pin, top wire, flop. The top
places the register on its side of every partition port in the strip or
channel beside the pin, within 50 um of it, so the top wire is at most 50 um.
The figures below come from an OpenSTA run on the kit's SS LVT Liberty with a
5% late derate: a scan flip-flop (SDFHx1_ASAP7_75t_L) launching into a
BUFx2_ASAP7_75t_L, and that buffer driving 10 fF. The wire delay is the
Elmore delay of 50 um with the platform's signal wire model (32 ohm and
0.17 fF per um).

.. list-table::
   :header-rows: 1

   * - Element
     - Time
   * - flip-flop clock to output, light load
     - 53 ps
   * - BUFx2 driving 50 um of top wire and a pin (10 fF)
     - 49 ps
   * - 50 um of top wire
     - 7 ps
   * - port buffer inside the head, driven by the top wire
     - 36 ps
   * - flip-flop setup
     - 35 ps
   * - mean clock arrival of the top against that of the head
     - 30 ps

The last row is the window that sign-off allows a port register around its
level's mean on ASAP7. The top's clock tree must hold the head's mean to the
same window, since each level counts its budget from its own mean.

An input of the head needs 53 + 49 + 7 + 30 = 139 ps on the top side and
36 + 35 = 71 ps inside the head. Of the 863.8 ps left after the setup
uncertainty, we give each side half of the remainder:

- input delay = (863.8 + 139 - 71) / 2 = 466 ps, rounded down to **460 ps**.
  The top then has 321 ps of margin and the head 333 ps.

An output of the head needs 53 + 49 = 102 ps inside the head (output register
and port buffer into the top wire) and 7 + 35 + 30 = 72 ps on the top side:

- output delay = (863.8 + 72 - 102) / 2 = 417 ps, rounded down to **410 ps**.
  The head then has 352 ps of margin and the top 338 ps.

.. list-table::
   :header-rows: 1

   * - Head interface
     - Ports
     - Input (func)
     - Output (func)
   * - features (west)
     - feat_valid, feat_kind, feat_addr, feat_data
     - 460 ps
     -
   * - results (east)
     - res_valid, res_data
     -
     - 410 ps
   * - control, Gram and attention (north)
     - ctl_start, ctl_pass, ctl_slot, attn_*
     - 460 ps
     -
   * - control, Gram and attention (north)
     - ctl_busy, gram_*
     -
     - 410 ps
   * - reset, head number and scan (north)
     - core_rst_n, head_id, scan_en, scan_in
     - 460 ps
     -
   * - scan (north)
     - scan_out
     -
     - 410 ps

The head's inputs are driven by BUFx2_ASAP7_75t_L, as in the derivation, and
its outputs see 10 fF: 50 um of top wire (8.7 fF) and one cell pin, rounded
up. Minimum delays are 0 at the head. Hold across the boundary is closed at
the top, which times the head's real output arcs and input checks from its
Liberty view together with the true skew. In shift the head takes the top's
rule of 3.0 ns in and out.

The head's budgets are stated in its sign-off configuration and are not part
of the locked limits. The top's sign-off does not compare them with the top's
own paths, so flat timing across the hierarchy is the check that the two
levels fit.

Exceptions
----------

Every exception sits right below a comment that gives its reason. There is no
multicycle path, no false path inside one clock and no clock group.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - set_case_analysis 0 on scan_en
     - both levels, func, sign-off only
     - Times the functional paths alone. The flow reads the func SDC with
       scan_en free, so that placement and repair also see the shift paths
       and fix their hold.
   * - set_case_analysis 1 on scan_en
     - both levels, shift
     - Shift mode is scan_en high with both clock ports driven by the tester.
   * - set_max_delay 888.8 -ignore_clock_latency between core_clk and hclk,
       each way, with set_false_path -hold
     - top, func and shift
     - The clocks have no phase relation. Every path between them ends in a
       synchroniser or on a bundle that the toggle handshake holds stable.
   * - set_max_delay 1888.8 (3888.8 in shift) from hresetn to core_clk
     - top, func and shift
     - hresetn reaches core_clk only through a synchroniser, and the crossing
       starts at its 1000 ps input budget (3000 ps in shift).
   * - set_max_delay 888.8 -ignore_clock_latency from core_rst_n, with
       set_false_path -hold
     - top, func and shift
     - core_rst_n is asynchronous and reaches only reset synchronisers, so it
       has a bound instead of an input delay.

The bound of one core period on a handshake bundle is safe in both
directions. The capturing side acts on a bundle only after the toggle has
passed its two synchroniser stages, which is at least two periods of the
capturing clock: 1777.6 ps into core_clk and 4000 ps into hclk. The shift
SDC keeps the functional bound because the netlist and the crossings are the
same in both modes.

Crossings
---------

Sign-off traces every crossing in the final netlist against the list in the
top's sign-off configuration. Every crossing goes through sync_2ff.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Modes
   * - core_rst_n into u_core_reset_sync (core_clk) and u_core_reset_hclk (hclk)
     - reset
     - func
   * - hresetn into u_hreset_core (core_clk)
     - synchroniser, limited to that first stage
     - all
   * - u_cdc.req into hclk and u_cdc.ack into core_clk
     - synchroniser
     - all
   * - status bundle (u_cdc.bundle_*) into hclk
     - qualified by the synchronised request
     - all
   * - configuration snapshot (u_cdc.snap_*) into the core holding register
     - qualified by the synchronised acknowledge
     - all

hresetn is timed as an hclk input everywhere else, so its entry names the
first stage of u_hreset_core as its only end. Without that limit every hclk
register that hresetn resets would count as a crossing.

The head has one clock and a synchronous reset from the top, so it has no
crossing.
