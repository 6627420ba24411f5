Release runs of make signoff
============================

``make signoff`` was run three times, each from a fresh clone of the
repository with an empty ``build/`` folder, on 8 threads. It builds both
levels to GDS and their views, runs the whole sign-off of the head and then
of the top, the project's own checks and the hand-off. The layouts of the
three runs are the same as those of head-route-4 and top-route-16 (the DEF
files compare equal), since the flow runs at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Cause and fix
   * - make-signoff-1
     - ``a98bbc1``
     - 13 passed, 1 failed: ``check-scan``
     - both sign-offs passed; the scan shift simulation had no model for
       ICGx3, which the clock tree step now uses. Models of ICGx2 and ICGx3
       were added (``a8605e0``)
   * - make-signoff-2
     - ``bca042e``
     - ``signoff-top`` failed
     - ``design``: ``bench/runs: 13 runs (at most 12)``. The held start
       marks were folded into the order run (``cebcafa``)
   * - make-signoff-3
     - ``8aba3af``
     - 14 passed, 0 failed; ``SIGNOFF PASS`` at both levels
     - 

make-signoff-3 took about 44 minutes. Its lines::

    PASS signoff-head               398 s
    PASS signoff-top                905 s
    ...
    14 passed, 0 failed

    SIGNOFF PASS tca_head: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults
    SIGNOFF PASS tca_top: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - tca_head
     - tca_top
   * - Setup / hold slack, SS and FF (ps)
     - +60.0 / +12.4
     - +44.9 / +9.5
   * - Port register skew, SS (ps)
     - 10.7
     - 37.4 (limit 44.4)
   * - Static drop at virus power, VDD / VSS
     - 0.24% / 0.24% (limit 0.36%)
     - 1.35% / 1.94% (limit 2.04%)
   * - Power at virus load, sign-off (mW)
     - 52.0
     - 245.7, the heads included
   * - Lines / branches covered
     - 100% / 100%
     - 99.8% / 99.6%
   * - Mutants caught, all / control
     - 96.7% / 95%
     - 96.7% / 90%
   * - Placed cells
     - 12,867
     - 24,114

The project's own checks on the same layouts: every chain shifts (head 4
chains of 702 and 703 flops, top 4 chains of 3,611 to 3,615 flops through
the heads and one of 272 on hclk), no control output is unknown after
reset, SLVT is 0.15% of the head's cells and 4.53% of the top's, pass-2
latency is 24 cycles, the routed head is at 52.20%, flat timing gives
setup +44.9 ps (SS) and hold +9.5 ps (FF) with +81.1 ps and +24.1 ps across
the boundary, and the four heads draw 140.5 mW on the typical workload
against 146.2 mW under the virus.

The power figures moved from head-signoff-5 and top-signoff-5 (51.6 and
242.4 mW) because the bench now puts random data on the idle input port,
which the sign-off's activity follows. Both stay within the 2% of the
record. ``lock`` reads N/A in a clone outside the project's work folder,
where the locked limits are not beside it; the runs in the work folder
passed it. Sign-off's DRC read 157 of the top's 784 windows, as it does by
default.

A second draw of the top's DRC windows, ``signoff run signoff/tca_top.toml
--only drc --seed 2`` on the layout of make-signoff-3, also passed
(157 windows, 1,174 s). Which windows the two draws share is not reported,
so together they cover at most 314 of the 784.

CI (``.ci/run`` from a fresh clone with an empty HOME, at ``fd5d58f``) gave
12 passed, 0 failed in 7 min 55 s, with coverage now in its bench steps.
