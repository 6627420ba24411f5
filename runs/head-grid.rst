Head supply grid
================

The head's grid was in two pieces on both supply nets. The rows above the
Q bank end at the halo of the first attention store, at x = 20.74 um, and
the four regular M5 strap pairs over x = 0 to 20.74 um all lie over Q or
its halo. Those rows, with Q's own supply pins, were joined only to those
straps, which never cross a rail of the lane array. The layout tool's grid
check reported it when the grid was built on head-place-4's floorplan: one
part of VDD, from (0.000, -0.009) to (20.736, 101.529) um with 114 cell
pins and Q's block pin, was cut off from the main part of the net (the
warning is in ``tools/excerpts/tca_head.txt``).

The check found 807 unconnected rail shapes (PSM-0038) on the two nets, and
the flow's final report stops on the same fault (PSM-0069) in
``analyze_power_grid``.

Fix
---

``flow/pdn_head.tcl`` then added one more M5 strap pair in the column between
Q's halo and the first store's halo (x = 18.72 to 20.76 um). The column was
found from the placed macros, and the pair was centred in it, at x = 19.54 um
(VSS) and 19.73 um (VDD). It crosses both the rows above Q and the lane rows
beside Q. The script stopped if the column was narrower than a strap pair.

Head-grid-1 and head-grid-2 are the grid script run alone on
head-place-4's tapped floorplan (``2_3_floorplan_tapcell.odb``), with
``check_power_grid`` on each net.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid script
     - VDD
     - VSS
   * - head-grid-1
     - regular straps only
     - 1 part cut off, 114 cells and Q
     - 1 part cut off, 114 cells and Q
   * - head-grid-2
     - with the bridge pair
     - one piece (PSM-0040)
     - one piece (PSM-0040)

The full head flow on head-place-4's netlist with the new grid
(head-route-0) passed the final report's grid analysis on both nets. On
head-place-6, and again on head-place-7, ``make check-flow-gate`` passed
in both modes with no unconnected instance or shape on either net:

.. code-block:: text

   PASS supply VDD             0 unconnected instances, 0 unconnected shapes
   PASS supply VSS             0 unconnected instances, 0 unconnected shapes

Strap pitch
-----------

The first whole sign-off run (head-signoff-1) found a static drop of 2.67%
on VDD and 2.53% on VSS against the head's share of 0.36%, worst inside
the first attention store. A store is 6.08 um wide and its supply pins are
M4 rails 0.096 um wide, and the analysis draws its current at one point of
them. At a pitch of 5.376 um one strap pair crosses each store, and over
the first store one of the two straps lost its vias to the store's edge
(PDN-0195). The cell rows' worst drop on VDD was 5.0 mV, in the rows
east of the third store on the north edge.

We halved the M5 pitch to 2.688 um, which puts two or three pairs over
each store and halves the length of the M1 and M2 rails between straps.
In head-signoff-2 the drop fell to 0.91%. We also tried a grid of its own
over each store, with M5 straps at a 0.768 um pitch (head-grid-3). The
layout tool then cut the core straps at the stores' lower edge, and the
stores' straps met the rest of the grid nowhere, so both nets were split
into four pieces (PSM-9098, PSM-0069). That grid was not used.

.. list-table::
   :header-rows: 1

   * - Run
     - M5 pitch (um)
     - VDD drop
     - VSS drop
     - Worst cell drop
   * - head-signoff-1
     - 5.376
     - 2.67% (18.7 mV, first store)
     - 2.53% (17.7 mV, first store)
     - 5.0 mV (VDD, VSS not read)
   * - head-signoff-2
     - 2.688
     - 0.91% (6.39 mV, third store)
     - 0.90% (6.33 mV, third store)
     - 2.43 mV (VDD), 3.52 mV (VSS)

The drop stayed above the head's share after this step.

Store straps
------------

The voltage and current files of head-signoff-2 show where the drop of
the stores comes from. The analysis draws each store's 7.74 mW (11.1 mA
on each net) at the middle of its eleven M4 rails, about 1.0 mA a rail,
and the M5 straps are the block pins, which it holds at the supply. All of
the drop therefore lies between the middle of a rail and the nearest
strap. Over the third store that strap was 1.29 um away on each side:

.. code-block:: text

   M4,56.5580,93.2640,M4,57.8520,93.2640,5.126e-04
   M4,57.8520,93.2640,M5,57.8520,93.2640,5.126e-04

The 0.096 um rail has 5.07 ohm per um, so its 1.29 um take 3.4 mV at
0.51 mA, and the via array of two cuts (5.9 ohm) takes 3.0 mV more. A
small model of one rail (its length, the straps that cross it, one array a
crossing) gave 6.39 mV on VDD and 6.33 mV on VSS, as the analysis did.
Wider straps or more straps away from the stores change nothing there.
The model also showed that the drop cannot go much below 1.7 mV with
arrays of one row of cuts, which is what the grid generator lays on a
0.096 um rail.

The fix puts every M5 strap on a lattice of 0.192 um slots (a strap and
its spacing). The regular straps keep their places (slots 6 and 7 of each
14), VSS takes even slots and VDD odd ones. Each store now has a grid of
its own with a strap in every slot over it, 0.3 um clear of its edges, 13
a net, with an array at each crossing of a rail. The generator then stops
the core straps over the store 0.072 um below it, so the script joins
each of them to the store strap in the same slot (two a net and store),
and makes the store straps supply pins as well. The model gave 1.8 mV for
this grid. Three other layouts were weighed and not used:

- A second pass over the stores after the core grid, tried on the tapped
  floorplan and in the model. The generator keeps a strap more than
  0.12 um from a strap of any other stripe, so the slots next to the core
  straps stayed empty, and the worst store would have reached 2.35 mV
  (2.0 mV with a phase of its own for each store).
- Store straps that are not pins. By reasoning they add nothing, since
  every rail of a store carries the same current and they join only
  those rails.
- The store grids laid first and the core grid after them, tried on the
  tapped floorplan. Alone the store grids are islands, and the generator
  stops.

Row ends
--------

In head-signoff-2 the worst cell was sram_clkbuf_0, at 3.52 mV on VSS.
The rows east of the first store start at 30.888 um, the VSS strap at
30.78 um lies in the store's halo, and the first VSS strap that crosses
those rows is 2.58 um inside them. The SRAM clock buffers stand at such
row ends, beside the stores' pins, and draw about 50 uA each.

The script now finds every row end that faces a macro and checks that a
regular strap of each net lies within 0.75 um inside it. Where one is
missing, it adds a strap, or a pair, in the nearest free slots with a free
slot on each side. That added a pair at 18.738 um (beside Q), a pair at
45.414 um (west of the second store) and a VSS strap at 30.888 um. The
strap pair of the earlier bridge over Q is gone. Its VSS strap lay off
the lattice, its VDD strap was not laid in the floorplan of head-route-2
(it came within 0.12 um of the regular VSS strap at 20.028 um), and the
regular pair at 20.028 and 20.22 um now crosses both the rows above Q and
the lane rows.

The rows east of the third store open onto the east passage. A pair at
their end (head-grid-4) overflowed global routing at its mouth, and so did
a single VDD strap or a pair three slots further in, so those ends keep
the regular straps alone. Head-grid-5 to head-grid-8 were run to global route
only.

.. list-table::
   :header-rows: 1

   * - Run
     - Row-end straps
     - Overflow at global route
     - Fullest spot
   * - head-grid-4
     - all ends, pair at 61.692 um
     - 19 tracks on 18 edges
     - (59.3, 83.2) to (61.6, 85.5) um, 104%
   * - head-grid-5
     - none
     - 0
     - (68.4, 83.2) to (70.7, 85.5) um, 100%
   * - head-grid-6
     - all but the east passage
     - 0
     - (66.1, 82.1) to (68.4, 84.4) um, 99%
   * - head-grid-7
     - as head-grid-6, and VDD at 61.692 um
     - 7
     - (63.8, 83.2) to (66.1, 85.5) um, 102%
   * - head-grid-8
     - as head-grid-6, and a pair at 62.268 um
     - 5
     - (63.8, 83.2) to (66.1, 85.5) um, 101%

Result
------

Head-route-3 is the whole flow with the new grid (``make route-head
gds-head views-head``, about a minute). It routed with no violations, and
both nets passed the grid check of the script and of the flow gate. The
store grids add 78 straps over the stores, where no signal wire ran
before. The only new straps over the lanes are the five at row ends, and
the bridge's strap is gone. The subset run head-ir-1 (``signoff run
signoff/tca_head.toml --only ir,grid,power``) passed the drop on both
nets:

.. code-block:: text

   pass drop/VDD: 0.33457 % (at most 0.36), 2.34 mV at sram_clkbuf_2 (62.154, 100.17)
   pass drop/VSS: 0.32271 % (at most 0.36), 2.26 mV at _12403_ (62.235, 100.44)
   note: static, with ideal supplies: VDD over its 126 pin shapes on M5; VSS over its 127 pin shapes on M5

.. list-table::
   :header-rows: 1

   * - Figure
     - head-route-2, head-signoff-2
     - head-route-3, head-ir-1
   * - Worst drop, VDD
     - 6.39 mV (0.91%), third store
     - 2.34 mV (0.33%), row end east of the third store
   * - Worst drop, VSS
     - 6.33 mV (0.90%), third store
     - 2.26 mV (0.32%), same row end
   * - Stores, VDD and VSS
     - 4.6 to 6.4 mV
     - 1.61 to 1.65 mV
   * - Worst cell east of the first store, VSS
     - 3.52 mV
     - 1.07 mV
   * - Worst cell west of the second store, VSS
     - 1.63 mV
     - 0.63 mV
   * - Power at virus load
     - 51.76 mW
     - 51.71 mW
   * - Overflow, routing violations
     - 0, 0
     - 0, 0
   * - Setup and hold slack, flow's final report (ps)
     - +46.8, +12.9
     - +69.3, +12.9

The worst spot is now the row end at the east passage, which has 0.18 mV
left to the limit. The IR map of the head at virus power is
``doc/images/tca_head_ir.png``, drawn by ``flow/ir_map.py`` from the
sign-off's voltage files with the macro outlines that
``flow/macro_outlines.py`` reads from the final DEF.

Not done or not checked
-----------------------

- The row end at the east passage has no strap of its own. A strap there
  would need to stop above the passage's mouth, which the grid generator
  cannot lay, or the SRAM clock buffer there would have to move.
- Current density is not judged, and the kit gives no limits for it.
- The grid generator still reports the stores as cut off in the
  floorplan log, because it checks before the script joins them. The
  script's own check after the joins passes on both nets, and so do the
  flow gate and the sign-off grid check.
- The drop rests on the analysis's model of the stores, which draws their
  current at the middle of each rail, and on their stated power. Both
  make the store figures estimates.
- The row-end search reads the floorplan's rows. A floorplan that moves
  a store onto a regular strap pair still gets its own store grid, but
  the margins above were found on this floorplan only.
