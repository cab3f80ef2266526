place-7: the east logic held in the east strip
==============================================

The floorplan places the walkers, dispatcher, walk-cache control, ACE port, invalidate engine and contexts in the
east, beside the walk-cache macros at the east end of the macro row. place-6 (12 walkers, the current flow up to
placement) was measured against that plan. Its instances were dumped with ``scripts/dump_instances.tcl`` and
grouped by unit with ``scripts/placement_picture.py``. Only flops keep their RTL names in the flat netlist, so a gate
counts with the unit of its nearest named flops through nets of up to 32 pins. Centres in um, with the box that
holds 90% of each unit's cells::

  group          cells  area  centroid x     y   90% x0     y0     x1     y1
  walkers         5059   827       315.3 175.3    216.2  150.0  396.9  198.9
  walk cache      2287   360       359.7 120.6    328.3   66.0  396.9  195.3
  ACE port        1489   193       385.1 151.1    314.0   53.6  407.5  201.3
  dispatcher     14611  2412       214.4  31.4     17.8    7.2  394.5   80.3
  contexts        1665   307       377.7  55.3    346.7   26.9  403.6   98.1

The walkers covered the east half of the north band, the ACE port the whole height of the 64 um strip east of the
row, and the dispatcher the whole south band. A report of the 1,000 worst setup endpoints at SS on place-6's
database (``report_checks -group_path_count 1000 -endpoint_path_count 1`` after ``estimate_parasitics -placement``,
with the flow's SDC and ``scan_en`` live as in placement) showed 47 paths between the ACE port and the walkers. They
met timing after repair, but they ran 590 to 620 um on average from cell to cell, up to 730 um. One of them::

  ace_read.beat_id[2] (397,43) ... ACE port (405,187) ... (402,147) ... walker[6].walk.desc_address[20] (340,185)

Paths from bank 0's fill compare to the walkers and from bank 3 to the dispatcher ran up to 950 to 990 um.

Trials
------

``flow/place.tcl`` of 6ba13f4 builds a region before global placement and takes it down before repair, so that
repair and clock buffers are placed freely and no cell is legalised out of a fence. The region is the strip from the
macro row's east edge (found from the placed macros, plus the halo) to the core's east edge, and it widens into both
bands beside the row's east end when the east logic needs more area. Every trial started from a copy of place-6's
``2_pdn.odb`` on three cores.

- The first attempt, with the dispatcher in the east logic and the region sized at 34% fill, diverged in the
  region's own global placement and then crashed in ``repair_design``::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  369 overflow: 0.195 HPWL: 1711453973
    Signal 11 received
    2# odb::dbModITerm::getParent() const in /usr/local/bin/openroad.bin

  The group had been destroyed after taking out only the cells that the script had put in it. Every member that the
  group and the region hold is now taken out first, after which ``repair_design`` ran through, and the region is sized
  at 25% fill, because global placement counts padding and pin density on top of the cells.
- place-7a, the dispatcher still in, needed both band ends beside bank 3 (x = 260 to 346 um) and pushed that bank's
  logic away from its macros. Setup repair began at -992 ps on 22,086 endpoints and ended at -422.8 ps on 15,111,
  the worst at ``bank[3].tlb_bank.hit_data[20]``.
  Detailed placement had not finished after 24 minutes and the run was stopped, so it left no database.
- place-7b held the walkers, walk-cache control, ACE port, invalidate engine and contexts in the strip alone::

    place: 14594 cells of the east logic, 2181 um2, in 1 boxes of the east region: 346 4 409 207
    [INFO GPL-1016] Region 'east_logic' placement finished at iteration 406

Results
-------

.. list-table::
   :header-rows: 1

   * - measure
     - place-6
     - place-7b
   * - walkers, centroid (um)
     - 315, 175
     - 367, 153
   * - walkers, 90% box in x (um)
     - 216 to 397
     - 329 to 389
   * - ACE port, 90% box in y (um)
     - 54 to 201
     - 151 to 178
   * - response crossbar, centroid (um)
     - 126, 187
     - 304, 70
   * - dispatcher, centroid (um)
     - 214, 31
     - 137, 33
   * - setup at the start of repair_timing, SS
     - -388.8 ps, 2,581 endpoints
     - -397.6 ps, 2,261 endpoints
   * - worst setup after placement, SS
     - -28.7 ps
     - -38.2 ps
   * - total negative slack after placement, SS
     - -87.9 ps
     - -2,247.8 ps
   * - failing endpoints after placement
     - 18
     - 151
   * - legalized HPWL (detailed_placement)
     - 2,175,255 um
     - 1,736,637 um

The strip shortened the wires by a fifth, and the paths between the ACE port and the walkers left the 1,000 worst.
The worst paths moved to the walk responses instead. The walkers now sit at the east edge, the response crossbar
followed them to the south-east, and 484 of place-7b's 1,000 worst paths run from the response crossbar to the
ports, 740 um on average, up to 998 um to port 0 in the north-west::

  -19.9 ps  response_xbar.port[0].priority_mask[3] -> port[0].miss_port.slot_data[4][42]

Both runs stay within the 60 ps that the Floorplan section allows at placement, but place-7b fails on eight times
as many endpoints, so the guidance is off again (2ed6bec) and placement is as in place-6. The picture of place-7b
was not committed. The walk responses reach all eight ports, so a region for the walkers would need the response
crossbar and the ports' walk response queues to follow, which this trial did not try.

Not run: clock tree, routing or sign-off on place-7b, and any trial at 8 walkers. The centroids come from the
unit grouping described above, so a gate between two units counts with one of them.
