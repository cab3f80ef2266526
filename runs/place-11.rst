place-11: placement with the spare groups
=========================================

place-11 is the first placement of the base with the spare cells of the specification's "Spare cells". It ran
``make place`` at commit ``a1dc291`` on the synthesized netlist, floorplan and power grid of release-1, which are the
same files since none of their inputs changed (their stamps match). Eight threads, SS.

The spares go in after global placement and before the chains are stitched, so that global placement itself is that of
release-1 but for the run's own variation. From ``logs/place.log``::

  place: global placement took 572 s
  spares: 86 groups of 20 cells and a tie cell, 1806 cells
  place: 15514 scan flops in chains of 970 970 970 970 970 970 970 970 970 970 970 970 970 970 970 964
  place: repair_design done at 834 s
  place: repair_timing done at 1166 s

Two earlier runs of the same stage failed on the do-not-touch mark. place-9 marked the spare flops too, and the
stitching of the chains then stopped on them::

  [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_00_sdfhx1_1

The flops were left unmarked, since the clock tree and hold repair must also reach their pins. place-10 then ran to
the end of repair and failed the stage's own supply check, because ``global_connect`` skips marked cells::

  [WARNING ODB-0383] spare_54_tie is marked do not touch and will be skipped in global connections.
  Error: place.tcl, 124 place: 3096 supply pins unconnected, e.g. spare_00_tie/VDD spare_00_tie/VSS ...

``flow/spares.tcl`` now joins the supply pins of each spare to VDD and VSS before it marks the cell.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - place-11
   * - cells (taps and macros aside), of which spares and their ties
     - 102,334, none
     - 102,348, 1,806
   * - cell area with macros (``rsz::design_area``)
     - 40,112 um2
     - 40,370 um2
   * - placed utilization (cells, taps and macros over the core)
     - 50.74%
     - 51.07%
   * - SLVT cells
     - 5,111
     - 5,006
   * - setup at SS, TNS
     - -12.7 ps, -477.1 ps
     - -28.1 ps, -832.2 ps
   * - chains
     - 15 of 954 and one of 946
     - 15 of 970 and one of 964

The spares add 1,806 cells and 258 um2, while repair ended with 1,792 fewer cells of its own, so the count grew by 14.
The worst path, as in release-1, runs from a port's response queue read pointer through a buffered enable of 23 loads
to the queue's output register (port 3 here). It is within the 60 ps by which placement may miss.

``make check-floorplan`` passed 28 of 28::

  ok    86 spare groups, each of the planned kinds
  ok    spare inputs tied, outputs open, flops clocked and in the chains, gates and ties do-not-touch
  ok    a spare of each kind within 32.0 um of every logic cell
        farthest 30.0 um over 102348 logic cells, groups spread 3.7 um about their centres
  ok    50 spare gates and 8 flops within 60.0 um of every logic cell
        fewest: 51 gates from the cell at 391.7 190.8, 9 flops from the cell at 392.4 188.9

``make check-floorplan-spares-broken`` removes the group nearest the middle of the north edge (group 49) from a copy
and the check fails it, as it must::

  FAIL  86 spare groups, each of the planned kinds: 85 groups
  FAIL  a spare of each kind within 32.0 um of every logic cell: INVx1_ASAP7_75t_L 41.6 um from the cell at 212.8 205.1, ...

A first choice of the group nearest the core's centre took a channel group, whose neighbours in the channel and the
bands left the farthest cell at 32.1 um, a miss of 0.1 um. The broken case now takes a group in the north band, where
no other group stands in for it.

The fewest spares within 60 um are found at the north-east corner of the core, beyond the ACE port, as the review of
the plan predicted for the first, smaller group (48 gates and 6 flops there).
