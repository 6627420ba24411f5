Release 1.4
===========

Release 1.4 is commit ``9d8a9c6``. Run release-1.4 was one ``make signoff``
from a fresh clone of that commit, with an empty ``build/``, on 8 threads,
in a folder beside the project's checkout so that sign-off's lock check
compared the locked limits. ``make signoff`` ran sign-off with
``--release`` at both levels. It took 2,567 s (43 minutes)::

    PASS gds-head                    64 s
    PASS views-head                   5 s
    PASS gds-top                    110 s
    PASS views-top                    9 s
    PASS signoff-head               484 s
    PASS signoff-top               1039 s
    PASS check-scan                  18 s
    PASS check-x                      0 s
    PASS check-vt                     1 s
    PASS check-latency                0 s
    PASS check-floorplan-final       17 s
    PASS check-flat                  58 s
    PASS check-power                756 s
    PASS handoff                      6 s
    14 passed, 0 failed

    SIGNOFF PASS tca_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty. The lock check passed at both levels
(``0 of 21 locked files are missing or changed``), as did the outline goals
and the record check against ``runs/signoff.csv`` (16 of 16 and 18 of 18
figures), which run record-1.4 had written. The head's and the top's DEF
were the same files as those of the record run. ``make ci`` from a fresh
clone of ``9d8a9c6`` with an empty HOME passed (``12 passed, 0 failed``,
558 s), beside the release run's sign-off steps.

Release 1.4 keeps the RTL, testbench and constraints of the earlier
releases. The head's scan chains keep to one clock gate where the walk
allows, both levels repair hold on their routed wires extracted as
sign-off extracts them, the final reports, timing views and hand-off SPEF
come from that extraction, a small clock gate of the north strip moves
into its registers' bay, and the top's hold repair after the tree aims at
10 ps rather than 15 ps. The record Head chains by clock gate and the top's
hold margin gives the causes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
   * - Head setup / hold slack, SS and FF (ps)
     - +65.4 / +14.1
     - +60.0 / +12.4
   * - Top setup / hold slack, SS and FF (ps)
     - +66.5 / +10.0
     - +86.2 / +10.4
   * - Flat timing, setup SS / hold FF (ps)
     - +65.4 / +10.0; across the boundary +107.3 / +13.3
     - +60.0 / +10.0; across the boundary +127.6 / +13.5
   * - Top clock latency, mean at SS (ps), skew SS / FF (ps), clock slew TT (ps)
     - 478.3, 29.0 / 37.5, 42.0
     - 491.4, 40.4 / 35.6, 40.5
   * - Top port-register skew (ps, limit 44.4)
     - 21.1
     - 25.3
   * - SRAM clock lead on the flops' mean, FF / SS (ps)
     - 49.6 to 53.8 / 70.5 to 74.8
     - 50.6 to 56.8 / 71.3 to 83.5
   * - Static drop at virus power, VDD / VSS: head (limit 0.36%), top (limit 2.04%)
     - 0.24% / 0.24%; 1.40% / 1.20%
     - 0.24% / 0.24%; 1.43% / 1.20%
   * - Sign-off power at virus load, block (mW); top leakage at TT (mW)
     - 244.5; 0.797
     - 244.9; 0.793
   * - Typical / virus power, check-power (mW): four heads; top's own cells and SRAMs
     - 140.17 / 145.80; 27.12 / 27.47
     - 140.52 / 146.20; 27.18 / 27.53
   * - Placed cells: head, top, block
     - 12,487, 13,580, 63,528
     - 12,867, 14,645, 66,113
   * - Hold buffers: head, top (on scan links)
     - 1,205 (421), 995 (345)
     - 1,647 (1,011), 2,096 (1,117)
   * - Hold buffers on the top's SRAM inputs, added on the routed wires (head, top)
     - 15, 9 and 43
     - 25, none and 1
   * - SLVT share: head, top
     - 0.14%, 7.64%
     - 0.15%, 4.49%
   * - Cell area (um2): head, top; head utilization
     - 2,036.6, 2,129.8; 51.94%
     - 2,069.6, 2,203.4; 52.20%

The top's skews at SS and FF and the SRAM leads come from the flow's final
report, which now times the layout on sign-off's extraction. Sign-off's own
skew figure, 37.5 ps, is the larger of the two.

The top's SLVT share rose from 4.49% to 7.64% (1,037 of 13,580 cells).
Placement left 464 SLVT cells (543 in release 1.3), and the setup repair
after the tree took the rest. It starts from the scan link into
``u_head0/scan_in[1]`` at -299.8 ps (-189.6 ps at ``scan_in[3]`` in release
1.3) and sizes cells on paths that met as well: 3,587 cells were resized,
1,362 of them to another Vt, against 2,714 and 861 in release 1.3 (log
lines in the tools' excerpts).

In run top-repair-1 the router's repair after the tree was held to the cells
of failing paths by an option of its own: 541 SLVT cells and 13,511 placed cells,
but setup +46.5 ps and hold +8.1 ps on the flow's extraction, with 111 hold
buffers added after routing, since the tree step then repaired no setup at
all and left it to global route. It was not taken. Leakage at TT rose from
0.793 to 0.797 mW, so the extra SLVT cells cost little.

The hand-off in ``build/handoff`` held, for each level, the GDS, LEF,
Liberty and SPEF for the slow, typical and fast corners, the netlist, the
SDC of both modes and the IR map at virus power; the IR maps in
``doc/images`` are the ones of this run.

Not checked
-----------

- DRC read 157 of the top's 784 windows and 36 of the head's 143. A
  second draw of each level on the release layouts (``signoff run --only
  drc --seed 2``) passed as well, with 334,948 and 16,579 markers in the
  rules that stock blocks break too, so at most 314 and 72 windows were
  read and the rest were not.
- The SRAM views are typical only, so SRAM timing and power are estimates.
- ``u_norm_k`` leads the flops' mean by 49.6 ps at FF, 0.4 ps short of the
  50 ps aimed at (record Head chains by clock gate and the top's hold
  margin).
