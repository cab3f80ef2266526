place-8: the eight-walker netlist through global routing
=========================================================

place-8 is the first run of the RTL with eight walkers, the clock-gate enables from registers of their own and the
stage-2 read permission (RTL at ``4c5662b``). It ran ``make global-route`` from an empty build folder, at commit
``aab2927`` for the placement, clock tree and global-route stages, with the flow changes of the same batch: layer RC of
the estimates fitted to route-5's extraction (rc-1.rst), the H-tree at default width and double spacing with its taps
split, moved and balanced (cts-5.rst), the power grid of ir-1.rst, and hold repair after global routing in a session of
its own. Eight threads, SS unless named.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 86,331 cells, 15,256 flops, 36 clock gates (place-6: 97,246 cells, 16,397 flops)
   * - floorplan
     - core 393.552 x 200.880 um, die 402.192 x 209.520 um (84,267 um2), utilization 46.8%, 16 chains of at most
       954 flops
   * - power grid
     - 4,049 rail stacks end at an M8 strap, 23 feed straps on M9 for each net
   * - placement
     - 100,519 cells with 10,129 taps, 39,999 um2; repair_design 13,932 buffers and 2,101 resized; setup -29.9 ps,
       TNS -1,983.5 ps, every worst path from ``scan_en``, which sign-off holds at 0 in func
   * - clock tree
     - 172 H-tree buffers to 128 taps, 725 gate clones with 216 enable buffers; setup +0.3 ps, hold +13.8 ps (SS) and
       +9.3 ps (FF); 84 slew and capacitance violations left
   * - clock report on placement estimates
     - SS insertion 328.7 ps (mean 299.9), skew 73.1 ps; FF 239.5 ps and 58.2 ps
   * - global routes, before repair
     - setup -186.2 ps (2,184 endpoints), hold -5.8 (SS), -7.0 (TT), -8.6 ps (FF)
   * - setup repair, 45 ps margin
     - 601 s; 188 buffers, 1,438 resized (1,268 of them threshold swaps), 16 clones; +16.9 ps after rerouting
   * - hold repair, 15 ps margin, own session
     - 213 s; 3,742 endpoints, 1,606 hold buffers (RSZ-0032; the instance count rose by 3,334); after rerouting hold
       +17.9 (SS), +15.8 (TT), +10.5 ps (FF), setup unchanged at +16.9 ps

Setup on global routes fell by 186 ps from the clock-tree stage's placement estimate. The estimates now carry the
capacitance that route-5's extraction showed (rc-1.rst), so the repair after global routing does most of the work,
and it is cheap: nearly all of it threshold swaps. The worst path before repair ended at a port's walk-response write
pointer, behind the response queue's gate.

Placement crash
---------------

The first placement of this netlist with the fitted RC stopped at the start of repair_design::

  Signal 11 received
   2# odb::dbModITerm::getParent() const
   3# sta::Network::isTopLevelPort(sta::Pin const*) const
   4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
   5# rsz::RepairDesign::repairDriver(...)

The netlist is flat, so the pin was not a module pin. Timing-driven global placement had kept its own repair's buffers
(18,042 made and 10,540 removed, ``keep resizer changes at: 1``). With ``-keep_resize_below_overflow 0`` its rounds
are virtual, the repair after placement does the buffering, and the stage ran through. The cause inside OpenROAD was
not found.

Power grid on an unrouted database
----------------------------------

The placed database was filled and streamed (flow/finish.tcl) and given to ``signoff run --only drc,lvs``. drc found
nothing beyond a stock block's rules on 173 of the 861 windows (42,983 markers in the 13 rules that stock blocks break
too); its only failures were the pending rows of signoff-1's grid markers, under which nothing fails any more. lvs found
no short; it reported every signal net open, as an unrouted database must. The drop of this grid is not measured:
sign-off's ir check needs a routed database.

Not run
-------

Detailed routing, extraction and sign-off on this run. The clock figures are on placement estimates, not extracted
wires.
