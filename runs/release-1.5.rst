Release 1.5
===========

Release 1.5 is commit ``be84314``. Run release-1.5 was one ``make signoff``
from a fresh clone of that commit, with an empty ``build/``, on 8 threads,
in a folder beside the project's checkout so that sign-off's lock check
compared the locked limits. ``make signoff`` ran sign-off with
``--release`` at both levels. It took 2,940 s (49 minutes)::

    PASS gds-head                    82 s
    PASS views-head                   4 s
    PASS gds-top                    123 s
    PASS views-top                    7 s
    PASS signoff-head               515 s
    PASS signoff-top               1100 s
    PASS check-scan                  22 s
    PASS check-x                      1 s
    PASS check-vt                     0 s
    PASS check-latency                1 s
    PASS check-floorplan-final       17 s
    PASS check-flat                  67 s
    PASS check-power                996 s
    PASS handoff                      5 s
    14 passed, 0 failed

    SIGNOFF PASS tca_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty. The lock check passed at both levels (3 of
3 items each), as did the outline goals and the record check against
``runs/signoff.csv`` (16 of 16 and 18 of 18 figures), which run record-1.5
had written at ``b0e9b38``. The head's and the top's DEF were the same
files as those of the record run, and the head's DEF is the same file as
release 1.4's. ``make ci`` from a fresh clone of ``be84314`` with an empty
HOME passed (``12 passed, 0 failed``, 606 s), beside the release run.

Release 1.5 keeps release 1.4's RTL, testbench, constraints and head. It
changes one step of the top: the SRAM clock trim on the routed wires aims
2 ps past the 50 ps lead and is measured again after each reroute, since
release 1.4's single trim left ``u_norm_k`` 0.4 ps short (record Top SRAM
clock lead, section Trim measured after the reroute).

Figures
-------

Only the SRAM clock leads and the top's cell count moved. The rest are
release 1.4's figures, read again in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
   * - SRAM clock lead on the flops' mean, FF / SS (ps)
     - 52.4 to 60.9 / 73.0 to 90.2
     - 49.6 to 53.8 / 70.5 to 74.8
   * - Placed cells: head, top, block
     - 12,487, 13,581, 63,529
     - 12,487, 13,580, 63,528
   * - Top cell area (um2)
     - 2,129.9
     - 2,129.8
   * - Head setup / hold slack, SS and FF (ps)
     - +65.4 / +14.1
     - same
   * - Top setup / hold slack, SS and FF (ps)
     - +66.5 / +10.0
     - same
   * - Flat timing, setup SS / hold FF (ps)
     - +65.4 / +10.0; across the boundary +107.3 / +13.3
     - same
   * - Top clock latency, mean at SS (ps); skew (sign-off); clock slew TT (ps); port skew (ps, limit 44.4)
     - 478.3; 37.5; 42.0; 21.1
     - same
   * - Static drop at virus power, VDD / VSS: head (limit 0.36%), top (limit 2.04%)
     - 0.24% / 0.24%; 1.40% / 1.20%
     - same
   * - Sign-off power at virus load, block (mW); top leakage at TT (mW)
     - 244.5; 0.797
     - same
   * - Typical / virus power, check-power (mW): four heads; top's own cells and SRAMs
     - 140.17 / 145.80; 27.12 / 27.47
     - same
   * - Hold buffers: head, top (on scan links); on the top's SRAM inputs
     - 1,205 (421), 995 (345); 15
     - same
   * - SLVT share: head, top
     - 0.14%, 7.64% (1,037 of 13,581)
     - 0.14%, 7.64% (1,037 of 13,580)

The SRAM leads come from the flow's final clock report, which times the
layout on sign-off's extraction. The hand-off in ``build/handoff`` held,
for each level, the GDS, LEF, Liberty and SPEF for the slow, typical and
fast corners, the netlist, the SDC of both modes and the IR map at virus
power; the top's IR map in ``doc/images`` is the one of this run.

Not checked
-----------

- DRC read 157 of the top's 784 windows and 36 of the head's 143. A second
  draw of the top on the release layout (``signoff run --only drc --seed
  2``, 836 s) passed as well, with 334,950 markers in the rules that stock
  blocks break too, so at most 314 of the top's windows were read. The
  head's layout is release 1.4's, whose second draw passed; it was not
  drawn again, so at most 72 of its windows were read. The rest were not::

      PASS  drc          3 of 3 items passed, 835 s
              note: the deck ran on 157 of the die's 784 windows; --seed draws others
- The SRAM views are typical only, so SRAM timing and power are estimates.
- The head's SRAM clocks lead the flops' mean by 37.5 to 53.6 ps at FF,
  short of the 50 ps aimed at for seven of the nine clock pins; no hold
  buffer stands on a head SRAM input (record Top SRAM clock lead, section
  The head's SRAMs).
