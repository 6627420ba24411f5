Verification
============

The design is checked at three levels: the reference model against the
specification's own statements, each unit against the model or its own
reference in a short unit bench, and the whole engine in the self-checking
top-level testbench, which sign-off also uses for coverage, mutants and
gate-level simulation.

Reference model
---------------

``model/tca_model.py`` implements the number formats of the specification
step by step and writes the bench cases with ``model/gen_cases.py`` into
``tests/cases/`` (typical, virus, zero, norms and extremes). The pytest
suite ``tests/test_model.py`` holds the model to the specification: a
uniform row gives 16 everywhere, one dominant element gives 255, the RSQ and
T tables lie in 128..255, rounding ties go to even, flushing and saturation
follow the BF16 rules, the override follows the parity of i + j, a zero
channel gives a zero row or column of logits, and the generator is
deterministic and matches the committed cases. A deliberately wrong rounding
and the column-only override were each seen to fail these tests.

Unit benches
------------

The unit benches drive one unit or level cycle by cycle and compare it
with the model or a reference of their own. They also hold the internal
checks, the rules inside the units on which the fixed access priority of
the Gram store, the single-port banks and the sequencer's tile accounting
rely. The checks reach into the units by hierarchical name, so the RTL and
its netlists carry none of them. CI and ``make signoff`` run the head,
lanes, softmax and top benches on the delivered RTL, which is release
1.7's with ECO 3 applied in ``build/eco/src``, and CI runs the register
file's bench on both.

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 26

   * - Bench
     - Make target
     - What it checks
     - Internal checks
   * - ``tests/unit/head``, 16 lanes
     - ``unit-head``
     - four heads in lockstep over three tiles: busy length, every Gram
       and norm element with its time and column, every result word, the
       pass-2 latency of 23 cycles to the partition's result register,
       a start while busy, writes beside each pass and a core reset in
       pass 1
     - no bank read and written in one cycle; no copy into the holding
       register during a send
   * - ``tests/unit/head``, lanes alone
     - ``unit-lanes``
     - 131,072 products of both passes' operand ranges
     - none
   * - ``tests/unit/softmax``
     - ``unit-softmax``
     - eleven tiles of Gram rows from the model (``make_vectors.py``),
       every stored logit and norm scale, row sum, reciprocal and weight,
       the row latency, ``tile_done`` and a reset in flight
     - one access a cycle to each Gram store; no norm store read and
       written in one cycle; rows reach phase B at least 16 cycles apart
   * - ``tests/unit/top``
     - ``unit-top``
     - three tiles through the engine, the registers, STATUS while busy,
       TILES, an order error with its counts and own-address clears; ID
       is expected at version 4
     - ``tile_done`` only while the softmax holds a tile; a last output
       beat only while an output is pending
   * - ``tests/unit/regs``
     - ``ci-unit-regs``, ``ci-unit-eco``
     - the register file alone, on release 1.7's RTL and with ECO 3
       (sections ECO 1 and ECO 3)
     - none

The top's own assertions (one Gram sender at a time, the heads agreeing
on busy and on result words) are in ``tca_top`` and run in every bench
and testbench run. They are disabled while the raw reset port or its
registered copy is low, since gate-level runs start from random state.
The top bench stops at its ID check on release 1.7's RTL, which reads
version 2.

``make unit-broken`` applies each patch in ``tests/unit/broken`` to a
copy of the delivered tree and requires that the bench named for it stops
with the message of the check whose rule the patch breaks:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Bench
     - Check that stops it
   * - Q and K read in pass 2 as well (``head_qk_read_in_pass2``)
     - head
     - bank read and write in one cycle
   * - send window never closes (``head_send_window_open``)
     - head
     - holding register copied during a send
   * - phase B starts on column 14 (``softmax_phase_b_early``)
     - softmax
     - Gram store: two accesses in one cycle
   * - phase B column counter enabled one stage late
       (``softmax_phase_b_stretched``)
     - softmax
     - phase B restarted within a row
   * - Q norm read without the Gram kind (``softmax_q_read_any_kind``)
     - softmax
     - Q norm store: write and read in one cycle
   * - K norm read without the Gram kind (``softmax_k_read_any_kind``)
     - softmax
     - K norm store: write and read in one cycle
   * - ``tile_done`` on row 15 of every head (``top_tile_done_every_head``)
     - top
     - ``tile_done`` without a tile in the softmax
   * - tlast every 128 beats (``top_tlast_every_128``)
     - top
     - last beat without a pending output

A phase B start decoded on both columns 14 and 15 would also restart a
row, but it trips the Gram store check in the same cycle, and the bench
stops there first. The runner was tried once on a copy that changes only
a comment, where the bench passes, and once with a misspelt message, and
it failed on both.

Testbench
---------

``tb/tca_tb.sv`` was written from the specification and the interface
document, not from the RTL. It reads the model's cases, programs the
registers over AHB, streams tiles and checks every output beat and tlast.
``tests/run_bench.sh`` builds it with Verilator and runs each run with
``+period_ns=0.8888``. The four-state runs are in ``tools/``. Whenever
``s_axis_tvalid`` is low the driver puts random values on
``s_axis_tdata``, ``s_axis_tuser`` and ``s_axis_tlast``, as AXI4-Stream
allows, from a sequence of its own so that the other random draws of a run
are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - four different tiles back to back at full input rate, every beat,
       the TILES counter, ``FIGURE tile_cycles`` and ``FIGURE lanes``
   * - ``test=virus``
     - the power virus set up over AHB (override on, pattern 0x5A, Q, K and
       V complemented from pixel to pixel), next tile streaming at full
       rate, outputs against the model (R1)
   * - ``test=core_reset``
     - core reset alone at 20 ns in pass 2 and in the next Q load, register
       file kept, tready and tvalid low, drop until the start mark, a beat
       in the first cycle after release, and CTRL.ENABLE cleared during a
       reset with a start mark waiting from the release (R6, S1)
   * - ``test=hreset``
     - hresetn alone mid-tile, the tile finishes with its configuration,
       registers back to reset values, write and read-back in the first
       hclk cycle after release (R5, R6)
   * - ``test=resets_both``
     - both resets at their minimum length from random start times, and
       swept over every 0.5 ns of a configuration transfer, each followed
       by a fresh tile and a count check, then a start mark waiting from
       the release while ENABLE is back at 0 (R6)
   * - ``test=zero``
     - an all-zero tile and a tile with one zero Q and K channel per head
       (R2)
   * - ``test=norms``
     - different norms in every head (R3)
   * - ``test=extremes``
     - saturating inputs, weights and outputs, an exponent field of 255
   * - ``test=rounding``
     - a tile and temperatures that put a row of every head next to a step
       of RCP, where RCP one unit off changes a weight
   * - ``test=order``
     - wrong kind, wrong and missing tlast, a stray start mark, a core
       reset after Q pixels 0 to 99, exact ORDER_ERRORS and DROPPED counts
       (S1). Then, with the counters cleared, two held start marks: two
       tiles broken in V during their own pass 1, each with the next start
       mark right behind the broken beat, so that the mark is taken in the
       cycle in which the error is found and waits inside the receiver, then
       that tile's outputs and the counts. Q pixel 1 is presented behind the
       first mark at once, and behind the second after 1,000 idle cycles of
       random data
   * - ``test=stall``
     - random tvalid gaps and long stalls, fixed output spacing
   * - ``test=regs``
     - ID, reset values, every RW register, the ERROR response, unmapped
       reads, write-to-clear, and a configuration change that takes effect
       only from the next tile

All twelve runs pass on the RTL in Verilator in 9.5 s (``tests/run_bench.sh``).
All twelve runs also pass in the four-state simulator
(``tools/bench_4state.sh``, seed 1). Sign-off allows twelve runs at most,
so the held start marks share the order run.

The held-mark part of ``test=order`` checks its own set-up. It fails if the start mark was
not taken in the cycle after the broken beat, or if Q pixel 1 is taken
within 16 cycles of the mark. In a modified copy of the bench both checks
were seen to fail, the first with 5 idle cycles before the mark and the
second with the mark behind a beat broken in Q while no tile was running.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Coverage
     - Mutants
   * - head-mutants-1
     - tca_head (as dut.u_head0 to u_head3)
     - pass
     - pass, survivors 14, 26, 30 and 99
   * - top-mutants-1
     - tca_top
     - pass
     - pass, survivors 6, 18, 25, 27 and 111
   * - head-mutants
     - tca_head
     - pass
     - pass, survivors 12 and 99
   * - top-mutants
     - tca_top
     - pass
     - pass, survivors 18, 24, 29 and 96
   * - head-mutants2
     - tca_head
     - not run
     - pass, 29 of 30 and 19 of 20 caught, survivors 12 and 99
   * - top-mutants2
     - tca_top
     - not run
     - pass, 29 of 30 and 19 of 20 caught, survivors 24 and 96
   * - release-1.0, head
     - tca_head
     - 100% lines, 100% branches
     - pass, 29 of 30 and 19 of 20 caught, survivors 12 and 99
   * - release-1.0, top
     - tca_top
     - 99.8% lines, 99.6% branches
     - pass, 29 of 30 and 18 of 20 caught, survivors 24, 95 and 111

The first two runs were made on the commit that added the bench. Later RTL
edits moved the draw, so the numbers differ between run pairs even where the
same mutant was drawn. Runs head-mutants and top-mutants used the eleven-run
bench, and head-mutants2 and top-mutants2 the twelve-run bench with the same
seed, so they drew the same mutants. In release-1.0 the top's draw
changed with the new netlist: its survivor 95 is the ``v_load`` mutant
described below as top 96, and 111 is the lost reset of the stage-5 valid
bit of u_head1's sequencer, the mutant described below as head 99.

Two survivors of top-mutants and one of top-signoff-5 were open weaknesses
of the bench and got new tests:

- A bit of the reciprocal divider's trial difference inverted (top 29). It
  moves the quotient by one unit for about 1% of row sums, and a weight changes
  only if it also sits within one RCP step of its rounding edge, so no
  earlier tile showed it. The ``rounding`` case is a typical tile with
  temperatures found by a scan of BF16 values, so that one row of each head
  has 2^38 / SUMF within 2^18 / SUMF of a step of RCP and a weight that the
  step changes. The generator refuses temperatures that lose this. In the
  model this mutant changes 77 of the tile's 256 output beats in three
  heads. Run top-mutants2 catches it in ``test=rounding``.
- ``cdc.waiting`` stuck at 1 (top 18). The core then copies the
  configuration snapshot in the first cycle after a reset, before the
  register file has answered, and takes a stale ENABLE for about one round
  trip. The reset runs now clear ENABLE during a core reset, and reset both
  domains after ENABLE was set, with a start mark waiting at the port from
  the release. The mark must not be taken until ENABLE is written again.
  Run top-mutants2 catches it in ``test=core_reset``, and with this mutant
  built into a copy of the RTL ``test=resets_both`` also fails (295 beats
  taken).
- The reset term of the third edge gate's enable inverted (top 8). The input
  register of head 2's slice (``s_axis_tdata[383:256]``) then loads from the
  port in every cycle, also while the receiver holds a start mark inside.
  The receiver holds a mark inside only when it was taken in the cycle in
  which the order error of the beat before it was found, and only while
  ENABLE is 0 or the Q and K banks are still in use. In every earlier run
  a start mark after an order error came behind dropped beats and was held
  at the port, where reloading it changes nothing. The held-mark part of ``test=order`` sets
  up that case. With the mutant built into a copy of the RTL the run fails
  at the first output beat of the new tile (``typical tile 1 pixel 0: 1 of
  64 channels differ, channel 34 is 02, expected 01``), and every other run
  passes. With the first held tile left out, the second, with idle random
  data before Q pixel 1, also fails (tile 3 pixel 0, 4 channels of head 2). The
  mutation run of make-signoff-3 catches it.

We read the other survivors and found each equivalent at the ports for
every input that the specification allows. None of these has a formal
proof, since sign-off's own proof cuts the SRAM macros out and could not
decide them.

- The constant 1 that replaces a zero squared norm, with bit 23 set (top
  24, formerly 25). A squared norm is zero only when its channel is zero over
  the tile, so the Gram row or column that it scales is zero, and the logit
  is 0 whatever the scale. The mutant only changes that scale. The model with
  the mutant constant gives the same logits as without it on every tile of
  the bench cases and on 20 random tiles with up to 15 zero channels per
  head and temperatures up to the largest finite value.
- ``v_load`` stuck at 1 in the lanes' operand B clock gate (top 96). Operand
  B then reloads the V bank's read data in every cycle, where it should load
  it only in the cycle after each V read. The bank is read only at the first
  output channel of each pixel, and its model keeps the read data unchanged
  until the next read (a write leaves it as it was), so every reload in pass
  2 gives the same value. Outside pass 2 the multiplier clock is stopped
  until pass 1 has loaded both operands again.
- ``running`` stuck at 1 in the condition of the sequencer's row counter
  (head 12, formerly 14). The row and pixel counters then run on while the
  head is idle. In that state they drive only the read addresses of the
  banks and attention stores, whose reads are off, and the first and last
  flags of the control pipeline, which are used only together with valid
  bits that come from running cycles. Every pass start reloads the counters.
- Lost reset of the sequencer's stage-5 valid bit (head 99). The stage
  before it is reset, so the bit clears one cycle into any reset. The one
  extra accumulator load or tree entry that it can cause is flushed by the
  reset of the later stages and by the next sweep, which loads the
  accumulators afresh. The minimum core reset of 20 ns gives the partition
  at least 18 cycles of reset, so no port can see it.

The lost resets of valid bits in the adder tree and the sequencer (head 26,
top 6 and 111) and the stuck row-mask bit of the attention store (head 30),
which survived head-mutants-1 and top-mutants-1, are not among the
survivors of the later runs.

ECO 1
-----

The testbench of release 1.6 was release 1.5's with ECO 1's testbench patch
applied to a copy; from release 1.7 it is the committed testbench
``tb/tca_tb.sv``. The patch was written from the interface
document's new register text by an engineer who did not write the RTL
patch. It adds:

- ID version 2 in the common ID check of every run;
- a saturate run, which drives DROPPED and then ORDER_ERRORS across 0xFFFF
  through the stream port, with start marks that carry tlast. Each such
  beat counts one order error and one dropped beat, and an update carries
  about 9. Every read must equal a reference counter plus its lead,
  saturated, and one update at least must pass the top by more than one.
  A good tile must still count in TILES while DROPPED holds 0xFFFF;
- in the same run, a clear of each counter placed on the cycle of an
  update, found from the update rhythm by back-to-back reads. The read
  right behind the clear must return the update's step. A clear that
  misses restarts the leg, up to four times, and the run fails if none
  meets an update;
- ``+then=NAME``, which runs a second test after both resets in the same
  simulation. Sign-off allows twelve runs, so the top's configuration runs
  ``+test=regs +then=saturate`` in the place of ``+test=regs``. The other
  eleven runs are unchanged.

``tests/unit/regs`` (ECO 1's unit bench, in the tree from release 1.7) drives the register
file alone, cycle by cycle, against a model. It covers TILES wrapping with
steps that cross 2^16 by more than one, saturation with steps of 2, 37 and
255, and clears in the cycle of an update near and at the top. It also
checks the read right behind such a clear, and runs 60,000 random cycles.
CI runs both (``ci-bench-top`` with mutants and coverage on the RTL, and
``ci-unit-regs``).

On release 1.5's RTL both fail. Every run of the patched testbench stops
at the ID check. With more errors allowed, the saturate run also reads
DROPPED wrapped (0x0004 where 0xfffb or 0xffff was due), and the unit bench
fails 14,764 checks.

ECO 3
-----

ECO 3 (release 1.9) adds COUNTS_CLEAR at 0x02C and ID version 4. Its
testbench is release 1.7's with ``eco/counts_clear/tb.patch`` applied in
``build/eco/src``, written from the interface document's new text and not
from the patched RTL. The run ``counts_clear`` follows ``zero`` in one
simulation (``+test=zero +then=counts_clear``), since sign-off allows
twelve runs, and ``zero`` runs as before. It checks:

- clears in mid-traffic while updates arrive, with the counters then
  equal to the events caused after the clear;
- clears timed onto an update with ORDER_ERRORS and DROPPED at 0xFFFF,
  each counter left at the update's step, seen by the reads right behind;
- reads of each counter in the cycle right behind the clearing write;
- byte, halfword and doubleword writes and reads of 0x02C, which get ERROR
  and clear nothing, word reads of 0x02C, which return 0 and clear
  nothing, and writes to the neighbours of 0x02C in every address bit but
  bit 2;
- writes of CTRL with bit 2 set, which clear nothing and read back bits 1
  and 0 only;
- writes of each counter's own address, which clear that counter alone;
- a clear as the first transfer after hresetn is released.

Every ID expectation reads 0x7CA0_04nn, and every other run is unchanged
apart from it. ``eco/counts_clear/unit.patch`` extends the register file's
unit bench with the same cases at its ports, where the steps are chosen:
clears in the cycle of an update near the top and at the TILES wrap with
any data, updates in both cycles of the write, clearing writes back to
back, own-address clears, CTRL bit 2, reads and other sizes of 0x02C in
the cycle of an update, and a clear in the first cycle after hresetn. CI
runs both on the patched RTL (``ci-bench-eco`` with mutants and coverage,
``ci-unit-eco``). On the patched RTL the twelve runs take 11.0 s of
simulation, 0.8 s of it for ``counts_clear``, and the unit bench checks
42,209 reads, 18 clears of them in the cycle of an update.

Each line of the interface text was held against a broken copy of the
patched register file, 20 in all, run through both benches outside the
repository:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - First failure, top bench
     - Unit bench
   * - ID version 2 or 3
     - ``zero``: ID reads 0x7ca00210 (0x7ca00310)
     - fails
   * - one counter not cleared (each of the three)
     - the read right behind a quiet clear, or the counts after it
     - fails
   * - clear needs a data bit
     - the read right behind a quiet clear
     - fails
   * - byte write clears, or gets OKAY
     - the counters after a size-0 write, or the ERROR response
     - fails
   * - read of 0x02C returns 1, or clears
     - the word read of 0x02C, or the counters after it
     - fails
   * - CTRL bit 2 clears, or is stored
     - the counter read right behind the CTRL write, or CTRL read back
     - fails
   * - update applied before the clear
     - no timed clear in 4 tries showed a step
     - fails
   * - read right behind returns the old value, or the clear a cycle late
     - the read right behind a quiet clear
     - fails
   * - own-address write clears all three
     - DROPPED read behind a write of ORDER_ERRORS
     - fails
   * - 0x02C decoded without address bits 11 to 8
     - the counters after writes to the neighbours of 0x02C
     - passes (it writes no other address)
   * - first clear after hresetn lost
     - passes
     - fails
   * - first transfer after hresetn lost
     - passes (``hreset`` fails)
     - fails

A clear lost in the first cycle after hresetn cannot be seen at the
ports: the same reset holds the crossing's hclk side, so the counters are
0 and no update can arrive in that cycle or the next. The unit bench
checks it. On release 1.7's RTL the patched runs stop at the ID check, and
with the error limit raised ``counts_clear`` fails 50 checks, among them
every read behind a clear. The unit bench fails 8,050 checks there.

Not checked by the bench
------------------------

- TILES wrapping at 2^16, since a run would be too long. From release 1.6
  the unit bench of the register file checks it.
- In release 1.5's testbench, a write-to-clear in the same hclk cycle as
  an increment. From release 1.6 the saturate run places one at 0xFFFF,
  and the unit bench places them anywhere.
- At the ports, a crossing of 0xFFFF by more than one depends on the
  crossing's phase. The saturate run tries DROPPED up to three times.
- The pass-2 latency, which is internal. The head's unit bench measures it
  (23 cycles to the partition's result register); the bench checks only the
  output spacing.
- STATUS.CORE_RESET is read 16 to 18 ns into a 20 ns reset.
- The internal checks of the units. They run in the unit benches alone,
  which cover three tiles at the top, eleven softmax tiles with one reset
  in flight and three head tiles with one reset in pass 1. The testbench's
  runs with resets in other phases, stalls, held start marks and the power
  virus do not carry them, and neither do the gate-level runs.
