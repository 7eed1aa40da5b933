.. ===========================================================================
.. fill_first.rst  Own Activ, GatPoly and metal fill on a routed chip
.. ===========================================================================

========================================================
Run fill_first: own fill against the kit's density rules
========================================================

1 What was run
==============

``flow/fill_density.py`` ran on the final stage's input of an earlier round's
routed chip (die 3,084.48 um, ``noni_demod`` with the seal ring, the no-fill
markers and the kit's metal and top-metal fill from ``filler.py -rd
no_activ``), with two processes:

.. code-block:: text

   python3 flow/fill_density.py --input kitfill.gds --output filled.gds \
     --box "2131.68 2131.92 2721.6 2721.6" --threads 2

The densities were measured before and after with a short KLayout script
that computes them as the kit's density deck does: layer area over the
EdgeSeal boundary, drawn and filler merged, slits taken out, and 800 um
windows stepped by 400 um (the deck's backup windows at the top and right
edges were measured before fill only). The kit's density deck was started on
the filled GDS on one thread, and the kit's main deck (main and extra rules,
density left out) ran on two 300 x 300 um clips of the GDS before and after
fill.

2 Cause
=======

The kit's Activ and poly fill did not end on this die, so the final stage
left Activ and GatPoly out, and the kit's metal fill places 1 um squares 1.5
um apart, which hardly reach into the routed core. On the first routed chip
(run ``route_first``) the kit's density deck failed AFil.g (31.31%), GFil.g
(10.94%) and M2.j (31.46%), AFil.g2 in 7 windows and MnFil.h (at least 25%
in every 800 um window) in 3 to 24 windows on each of Metal1 to Metal5. The
chip used here shows the same picture before the project's fill (table
below).

3 Fix
=====

Activ and GatPoly fill is placed as one 7.2 x 5.0 um tile (a 3.0 x 4.0 um
Activ square and a 3.0 x 4.2 um GatPoly square side by side) wherever the
tile stays 1.5 um from every cell that holds a device layer, from the seal
ring's device shapes and 1 um from the keep-out box. That is the area
between the seal ring and the pads and between the pads and the core rows.
The metal top-up takes the free area of each layer (0.42 um from drawn metal
and from the kit's fill, outside macros, pads and the keep-out), cuts it
into pieces on a 4.58 um grid with 0.42 um cuts, drops what is narrower than
1 um and thins the pieces evenly to 45% of each 206 um tile.

4 Results
=========

The fill ran in 13 min 36 s on two processes (11 min 7 s on three, before
the space filter below), with 1.2 GB resident in the largest process:

.. code-block:: text

   fill_density:     28 s  Activ and GatPoly free area 1580021 um2
   fill_density:     32 s  39448 Activ and GatPoly tiles
   fill_density:    811 s  Metal2: 143122 top-up shapes, 904034 um2
   fill_density:    814 s  wrote filled2.gds

The table below gives the global densities and the lowest of the 36 stepped
800 um windows, before the project's fill (kit's metal fill only) and after
it. The deck's limits are 35 to 55% for Activ, at least 15% for GatPoly, 35
to 60% for Metal1 to Metal5 and 25 to 70% for the top metals, and in every
window 25 to 65% for Activ and 25 to 75% for Metal1 to Metal5.

.. list-table:: Densities before and after the project's fill (%)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - Global before
     - Global after
     - Lowest window before
     - Lowest window after
     - Windows under 25% after
   * - Activ
     - 31.25
     - 36.22
     - 6.29
     - 8.75
     - 3
   * - GatPoly
     - 11.04
     - 16.26
     - 0.80
     - 8.77
     - no window rule
   * - Metal1
     - 38.47
     - 46.14
     - 10.85
     - 20.92
     - 1
   * - Metal2
     - 31.63
     - 41.14
     - 17.42
     - 21.26
     - 1
   * - Metal3
     - 38.04
     - 47.03
     - 18.95
     - 25.59
     - 0
   * - Metal4
     - 37.86
     - 49.06
     - 18.43
     - 25.38
     - 0
   * - Metal5
     - 38.53
     - 47.10
     - 18.22
     - 24.67
     - 1
   * - TopMetal1
     - 44.65
     - 44.65
     - 18.64
     - 21.45
     - no window rule
   * - TopMetal2
     - 37.84
     - 37.84
     - 15.49
     - 15.89
     - no window rule

Before the fill, 3, 3, 23, 18, 19 and 13 of the 36 windows were under 25% on
Activ and Metal1 to Metal5. After it, every window left under 25% covers the
keep-out: the one from (2000, 2000) to (2800, 2800) um, of which the empty
box is 54%, on Activ, Metal1, Metal2 and Metal5, and the two beside it on
Activ. The rest of such a window would need 55% Activ, which the core rows
do not hold, so these windows cannot be met with the box left empty. No
window exceeds its upper limit (Activ at most 40.2%, metals at most 53.7%).

The kit's main deck ran on two 300 x 300 um clips, one across the logic rows
and the facing edges of two 512x64 macros (1400 to 1700, 1200 to 1500 um) and
one across the seal ring, the west pads and the core edge (100 to 400, 1400
to 1700 um). The table below compares the markers before any fill and after
both fills. A marker counts as at the clip edge when it lies within 0.5 um
of it or in a cell that the clip cut.

.. list-table:: Main deck markers on the clips
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clip
     - Before fill
     - After fill, first pass
     - After fill, with the space filter
   * - Logic and macro edges
     - 1,756
     - 2,043 (Metal1 to Metal5 fill width and space, 142 inside)
     - 1,886 (130 fill width markers, all at the clip edge)
   * - Pads and core edge
     - 1,879
     - 1,895 (16 fill width markers, all at the clip edge)
     - 1,895 (the same 16)

Every marker of the unfilled clips remains after fill with the same count.
In the first pass the opening of the free area left pieces closer than
0.42 um where it had cut a narrow neck, and pieces that met at a corner, so
the script now drops every piece in a space or width fault before thinning.
No Activ or GatPoly fill rule (AFil, GFil) fires on either clip.

5 Not run or open
=================

- The kit's density deck on the filled GDS had not ended when this was
  recorded (1 h 48 min on an earlier chip on one thread).
- The deck's backup windows at the top and right edges were not measured
  after fill.
- The windows over the keep-out (AFil.g2, M1Fil.h, M2Fil.h, M5Fil.h) need a
  decision on the keep-out's content or size.
- ``make check-keepout`` on this GDS finds no fill in the box, but row cells
  reach 0.22 um into its south edge and 0.24 um into its west edge.
- The whole-chip main deck was not run on the filled GDS.
