ECO 1: saturating error counters and ID version 2
=================================================

Release 1.5 (commit ``be84314``) is the frozen design. ECO 1 changes two
counters of the register file: ORDER_ERRORS and DROPPED now stop at 0xFFFF
instead of wrapping, TILES keeps wrapping, and ID reads version 2 (the
interface document, section Register map). The change is made on release
1.5's routed top, as make rebuilds it, and not by a new layout. Release
1.5's RTL, testbench, cases, constraints and flow scripts are unchanged, so
``make`` still builds its databases and its two sign-off configurations
still run.

After release 1.6
-----------------

From the commit after release 1.6's record, ECO 1's function is part of
the base RTL, testbench and unit benches (record RTL freeze), and the
patches, stages, scripts and sign-off configuration named below have left
the head of main, since they no longer apply to it. Release 1.6 (tag
release-1.6) and release 1.5 (tag release-1.5) stay rebuildable from their
tags: ``git checkout release-1.6`` followed by ``make signoff`` rebuilds the
head, release 1.5's top and this ECO on it, and the pictures named below
are committed at that tag. The paths in the rest of this record are those
of the tag.

How the ECO is kept
-------------------

- ``eco/counters/`` holds the patches: ``rtl.patch`` (the register file),
  ``tb.patch`` (the testbench) and ``unit.patch`` (a new unit bench of the
  register file). The reference model has no register file, so it has no
  patch. make copies ``rtl``, ``tb``, ``tests``, ``models`` and ``model``
  to ``build/eco/src`` and applies the patches there.
- The patched RTL is synthesized exactly as the top was
  (``build/eco/synth``). That netlist is the ECO's ``files.synth``.
- ``flow/eco_patch.py`` derives the functional patch, and
  ``flow/eco_top.tcl`` applies it to a copy of the routed top
  (``build/eco/results``). ``signoff/tca_top_eco.toml`` signs it off with
  the top's locked limits and settings, a ``[frozen]`` table and goals of
  its own.

Deriving the patch
------------------

No tool computes the patch, so it is taken from the patched synthesis.

- A register is changed when its next state in the patched netlist differs
  from its D input in the routed top. Registers, macros and ports are the
  leaves, paired by name.
- The patch is the fan-in cone of each changed register in the patched
  netlist, cut at every net whose function the routed top already carries.
- Candidate cuts come from 16,384 random patterns at the leaves. Each cut
  is then proved by Z3 on the two cones before it is taken, and so is the
  next state of every register of ``u_ahb_regs`` that the patterns show
  unchanged.
- Where a function stands on a chain of buffers, the last net of the chain
  is tried first, since it carries the release's hold buffers.

Three runs decided the method:

.. list-table::
   :header-rows: 1

   * - Run
     - Method
     - Result
   * - eco-patch-1
     - structural hashing against release 1.5's synthesized netlist
     - rejected: 656 registers changed and 2,641 cells. The synthesis
       builds unchanged logic differently from run to run (the softmax,
       the stream receiver, the AHB slave's control)
   * - eco-patch-2
     - random patterns alone
     - wrong: 32 registers changed and 157 cells. HRDATA[15:0] looked
       unchanged, because a read of ID, ORDER_ERRORS or DROPPED is one
       pattern in about 130,000, so the read mux kept its wrapping sums
   * - eco-patch-3
     - patterns for candidates, each cut proved
     - taken: 48 changed registers (ORDER_ERRORS, DROPPED, HRDATA[15:0]),
       268 cells, 605 proofs of which 333 showed equal nets

No flip-flop is added. The scan chains, the clock tree and the ports stay
as they were. The old cones are left in place, since no start cell may move
or go. 150 of their cells fed only the changed registers, and now drive
nothing, directly or through one another (the routed netlists compared).
They still switch with their inputs, and their power is counted.

Layout
------

``flow/eco_top.tcl`` runs on release 1.5's ``6_final.odb``. In order, it:

1. takes the fill out and starts incremental global routing;
2. creates each new cell at the mean place of the registers it feeds;
3. connects each cell's inputs to new nets or to the routed nets found for
   them, and moves each changed register's D input to the new cone;
4. locks every start cell while the detailed placer legalizes the new
   ones;
5. destroys the wires of the 544 nets whose pins changed, and routes them
   incrementally around the rest;
6. fills again and extracts as sign-off extracts;
7. reports the patch's endpoints, nets and paths.

These steps follow the project's own flow stages. The departures are
these:

- Timing repair is not run. Hold, slew, capacitance and fanout are checked
  on the patch's nets alone, and they met the margins, so no cell was added
  or resized for repair.
- Antenna repair is not run either, since ``check_antennas`` found no
  violation.

eco-layout-1 and eco-layout-2 stopped before routing:

- In eco-layout-1 a full adder's two outputs were written as two cells.
  ``eco_patch.py`` now gives each cell all its outputs.
- In eco-layout-2 the fill list held LVT cells alone, and the rows of the
  other flavours found none.

eco-layout-3 is the ECO. It placed and routed in 5 s on 8 threads and ended
with 0 router violations. The legalizer's total displacement was 419.4 um,
and the layout tool's lines are in ``tools/excerpts/eco.txt``. The
script's own report reads::

    patch: 268 cells added, 544 nets to route
    patch endpoints under the hold margin: 0
    patch nets over an electrical limit: 0

The cells stand in the north strip, between x = 129.1 and 141.5 um and
y = 466.6 and 480.9 um, beside the AHB registers that they feed. The
detailed placer moved 18 of them over up to 12 rows, the farthest
(``eco1_19``) by 5.5 um, since no nearer site was free.

.. image:: ../doc/images/tca_top_eco1_patch.png
   :width: 300
   :alt: the region of the ECO's cells in the north strip, wires left out

The cells by type (all RVT, as the synthesis chose them):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - INVx1
     - 52
   * - OR2x2
     - 28
   * - AO32x1
     - 26
   * - AND2x2
     - 23
   * - OA332x1, AO221x1
     - 22 each
   * - NOR2x1
     - 20
   * - FAx1
     - 14
   * - AO21x1
     - 13
   * - OA22x2, OA211x2, AND3x1
     - 6 each
   * - OR3x1, OA331x1, NAND2x1, AO332x1
     - 5 each
   * - XOR2x2
     - 3
   * - OR4x1, OA21x2
     - 2 each
   * - XNOR2x2, OAI21x1, AO331x1
     - 1 each

Nets rerouted
-------------

The patch touched 544 nets:

- 282 new nets, on the 268 cells (14 full adders have two outputs);
- 214 routed nets that gained a load;
- 48 nets that left a changed register's D input.

Sign-off's ``frozen`` check counts 563 nets rerouted, against the bound of
600 that was set from the patch before the sign-off runs. A comparison of
the two DEFs' routing, net by net, gives the 19 that the router moved
without the patch touching them:

- 12 signal nets of the AHB slave and the crossing (``_03333_``,
  ``_09325_`` to ``_09870_``);
- four scan-enable and buffer nets (``net670``, ``net1827``, ``net2105``,
  ``net2108``, ``net2110``);
- one hclk leaf, ``clknet_leaf_3_clk_tap_hclk_north_out``.

The leaf keeps its cells, places and sinks (``frozen`` clock_tree passes),
and sign-off's ``clocks`` check passes on it.

Before and after
----------------

Release 1.5 is run release-1.5. The ECO is run record-1.6, the whole run
of ``signoff/tca_top_eco.toml`` that wrote its rows of ``runs/signoff.csv``
(SIGNOFF PASS, 30 checks passed)::

    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
        cells_added 268 (at most 268), cells_removed 0, cells_moved 0,
        cells_resized 0, nets_rerouted 563 (at most 600)
    PASS  ir           drop/VDD 1.4019 % (at most 2.04), drop/VSS 1.1957 %
    SIGNOFF PASS tca_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 top
     - ECO 1 top
   * - setup, func SS / TT / FF (ps)
     - +66.5 / +253.1 / +331.6
     - +66.5 / +253.3 / +331.6
   * - hold, func SS / TT / FF (ps)
     - +22.9 / +15.9 / +10.0
     - +22.9 / +15.9 / +10.0
   * - setup, shift SS / TT / FF (ps)
     - +650.5 / +720.7 / +758.9
     - +647.8 / +718.9 / +757.7
   * - hold, shift SS / TT / FF (ps)
     - +22.9 / +15.9 / +10.0
     - +22.9 / +15.9 / +10.0
   * - worst hclk setup at SS (flow timing, ps)
     - +475.0, AHB input to HRDATA[0]
     - +276.5, AHB input to HRDATA[1] through the patch
   * - worst hclk hold at FF (flow timing, ps)
     - +10.5
     - +10.9
   * - AHB outputs, setup at SS (flow timing, ps)
     - +885.4
     - +869.1
   * - placed cells
     - 13,581
     - 13,849 (+268)
   * - cell area (um2)
     - 2,129.9
     - 2,157.9
   * - top's own power at virus load, sign-off (mW)
     - 244.45 in all, 0.797 leakage
     - 244.46 in all, 0.797 leakage
   * - static drop, VDD / VSS
     - 1.40% / 1.20%
     - 1.40% / 1.20%
   * - wire length (um)
     - 232,289
     - 234,556
   * - router violations; sign-off DRC on 157 of 784 windows
     - 0; 0 violations
     - 0; 0 violations (334,486 markers in the 14 unjudged rules)

Functional slack is unchanged at every corner within 0.2 ps, since the
patch has no core_clk path. In shift mode the worst setup path fell by
2.7 ps at SS, which is more than 2 ps. That path is not a core_clk path
between registers. It is hresetn into the first stage of its core_clk
synchronizer, under the crossing's maximum delay:

- The patch's cones read the AHB reset, so the net of ``rebuffer1510``
  carries 1.05 fF more (31.89 to 32.95 fF), and the path is 0.7 ps longer
  there.
- The input delay counts from an hclk register's clock pin. The router
  moved one hclk leaf, which loads ``clk_tap_hclk_north`` with 14.73 fF
  against 13.83, so that reference comes 1.5 ps later.

::

    release 1.5   46   31.8912  0.0610  0.0505  3.1980 ^ rebuffer1510/Y   slack 0.6505
    ECO 1         46   32.9454  0.0628  0.0512  3.2002 ^ rebuffer1510/Y   slack 0.6478

The path keeps +647.8 ps. The hclk paths that the patch adds run from the AHB
inputs through the new read mux to HRDATA. They keep +276.5 ps at SS
against the 1.0 ns input budget, and the outputs keep +869.1 ps against
the 0.9 ns budget. The flow timing lines come from the layout tool on each layout's
own extraction, with the flow's final constraints (script
``hclk_paths.tcl``, run outside the repository, whose commands are
report_checks from and to the ahb ports and on the hclk group).

The project's own checks on the ECO layout
------------------------------------------

These were run on eco-layout-3:

- Scan shift through all five top chains passed: 3,611 to 3,615 flops
  through the heads, and 272 on hclk.
- The four-state check passed on the patched RTL.
- Flat timing with the ECO top passed: func SS setup +65.4 ps, func FF
  hold +10.0 ps, across the boundary +107.3 ps and +13.3 ps.
- The floorplan check of the final layout and the SLVT share (7.49% of
  the ECO top's cells) passed.
- Typical and virus power passed. The top's own cells and SRAMs draw
  27.12 mW on the typical workload and 27.47 mW under the virus, as in
  release 1.5 to 0.01 mW, and the heads 140.17 and 145.80 mW.
- The equivalence checker proves the ECO's routed netlist equal to the patched RTL in
  functional mode (``make check-equivalence-eco``, exit 0, "Verdict:
  EQUIVALENT"). On release 1.5's routed top it gives "NOT-EQUIVALENT"
  (exit 1), which ``make check-equivalence-eco-selftest`` requires.

The testbench
-------------

The patched testbench was written from the interface document's new text
by an engineer who did not write the RTL patch, and who did not read it.

- The common ID check expects version 2.
- A saturate run drives both counters across 0xFFFF through the stream
  port. It uses start marks with tlast set, which count one order error
  and one dropped beat per beat. It checks every read against a reference
  counter that takes the same steps.
- It also clears each counter in the hclk cycle of an update. The read
  right behind the clear must return that update's step.
- The crossing's steps are about 9, so an update passes the top by more
  than one in most crossings. The run requires one at least.

Sign-off allows twelve runs, so the ECO's configuration runs the saturate
test behind the regs test, in the same simulation (``+test=regs
+then=saturate``). The other eleven runs are unchanged. The unit bench of
the register file checks, cycle by cycle, what the ports cannot reach:

- TILES wrapping, which would take 65,536 tiles;
- saturation with steps of 2, 37 and 255;
- clears just below the top.

On release 1.5's RTL the patched testbench fails the ID check in every
run. With more errors allowed, the saturate run also fails:

- "DROPPED read 0x0004 ..., expected 0xfffb or 0xffff";
- the unit bench fails 14,764 checks.

Weaknesses
----------

- At the ports, a crossing by more than one is a matter of the crossing's
  phase. The run retries DROPPED up to twice before it fails.
- At the ports, the clear in an update's cycle happens with the counter
  at 0xFFFF. A clear just below the top is checked in the unit bench
  alone.

A metal-only ECO
----------------

Release 1.5 has no spare cells, so this ECO needed new base layers. The
same change as a metal-only ECO would need spares within about 20 um of
the AHB registers, at x = 125 to 145 um in the north strip. A patch
written by hand, which ORs a carry-out into the wrapping sums that the
release already has, would need about 85 gates. This is an estimate and
was not built:

- per counter, an AND4 pair and a NOR4 pair on the top byte, two gates
  with the clear, and 16 OR2;
- 16 AO22 and 16 OR2 to bring the two carries into the read mux;
- about four gates of address decode, and two for the ID bits.

A spare set of 40 OR2, 20 AO22, 10 AND4 and NOR4 and 10 inverters beside
the register file, tied off and dont_touch, would have covered it with
room to spare.
