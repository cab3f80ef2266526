eco-4: routing markers of the ECO stage
=======================================

The ECO stage routes only the nets that its change touches, with every other net held as special wiring
(runs/eco-2.rst). On route-7 that left 169 markers in sign-off's routing check, 168 of them on the nets that the stage
routed again (runs/signoff-2.rst). This run looked for the cause with the router's own checker and tried four ways
round it. None reached zero; one round of checking and routing again is kept in the flow.

Every trial started from a copy of route-7's routed database and extracted wires, went through the ECO stage of
``57b73c0`` (``repair_design`` at 10%, threshold swaps and sizing with a 15 ps aim, hold with a 12 ps aim) in a scratch
folder at eight threads, and was judged by ``drt::check_drc`` in a fresh OpenROAD session and, once, by
``signoff run signoff/mmu.toml --only routing -D layout=...`` after the finish stage.

The stage's routing
-------------------

::

  eco: 119 cells added or of another outline, 37 swapped in place
  eco: 228 nets routed again, 85 kept on swapped cells
  eco: 265 nets over moved cells routed again
  eco: 115871 nets held, 493 left to the router
  [INFO DRT-0199]   Number of violations = 0.

The flow's extraction then gave +7.4 ps of setup at SS and +3.7 ps of hold at FF. Sign-off's routing check on the
finished copy found 253 markers, each between a net that the stage routed and a held net (or a macro), in the same
rules as signoff-2:

.. list-table::
   :header-rows: 1

   * - rule
     - M2
     - M3
     - M4
     - M5
   * - Corner_Spacing
     - 51
     - 137
     - 7
     -
   * - Lef58EolKeepOut
     -
     - 3
     - 30
     - 12
   * - Lef58SpacingEndOfLine
     -
     - 1
     - 7
     - 2
   * - Metal_Spacing
     -
     -
     - 2
     - 1

Two of them are route-7's own: the walk-cache macros stacked without a gap (``inst:walk_cache.high_macro.macro and
walk_cache.entry[0]``), fixed since in the floorplan.

The router's checker
--------------------

``drt::check_drc`` run in the router's own session, after the held nets got their wires back, reported 24 markers,
each within a single net, and none of the 253. Run in a fresh session on the written database it reported 935
markers, among them every net pair of sign-off's list, and 554 within a single net, which sign-off's check does not
report. The held nets are regular nets in the fresh session, so the checker sees both sides of each marker there. Its
markers that lie between two objects and touch a net of the ECO's routing numbered 252, against sign-off's 253.

A second finding decided the structure of the flow: a ``detailed_route`` run after ``drt::check_drc`` in one session
works on the checker's copy of the block, in which every net is regular, and reworked far more than the six nets it
was given (19,038 um of wire, 13 shorts in its first pass). The check and the routing therefore each get a session of
their own.

Ways tried
----------

.. list-table::
   :header-rows: 1

   * - method
     - nets routed
     - result
   * - route again both nets of each marker, every other net held
     - 321
     - 205 markers on routed nets after the round, from 252; the router ended with none of its own (on route-8: 439
       from 397, with 4 of the router's own left)
   * - route again only the held neighbour of each marker
     - 156
     - 200 markers on routed nets, from 204
   * - route again only the ECO's net, with each marker's box blocked on its layer (174 boxes, 29 on pins left open)
     - 103
     - the router kept 25 violations, 7 of them shorts, through 16 passes; stopped
   * - a non-default rule of double spacing on M2 to M7 for the nets routed
     - 259
     - 15,598 router violations at 70% of the first pass, at the pins; stopped
   * - held nets left regular with their wires but without guides
     - 321
     - ``[ERROR DRT-1231] Pin port[2].miss_port.slot_busy[0]$_SDFF_PP0_/SE does not have access point`` after 7 minutes

Cause
-----

The router ends each of these routings with no violation of its own, while its checker, with the held nets regular,
finds the markers. So the router does not judge corner spacing and end-of-line rules between the wires that it routes
and special wiring, which it takes as fixed. Every net routed fresh among held wiring can come as close to a held
corner or line end as plain spacing allows, whether it is the ECO's net or a neighbour routed again, and the rate
stays near one marker for every two nets routed. A round of routing again therefore replaces most markers with new
ones. Without the held wiring the router reworks every net of the block (runs/eco-2.rst).

On route-8
----------

route-8's ECO stage (runs/route-8.rst) ran with one round of routing again both nets of each marker, the method of
the first row above::

  eco: 169 cells added or of another outline, 47 swapped in place
  eco: 115965 nets held, 722 left to the router
  eco: checker: 1125 markers, 397 of them on routed nets, 492 nets to route again
  eco: 116195 nets held, 492 left to the router
  eco: checker: 1172 markers, 439 of them on routed nets, 519 nets to route again

The round raised the markers on routed nets from 397 to 439, and its router kept 4 violations of its own (end-of-line
on M3) through 40 passes. The gain on route-7's copy did not carry over, so the round was taken out of the flow after
route-8.

What the flow keeps
-------------------

The ECO stage (``flow/eco.tcl``) and the functional ECO flow route the changed nets with every other net held, as
before, then run ``flow/eco_check.tcl``: the checker in a fresh session, whose markers between two objects that touch
a routed net go into ``reports/eco_timing.txt`` as ``checker_markers_on_routed_nets``, with the nets they name in
``reports/eco_marked.txt``. The session takes about 17 GB and 4 minutes.

Not done
--------

No method here reaches zero. A route of the ECO's nets in which the router sees the held nets' corners and line ends
needs them as regular nets that the router leaves in place, which this router does not offer. The ECO's markers remain open
in signoff/pending with this cause.
