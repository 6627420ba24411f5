Release 1.3
===========

Release 1.3 is commit ``aad6c29``. Run release-1.3 was one ``make signoff``
from a fresh clone of that commit, with an empty ``build/``, on 8 threads,
in a folder beside the project's checkout so that sign-off's lock check
compared the locked limits. ``make signoff`` ran sign-off with
``--release`` at both levels. It took 3,153 s (53 minutes), with ``make
ci`` running beside its last steps::

    PASS gds-head                    74 s
    PASS views-head                   5 s
    PASS gds-top                    120 s
    PASS views-top                   10 s
    PASS signoff-head               552 s
    PASS signoff-top               1358 s
    PASS check-scan                  28 s
    PASS check-x                      0 s
    PASS check-vt                     1 s
    PASS check-latency                0 s
    PASS check-floorplan-final       33 s
    PASS check-flat                  76 s
    PASS check-power                889 s
    PASS handoff                      6 s
    14 passed, 0 failed

    SIGNOFF PASS tca_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty. The lock check passed at both levels
(``lock 3 of 3 items passed``), as did the outline goals and the record
check against ``runs/signoff.csv`` (16 of 16 and 18 of 18 figures), which
run record-1.3 had written. The head's and the top's DEF were the same
files as those of the record run. ``make ci`` from a fresh clone of
``aad6c29`` with an empty HOME passed (``12 passed, 0 failed``, 646 s).

Release 1.3 keeps the RTL, testbench, constraints and head of the earlier
releases, and changes one step of the top's flow: the SRAM clock trim and
the hold repair on the routed top read a DEF of the layout extracted by
OpenROAD with the platform's via resistance, as sign-off extracts it, in
place of the router's own extraction, and the routed hold margin is 10 ps,
now the margin that sign-off keeps. The record Extraction of the routed top
gives the cause.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tca_top, release 1.3
     - tca_top, release 1.2
   * - Setup / hold slack, SS and FF (ps)
     - +86.2 / +10.4
     - +86.2 / +9.6
   * - Flat timing, setup SS / hold FF (ps)
     - +60.0 / +10.0; across the boundary +127.6 / +13.5
     - +60.0 / +9.3; across the boundary +127.5 / +13.5
   * - Clock latency, mean at SS (ps), skew SS / FF (ps), clock slew TT (ps)
     - 491.4, 40.4 / 35.6, 40.5
     - the same
   * - Port-register skew (ps, limit 44.4)
     - 25.3
     - 25.3
   * - SRAM clock lead on the flops' mean, FF / SS (ps)
     - 50.6 to 56.8 / 71.3 to 83.5
     - 51.5 to 61.3 / 72.0 to 90.4
   * - Static drop at virus power, VDD / VSS (limit 2.04%)
     - 1.43% / 1.20%
     - 1.46% / 1.20%
   * - Sign-off power at virus load, block (mW)
     - 244.9
     - 244.9
   * - Typical / virus power, check-power (mW)
     - 27.18 / 27.53 (own cells and SRAMs)
     - 27.19 / 27.54
   * - Placed cells, SLVT share
     - 14,645, 4.49%
     - 14,665, 4.48%
   * - Hold buffers, of them on SRAM inputs, added on the routed wires
     - 2,096, 25, 1
     - 2,112, 25, 17
   * - Cell area (um2)
     - 2,203.4
     - 2,204.6

The head did not change: setup +60.0 ps and hold +12.4 ps, 12,867 placed
cells, drop 0.24% on each rail, and 140.52 mW typical and 146.20 mW under
the virus for the four heads in check-power.

The hand-off in ``build/handoff`` held, for each level, the GDS, LEF,
Liberty and SPEF for the slow, typical and fast corners, the netlist, the
SDC of both modes and the IR map at virus power; the top's IR map in
``doc/images`` is the one of this run.

Not checked
-----------

- DRC read 157 of the top's 784 windows and 36 of the head's 143.
- The SRAM views are typical only, so SRAM timing and power are estimates.
- The SRAM leads and skews per corner were read from sign-off's
  extraction of the routed top with the project's own timing session, not
  from a sign-off figure; their means and spreads equal sign-off's clock
  figures.
- The hand-off SPEF and the timing views still come from the router's own
  extraction (record Extraction of the routed top).
