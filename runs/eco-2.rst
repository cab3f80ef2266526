eco-2: incremental routing of the ECO stage
===========================================

The ECO stage (``flow/eco.tcl``) runs the block's repair after routing and the later functional ECOs, each of at most
300 cells added or moved, on a routed database. Its detailed routing must therefore rework only the nets that the
change touches. In eco-1 it did not: after 1,009 cells were changed and 2,431 nets lost their wires, the router's
first pass worked over the whole block (15,535 markers, 13 minutes at 12 threads, 27.9 GB) and was stopped.

eco-2 ran a scripted trial change on route-5's routed database and extracted wires (copied to this branch's own build
folder), found the cause, and changed the stage so that the router sees only the touched nets.

Trial change
------------

``flow/eco_trial.tcl`` is sourced by the stage in place of its repair when ``ECO_EDITS`` names it. Its outputs are
then ``5_2_eco_trial.odb`` and ``reports/eco_trial_*``. It picks cells by master, spread over the block by name:

.. list-table::
   :header-rows: 1

   * - edit
     - cells
   * - ``BUFx2_ASAP7_75t_L`` sized to ``BUFx4f_ASAP7_75t_L``
     - 5
   * - ``NAND2x1_ASAP7_75t_L`` swapped to ``NAND2x1_ASAP7_75t_SL``
     - 5
   * - ``BUFx2_ASAP7_75t_L`` inserted by ``insert_buffer`` on a scan flop's output with two or three loads
     - 5

Every run was started as ``ECO_EDITS=flow/eco_trial.tcl openroad -no_init -threads 6 -exit flow/eco.tcl`` on six cores
(``taskset``). The stage itself sets eight threads, and the router ran at six only in the run of the old script.

The router's lines
------------------

With the stage as committed at 8d7c9b5 (its repair replaced by the trial edits, the router at six threads and stopped
after its first pass), the 15 cells cost 35 nets their wires, but the router read every net and every guide of the
block, assigned tracks to all of them, and reworked every worker of the die::

  eco: 15 cells added or resized
  eco: 35 nets routed again
  Number of nets:           123668
  [INFO DRT-0157] Number of guides:     1585186
  [INFO DRT-0184] Done with 706875 vertical wires in 15 frboxes and 538103 horizontal wires in 8 frboxes.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:02:54, memory = 17723.00 (MB).
      Completing 60% with 170 violations.
      elapsed time = 00:12:44, memory = 25809.09 (MB).

The track assignment is that of route-5's own routing from scratch (706,869 and 538,101 wires). The pass was stopped
at 60%, 13 minutes in, because the process had passed 25 GB at six threads.

Cause
-----

OpenROAD's detailed router has no incremental mode. On a database with wires it still assigns tracks to every guide
and reworks every regular net, worker by worker over the whole die, in its first pass. The wires already in the
database do not spare it that work, and no option of ``detailed_route`` limits it to some nets. The size of the change
plays no part: 35 destroyed nets gave the same whole-block pass as eco-1's 2,431, only with fewer markers. The
incremental global routing does not widen it either, since the router read 1,585,186 guides, against 1,585,175 in
route-5's own routing. Route-5's database holds no fill.

Fix
---

The stage now holds every untouched net while the router runs. Each such net gets a copy of its wire as special wiring
(``dbSWire`` with one ``dbSBox`` for each segment and via), its own wire is detached and its guides are set aside, and
it is made special. The router then reads only the touched nets as regular nets and treats all other wiring as fixed.
After routing, the special wiring is destroyed and each held net gets its own wire and guides back. Three more steps
were needed:

* The router reads the guides of every net and stops at those of a special net (``[ERROR DRT-0218] Guide is not
  connected to design``), so the held nets' guides are cleared while it runs.
* The router stopped with signal 11 in ``dbITerm::setAccessPoint`` (``io::Writer::updateDbAccessPoints``) as it wrote
  its result, because route-5's pin access points were still stored. They are destroyed before the routing, and the
  router writes new ones. A test session without timing data, with three nets to route, then finished 98 s after
  reading the database, at 7.7 GB.
* The held wires left five shorts on M2 and M3 at the pins of the sized cells and new buffers, which no pass could
  remove because only the new net was free to move. Every net with a wire on M1 or M2 over a moved cell is therefore
  routed again too.

A threshold swap keeps the cell's outline, pins and obstructions (implant layers aside), so swapped cells stay in
place and their nets keep their wires. The global router's ``-end_incremental`` drops the wires of every net that it
routes again, so the wires of the swapped cells' nets are detached meanwhile and attached after.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - nets the router routed
     - guides read
     - first pass
     - markers after the first pass
     - markers at the end
     - peak memory
   * - eco-1, repair, old stage, 12 threads
     - 124,083 (all)
     - 1,587,551
     - 13.0 min
     - 15,535
     - not reached (stopped)
     - 27.9 GB
   * - trial, old stage
     - 123,668 (all)
     - 1,585,186
     - over 12.7 min (stopped at 60%)
     - 170 at 60%
     - not reached (stopped)
     - over 25.8 GB
   * - trial, held nets
     - 35 of 226 regular
     - 1,044
     - 1.6 min
     - 166
     - 5 shorts after 64 passes (39 min), then signal 11
     - 18.4 GB
   * - trial, held nets, M1 to M3 within 0.5 um of a moved cell released (407 nets)
     - 427 of 618 regular
     - 17,785
     - 5.4 min
     - 3,953
     - not reached (stopped)
     - 20.7 GB
   * - trial, held nets, M1 and M2 over a moved cell released (committed)
     - 52 of 243 regular
     - 1,786
     - 1.7 min
     - 364
     - 0 after 6 passes (4.7 min in all)
     - 16.0 GB
   * - trial, as above with every wire kept aside through the change (reverted, see Repair)
     - 52 of 243 regular
     - 1,786
     - 1.7 min
     - 364
     - 0 after 6 passes (4.6 min in all)
     - 16.0 GB

The regular nets that the router counts include about 190 nets with no wire in route-5 (nets of one pin), which it
does not route. Memory is that of the whole session (``/usr/bin/time -v``), whose timing data and global routes take
about 5 GB before the router starts.

With the wires kept aside through the change, the trial's log reads as follows. The committed stage gives the same
router lines, and prints ``20 nets routed again, 15 kept on swapped cells`` in place of the second line::

  eco: 10 cells added or of another outline, 5 swapped in place
  eco: 20 nets routed again
  eco: 32 nets over moved cells routed again
  eco: 123425 nets held, 52 left to the router, after 255 s
  Number of snets:          123427
  Number of nets:           243
  [INFO DRT-0157] Number of guides:     1786
  [INFO DRT-0184] Done with 768 vertical wires in 15 frboxes and 611 horizontal wires in 8 frboxes.
  [INFO DRT-0199]   Number of violations = 364.
  [INFO DRT-0199]   Number of violations = 64.
  [INFO DRT-0199]   Number of violations = 33.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  eco: detailed routing done after 529 s
  eco: held nets restored after 539 s

With the committed stage the whole trial took 12.9 minutes: 2.2 for the incremental global routing and the SPEF, 1.3
for placement, the touched nets' global routes and holding the other nets, 4.7 for the router and about 4 for
extraction and reports, at 16.0 GB. A comparison script in the build folder (not committed), which reads both
databases and compares every net's wire shape by shape (count and coordinates), found 123,427 nets with the same wire
as in route-5, 45 with another and 5 new ones, and every guide back (1,585,186). The first pass still visits every
worker of the die, so it takes one to two minutes however small the change.

Repair
------

The stage's own repair (sizing and threshold swaps for setup, then hold buffers) ran again on route-5 with the script
of 1854a55, which is the committed one (``openroad -no_init -threads 6 -exit flow/eco.tcl``, six cores). The repair
itself gave eco-1's figures, and the router then had 3,790 nets, but its first pass grew as large as a whole-block
one::

  [INFO RSZ-0051] Resized 820 instances: 265 up, 0 up match, 0 down, 555 VT
  [INFO RSZ-0032] Inserted 14 hold buffers.
  eco: changed: setup -42.8 ps, hold 10.8 ps at ss
  eco: changed: setup 90.4 ps, hold 5.0 ps at ff
  eco: 629 cells added or of another outline, 380 swapped in place
  eco: 1438 nets routed again, 0 kept on swapped cells
  eco: 1349 nets over moved cells routed again
  eco: 120102 nets held, 3790 left to the router, after 408 s
  Number of nets:           3981
  [INFO DRT-0157] Number of guides:     106509
      Completing 30% with 5694 violations.
      elapsed time = 00:03:06, memory = 24703.94 (MB).

The run was stopped at 40% of the first pass, 12.5 minutes after its start, because the session had reached 26.7 GB
and the machine's free memory had fallen to 8 GB. The repair's routing was therefore not finished, and its final
marker count, timing and run time are not known.

Two things made the router's share this large. First, 3,790 nets went to the router, 1,003 more than the 2,787 that
the stage chose, and the swapped cells kept none of their wires. The incremental global routing drops the wires of the
nets that the repair touches, moves that were tried and undone included: a session that ran only the repair counted
123,472 nets with wires before it, 121,859 after the setup repair and 121,451 after the hold repair. Second, freeing
nets over moved cells added 1,349 nets for 629 cells. With a few thousand nets the router's first pass runs at
whole-block memory (about 25 GB) and marker density (5,694 at 30%, against 5,675 in eco-1), since every worker then
has a net to route among fixed wires.

Keeping every wire detached from the start of the change until the global routes were updated brought the router's
share down to 2,943 nets (1,505 chosen, 1,438 freed over 668 moved cells), and the trial routed as before. But hold
repair then reported ``Inserted 459 hold buffers`` in place of 14, with the same slacks after it (setup -42.8 ps, hold
10.8 ps at SS). That run was stopped at the router's start, the cause was not found, and the change was reverted.

A repair of this size therefore still needs its wires kept without changing the repair, a smaller set of freed nets,
and the router in a session of its own without the timing data and global routes (about 5 GB), or the DEF splice
method (``signoff help closing``, section "ECOs (seen on sky130hd)"), so that it fits in 20 GB. The functional ECOs of
at most 300 cells lie between the trial and the repair in size, and were not tried.

Not run or open
---------------

* The router's marker count covers only the routed nets against everything else. Markers between two held nets are not
  checked again (route-5 left 128), and no sign-off run was made on the trial's database.
* The router writes pin access points only for the pins that it routed (1,361, against 17,426 in route-5). Nothing
  after this stage reads them, and the next ECO round destroys them anyway.
* The stage's router now runs at the stage's eight threads, not at 12 as before.
* ``make eco`` was not run, because this build folder holds only route-5's outputs, so make would have routed the
  block again from synthesis. The stamp of the stage still covers ``flow/eco.tcl``. ``flow/eco_trial.tcl`` is not in
  it, as it is read only when ``ECO_EDITS`` is set.
* Freeing every net on M1 to M3 within 0.5 um of a moved cell freed 407 nets for 10 cells, and the first pass left
  3,953 markers, so the stage frees only nets on M1 and M2 over the cell itself.
