Release 1.1
===========

Release 1.1 is commit ``28cdea2``. Run release-1.1 was one ``make signoff``
from a fresh clone of that commit, with an empty ``build/``, on 8 threads,
in a folder beside the project's checkout so that sign-off's lock check
compared the locked limits. ``make signoff`` ran sign-off with
``--release`` at both levels. It took 2,327 s (39 minutes)::

    PASS gds-head                    57 s
    PASS views-head                   4 s
    PASS gds-top                     97 s
    PASS views-top                    8 s
    PASS signoff-head               437 s
    PASS signoff-top               1007 s
    PASS check-scan                  16 s
    PASS check-x                      0 s
    PASS check-vt                     1 s
    PASS check-latency                0 s
    PASS check-floorplan-final       15 s
    PASS check-flat                  51 s
    PASS check-power                630 s
    PASS handoff                      4 s
    14 passed, 0 failed

    SIGNOFF PASS tca_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty. The lock check passed at both levels
(``lock 3 of 3 items passed``), as did the outline goals and the record
check against ``runs/signoff.csv`` (16 of 16 and 18 of 18 figures), which
the record run below had written. ``make ci`` from a fresh clone of
``28cdea2`` with an empty HOME passed (``12 passed, 0 failed``).

Release 1.1 keeps release 1.0's RTL, testbench, constraints and head, and
changes the top's layout: a clock tree planned for the column of heads,
the router's crosstalk cures off at global route, hold repair that pads
only the ends under its margin, and a hold repair on the extracted routed
wires. The records of the top's buffers (causes) and of the top's clock
tree (trials and figures) give the reasons.

On the way
----------

- The record run, ``make signoff-head signoff-top SIGNOFF_FLAGS=--record``
  in the project's checkout on the layouts built from ``be16b09``, ended in
  SIGNOFF PASS at both levels and wrote ``runs/signoff.csv``, which was
  committed as ``06a5a0e``. Five top figures moved: cell area 3,204.8
  to 2,311.7 um2, hold +3.1 to +3.6 ps, sign-off power 245.9 to 245.3 mW,
  setup +22.5 to +89.1 ps and wire length 220,928 to 233,721 um.
- The first release run (release-1.1a), from a fresh clone of ``06a5a0e``,
  passed both sign-off runs (``SIGNOFF PASS tca_top: 30 passed``) and
  failed the project's scan shift check of the top::

      FAIL scan shift        no simulation model for ['ICGx4_ASAP7_75t_L']

  The large clock gates of the new tree take ``ICGx4``, which had no model
  for that simulation. ``28cdea2`` adds it, the top's five chains then
  shifted, and the run was made again from a fresh clone. The top's and the
  head's DEF of the two runs and of the record run are the same files.
- The head was built again from the same sources and came out with the
  same DEF and timing views as release 1.0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tca_head
     - tca_top, release 1.1
     - tca_top, release 1.0
   * - Setup / hold slack, SS and FF (ps)
     - +60.0 / +12.4
     - +89.1 / +3.6
     - +22.5 / +3.1
   * - Flat timing, setup SS / hold FF (ps)
     -
     - +60.0 / +3.6; across the boundary +151.4 / +14.1
     - +22.5 / +3.1; across the boundary +66.0 / +35.0
   * - Clock latency, mean at SS (ps)
     -
     - 497.8
     - 555.4
   * - Skew among the top's registers, SS / FF (ps)
     -
     - 36.0 / 48.9
     - 125.3 / 81.5
   * - Port-register skew (ps, limit 44.4)
     - 10.7
     - 31.4
     - 33.8
   * - Clock slew, TT (ps, limit 60)
     - 32.4
     - 40.7
     - 57.6
   * - Static drop at virus power, VDD / VSS
     - 0.23% / 0.23% (limit 0.36%)
     - 1.46% / 1.20% (limit 2.04%)
     - 1.61% / 1.19%
   * - Sign-off power at virus load, block (mW)
     -
     - 245.3
     - 245.9
   * - Typical / virus power, check-power (mW)
     - 140.52 / 146.20 (four heads)
     - 27.48 / 27.92 (own cells and SRAMs)
     - 27.88 / 28.51
   * - Placed cells, SLVT share
     - 12,867, 0.15%
     - 15,559, 4.04%
     - 26,308, 5.27%

The hand-off in ``build/handoff`` held, for each level, the GDS, LEF,
Liberty and SPEF for the slow, typical and fast corners, the netlist, the
SDC of both modes and the IR map at virus power; the top's IR map in
``doc/images`` is the one of this run.

The head's drop reads 0.23% here against 0.24% in release 1.0 on the same
head layout; the difference was not traced.

Not checked
-----------

- DRC read 157 of the top's 784 windows and 36 of the head's 143.
- The SRAM views are typical only, so SRAM timing and power are estimates.
- The top's skew at FF (48.9 ps) and the SRAM clock lead at FF (31 to
  37 ps against an aim of 50) are recorded, not closed; see the clock-tree
  record.
