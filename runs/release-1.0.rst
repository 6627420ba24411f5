Release 1.0
===========

Release 1.0 is commit ``0a9f603``. Run release-1.0 was one ``make signoff``
from a fresh clone of that commit, with an empty ``build/``, on 8 threads,
in a folder beside the project's checkout so that sign-off's lock check
compared the locked limits. ``make signoff`` ran sign-off with
``--release`` at both levels. It took 2,479 s (41 minutes)::

    PASS gds-head                    70 s
    PASS views-head                   4 s
    PASS gds-top                    111 s
    PASS views-top                    8 s
    PASS signoff-head               458 s
    PASS signoff-top               1080 s
    PASS check-scan                  18 s
    PASS check-x                      0 s
    PASS check-vt                     1 s
    PASS check-latency                0 s
    PASS check-floorplan-final       17 s
    PASS check-flat                  55 s
    PASS check-power                652 s
    PASS handoff                      5 s
    14 passed, 0 failed

    SIGNOFF PASS tca_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty. The lock check passed at both levels
(``lock 2 of 2 items passed``), as did the goals on the outlines
(``die_area_um2 12735 (at most 12735)`` and ``76237 (at most 76238)``) and
the record check against ``runs/signoff.csv``.

On the way
----------

- The first attempt, at ``9bd1cd0``, passed ``--release --record`` to
  sign-off, which refused both runs: ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``. Its
  builds and own checks passed (11 of 14 steps), and its hand-off failed
  for want of the sign-off IR maps.
- In the same clone we then ran ``make signoff-head signoff-top
  SIGNOFF_FLAGS=--record`` on those layouts. Both ended in SIGNOFF PASS, with
  the lock check passing, and wrote ``runs/signoff.csv``, which was
  committed as ``0a9f603``. The layouts of the release run are the same as
  those of the record runs and of top-route-18 (the top's DEF compared
  equal in the scratch copy at a fixed thread count), and the record check
  of the release run passed 16 of 16 and 18 of 18 figures.
- ``make ci`` from a fresh clone of ``9bd1cd0`` with an empty HOME passed
  (12 passed, 0 failed, 508 s). Its lock check reads N/A there, because
  that clone did not sit beside the locked limits.
- A second DRC draw of the top (``--seed 2``) on the release layout passed
  (``drc 3 of 3 items passed``, 157 of 784 windows).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tca_head
     - tca_top
   * - Setup / hold slack, SS and FF (ps)
     - +60.0 / +12.4
     - +22.5 / +3.1
   * - Flat timing, setup SS / hold FF (ps)
     -
     - +22.5 / +3.1; across the boundary +66.0 / +35.0
   * - Port register skew, SS (ps, limit 44.4)
     - 10.7
     - 30.3
   * - Clock slew, TT (ps, limit 60)
     - 32.4
     - 57.6
   * - Static drop at virus power, VDD / VSS
     - 0.24% / 0.24% (limit 0.36%)
     - 1.61% / 1.19% (limit 2.04%)
   * - Sign-off power at virus load (mW)
     - 52.04
     - 245.9
   * - Typical / virus power, check-power (mW)
     - 140.52 / 146.20 (four heads)
     - 27.88 / 28.51 (own cells and SRAMs)
   * - Cells, SLVT share
     - 12,867, 0.15%
     - 26,308, 5.27%
   * - Utilization (routed)
     - 52.20%
     -
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.8% / 99.6%
   * - Scan chains
     - 702, 702, 702, 703
     - 3,611, 3,611, 3,611, 3,615 and 272
   * - Pass-2 latency
     - 24 cycles
     -

The hand-off in ``build/handoff`` held, for each level, the GDS, LEF,
Liberty and SPEF for the slow, typical and fast corners, the netlist, the
SDC of both modes and the IR map at virus power.

Not checked
-----------

- DRC read 157 of the top's 784 windows and 36 of the head's 143 in each
  run; with the second draw at most 314 of the top's windows were read.
- The SRAM views are typical only, so SRAM timing and power are estimates.
- Hold at the top's fast corner keeps 3.1 ps, on a scan path between two
  input registers, both in sign-off and in flat timing.
