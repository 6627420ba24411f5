Typical power beside the power virus
====================================

Sign-off's power check runs the locked virus workload (``+test=virus``)
only. ``make check-power`` reports each level's power under the typical
workload of the testbench (``+test=workload``, the bench's default)
beside the same under the virus, with the same netlists, parasitics and
corner, so that the two can be compared.

Method
------

- Activity comes from a Verilator run of the unchanged testbench on the
  routed netlists of both levels (the top's ``6_final.v`` with four copies
  of the head's ``6_final.v``), not from the RTL. Both runs end in
  ``BENCH PASS``.
- The kit's Verilog cell models rely on UDP tables and specify-block
  delays, which Verilator does not run, so ``checks/cell_models.py`` writes
  zero-delay models of the cells in use from the functions in the typical
  Liberty files (194 cells). The SRAMs use the project's models.
- ``checks/toggle_probe.py`` adds a counter to a scratch copy of each
  level's netlist for every declared net bit, 15,247 in the head and
  24,432 in the top. The counts are printed when the run ends, so the
  testbench itself writes no file. A first attempt with Verilator's own
  SAIF and VCD tracing was dropped, because every tracing option stops
  Verilator 5.046 on this testbench with an internal error in its
  localize pass (and a crash with that pass turned off), on the RTL as
  well as on the netlists.
- ``checks/power_typical.tcl`` then reads each level alone in OpenSTA with
  the typical cells and SRAM views, the level's typical parasitics (sign-off's
  extraction when it is not older than the layout, else the flow's) and its
  functional constraints with propagated clocks. Each net's toggle count
  over the run is set as the activity of its driver, and ``report_power``
  is taken for every copy of the head and for the top. At the top the
  heads are black boxes, so the top's figure is its own cells and SRAMs.
- The check fails unless both bench runs passed, every count matches a net
  of the netlist that is read, the netlist is the one that was simulated,
  and the virus draws more than the typical workload at each level.

Results
-------

power-1 ran on the head routed at 06:34, with sign-off's typical
extraction of it, and on the top routed at 07:06, at the typical corner
(TT, 0.7 V, 25 C) in the functional mode. The workload run lasted
32,199 ns and the virus run 24,329 ns of simulated time, each about 73 s
on one thread, after a build of about 10 minutes.

.. list-table::
   :header-rows: 1

   * - Head copy
     - Workload (mW)
     - Virus (mW)
     - Cells, workload / virus (mW)
     - SRAMs (mW)
   * - u_head0
     - 34.80
     - 36.22
     - 6.79 / 8.20
     - 28.01
   * - u_head1
     - 34.94
     - 36.22
     - 6.92 / 8.20
     - 28.01
   * - u_head2
     - 34.99
     - 36.21
     - 6.98 / 8.20
     - 28.01
   * - u_head3
     - 34.88
     - 36.21
     - 6.86 / 8.20
     - 28.01
   * - Four heads
     - 139.61
     - 144.86
     -
     -

.. code-block:: text

   PASS tca_head: typical workload 139.61 mW, power virus 144.86 mW, ratio 1.04

The virus draws 21% more than the typical workload in the head's cells, but
only 4% more in all, because the six SRAMs draw the same 28.0 mW in both
runs. Their Liberty views charge a fixed energy on every clock edge, which
is nearly all of their power, and the timer takes their clock pins at the
full clock rate, so the SRAM figure cannot tell the two workloads apart.

At the top, with the heads as black boxes:

.. list-table::
   :header-rows: 1

   * - Level
     - Workload (mW)
     - Virus (mW)
     - Cells, workload / virus (mW)
     - SRAMs (mW)
   * - tca_top, own cells and SRAMs
     - 26.51
     - 26.75
     - 7.58 / 7.82
     - 18.93
   * - Whole block (top and four heads)
     - 166.12
     - 171.61
     -
     -

.. code-block:: text

   PASS tca_top: typical workload 26.51 mW, power virus 26.75 mW, ratio 1.01

The top figures are those of power-2, on the top routed at 07:28 with
sign-off's typical extraction of it. The head figures of power-2 are the
same as power-1's to 0.01 mW.

Sign-off's power check of head-signoff-3 on the same head reports
51.71 mW at virus load. Its per-instance report sums to 36.71 mW (SRAMs
28.32 mW, cells 8.40 mW), and its SRAM figure adds the stated 3.5 mW for
each bank and 1.5 mW for each attention store (15.0 mW) to that. Our
36.22 mW for u_head0 (SRAMs 28.01, cells 8.20 mW) is 1.3% below the
per-instance sum.

Not covered
-----------

- The simulation has no delays, so glitches are not counted. Sign-off's
  power check leaves them out too.
- The SRAM clock pins are taken at the full clock rate from the clock
  definition, so gating of the SRAM clocks does not show in their power.
- Each count is averaged over the whole run, reset and register set-up
  included. These take a small part of either run.
- The time each net spends high is not measured, and 0.5 is assumed. This
  affects only the state-dependent leakage.
- At the top the heads are black boxes, so the top's figure holds its own
  cells and SRAMs alone. The whole block draws the top's figure plus that
  of the four heads.
- The SRAM timing and power views are typical only, so every SRAM figure
  is an estimate.
- One seed (1) was run for each workload.
- The top was routed again twice while these runs were made. The check
  refuses a netlist that changed after its simulation, and did so in
  power-1, whose top figure is therefore not given:

  .. code-block:: text

     FAIL tca_top: build/tca_top/results/6_final.v has changed since the simulation

Release 1.0
-----------

Run release-1.0 repeated the check on the release layouts, with sign-off's
typical extraction of both levels. Both bench runs ended in ``BENCH PASS``.

.. code-block:: text

   tca_head workload tca_tb.dut.u_head0: 35.03 mW (cells 7.02, SRAMs 28.01) over 32199 ns
   tca_head virus tca_tb.dut.u_head0: 36.55 mW (cells 8.54, SRAMs 28.01) over 24329 ns
   PASS tca_head: typical workload 140.52 mW, power virus 146.20 mW, ratio 1.04
   tca_top workload tca_tb.dut: 27.88 mW (cells 8.95, SRAMs 18.93) over 32199 ns
   tca_top virus tca_tb.dut: 28.51 mW (cells 9.58, SRAMs 18.93) over 24329 ns
   PASS tca_top: typical workload 27.88 mW, power virus 28.51 mW, ratio 1.02

The whole block draws 168.40 mW under the typical workload and 174.71 mW
under the virus. The other heads read 35.16, 35.22 and 35.10 mW under the
workload and 36.55 mW under the virus. The head is the same as before; the
top's cells draw about 1.4 mW more than in power-2, with more hold and slew
buffers in the new layout. The limits listed under Not covered still hold.
