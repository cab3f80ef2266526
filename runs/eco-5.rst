eco-5: the ECO stage routes in place, with every net regular
=============================================================

Until eco-5 the ECO stage (``flow/eco.tcl``) and the functional ECO flow routed only the nets that their change
touched and held every other net as special wiring (runs/eco-2.rst). The router does not judge corner spacing and
end-of-line rules against special wiring, so each routed net left about half a marker in sign-off's routing check and
DRC: 129 routing and 37 DRC markers on the base's 162 nets on route-9, 470 and 510 routing markers on the two
functional ECOs (runs/signoff-4.rst). Five ways round it were tried in runs/eco-4.rst; none reached zero.

eco-5 routes the change with no net held. Every net keeps its wires and guides and stays regular; the nets whose pins
changed lose their wires and get new guides from the incremental global routing, as before, and the stored pin
access points are cleared. ``detailed_route`` then sees every neighbour's corners and line ends, and may move a
neighbour to clear a marker. Its first pass still works over every worker of the die, as eco-2 found, but it starts
from the routed wires: 798 violations after it, against 47,346 in route-9's routing from guides. The later passes work
where markers are. This is ``route_in_place`` in ``flow/eco_route.tcl``, now the default of both ECO flows;
``ECO_ROUTE=held`` keeps the old method for comparison.

The router takes 12 threads in both, as in the route stage.

The base's ECO stage on route-9's routed database
-------------------------------------------------

Run as ``ECO_ROUTE=whole make eco`` (any value but ``held`` routes in place) in a copy of route-9's build folder, from
its ``5_route.odb`` and ``5_route.spef``; the repair is the same as route-9's (32 cells added or resized, 14 swapped in
place). From ``logs/eco.log``::

  eco: 32 cells added or of another outline, 14 swapped in place
  eco: 62 nets routed again, 31 kept on swapped cells
  eco: 62 nets without wires, 116557 regular nets with guides, none held
  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 798.
  [INFO DRT-0267] cpu time = 01:04:49, elapsed time = 00:06:07, memory = 23665.30 (MB), peak = 25226.27 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 24.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 02:13:46, elapsed time = 00:13:08, memory = 23664.54 (MB), peak = 27953.57 (MB)
  eco: detailed routing done after 969 s
  eco: checker: 722 markers, 181 between two objects, 0 of them on routed nets, which name 0 signal nets

.. list-table::
   :header-rows: 1

   * - ECO stage on route-9's routed database
     - nets held (route-9)
     - routed in place (eco-5)
   * - nets the router routed
     - 162 regular, 116,395 held
     - all 116,557 regular, 62 of them without wires
   * - detailed routing
     - 4.0 minutes, 16.2 GB peak
     - 13.1 minutes, 28.0 GB peak (in the stage's session, with its timing data)
   * - router violations at the end
     - 0
     - 0, after 6 passes
   * - router's checker: markers between two objects on routed nets
     - 129
     - 0
   * - setup at SS, flow's extraction, after the stage
     - -8.4 ps
     - +8.5 ps
   * - hold at FF (swap stage's session)
     - +5.3 ps
     - +5.4 ps
   * - threshold swaps in the swap stage
     - 8
     - 0

The stage no longer needs the repeated nets on M1 and M2 over moved cells (runs/eco-2.rst), since no wire is fixed.
The 181 checker markers between two objects touch no routed net, and sign-off's routing check passes the finished
database with them (runs/signoff-5.rst); the checker reported 848 on route-9, where sign-off found 129, every one of
those on routed nets. The functional ECOs' checkers counted 1 and 2 markers on routed nets, and sign-off's routing
check passes both.

Memory
------

The first pass took 25.2 GB and one later pass 28.0 GB in the stage's session, which also holds the timing data of
both corners. With the base's sign-off (about 10 to 14 GB) beside it the machine's 47 GB suffice; two such routings do
not run side by side.

The functional ECOs on route-10
-------------------------------

Both ECO flows (``make eco-s2kill``, ``make eco-rtprio``) route in place too, on route-10's final database. Each also
drives a new net whose pins span more than 120 um through a buffer; two placements of that buffer were run.

At the loads' centroid (a BUFx4f, first version): 17 buffers on the stage-2 kill and 20 on the real-time priority. The
flow's extraction showed no slew pin on either, where route-9 had two on each. But on the real-time priority the
select path from port 0's ``read_slot`` through the head and clear gates to the request crossbar's
``best_effort_mask`` crossed two such buffers, each driving a spread of loads over a long wire (90.8 and 124.3 ps), and
setup at SS was -144.1 ps before the swap stage and -4.7 ps after 78 swaps.

Next to the driver (a BUFx12f, as committed): the buffer takes the long wire from a weak driver and adds one short
wire. The results of both placements:

.. list-table::
   :header-rows: 1

   * - on route-10
     - stage-2 kill, buffer at the loads
     - stage-2 kill, buffer at the driver
     - real-time priority, buffer at the loads
     - real-time priority, buffer at the driver
   * - cells added (limit 300)
     - 155
     - 155
     - 269
     - 269
   * - nets whose wires differ from the base's (``eco_count``)
     - 461
     - 448
     - 721 (and 46 cells resized by the swaps)
     - 743
   * - detailed routing (12 threads), peak memory
     - 18.4 minutes
     - 16.1 minutes, 20.9 GB
     - 15.0 minutes
     - 18.0 minutes, 21.4 GB
   * - setup at SS on the routed wires, before the swap stage
     - +8.5 ps
     - +8.4 ps
     - -144.1 ps
     - +7.9 ps
   * - threshold swaps, setup after them
     - 0, +8.5 ps
     - 0, +8.4 ps
     - 78, -4.7 ps
     - 0, +7.9 ps
   * - hold at FF (swap stage's session)
     - +5.4 ps
     - +5.4 ps
     - +5.3 ps
     - +5.4 ps
   * - slew pins over the limit (flow's extraction)
     - 0
     - 0
     - 0
     - 0
   * - router violations; checker markers on routed nets
     - 0; 3
     - 0; 1
     - 0; 3
     - 0; 2

The buffer at the driver is kept. Sign-off's results for it are in runs/signoff-5.rst.

Equivalence
-----------

Sign-off's equivalence check (``equiv``) of each ECO netlist with its patched RTL's synthesis left registers of the
banks that the ECO does not touch undecided on route-9 (2 on the stage-2 kill, 6 on the real-time priority; the
banks' ``hit_attr``), after about 20 minutes, while the base's proof decided them all. Its ABC command, from
``equiv/abc.log.cmd``::

  &r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000; &w abc.rest.aig; &put; write_cex abc.cases

The miter that it wrote (``equiv/abc.aig``) was solved again with ABC (``yosys-abc``) on signoff-4's folders:

.. list-table::
   :header-rows: 1

   * - ABC command on signoff-4's miter
     - stage-2 kill (15,207 outputs)
     - real-time priority (15,248 outputs)
   * - the check's script with ``-C 1000000``
     - every output constant, no counterexample
     - not finished in 20 minutes (stopped)
   * - ``orpos; iprove`` on ``abc.aig``
     - UNSATISFIABLE in 3.9 s
     - UNSATISFIABLE in 12.0 s
   * - ``orpos; iprove`` on ``abc.rest.aig`` (the undecided outputs)
     - UNSATISFIABLE in 2 s
     - UNSATISFIABLE in 7.2 s

``orpos`` ORs every output of the miter into one, so an unsatisfiable result proves every compare point of it equal.
The points are decidable, and the check stops at its conflict limit. This is the command's limit, not the design's,
so the item stays open in signoff/pending with a reason that starts with "tool:", and ``make eco-equiv-miter-NAME``
(``scripts/equiv_miter.sh``) solves the check's miter as the stand-in after each ECO's sign-off. It passes only on
UNSATISFIABLE, and fails a missing miter, a crash, a time-out, SATISFIABLE and UNDECIDED; ``make
eco-equiv-miter-broken-NAME`` shows it failing a miter with a satisfiable output (tests/cases/sat_miter.blif). It
does not build a miter of its own, so it rests on the check's construction of the miter.
