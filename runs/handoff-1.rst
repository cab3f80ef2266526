handoff-1: hand-off views of route-6
====================================

handoff-1 ran ``make handoff`` on a copy of route-6's finished database, the one with the scan enable buffers renamed
that sign-off could read (``6_final.odb`` sha256 ``5a2d547a``, ``6_final.gds`` ``9c6de15a``), with 2 threads. The
folder was empty at the start, so every view was written afresh::

  make handoff REVISION=base HANDOFF_DIR=build/handoff/route6 HANDOFF_DB=build/route6/6_final.odb \
    HANDOFF_THREADS=2 HANDOFF_SIGNOFF='build/signoff/route6 /var/cache/mmu-route6r/so /var/cache/mmu-route6/so'

.. list-table::
   :header-rows: 1

   * - step
     - time
     - output
     - size
   * - GDS copy
     - not timed
     - ``mmu.gds``
     - 216.3 MB
   * - abstract
     - 15 s
     - ``mmu.lef``
     - 254 kB
   * - extraction
     - 83 s
     - ``mmu.spef``
     - 265.9 MB
   * - SS view
     - 89 s
     - ``mmu_ss.lib``
     - 1.06 MB
   * - FF view
     - 92 s
     - ``mmu_ff.lib``
     - 1.06 MB
   * - netlists
     - 6 s
     - ``mmu.v``, ``mmu_lvs.v``
     - 13.9 MB, 44.2 MB
   * - copies, sign-off results and manifest
     - 7 s, the rest of the run
     - ``signoff/`` (62 files), ``manifest.incomplete.json``
     - 1.1 MB

The whole run took 4 min 52 s at 2.2 GB at peak. ``mmu.spef`` equals sign-off's ``parasitics/SS.spef``, ``TT.spef``
and ``FF.spef`` of the same database line for line but the date, so one SPEF serves every corner.

Sign-off results
----------------

The two sign-off outputs of route-6 were partial. The first try named only them, and the hand-off stopped::

  handoff: error: timing: /var/cache/mmu-route6/so judged build/flow/6_final.odb 0c4a2ee58bd1, not build/route6/6_final.odb (5a2d547a499d)
  handoff: error: equiv: no sign-off output in /var/cache/mmu-route6r/so /var/cache/mmu-route6/so ran the check equiv

The timing of ``/var/cache/mmu-route6/so`` belongs to route-6 before the renaming, a different database. ``signoff run
signoff/mmu.toml --only slack,equiv -j 2 -D layout=build/route6`` was then run on the copy (24 min, 3.6 GB at peak),
with route-6's synthesised netlist. It gave the same setup slack as route-6 (-41.7 ps at SS, 94 endpoints) and an
undecided equivalence proof::

  ERROR equiv        5 of 6 items passed, 1452 s
  registers: 8 of 15256 registers' next states are undecided: bank[0].tlb_bank.hit_attr[0],
    bank[0].tlb_bank.hit_attr[1], bank[0].tlb_bank.hit_attr[2], bank[0].tlb_bank.hit_attr[3],
    bank[1].tlb_bank.hit_attr[0] and 3 more

With that output first, the hand-off copied timing (open) and equivalence from it and IR (open, 5.10% and 2.62%)
from ``/var/cache/mmu-route6r/so``, and stopped on the undecided proof::

  handoff: error: equiv: equiv in build/signoff/route6 is error

The manifest is left as ``manifest.incomplete.json``, and route-6's views are for trial only.

Liberty views against the database
----------------------------------

``make handoff-check`` (2 min 27 s, 2.0 GB) times 11 inputs and the 444 outputs that a register drives through each view
and through the flat database on ``mmu.spef``, with the same plain constraints on both sides. It fails both corners:

.. list-table:: View minus flat
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup at 11 inputs
     - 0 to +0.8 ps
     - 0 to +0.3 ps
   * - hold at 11 inputs
     - 0 ps
     - 0 ps
   * - latest clock to output
     - -33.9 to -0.4 ps (median -2.2), 63 over 5 ps
     - -14.7 to -0.4 ps, 129 over 5 ps
   * - earliest clock to output
     - -15.0 to +25.2 ps (median +16.7), all 444 over 5 ps
     - -4.2 to +13.3 ps, 356 over 5 ps

Inputs agree, so the views hold no derate and no uncertainty, as the func SDC without its driving cell intends. The
earliest clock-to-output times are late because a Liberty arc has one table for the early and late path. The flat
early path takes the cells' minimum pin capacitances, for example at FF::

  max: clock network 176.09, miss0_req_ready$_SDFF_PP0_/QN 4.27 fF, arrival 254.00
  min: clock network 167.80, miss0_req_ready$_SDFF_PP0_/QN 3.67 fF, arrival 239.80
  view: 252.6 (latest), 250.4 (earliest)

The latest clock-to-output times are mostly within 5 ps. The worst two, ``miss0_rsp_data[16]`` (-33.9 ps) and
``miss4_rsp_data[33]`` (-27.2 ps), are driven by SDFHx1 flops whose output slews are 162 and 154 ps at SS. The first,
timed flat again under the views' own SDC without derates, still arrives at 482.4 ps where the view gives 448.5. The
cause was not found. The integration note therefore has the top sign off the block's outputs by flat timing.

``make handoff-check-broken`` compares the FF database with the SS view, and a copy of the SS view with the
clock-to-output tables of ``inv_sync_done`` 5% slower (``tests/cases/slow_view_arc.py``). The check fails both on
figures that the views as written pass::

  FAIL  setup                ace_arready          flat    1120.0  view     978.6  difference  -141.4 ps
  FAIL  clock_to_output_max  inv_sync_done        flat     360.3  view     377.5  difference   +17.2 ps

``make handoff-pins-broken`` moves ``inv_ready`` 0.192 um north in a copy of the abstract
(``tests/cases/move_lef_pin.py``), and ``scripts/compare_pins.py`` fails it::

  FAIL  build/handoff/route6/check/moved_pin.lef: 1 differences from build/handoff/route6/mmu.lef

The ECO flow's trial database
-----------------------------

The views were also written from the trial database of the ECO flow (``6_final.odb`` sha256 ``ac8f1bf4``, a few
edited cells routed on route-6), as revision s2kill into a folder of its own. They took 4 min, and the check 2 min
more, 6 min 16 s in all at 2.4 GB at peak. Its abstract has route-6's pins, supply straps and size::

  ok    build/handoff/ecotrial/mmu.lef: 1533 pins and the size equal to build/handoff/route6/mmu.lef

Its Liberty views differ from route-6's only in the area (40,313.5 against 40,312.4 um2), and the check gave the same
figures as on route-6. No sign-off output of it was read.

Via resistance
--------------

The hand-off first set the cuts' resistance from the kit's ``setRC.tcl`` before extraction, as sign-off does. The
SPEF came out the same line for line with and without it (227,772 resistors of 17.2 ohm, the V1 to V3 cut value, in
both), since the database already carries the values, and the setting was taken out again.

Not run or still open
---------------------

- The views of s2kill and rtprio, and ``make handoff-all`` and ``handoff-pins`` on real revisions: their databases
  did not exist yet, and ``make handoff-all`` stops on the three missing databases. Only the ECO flow's trial was
  handed off (above).
- The base revision's ``make signoff`` and its views.
- The undecided equivalence of the 8 ``hit_attr`` registers on route-6.
- The cause of the two outputs whose latest clock to output is 27 to 34 ps early in the SS view.
- A top with two instances, flat timing at the top, and any SoC drop analysis.
