Release 1.9
===========

Release 1.9 is commit ``39754a1`` (tag release-1.9): release 1.7's head
and top, rebuilt byte for byte, and ECO 3 (record ECO 3) on release 1.7's
routed top as the shipping top. Release 1.8 (ECO 2) is withdrawn.

**Release 1.9 passes the release bars.** Run release-1.9-2 ended ``33
passed, 0 failed``, with SIGNOFF PASS under ``--release`` at tca_head,
tca_top and ECO 3's configuration, the locked limits compared at each
level, nothing pending, and every project check passed.

The runs
--------

Both runs were one ``make signoff`` from a fresh clone of ``39754a1``,
with an empty ``build/`` (a link to an empty folder under /var/cache), on
8 threads. Each built the head, release 1.7's top and ECO 3 (patched
sources, their synthesis, the patch and the metal-only layout) to GDS and
views, drew the spare and ECO pictures, ran sign-off with ``--release`` on
tca_head, tca_top and ECO 3's configuration, then the project's own checks
on both tops and the hand-off.

- Run release-1.9-1 was cloned into a folder under /var/cache, where no
  locked limits stand beside the checkout, so sign-off's lock check of
  each level had nothing to compare and reported N/A. It passed 33 of 33
  steps in 97 min 59 s.
- Run release-1.9-2 was cloned beside the project's checkout, so that the
  lock check compared the locked limits. It passed 33 of 33 steps in
  97 min 18 s. This is the release run.

The steps of release-1.9-2::

    PASS gds-head                    73 s
    PASS views-head                   5 s
    PASS gds-top                    122 s
    PASS views-top                   11 s
    PASS spare-images                 2 s
    PASS eco-gds                    124 s
    PASS eco-views                    8 s
    PASS eco-images                   5 s
    PASS signoff-head               485 s
    PASS signoff-top               1135 s
    PASS signoff-eco               1130 s
    PASS check-scan                  16 s
    PASS check-x                      0 s
    PASS check-vt                     1 s
    PASS check-latency                0 s
    PASS check-floorplan-final       27 s
    PASS check-flat                  56 s
    PASS check-power               1021 s
    PASS eco-detour                   6 s
    PASS eco-slack                    9 s
    PASS check-equivalence-eco        6 s
    PASS check-layers-eco             3 s
    PASS check-masks-eco             97 s
    PASS check-scan-eco              11 s
    PASS check-x-eco                  1 s
    PASS check-vt-eco                 0 s
    PASS check-floorplan-final-eco    20 s
    PASS check-flat-eco              56 s
    PASS check-power-eco           1297 s
    PASS check-floorplan-eco-selftest    20 s
    PASS check-layers-eco-selftest     3 s
    PASS check-masks-eco-selftest    81 s
    PASS handoff                      7 s
    33 passed, 0 failed

The verdicts of release-1.9-1::

    SIGNOFF PASS tca_head: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS tca_top-eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults

The verdicts of release-1.9-2, where the lock check compared::

    SIGNOFF PASS tca_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tca_top-eco3: 31 passed; not applicable: antenna, rebuilt, faults

Release-1.9-1's steps took about the same times (check-power-eco 1,151 s), and all
33 passed.

In both, ECO 3's ``frozen`` check passed 25 of 25 items (base layers,
ports, placement, clock tree, pins, pin order, outline, and M1 to M9 with
V1 to V8 outside the 27 excepted nets), ``goals`` 7 of 7 (0 cells added,
removed, moved and resized, 27 nets rerouted of at most 29), and
``record`` matched the figures of runs eco3-signoff-1 and eco3-bench-2.
signoff/pending is empty.

What the run rebuilt
--------------------

The DEFs of both runs are byte for byte those of the runs before the tag
(head ``71b9518e``, release 1.7's top ``732314a7``, ECO 3 ``0f832bd4``),
and their GDS files are the same record for record apart from the
writer's dates (``flow/gds_same.py``; it fails on two different tops, as
it must). The head and release 1.7's top are therefore release 1.7's
databases, built with the fixed functional placement report.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tca_head
     - release 1.7's top
     - ECO 3's top
   * - setup slack, worst (ps, sign-off)
     - +126.8
     - +105.7
     - +105.7
   * - hold slack, worst (ps, sign-off)
     - +14.1
     - +8.1
     - +8.1
   * - static drop at virus power, worst rail
     - 0.24%
     - 1.52%
     - 1.52%
   * - sign-off power (mW)
     - 52.15
     - 245.67
     - 245.67
   * - wire length (um)
     - 127,052
     - 231,365
     - 231,496
   * - placed cells
     - 13,362
     - 14,987
     - 14,987

hclk by the flow's timing of ``make eco-slack`` in the run: setup at SS
+409.3 ps on ECO 3's top against +463.2 ps on release 1.7's, hold at FF
+10.8 ps against +10.7 ps; the core clock within 0.05 ps at every mode
and corner. The project's own checks of ECO 3's top: scan shift through
every chain, no unknown control output, flat timing +105.9 ps setup and
+21.8 ps hold at SS and +8.0 ps hold at FF, SLVT 5.72%, the floorplan
check with the nine spares used, typical and virus power of the top's
own cells and SRAMs 27.50 and 27.84 mW, the detour table, the
equivalence proof, the net and mask comparisons, and the three
self-tests that must fail.

Hand-off
--------

``make handoff`` read ECO 3's sign-off report, found it passed under the
release bars on the DEF and GDS that were there, and shipped ECO 3's top
(``build/handoff/tca_top/built_from.txt`` reads ``build/eco``)::

    shipping top: ECO top from build/eco, signed off under the release bars

On release 1.8's report the same script ships release 1.7's top, since
that report's verdict is FAIL.

CI
--

Run ci-1.9: ``.ci/run`` in a fresh clone of ``30cccaf`` (the tag and the
records written after it, which change no input of CI) with an empty
HOME, 15 passed and 0 failed in 15 min 55 s, among them the patched bench
on the patched RTL with mutants and coverage (``ci-bench-eco``, 298 s) and
the patched unit bench (``ci-unit-eco``, 40 s).

What was not run
----------------

- DRC is sampled: each run read the default 157 of the top's 784 windows
  and 36 of the head's 143. No second draw was run on ECO 3's top.
- The SRAM views are typical only, so the figures that rest on them are
  estimates.
