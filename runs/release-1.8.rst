Release 1.8
===========

Release 1.8 is commit ``eaa34ed`` (tag release-1.8): release 1.7's head and
top unchanged, and ECO 2 (record ECO 2) on release 1.7's routed top as the
shipping top. ``eaa34ed`` differs from ``c04b499``, whose sign-off record
it carries, only in documents and records (README, specification,
verification notes, the record ECO 2 and the run table), so both build the
same layouts.

**Release 1.8 does not pass the release bars.** Run release-1.8 ended
``28 passed, 2 failed``: ECO 2's sign-off and the flat timing of ECO 2's
top both fail on the one hclk setup miss at SS that ``signoff/pending``
lists (``tca_top_eco:slack``). tca_head and tca_top pass.

The run
-------

Run release-1.8 was one ``make signoff`` from a fresh clone of
``eaa34ed``, with an empty ``build/`` (a link to an empty folder under
/var/cache), on 8 threads, in a folder beside the project's checkout so
that sign-off's lock check compared the locked limits. It built the head,
release 1.7's top and ECO 2 (patched sources, their synthesis, the patch
and the metal-only layout) to GDS and views, drew the spare and ECO
pictures, ran sign-off with ``--release`` on tca_head, tca_top and ECO 2's
configuration, then the project's own checks on both tops and the
hand-off. It took 5,805 s (97 minutes) wall time; its steps::

    PASS gds-head                    65 s
    PASS views-head                   4 s
    PASS gds-top                    112 s
    PASS views-top                    7 s
    PASS spare-images                 2 s
    PASS eco-gds                     69 s
    PASS eco-views                    9 s
    PASS eco-images                   5 s
    PASS signoff-head               512 s
    PASS signoff-top               1237 s
    FAIL signoff-eco               1256 s  build/signoff/logs/signoff-eco.log
    PASS check-scan                  19 s
    PASS check-x                      0 s
    PASS check-vt                     1 s
    PASS check-latency                0 s
    PASS check-floorplan-final       34 s
    PASS check-flat                  64 s
    PASS check-power               1061 s
    PASS eco-detour                   3 s
    PASS check-equivalence-eco        5 s
    PASS check-layers-eco             3 s
    PASS check-masks-eco             83 s
    PASS check-scan-eco              10 s
    PASS check-x-eco                  0 s
    PASS check-vt-eco                 1 s
    PASS check-floorplan-final-eco   19 s
    FAIL check-flat-eco              64 s  build/signoff/logs/check-flat-eco.log
    PASS check-power-eco           1134 s
    PASS check-floorplan-eco-selftest  19 s
    PASS handoff                      8 s
    28 passed, 2 failed

The three verdicts::

    SIGNOFF PASS tca_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL tca_top-eco2 (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults

ECO 2's one failed check::

    FAIL  slack        35 of 36 items passed, 52 s
            fail setup/func/SS: -0.30675 ns (at least 0), ahb_hwdata[2] to
            u_ahb_regs.ahb_hrdata[6]$_SDFFE_PP0P_/D; 51 of 7786 endpoints miss,
            by 8.23 ns in all [open: setup/func/SS -306.8 ps ...]

Under ``--release`` an item open in ``signoff/pending`` fails the run, as
it must. Every other check of ECO 2's configuration passed, among them
``frozen`` (17 of 17 items: base layers, ports, placement, clock tree,
pins, pin order, outline, and M1 to M5 with V1 to V4 outside the 14
excepted nets), ``goals`` (0 cells added, removed, moved and resized, 14
nets rerouted of at most 16), ``equiv``, ``lvs``, ``drc``, ``ir``,
``power``, ``bench``, ``coverage``, ``mutants`` and ``gatesim``. The
lock check passed in all three runs, and each run's record check passed
against ``runs/signoff.csv`` (16, 18 and 18 items), so the figures of this
run equal those recorded by spares-signoff-1 and eco2-signoff-2.

ECO 2's DEF of this run has the MD5 ``0e2374e1`` of eco2-layout-4, on a
machine that had been replaced since. The spare and ECO pictures that it
drew equal the committed ones. ``doc/images/tca_top_eco_ir.png`` was
drawn by this run from ECO 2's voltage files and is committed from it.

Figures of ECO 2 in this run (sign-off), beside release 1.7's top in the
same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.7 top
     - ECO 2 top
   * - setup func SS / TT / FF (ps)
     - +105.7 / +250.1 / +328.0
     - **-306.8** / +117.5 / +328.0
   * - hold func SS / TT / FF (ps)
     - +21.9 / +14.2 / +8.1
     - +21.9 / +14.2 / +8.1
   * - setup shift SS / TT / FF (ps)
     - +605.0 / +686.4 / +731.3
     - +604.8 / +686.3 / +731.1
   * - power at virus load (mW)
     - 245.7
     - 245.7
   * - static drop VDD / VSS
     - 1.52% / 1.24%
     - 1.52% / 1.24%
   * - DRC (157 of 784 windows)
     - 0
     - 0
   * - wire length (um)
     - 231,365
     - 231,446

Sign-off gives the worst path of each mode and corner over both clocks.
In ECO 2 the worst setup paths at SS and TT are hclk's, HWDATA[2] to
HRDATA[6]; release 1.7's are core_clk's stream inputs. The record ECO 2
gives slack by clock from the flow's timing, core_clk's unchanged at
every mode and corner.

CI
--

``.ci/run`` ran from a second fresh clone of ``eaa34ed`` with an empty
HOME, beside the release run: ``15 passed, 0 failed``, 1,009 s by its
steps and 16 min 52 s wall time, within the 20-minute aim. It runs the
locked testbench on release 1.7's RTL at both levels (ci-bench-head 145 s,
ci-bench-top 278 s), the patched testbench on ECO 2's patched RTL
(ci-bench-eco, 326 s), the register file's unit bench and its ECO 2
version (15 s and 30 s), and the checks listed in the README.

CI ran again from a fresh clone of ``5d061d3``, the last commit that the
records before it name, with an empty HOME: ``15 passed, 0 failed``,
1,018 s by its steps and 16 min 59 s wall time (run ci-1.8-2).

Own checks
----------

On the shipping layouts (the head, release 1.7's top and ECO 2's top)::

    PASS spare groups           11 groups, 352 of 352 spares and 44 of 44 ties as planned, 0 problems
    PASS spare groups           44 groups, 1408 of 1408 spares and 176 of 176 ties as planned, 0 problems
    PASS func SS: setup 105.2 ps, hold 21.1 ps, across setup 126.1 ps, across hold 22.2 ps
    PASS func FF: setup 327.9 ps, hold 8.0 ps, across setup 349.0 ps, across hold 14.4 ps
    PASS shift SS: setup 605.0 ps, hold 21.1 ps, across setup 6503.9 ps, across hold 22.2 ps
    PASS shift FF: setup 731.3 ps, hold 8.0 ps, across setup 6726.8 ps, across hold 14.4 ps
    PASS tca_head: typical workload 140.95 mW, power virus 146.61 mW, ratio 1.04
    PASS tca_top: typical workload 27.50 mW, power virus 27.84 mW, ratio 1.01

The four lines of flat timing above are release 1.7's top. ECO 2's top
(check-flat-eco), the listed miss of this run::

    FAIL func SS: setup -306.8 ps, hold 21.8 ps, across setup 126.8 ps, across hold 22.2 ps; negative setup slack
    PASS func FF: setup 327.9 ps, hold 8.0 ps, across setup 349.0 ps, across hold 14.4 ps
    PASS shift SS: setup 604.8 ps, hold 21.8 ps, across setup 6504.6 ps, across hold 22.2 ps
    PASS shift FF: setup 731.1 ps, hold 8.0 ps, across setup 6726.8 ps, across hold 14.4 ps

Flat timing agrees with sign-off on the miss. Its hold at SS reads 0.7 ps
better on ECO 2's top than on release 1.7's; the path behind that was not
traced.

ECO 2's own checks::

    nets rerouted: 14, of which the patch touched 14
    nets the router moved that the patch did not touch: none
    PASS layers: every change is on a touched net and on M1 V1 M2 V2 M3 V3 M4 V4 M5
    45 layers compared, 8 changed
    PASS masks: every changed layer is one of M1 V1 M2 V2 M3 V3 M4 V4 M5
    PASS spare use              4 spares listed as used {spare_t38_mux2_0 spare_t38_mux2_1 spare_t44_mux2_0 spare_t44_mux2_1}, 0 problems
    PASS spare ties             176 tie nets of at most 16 inputs, 176 clock pins on their domain's port, 0 problems
    PASS spare isolation        176 nets of 1584 spare cells, 0 pins on nets shared with other cells or ports
    PASS tca_top: typical workload 27.50 mW, power virus 27.84 mW, ratio 1.01

``make check-equivalence-eco`` passed: the equivalence checker found the
ECO netlist equivalent to the patched RTL in functional mode (scan_en held
at 0), exit 0; its verdict line from this run is in
``tools/excerpts/eco2.txt``. Scan shift passed on the top's five chains of
ECO 2, the four-state check and the SLVT share (5.72% at the top) as on
release 1.7. The floorplan self-test wired one more spare input
(``spare_t44_nand2_0/A``) onto a functional net, and the check failed on
it as it must ("spare ties ... 1 problems", "spare isolation ... 1
pins"). The detour table of ``make eco-detour`` equals the one in the
record ECO 2 to the last digit. The spares of ECO 2's top draw 213.802 uW
on the workload and 213.815 uW under the virus, against 213.816 uW under
the virus in release 1.7.

``make handoff`` gathered the head's files and ECO 2's top as the
shipping top: GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, the
SDC of each mode and the IR map at virus power.

After the tag
-------------

Release 1.7's flow scripts use one command that OpenROAD lacks: the
functional placement report (``flow/report_func.tcl``) writes a table of
failing paths that nothing reads, with a command of the layout tool's own.
A change to ``report_checks -format end`` was made after the tag (commit
``7c4a1d8``); rebuilt from placement in the project's checkout, the final
DEFs of the head, the top and ECO 2 were byte for byte those of run
release-1.8 (MD5 ``71b9518e``, ``732314a7``, ``0e2374e1``). Since ECO 2
keeps release 1.7's flow scripts unedited, the change was undone
(``dc14e8b``), and the command stays, listed as open, until that freeze
is lifted.

What was not run
----------------

- Sign-off's DRC read its default draw on each level: 36 of the head's 143
  windows and 157 of the top's 784 on both tops. A second draw on ECO 2's
  top, run eco2-drc2-1 (``signoff run signoff/tca_top_eco.toml --only drc
  --seed 2`` on this run's layout, its own ``--out``), passed in 867 s::

      PASS  drc          3 of 3 items passed, 867 s

  So at most 314 of ECO 2's windows were read, and the rest were not. The
  head's and release 1.7's top's second draw is that of release 1.7.
- Nothing was repaired: the hclk miss needs about 94 select gates, or 24
  selects and their control in the cheapest structure found (record ECO
  2), where the hclk groups have 52 spares left (55 with the clear
  undone), and no cell may be added.
- ECO 2's rows of ``runs/signoff.csv`` were renewed in a run of their own,
  eco2-signoff-2 with ``--record``, before this run; tca_head's and
  tca_top's rows are spares-signoff-1's, since their layouts did not
  change, and this run's record checks matched both.
