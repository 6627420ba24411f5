Release 1.7
===========

Release 1.7 is commit ``f3e925c``, the base revision after ECO 1: the RTL
with ECO 1's saturating counters and ID version 2, and spare cells at both
levels (record Spare cells). Run release-1.7 was one ``make signoff`` from
a fresh clone of that commit, with an empty ``build/``, on 8 threads, in a
folder beside the project's checkout so that sign-off's lock check
compared the locked limits. It built both levels to GDS, drew the spare
pictures, ran sign-off with ``--release`` on tca_head and tca_top, then the
project's own checks and the hand-off. It took 3,423 s (57 minutes) by its steps::

    PASS gds-head                    96 s
    PASS views-head                   5 s
    PASS gds-top                    142 s
    PASS views-top                    8 s
    PASS spare-images                 3 s
    PASS signoff-head               606 s
    PASS signoff-top               1217 s
    PASS check-scan                  18 s
    PASS check-x                      0 s
    PASS check-vt                     1 s
    PASS check-latency                0 s
    PASS check-floorplan-final       42 s
    PASS check-flat                  72 s
    PASS check-power               1207 s
    PASS handoff                      6 s
    15 passed, 0 failed

    SIGNOFF PASS tca_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty and the lock check passed in both runs. The
record check against ``runs/signoff.csv`` passed, whose rows run
spares-signoff-1 wrote from the same layouts in the project's checkout.
The head's and the top's DEF of this run are byte for byte those of
spares-signoff-1, and the spare pictures that it drew equal the committed
ones.

``make ci`` ran from another fresh clone of the same commit, with an
empty HOME, beside the release run: ``13 passed, 0 failed``, 750 s by its
steps. It runs the locked testbench with the saturate run on the base RTL
(ci-bench-top, 331 s), the register file's unit bench (ci-unit-regs), the
equivalence checker on the placed head with its spares in place, and the
floorplan check with its self-test, which removes a spare group.

Own checks
----------

The own checks of the release run read::

    PASS spare groups           11 groups, 352 of 352 spares and 44 of 44 ties as planned, 0 problems
    PASS spare groups           44 groups, 1408 of 1408 spares and 176 of 176 ties as planned, 0 problems
    PASS func SS: setup 105.2 ps, hold 21.1 ps, across setup 126.1 ps, across hold 22.2 ps
    PASS func FF: setup 327.9 ps, hold 8.0 ps, across setup 349.0 ps, across hold 14.4 ps
    PASS shift SS: setup 605.0 ps, hold 21.1 ps, across setup 6503.9 ps, across hold 22.2 ps
    PASS vt_share tca_head   SLVT 772 of 13362 cells, 5.78% (at most 28%), ...
    PASS vt_share tca_top    SLVT 858 of 14987 cells, 5.72% (at most 28%), ...
    PASS tca_head: typical workload 140.95 mW, power virus 146.61 mW, ratio 1.04
    PASS tca_top: typical workload 27.50 mW, power virus 27.84 mW, ratio 1.01
    tca_head virus tca_tb.dut.u_head0 spares: 396 cells, leakage 0.358 uW, total 54.631 uW
    tca_top virus tca_tb.dut spares: 1584 cells, leakage 1.431 uW, total 213.816 uW

The four spare items of the floorplan check passed on both final layouts
with the reach figures of the record Spare cells, scan shift passed on all
nine chains, and the four-state and latency checks passed (24 cycles).
``make handoff`` gathered the GDS, LEF, three Liberty views and SPEF,
netlist, both SDCs and the IR map of each level. The IR maps in
``doc/images`` were drawn by make from this run's voltage files.

What was not run
----------------

- Sign-off's DRC read its default draw on each level, 36 of the head's 143
  windows and 157 of the top's 784. A second draw (``signoff run --only drc
  --seed 2`` on the same layouts in the project's checkout) passed as well,
  in 293 s for the head and 1,431 s for the top. So at most 72 of the
  head's windows and 314 of the top's were read, and the rest were not.
- No metal-only fix was made on the spares.
- The hold buffers on scan links and the head's SRAM clock leads were not
  counted again.
