place-5: spreading the cells before routing
============================================

route-3's detailed router stalled at 5,249 violations after ten passes, with its first-pass markers crowded into the
strips just north and south of the macro row. A count of cell area and pins in 25 um squares of route-3's placement
(placed at a global-placement density of 0.60, one site of padding in global placement only) showed why::

  area share of each 25 um square, rows from north (y = 200 um) to south, x = 0 to 425 um
  200 0.00 0.00 0.00 0.01 0.00 0.05 0.13 0.14 0.12 0.07 0.05 0.10 0.00 0.00 0.00 0.00 0.00
  175 0.00 0.00 0.00 0.02 0.19 0.41 0.47 0.45 0.45 0.44 0.37 0.15 0.15 0.16 0.15 0.11 0.03
  150 0.00 0.00 0.00 0.10 0.34 0.44 0.39 0.43 0.45 0.44 0.48 0.48 0.48 0.47 0.45 0.47 0.21
  ...
   25 0.00 0.00 0.03 0.08 0.44 0.48 0.51 0.50 0.50 0.50 0.49 0.46 0.46 0.35 0.18 0.00 0.01
    0 0.00 0.00 0.00 0.12 0.17 0.12 0.15 0.27 0.37 0.28 0.17 0.29 0.20 0.13 0.06 0.00 0.01

The squares along the row held cells on 45 to 50% of their area with about 20 pins per um2, while the western
100 um of both strips and the top and bottom rows stayed nearly empty. All cells, taps included, cover 16,379 um2 of
the 58,300 um2 that the macros leave, about 28%.

Three changes went into placement, each read back by the later stages:

- global placement routability-driven as well as timing-driven;
- the one site of padding on each side kept by every legalisation (``set_placement_padding`` before each
  ``detailed_placement`` in placement, clock tree, global routing and ECO), not only in global placement;
- a lower global-placement density. Two runs side by side, seven threads each, from the same floorplan:

.. list-table::
   :header-rows: 1

   * - run
     - density
     - setup after placement (ps)
     - setup after the tree (ps, SS)
     - hold after the tree (ps, FF)
     - hold buffers
     - gcells over capacity after global routing
     - setup after global-route repair (ps)
   * - place-5a
     - 0.45
     - -8.4
     - +0.9
     - +9.3
     - 6,919
     - 132, north of banks 2 and 3
     - -35.7 (2 endpoints); the incremental route after repair then stopped on its overflow (GRT-0116)
   * - place-5b
     - 0.38
     - -28.7
     - -34.6
     - +9.4
     - 5,897
     - 4, each one track over
     - -67.4 (1 endpoint)

place-5b was kept (committed at 2cee3a9 with ``place_density 0.38``). Its cells cover the whole free area
(``doc/images/mmu_place.png``). The same count on its placement::

  200 0.04 0.06 0.06 0.06 0.05 0.06 0.05 0.05 0.05 0.05 0.05 0.05 0.05 0.05 0.04 0.04 0.01
  175 0.26 0.32 0.31 0.31 0.31 0.30 0.32 0.31 0.33 0.34 0.34 0.33 0.33 0.31 0.31 0.30 0.10
  150 0.23 0.30 0.30 0.29 0.27 0.29 0.28 0.30 0.29 0.30 0.29 0.29 0.29 0.30 0.28 0.29 0.09
  ...
   25 0.24 0.30 0.29 0.31 0.30 0.29 0.29 0.28 0.29 0.29 0.28 0.30 0.28 0.28 0.29 0.28 0.09
    0 0.19 0.25 0.24 0.24 0.25 0.25 0.25 0.25 0.26 0.25 0.25 0.25 0.24 0.23 0.21 0.19 0.05

with at most 15 pins per um2 (the top row of squares is only 3 um high). The H-tree lost its double width
on M4, where it only climbs from the buffers' pins to M5: route-3's first pass had 2,489 Rect Only markers there.
Global routing now passes ``-allow_congestion`` to its incremental route after repair as well, which place-5a lacked.

Timing of place-5b on its global routes (``estimate_parasitics -global_routing``, both corners in one session)::

  setup_ss -71.6 tns -80.4
  hold_ss -4.6 tns -8.6
  setup_ff 107.4 tns 0.0
  hold_ff -14.2 tns -239.6

route-3 had read -101.5 ps of hold at FF on 2,521 endpoints at the same point. That run's worst hold path showed the
cause: its global routes put 78 and 117 ps at FF on two H-tree stages (``htree_1_1``, ``htree_2_5``) against 32 and
36 ps on their mirror images, with similar wire capacitance, so the routed trunk was unbalanced by some 150 ps. On
place-5b's global routes the trunk is even: the 32 third-level nodes arrive within 257 to 299 ps at SS.

The project's clock measure on place-5b's global routes (registers' clock pins, one corner a session)::

  SS GR: 16415 pins insertion 441.5 skew 133.5
  FF GR: 16415 pins insertion 302.2 skew 106.5

The 128 taps arrive within 283 to 348 ps at SS and 181 to 231 ps at FF; the rest of the skew comes from the leaf stage.
These are above the 350 ps and 80 ps of the specification (signoff/pending).

The worst setup path at SS on the global routes runs 1,150 ps from a walker's ``response_valid`` to a slot of port 4's
miss buffer, across the die, with two single stages of 258 and 276 ps on long wires (``place36717``, ``place24887``).
