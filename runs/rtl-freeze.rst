RTL freeze
==========

The RTL is frozen at commit ``5347957``, which gave each head's slice of
the input edge register a clock gate of its own. That was the last change
that the layout runs called for. From here on a change of RTL is an ECO: a
patch in ``eco/`` that make applies to a copy, with its own sign-off
configuration and a ``[frozen]`` table, while the frozen RTL and scripts
keep rebuilding this database.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Release
     - Change
     - Reason
   * - 1.7
     - ECO 1 taken into the base RTL: ``rtl/ahb_regs.sv`` as ECO 1's RTL patch
       made it. ORDER_ERRORS and DROPPED stop at 0xFFFF, TILES still wraps,
       and ID reads version 2. The testbench is ECO 1's (the locked
       testbench), and the register file's unit bench moved to
       ``tests/unit/regs``. No other RTL changed.
     - The interface document, section Register map, gives the saturating
       counters and version 2 from release 1.6. Release 1.6 carried them as
       an ECO on release 1.5's routed top (record ECO 1); release 1.7 is the
       next base revision, whose layout is built from this RTL.

Outline
-------

The head's outline is frozen at 125.442 x 101.52 um, die and core alike
(12,734.9 um2). The routed head of head-route-4 uses 52.20% of it
(6,647.3 um2 of cells with taps and macros), under the 53% target, and
head-signoff-5 passes with it (see ``runs/head-outline.rst``). In the form
of sign-off's goals it reads:

.. code-block:: toml

   [[goal]]
   figure = "die_area_um2"
   max = 12734.9

The top's die follows from it: 158.274 x 481.68 um (76,237.4 um2). The
specification's limits now carry both outlines as goals, rounded up to the
square micron: die_area_um2 at most 12,735 for tca_head and 76,238 for
tca_top.

Coverage and mutants at freeze
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tca_head (head-signoff-5)
     - tca_top (top-signoff-5)
     - Target
   * - Lines
     - 100% (281 of 281)
     - 99.82% (1,136 of 1,138)
     - 90%
   * - Branches
     - 100% (84 of 84)
     - 99.61% (514 of 516)
     - 90%
   * - Mutants caught, all
     - 96.7% (29 of 30)
     - 93.3% (28 of 30); 96.7% in make-signoff-3
     - 85%
   * - Mutants caught, control
     - 95% (19 of 20)
     - 90% (18 of 20)
     - 70%

The lines left uncovered at the top are ``rtl/tile_ctrl.sv`` lines 84 and
85, and the branches the same ``elsif`` and one ``then`` branch in
``rtl/softmax.sv`` line 683. The survivors are discussed in
``doc/verification.rst``. CI runs coverage at both levels from this commit
on, beside the bench and the mutants.
