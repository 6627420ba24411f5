Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who had only the requirements and the plan. Each finding below came
with a concrete failing case, and each was fixed in the plan and then in
the specification. A second set of cases, found later by reading the plan,
is in the second table. Nothing in the requirements was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The weight override wrote P on even columns and ~P on odd ones for
       every row. In pass 2 each lane reads the same byte for all 16 rows
       and V is held for 16 cycles, so the lanes and tree toggle once per
       pixel and virus power is understated.
     - serious
     - P where row plus column is even and ~P where odd, so each lane's
       weight complements every cycle. The virus stream complements Q, K
       and V from pixel to pixel.
     - bench run ``test=virus`` against the model; virus power reported
       beside typical power
   * - R2
     - A zero channel gives a zero norm and G = 0, so S = 0/0 and the whole
       row of weights is undefined.
     - serious
     - A squared norm of 0 is taken as 1 before the reciprocal square root,
       so S = 0 there.
     - bench run ``test=zero`` (all-zero tile, one zero Q and K channel per
       head); model unit tests
   * - R3
     - The four heads in lockstep write one single-port norm store in the
       same cycle, and 48 of 64 norms are lost.
     - serious
     - Head h sends its 16 values in cycles 16h to 16h+15 after each sweep
       from a holding register, so one element per cycle reaches the top.
     - bench run ``test=norms`` (different norms in every head); assertion in
       the softmax stores that two accesses never meet
   * - R4
     - The kit's fakeram models OR a write into the old word and start at
       X, so the second tile reads the OR of both tiles.
     - serious
     - Own behavioural models of all four macros (overwrite on write, read
       data held until the next read), named as the macros' models in
       sign-off.
     - every multi-tile bench run (``test=workload`` has four different
       tiles at the same addresses)
   * - R5
     - With hresetn through two flip-flops, the register file is still in
       reset at the first hclk edges after release and a write there is
       lost with OKAY.
     - serious
     - hresetn, released synchronously by AHB rule, resets the AHB slave
       and register file directly.
     - bench run ``test=hreset`` (write and read back in the first hclk
       cycle after release)
   * - R6
     - A reset of one domain alone clears one end of a toggle pair, so the
       other side counts a tile that never finished, or the configuration
       changes under the core's capture.
     - serious
     - Each reset is synchronised into the other domain and clears both
       ends of the handshake. The core takes its configuration by its own
       request into a holding register, and no transfer starts while
       either side is in reset.
     - bench runs ``test=core_reset``, ``test=hreset`` and
       ``test=resets_both`` (reset in each cycle of a transfer)
   * - R7
     - With each rail's bumps 68 um apart, the top's drop at 1.25 times
       virus power was estimated at 2.8 to 3.6%, against 2.25% allowed.
     - serious
     - Split at virus power: top 2.04%, partition 0.36%. Feed points spread
       over each bump pad with via arrays. A static IR run at the floorplan
       stage before the outline is frozen.
     - floorplan-stage IR run of the top; sign-off ir at both levels
   * - R8
     - A core sized from the synthesized area lands at 56 to 59%
       utilization once scan, the clock tree, repair and hold buffers are
       in.
     - serious
     - The core is sized from the expected routed area, and SRAM input
       hold is met by clocking the SRAMs early rather than by buffers.
     - the project's utilization check on the routed partition
   * - R9
     - A top grid of M6 to M9 alone reaches neither the top's cells nor its
       SRAMs, and the flow stops on an unconnected supply.
     - minor
     - M1/M2 rails and M5 straps where the top places cells, and an M4 to
       M5 macro grid over each top SRAM.
     - CI's unconnected-supply check; sign-off grid

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset, or after one bad tlast, the receiver expects Q
       pixel 0 but the source is mid-tile. It stores the rest of tile A at
       the wrong pixels and then mixes in tile B, and a model written from
       the same rule agrees, so tests pass.
     - serious
     - s_axis_tuser = 3 marks the Q beat of pixel 0. After a core reset or
       an order error the receiver abandons the partial tile and drops
       beats until that mark.
     - bench runs ``test=order`` (core reset after Q pixels 0 to 99, wrong
       and missing tlast, stray mark) and ``test=core_reset``
   * - S2
     - The top's IR run gives no current for the four partitions if they
       take the 1.5 mW of "every other macro", so the top can pass with a
       tenth of the real load.
     - serious
     - Sign-off charges each hardened partition with the power of its own
       run at the same workload unless a figure is given, and the top's
       limits give none for tca_head. No figure below that is set.
     - sign-off power and ir at the top; run top-signoff-3 notes that each
       tca_head counts with the 51.71 mW of its own run
   * - S3
     - hresetn drives the synchronous reset of the AHB slave directly but
       the locked port budgets (ahb_*) do not name it, so its release is
       timed with no input delay and may reach some flip-flops a cycle
       late in the system.
     - serious
     - The specification's limits now give hresetn a func input budget of
       0 to 1.0 ns, and the func constraints time its release to every hclk
       flip-flop against it, with no false path.
     - sign-off timing at the top, mode func

Review of ECO 3
---------------

The work order for COUNTS_CLEAR (ECO 3, release 1.9) was read beside the
frozen register file, the register map, the specification's spare-cell
plan, the record of ECO 2 and sign-off's meaning of a frozen table, and was
fixed before work started.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An excepted net is exempt on every layer that the frozen table
       lists. ECO 2's layout run 2 rerouted the write decode of CTRL whole
       and changed its M6 and M7 wires, and a touched net of that kind
       would pass the frozen table, the goals and the bound on nets
       rerouted.
     - serious
     - The frozen table lists every routing and cut layer, M1 to M9, so
       that untouched nets are held everywhere. The net-by-net layer
       comparison and the layer-by-layer GDS comparison hold the touched
       nets to the drop's layers and gate ``make signoff``.
     - ``make check-layers-eco`` and ``make check-masks-eco``, and their
       self-tests ``check-layers-eco-selftest`` and
       ``check-masks-eco-selftest``, which fail on an M6 wire added to a
       touched net (record ECO 3)
   * - E2
     - The frozen bench expects ID 0x7CA0_02nn. Version 4 turns HRDATA[9]
       from 1 to 0 and HRDATA[10] from 0 to 1, so the first unchanged run
       that reads ID fails.
     - serious
     - Every ID expectation of the bench and the unit bench reads version
       4, and every other run is unchanged apart from it.
     - the patched bench's twelve runs and the patched unit bench on the
       patched RTL (CI steps ``ci-bench-eco`` and ``ci-unit-eco``)
   * - E3
     - The reach model's drive term is the two drivers charging the added
       wires, 2 R c d, 25.4 ps for an AO22x1 at 16.3 um. A spare's path
       delay (90.6 ps there) is mostly its own switching, and the old
       driver's share of the term is not in it.
     - minor
     - The drive term is measured as the old driver's delay change over
       release 1.7 plus the spare's delay less its delay with the same pin
       loads and no output wire, beside 2 R c d.
     - ``make eco-detour``, the detour table of the record ECO 3
   * - E4
     - The work order said that release 1.8 does not ship, but release
       1.8's hand-off shipped ECO 2's top, which fails hclk setup at SS by
       306.8 ps.
     - minor
     - Release 1.8 is withdrawn and stays tagged as the record of the
       attempt. The hand-off ships a top only when its configuration has
       passed under the release bars (``checks/shipping_top.py``).
     - the records Release 1.9 and ECO 3, and the integration notes
