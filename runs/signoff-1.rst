signoff-1: first whole sign-off run
===================================

signoff-1 is the first whole ``signoff run signoff/mmu.toml --record`` (signoff 1.6d, 6 cores), on route-5's
database. ``flow/finish.tcl`` of commit 2193e31 filled it and streamed its GDS, from ``5_route.odb`` directly: the ECO
stage had not completed on it (``runs/eco-1.rst``), so timing is that of the routed database before any repair. The
fill was plain one- and two-site fill, 1,360,202 instances. The run took 2 h 15 min. The verdict::

  SIGNOFF FAIL mmu (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The misses now stand in ``signoff/pending``. Power on the workload was 89.9 mW. The run's figures are in
``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, coverage, equiv, rtl, gatesim, mutants, crossings, placement, grid,
       parasitics, corners, macros, power
     - pass (mutants: the two known survivors in the walker)
   * - antenna
     - N/A: the kit has no antenna rules
   * - slack
     - fail: setup -191.9 ps at SS (826 endpoints, TNS -31.78 ns); hold -35.2 ps at FF (242 endpoints), -24.1 ps at
       TT, -6.5 ps at SS; the same in shift mode for hold
   * - electrical
     - fail: 7,176 pins over the 320 ps slew limit at SS, 22 outputs over their capacitance limit
   * - drc
     - fail: 1,969 markers in 9 rules beyond a stock block's (below), 66,047 in stock rules, on 185 of 924 windows
   * - lvs
     - fail: VDD shorted to VSS; no open among 123,665 nets, every port labelled, GDS equal to the database
   * - clocks
     - fail: 5 of 2,451 port registers up to 68.1 ps from the mean arrival at SS (limit 62.5 ps); 26 clock pins up to
       65.3 ps of slew at TT (limit 60 ps)
   * - ir
     - fail: static drop 6.8% on VDD (47.7 mV at the walk cache's macros) and 6.9% on VSS, against 2%
   * - sdc, constrained, exceptions
     - pass
   * - routing
     - fail: 123 Rect Only on M5 and 3 on M6 (route-5's router markers on the H-tree), one M4 spacing between the
       walk cache's high macro and a wire of ``walk_cache.entry[0]``, one M6 spacing on ``htree_4_82_clk``, and the
       VDD to VSS short on M8 at (15.2, 8.9) um
   * - goals
     - pass: 4,000 lookups per 1,000 cycles, hit latency 6 cycles
   * - levels, faults, frozen, rebuilt, record
     - N/A: no hardened block, no planted fault, nothing frozen or rebuilt; record wrote 14 figures to
       ``runs/signoff.csv``

Sign-off's slack equals the flow's own figure on the extracted wires (``reports/route_timing.txt``, -191.9 ps), so
the flow's extraction serves for closure.

Supply short
------------

lvs found VDD and VSS shorted. A check of the power grid's shapes (every M8 shape of one net against the M8 straps of
the other) found 1,890 via-stack pads touching a strap of the other net. The M8 straps, 1.6 um wide and parallel to
the rails, each covered three rails of the other net, and pdngen built those rails' stacks to the M9 straps through
the strap: the M8 straps were a grid of their own, so their shapes were no obstruction to the core grid's stacks.
``check_power_grid`` checks each net's connection and never saw the short.

The same geometry gives most of the deck's markers beyond a stock block's. The rail under a strap of its own net had
its stack's V8 cuts inside the strap's via array, where they merge with the array's cuts (V8.W.1, 633, cuts of 40 by
77 nm) or stand too close to them (V8.S.1-2, 1,139), and pads at the strap's edge leave short edges and narrow gaps
(M8.L.1, 38; M8.S.1, 28). The stacks from the macros' M4 bars to the M9 straps were as wide as the strap, so their M7
pads were 1.6 um wide (M7.W.2, 86, limit 0.64 um).

The fix in ``flow/pdn.tcl``: M8 straps 0.36 um wide, each centred on a rail of its own net, every 19.98 um (37 rail
pairs), so that the other net's stacks pass 70 nm clear of it; the stack of the rail under a strap ends at M8 (343
stacks); the macro stacks are four cuts wide. The grid script now fails if any M8 shape touches a strap of the other
net, and ``check_power_grid`` passes on both nets. The database of this grid after the clock tree (place-6 below,
before ``repair_design`` joined that stage), filled and streamed by ``flow/finish.tcl`` without routing, was judged by
``signoff run --only drc,lvs``::

  PASS  drc          3 of 3 items passed, 747 s
        note: the deck ran on 185 of the die's 924 windows; --seed draws others
        note: 36977 markers lie in 13 rules that stock blocks break too, and are not judged
  FAIL  lvs          6 of 7 items passed, 141 s
        fail opens: 123467 of 123660 nets open: ...

No rule beyond a stock block's and no short remain; the opens are the unrouted nets. Decap fill, as in the platform's
own flow, took the fill from 1,360,202 instances to 355,606.

The remaining markers beyond a stock block's are on the H-tree, where its double-width wires meet vias: M5.W.3 (24),
M5.AUX.3 (12), M6.W.3 (5), M7.W.3 (4). They match the router's 128 Rect Only markers of route-5 and stay open.

Slew and capacitance
--------------------

The slew misses are the clock-gate clones' test enables and enables. Clock-tree synthesis made 1,169 clones of the 40
clock gates, and each clone's SE pin stayed on the net of the gate's scan enable and its ENA pin on the gate's
enable net: walker 9's SE pins see 2.5 ns, and the INVx4 that drives walker 9's enable carries 190.5 fF. No
``repair_design`` runs after the tree, so those nets were never buffered. The worst slews (9.5 ns on
``bank[0].tlb_bank.request_packet[1]``) are on nets of the same kind. The fix, not yet run: ``repair_design`` after
the tree is built, before timing repair.

Timing
------

The worst setup path is route-5's (``runs/route-5.rst``): walker 9's clock-gate enable, -191.9 ps. Hold misses at
FF are on the miss ports' request inputs (``miss2_req_data[29]`` to ``port[2].miss_port.buffer_entry1[29]``,
-35.2 ps): hold was not repaired after routing on this database. ``runs/eco-1.rst`` has the repair that the ECO stage
reached on it.

Static drop
-----------

The drop is 6.8% on VDD and 6.9% on VSS, worst at the walk cache's two macros (47.7 mV at (336.7, 86.0) um). In
``ir/VDD.voltage.csv``, 110,472 of the 130,855 supply pins of cells other than fill and macros lie beyond 2% (below
0.686 V of 0.7 V), and the worst of them, a clock leaf buffer at (329.7, 57.5) um, at 5.4%. The drop is spread over
the block rather than held at one spot, so the grid itself is too resistive for the workload's power at these bump
points. Its rails reach the M9 straps through stacks two cuts wide. The analysis's own summary (``ir/VDD.log``)::

  Average IR drop  : 2.06e-02 V
  Worstcase IR drop: 4.77e-02 V
  Maximum current    : 8.65e-03 A

The worst drop in each 50 um square of the core, in % of 0.7 V (north up, west left)::

  2.3 2.7 2.9 2.9 3.5 3.5 3.0 2.9 0.5
  3.2 4.5 4.6 3.9 4.4 4.9 5.0 4.0 2.4
  4.0 5.6 5.6 4.7 5.3 6.1 6.7 4.0 2.6
  3.2 4.8 4.8 3.7 4.4 5.2 6.8 3.6 2.5
  3.3 4.3 4.3 3.8 4.4 4.9 4.8 4.4 2.8

Even the squares that hold bump points drop 2 to 4%, and each bump feeds the grid at a single point on one M9 strap
(``[power]`` of ``signoff/mmu.toml``, from ``flow/bumps.tcl``), which carries up to 8.65 mA into the thin M9. A bump
pad spans several straps; feeding each bump at points on every strap of its net under the pad is the first change to
try. The new grid has not been judged for drop.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report (``scripts/clock_report.tcl``, extracted wires)
     - FAIL at SS: 16,415 clock pins, insertion 386.7 ps (mean 317.5 ps), skew 124.5 ps; FF: 275.3 ps and 102.1 ps
   * - SLVT share (``scripts/vt_share.tcl``)
     - pass: 120,448 cells, 796 SLVT (0.7%)
   * - scan shift (``make scan-sim`` on ``6_final.v``)
     - pass: 16 of 16 chains after 1,153 shifts, with the chain lengths of a fresh placement's report
   * - four-state reset simulation (``make xsim``, and ``xsim-broken``)
     - pass, and the broken copy fails as it must

The scan shift simulation first failed (every chain wrong after 128 shifts): it takes the stated chain lengths from
``reports/place_area.txt``, which placement appends to without emptying it first, and the reused build folder held
two placements' lines. Given the report of a fresh placement it passed. The placement script still appends.

place-6: the flow at this commit up to global routing
-----------------------------------------------------

The changed flow ran from the power grid to global routing on the same netlist. Placement came out as place-5b's
(-28.7 ps on placement estimates). After the tree, ``repair_design`` found 92 slew and 13 capacitance violations and
inserted 414 buffers in 93 nets; the tree stage ended at setup +0.3 ps at SS and hold +9.4 ps at FF, with 5,893 hold
buffers and 43 slew or capacitance violations left on placement estimates (``reports/cts_clock.txt``). The repair
after global routing, with 60 ps of margin, started at -116.7 ps over 972 endpoints and cleared all of them (73
buffers, 1,097 cells resized). On those global routes: setup +54.7 ps at SS, hold -24.4 ps at FF before the repair
after routing. Global routing wrote no congestion report. A detailed routing of an earlier pass, before
``repair_design`` joined the tree stage, was stopped halfway through its first pass, 38 minutes in; detailed routing,
the ECO stage, fill and sign-off of this flow are the next step.

Hand-off views
--------------

``make handoff`` wrote every view (GDS, LEF, SS and FF Liberty, one session a corner, SPEF, netlists, SDC) from this
database in 7 minutes. They are not a deliverable, since the database fails sign-off.
