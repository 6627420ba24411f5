Unit checks
===========

The rules inside the units on which the Gram store's fixed access
priority, the single-port banks and the sequencer's tile accounting rely
are checked in the head, softmax and top unit benches, which reach the
units' signals by hierarchical name. Up to commit ``06937d1`` no CI step,
``make signoff`` step or sign-off configuration ran those benches, the
softmax bench had no run script, and the top bench expected ID version 1.
On the base RTL (release 1.7's, version 2) it ended::

    FAIL ID: read 0x7ca00210, expected 0x7ca00110
    815 passed, 1 failed
    %Fatal: tb_top.sv:264: Assertion failed in tb_top: smoke test failed

Fix
---

The benches now run from ``build/eco/src``, the delivered RTL (release
1.7 with ECO 3), as ``make unit-head``, ``unit-lanes``, ``unit-softmax``
and ``unit-top``, in CI and in ``make signoff``. The top bench expects
version 4. ``tests/unit/softmax/run.sh`` writes the model's vectors and runs
the bench. The RTL, netlists and layouts are unchanged.

``make unit-broken`` applies one broken copy for each of the eight
internal checks to a copy of the delivered tree and requires that its
bench stops with that check's message. A phase B start decoded on columns
14 and 15 was tried first for the restart check. It stops the softmax
bench at the Gram store check in the same cycle
(``Gram store 0: two accesses in one cycle`` at 5,455 ns), so the list
holds a phase B column counter enabled one stage late instead, which
stops it at ``softmax: phase B restarted within a row`` (5,615 ns). The
runner was run once with a copy that changes only a comment of
``stream_out.sv`` and a misspelt message for the K norm check. It failed
on both (``FAIL top_tlast_every_128: the top bench passes`` and
``FAIL softmax_k_read_any_kind: the softmax bench fails, but not on "X
norm store: ..."``) and exited 1.

Runs
----

- unit-checks-1: the four benches on the delivered RTL in the checkout.
- unit-broken-1: the eight broken copies, 40 s on four at a time.
- signoff-unit-1: one ``make signoff`` from a fresh clone of ``d4ce3bc``
  beside the project's checkout, with an empty ``build/`` on 8 threads,
  which passed 38 of 38 steps in 112 min 4 s. Sign-off gave SIGNOFF PASS
  under ``--release`` at tca_head (29 passed), tca_top (30 passed) and
  tca_top-eco3 (31 passed), with the lock compared at each level. The
  final DEFs are byte for byte release 1.9's (MD5 71b9518e, 732314a7 and
  0f832bd4), so every figure of release 1.9 stands.

- ci-unit-1: ``.ci/run`` from a fresh clone of ``d14bd0a`` with an empty
  HOME, 20 passed and 0 failed in 22 min 29 s. The five unit steps took
  128 s of it (unit-head 45 s, unit-lanes 12 s, unit-softmax 8 s, unit-top
  10 s, unit-broken 53 s), and the three bench steps with mutants and
  coverage 914 s. That is over the 20 minutes that CI aims at. The other
  fifteen steps took 1,221 s against 979 s at the last landing, and
  signoff-unit-1 took 112 min against release-1.9-2's 97 min for the same
  layouts, so the machine ran about a fifth slower than then.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before (``06937d1``)
     - After (signoff-unit-1)
   * - head, 16 lanes
     - passes when run by hand, run by no step
     - PASS, pass-2 latency 23 cycles
   * - lanes
     - passes when run by hand, run by no step
     - PASS, 131,072 products
   * - softmax
     - no run script
     - PASS, 11 tiles, 10,598 weights and 663 row sums, longest row
       latency 73 cycles
   * - top
     - 815 passed, 1 failed (ID)
     - 816 passed, 0 failed
   * - broken copies
     - none
     - 8 of 8 stop their bench on the expected check

The steps of signoff-unit-1::

    PASS gds-head                    76 s
    PASS views-head                   6 s
    PASS gds-top                    129 s
    PASS views-top                    8 s
    PASS spare-images                 2 s
    PASS eco-gds                    116 s
    PASS eco-views                   10 s
    PASS eco-images                   6 s
    PASS signoff-head               519 s
    PASS signoff-top               1203 s
    PASS signoff-eco               1243 s
    PASS unit-head                   42 s
    PASS unit-lanes                  11 s
    PASS unit-softmax                 6 s
    PASS unit-top                     8 s
    PASS unit-broken                 39 s
    PASS check-scan                  17 s
    PASS check-x                      0 s
    PASS check-vt                     1 s
    PASS check-latency                0 s
    PASS check-floorplan-final       27 s
    PASS check-flat                  58 s
    PASS check-power               1374 s
    PASS eco-detour                   4 s
    PASS eco-slack                    8 s
    PASS check-equivalence-eco        6 s
    PASS check-layers-eco             2 s
    PASS check-masks-eco             85 s
    PASS check-scan-eco              10 s
    PASS check-x-eco                  0 s
    PASS check-vt-eco                 0 s
    PASS check-floorplan-final-eco    19 s
    PASS check-flat-eco              55 s
    PASS check-power-eco           1492 s
    PASS check-floorplan-eco-selftest    28 s
    PASS check-layers-eco-selftest     4 s
    PASS check-masks-eco-selftest   100 s
    PASS handoff                     10 s
    38 passed, 0 failed

Not checked
-----------

The internal checks run in the unit benches alone, not in the testbench's
twelve runs (resets in other phases, stalls, held start marks, the power
virus) or at gate level. The top bench on release 1.7's RTL stops at its
ID check, which reads version 2 there.
