Release 1.6
===========

Release 1.6 is commit ``43b229a``, ECO 1 on release 1.5's routed top. Run
release-1.6 was one ``make signoff`` from a fresh clone of that commit,
with an empty ``build/``, on 8 threads. It ran in a folder beside the
project's checkout, so that sign-off's lock check compared the locked
limits. ``make signoff`` built both levels and the ECO. It ran sign-off
with ``--release`` on tca_head, tca_top (release 1.5's top, still built)
and tca_top-eco1, then the project's own checks on both tops and the
hand-off. It took 5,197 s by its steps (87 minutes)::

    PASS gds-head                    82 s
    PASS views-head                   5 s
    PASS gds-top                    146 s
    PASS views-top                   10 s
    PASS eco-gds                     71 s
    PASS eco-views                   11 s
    PASS signoff-head               534 s
    PASS signoff-top               1202 s
    PASS signoff-eco               1200 s
    PASS check-scan                  23 s
    PASS check-x                      0 s
    PASS check-vt                     1 s
    PASS check-latency                0 s
    PASS check-floorplan-final       24 s
    PASS check-flat                  67 s
    PASS check-power                810 s
    PASS check-equivalence-eco        7 s
    PASS check-scan-eco              12 s
    PASS check-x-eco                  0 s
    PASS check-vt-eco                 1 s
    PASS check-floorplan-final-eco    14 s
    PASS check-flat-eco              68 s
    PASS check-power-eco            901 s
    PASS handoff                      8 s
    24 passed, 0 failed

    SIGNOFF PASS tca_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tca_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

``signoff/pending`` was empty. The lock check passed in all three runs.
The goals passed (the ECO's 7 of 7: cells added 268 of at most 268, none
removed, moved or resized, 563 nets rerouted of at most 600, and the
outline), and so did the ECO's frozen table (6 of 6). The record check
against ``runs/signoff.csv`` passed (16, 18 and 18 figures). Run
record-1.6 had written the ECO's rows at ``84bd21e``, on the same layout.
The head's and the top's rows are record-1.5's, since both layouts are
release 1.5's.

The head's, the top's and the ECO's DEF in this run are the same files as
those built in the project's checkout, and the ECO's patch is the same
file. ``make ci`` ran from a fresh clone of ``728c7a4``, which differs from
the release only in that ``.ci/run`` installs ``patch``. It used an empty
HOME and ran beside the release run: ``14 passed, 0 failed``, 988 s by its
steps (ci-bench-eco 310 s, ci-unit-eco 21 s).

What changed
------------

ORDER_ERRORS and DROPPED saturate at 0xFFFF, and ID reads version 2. The
change is made as ECO 1 on the routed top of release 1.5 (record ECO 1).
It adds 268 cells in the north strip beside the AHB registers and moves,
removes and resizes none. The RTL, testbench, constraints and flow scripts
of release 1.5 are unchanged, and the change is kept in ``eco/`` as
patches.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (ECO 1 top)
     - Release 1.5
   * - Placed cells: head, top, block
     - 12,487, 13,849, 63,797
     - 12,487, 13,581, 63,529
   * - Top cell area (um2); wire length (um)
     - 2,157.9; 234,556
     - 2,129.9; 232,289
   * - Head setup / hold slack, SS and FF (ps)
     - +65.4 / +14.1
     - same
   * - Top setup / hold slack, SS and FF (ps)
     - +66.5 / +10.0
     - same
   * - Top shift setup at SS (ps)
     - +647.8, hresetn into its synchronizer
     - +650.5
   * - Flat timing, setup SS / hold FF (ps)
     - +65.4 / +10.0; across the boundary +107.3 / +13.3
     - same
   * - Static drop at virus power, VDD / VSS: head (limit 0.36%), top (limit 2.04%)
     - 0.24% / 0.24%; 1.40% / 1.20%
     - same
   * - Sign-off power at virus load, block (mW); top leakage at TT (mW)
     - 244.5; 0.797
     - same
   * - Typical / virus power, own check (mW): four heads; top's own cells and SRAMs
     - 140.17 / 145.80; 27.12 / 27.47
     - 140.17 / 145.80; 27.12 / 27.47
   * - SLVT share: head, top
     - 0.14%, 7.49% (1,037 of 13,849)
     - 0.14%, 7.64% (1,037 of 13,581)
   * - Scan shift, top chains
     - 3,611 to 3,615 flops through the heads, 272 on hclk, all shift
     - same

The hand-off in ``build/handoff`` held the GDS, LEF, netlist, the SDC of
both modes and the IR map at virus power of each level. It also held
Liberty and SPEF for the slow, typical and fast corners. The top's files
are ECO 1's, and its IR map in ``doc/images`` is the one from this run.

Not checked
-----------

- DRC read 157 of the ECO top's 784 windows in this run. A second draw
  (``signoff run --only drc --seed 2``, 1,092 s) passed as well, on the
  GDS streamed in the checkout from the same DEF, with 337,254 markers in
  the rules that stock blocks break too. So at most 314 of the ECO top's
  windows were read, and the rest were not::

      PASS  drc          3 of 3 items passed, 1092 s
              note: the deck ran on 157 of the die's 784 windows; --seed draws others

  The head's and release 1.5's top's layouts are those whose second
  draws passed before.
- The SRAM views are typical only, so SRAM timing and power are estimates.
- The weaknesses of ECO 1 are listed in its record: 150 cells of the old
  cones without a load, the saturate test run behind regs, and TILES
  wrapping and clears just below the top checked in the unit bench alone.
