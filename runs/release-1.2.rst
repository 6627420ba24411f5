Release 1.2
===========

Release 1.2 is commit ``627a2fd``. Run release-1.2 was one ``make signoff``
from a fresh clone of that commit, with an empty ``build/``, on 8 threads,
in a folder beside the project's checkout so that sign-off's lock check
compared the locked limits. ``make signoff`` ran sign-off with
``--release`` at both levels. It took 2,314 s (39 minutes)::

    PASS gds-head                    59 s
    PASS views-head                   4 s
    PASS gds-top                     87 s
    PASS views-top                    7 s
    PASS signoff-head               411 s
    PASS signoff-top                998 s
    PASS check-scan                  16 s
    PASS check-x                      0 s
    PASS check-vt                     1 s
    PASS check-latency                0 s
    PASS check-floorplan-final       19 s
    PASS check-flat                  54 s
    PASS check-power                654 s
    PASS handoff                      4 s
    14 passed, 0 failed

    SIGNOFF PASS tca_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty. The lock check passed at both levels
(``lock 3 of 3 items passed``), as did the outline goals and the record
check against ``runs/signoff.csv`` (16 of 16 and 18 of 18 figures), which
run record-1.2 had written. The head's and the top's DEF were the same
files as those of the record run. ``make ci`` from a fresh clone of
``627a2fd`` with an empty HOME passed (``12 passed, 0 failed``, 525 s).

Release 1.2 keeps the RTL, testbench, constraints and head of releases 1.0
and 1.1, and changes three things in the top's layout: the SRAM clock lead
is trimmed on the extracted routed wires, hold repair may take the kit's
delay cells, and the north strip has a clock tap for each bay between its
stores. The record of the top's SRAM clock lead gives the causes, trials
and figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tca_top, release 1.2
     - tca_top, release 1.1
   * - Setup / hold slack, SS and FF (ps)
     - +86.2 / +9.6
     - +89.1 / +3.6
   * - Flat timing, setup SS / hold FF (ps)
     - +60.0 / +9.3; across the boundary +127.5 / +13.5
     - +60.0 / +3.6; across the boundary +151.4 / +14.1
   * - Clock latency, mean at SS (ps)
     - 491.4
     - 497.8
   * - Skew among the top's registers, SS / FF (ps)
     - 40.4 / 35.6
     - 36.0 / 48.9
   * - Port-register skew (ps, limit 44.4)
     - 25.3
     - 31.4
   * - Clock slew, TT (ps, limit 60)
     - 40.5
     - 40.7
   * - SRAM clock lead on the flops' mean, FF / SS (ps)
     - 51.5 to 61.3 / 72.0 to 90.4
     - 31 to 37 / 44 to 55
   * - Static drop at virus power, VDD / VSS (limit 2.04%)
     - 1.46% / 1.20%
     - 1.46% / 1.20%
   * - Sign-off power at virus load, block (mW)
     - 244.9
     - 245.3
   * - Top's own cells at sign-off's virus load, TT (mW)
     - 8.79, of it clock 3.25, hold buffers 0.10
     - 9.18, of it clock 3.31, hold buffers 0.36
   * - Leakage of the top's own cells, TT (uW)
     - 20.1
     - 19.2
   * - Typical / virus power, check-power (mW)
     - 27.19 / 27.54 (own cells and SRAMs)
     - 27.48 / 27.92
   * - Placed cells, SLVT share
     - 14,665, 4.48%
     - 15,559, 4.04%
   * - Hold buffers, of them on SRAM inputs
     - 2,112, 25
     - 3,029, 90
   * - Cell area (um2)
     - 2,204.6
     - 2,311.7

The head did not change: setup +60.0 ps and hold +12.4 ps, 12,867 placed
cells, drop 0.24% on each rail, and 140.52 mW typical and 146.20 mW under
the virus for the four heads in check-power. Its views, and so its clock insertion,
are those of release 1.1.

The top's hold at FF rose from +3.6 to +9.6 ps and its placed cells fell by
894, with setup 2.9 ps lower and the leakage of its own cells 0.9 uW
higher, where the share of SLVT cells rose by 0.44 points. The worst path
across the boundary at SS now runs from the scan input ``scan_in[2]`` into
``u_head0`` (+127.5 ps, against +151.4 ps in release 1.1), and the worst
hold across it from ``u_head2``'s result registers to the east-edge output
registers (+13.5 ps, against +14.1 ps).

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
