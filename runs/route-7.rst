route-7: the frozen RTL through the whole flow
=============================================

route-7 is the first run of the frozen RTL (``531ae77``) from synthesis to GDS with the flow as it stood at
``ea1017e``: port buffers and a tie cell for each tie load in placement, slew repair with 15% margin and setup repair
on global routes, hold repair in a session of its own, and the scan enable buffers named apart from their nets. It
ran as ``make route`` (03:07 to 05:02) and then ``make finish`` with the ECO stage of ``ce388b7``, all at 8 threads and
12 for detailed routing, in a fresh build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 2
     - 86,686 cells, 15,256 flops
   * - floorplan and grid
     - 3
     - 393.552 x 200.880 um core, 46.8% utilization, 326 scan enable buffers in two levels
   * - placement
     - 25
     - 102,302 cells (90,584 LVT, 6,928 RVT, 4,790 SLVT), setup -18.8 ps with ``scan_en`` timed as a live input
   * - clock tree
     - 5
     - setup -0.4 ps and hold +16.2 ps at SS, hold +5.9 ps at FF
   * - global routing and repairs
     - 34
     - see below
   * - detailed routing
     - 47
     - 1 marker, 20.8 GB at peak
   * - ECO stage
     - 12
     - 45 threshold swaps, 60 hold buffers, 345 nets routed again, 0 new markers
   * - finishing
     - 2
     - fill, DEF, netlist, GDS

Global routes
-------------

The global routes gave -136.8 ps of setup at SS before any repair. ``repair_design`` with 15% margin mended 557 slew
and 7 capacitance violations (836 buffers on 463 nets, 198 cells resized). Setup repair on the global routes then took
23 minutes and reached +42.9 ps, +32.8 ps once the changed nets were routed again. Hold repair at SS, TT and FF added
1,358 buffers, and all three corners ended with hold met::

  route: rerouted: setup 32.8 ps, hold 19.4 ps at ss
  route: rerouted: setup 174.7 ps, hold 16.5 ps at tt
  route: rerouted: setup 234.3 ps, hold 7.2 ps at ff

Detailed routing and extraction
-------------------------------

The router took 47 minutes and 49 passes. Its first four passes left 47,165, 8,655, 5,561 and 134 markers, and from the
eighth pass on one remained::

  violation type: Metal Spacing
    srcs: inst:walk_cache.high_macro.macro net:walk_cache.entry\[0\]
    bbox = (345.0160, 106.8000) - (345.0400, 106.8480) on Layer M4

It is the marker of route-5 and route-6, and its cause is now known. The two walk-cache macros are stacked without a
gap, ``walk_cache.high_macro`` below (it is placed first by name) and ``walk_cache.low_macro`` above. The upper
macro's lowest pin, ``rd_out[0]``, is drawn 0.048 um above its bottom edge. That edge is the lower macro's top edge,
and the lower macro's M4 obstruction counts as wide metal, which needs 0.072 um. No wire can reach that pin cleanly,
so the marker is fixed in the floorplan, where the macros are now stacked one row (0.27 um) apart (``5857f4e``, not yet
run through routing). Blocking two M4 tracks at every macro pin corner in the ECO stage instead gave six markers at the
same pin and was reverted (``8a308d5``).

The routing stage's own extraction::

  worst_setup_slack_ps_ss -21.6
  worst_hold_slack_ps_ss 11.8
  worst_setup_slack_ps_ff 251.3
  worst_hold_slack_ps_ff -1.2

The worst setup path now runs from ``bank[0].tlb_bank.fill_va`` through seven BUFx16f repeaters to bank 1's fill
compare register. It lost 54 ps from global routes to extraction, more than the 45 ps margin.

ECO stage
---------

The ECO stage now repairs setup by threshold swaps only, which keep every cell and wire in place, and hold by buffers.
Its first run aimed at 0 ps of setup and +5 ps of hold and reached +2.8 ps and +5.1 ps before routing, but -5.5 ps and
-1.2 ps after the changed nets were routed and extracted again. With aims of +15 ps and +12 ps::

  [INFO RSZ-0051] Resized 45 instances: 0 up, 0 up match, 0 down, 45 VT
  [INFO RSZ-0032] Inserted 60 hold buffers.
  eco: changed: setup 13.0 ps, hold 20.4 ps at ss
  eco: changed: setup 229.1 ps, hold 12.0 ps at ff
  eco: 115969 nets held, 345 left to the router, after 208 s
  [INFO DRT-0199]   Number of violations = 0.

and after routing and extraction::

  worst_setup_slack_ps_ss -5.9
  worst_hold_slack_ps_ss 20.6
  worst_setup_slack_ps_ff 251.3
  worst_hold_slack_ps_ff 2.3

The remaining setup paths run from ``bank[3].tlb_bank.miss_valid`` to the dispatcher's miss buffer
(``dispatch.entry[30]``), across the block from bank 3 to the south band. Every cell on them is already SLVT, so no
threshold swap is left, and the capture clock arrives 44 ps before the launch clock (221.6 ps against 265.8 ps at SS).

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-7, routed
     - route-7, after the ECO stage
   * - setup at SS, flow's extraction
     - -41.7 ps
     - -21.6 ps
     - -5.9 ps
   * - hold at FF, flow's extraction
     - -4.4 ps
     - -1.2 ps
     - +2.3 ps
   * - router markers
     - 1
     - 1
     - 1 (the stage's own route: 0)
   * - detailed routing
     - 49 min, 20.9 GB
     - 47 min, 20.8 GB
     - 9.8 min for 345 nets

Trial of a wider ECO repair
---------------------------

Sign-off then found 27 slew misses and -5.9 ps of setup on this database (runs/signoff-2.rst). A copy of route-7's
routed database went through the ECO stage once more with ``repair_design`` at 5% margin ahead of the setup repair and
with sizing allowed after the threshold swaps (``openroad -threads 4``, scratch folder, not committed as run)::

  [INFO RSZ-0034] Found 24 slew violations.
  [INFO RSZ-0038] Inserted 24 buffers in 24 nets.
  [INFO RSZ-0051] Resized 44 instances: 7 up, 0 up match, 0 down, 37 VT
  [INFO RSZ-0032] Inserted 62 hold buffers.
  eco: 93 cells added or of another outline, 37 swapped in place
  eco: 115955 nets held, 384 left to the router, after 220 s

The router ended with no marker on its nets after 6.6 minutes, 10.8 minutes into the stage, at 19.0 GB (four
threads). The flow's extraction gave
+7.9 ps of setup at SS and +4.2 ps of hold at FF. ``signoff run --only slack,electrical,drc`` on the filled copy
passed slack at every corner and mode (setup +7.9 ps, hold +11.9 ps), left 2 slew pins at SS (331 ps, 3% over) of
the 27, and found 52 drc markers in the same three rules as signoff-2 (M2.S.6 9, M3.S.6 39, M4.S.2 4), so the
routing against held special wiring gives them whatever the repair. The ECO stage now
runs ``repair_design`` at 10% margin and sizes after the swaps (this commit); a whole run with it has not been made.

Not run
-------

The floorplan gap between the walk-cache macros has not been routed. The ECO stage with its routing moved into
``flow/eco_route.tcl`` ran on a copy of route-7 as far as its detailed routing, twice, and was stopped both times for
memory (once by the kernel's OOM killer, which its score pointed at) while sign-off runs needed the machine; the
functional ECO flow ran the same file to the end on both ECOs (runs/eco-3.rst).
