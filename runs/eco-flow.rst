eco-flow: implementation of the functional ECOs
===============================================

Each functional ECO is a netlist change on the frozen base's routed database, written as a list of OpenROAD network
edit commands (``eco/NAME_edits.tcl``). ``flow/eco_functional.tcl`` applies it, places and stitches the new cells,
routes only the nets that changed and writes the final database, netlist, DEF, GDS and SPEF under
``build/eco/NAME/flow``. The patched RTL is synthesised by the base's own script for sign-off's equivalence check, and
each revision is signed off with its own configuration, ``signoff/mmu_NAME.toml``.

The flow was proved on route-6's routed database with a trial change of five cells, and then run with the real edit
lists of both ECOs on route-6. s2kill routed with no marker. rtprio misses setup by some 300 ps in its new logic, and
its routing was stopped when the router passed 14 GB. Neither ECO was run on the frozen base, whose routed database
was not finished, and neither was signed off.

Method
------

The script runs in three OpenROAD sessions, chosen by ``ECO_PART``, so that the router runs without timing data.

.. list-table::
   :header-rows: 1

   * - part
     - reads
     - does
     - writes
   * - ``edit``
     - ``6_final.odb``, ``5_2_eco.spef`` of the base, ``eco/NAME_edits.tcl``
     - edits, placement, scan stitching, clock check, timing of the new logic, incremental global routing
     - ``5_eco_placed.odb``, ``reports/eco_*.txt``, ``reports/eco_frozen.toml``
   * - ``route``
     - ``5_eco_placed.odb``
     - detailed routing of the changed nets with every other net held, fill, stream-out
     - ``6_final.odb``, ``.def``, ``.v``, ``.gds``
   * - ``report``
     - ``6_final.odb``
     - extraction and timing at SS and FF
     - ``6_final.spef``, ``reports/eco_timing.txt``, ``reports/eco_paths.txt``

``make eco-NAME`` builds the patched tree, synthesises it and runs the three parts, then counts the change.

Edits
~~~~~

Fill is removed first and placed again after routing. The base's instances, masters, places and clock pins are
recorded before the edit list is sourced. Every edit command is checked, because the network edit commands only
warn and return 0 on a name that matches nothing. ``make_net`` of this OpenROAD appends a number to the name that it
is given (``eco_trial_mix`` became ``eco_trial_mix66445``), so the script makes nets in the database under their own
names. A new instance must be unplaced.

The clock tree must be untouched: no clock pin of the base may change its net, no new cell may be a clock gate or
drive a clock pin, and every new register must hang on a net that already clocked a register. Any breach stops the
run.

Placement
~~~~~~~~~

Each new cell is put at the centroid of the placed pins on its nets, leaving out clock nets and nets of more than 40
pins (scan enable, resets). A cell that reaches only other new cells is placed in a later round from their positions.
Every other placed instance is then set LOCKED, ``detailed_placement`` legalises the new cells and any cell resized to
another outline, and the locked instances become PLACED again. A cell resized to one of the same outline (a
threshold swap) stays in place and keeps its wires.

Scan
~~~~

Each new register is stitched into the chain just ahead of the nearest register on its own clock leaf: its SI takes
that register's SI net, its QN drives that register's SI, and its SE joins that register's scan enable net. The
script traces every chain from ``scan_out`` back to ``scan_in`` before and after stitching, through scan flops and
the buffers of the shift path, stops if the chains grew by other than the number stitched, and writes the new lengths
to ``reports/eco_scan_lengths.txt``. The scan check takes those lengths in place of the placement's band lengths (the
``--lengths`` option of ``tests/scan/scan_chains.py``). Without them it fails any ECO that adds a register, since the
bands of ``ceil(flops / 16)`` no longer hold.

Timing of the new logic
~~~~~~~~~~~~~~~~~~~~~~~

Only pins of new cells are judged, with the base's extracted wires and no wire on the new nets. A missing wire makes
setup look better and hold worse than after routing, so setup keeps the flow's margin at global routing (45 ps) and
hold the base ECO stage's (5 ps).

Setup is mended by sizing alone. In each of up to three rounds every new cell with a failing pin takes the next faster
member of its family (the SLVT flavor, then the next drive strength), and a round that leaves the worst slack lower
is taken back. ``repair_timing`` with every base cell and net set dont-touch took all of the block's setup misses
(1,144 on rtprio's edit) and had not finished its first endpoint after ten minutes. Trying each size of each cell in
turn was as slow, since every change updates the timing of the whole block.

Hold is mended one endpoint at a time with ``insert_buffer`` (``BUFx2_ASAP7_75t_L``, at most four an endpoint) on
the D and SI pins that new cells feed. ``repair_timing -hold`` took every hold miss of the base too, and with the
base held it stopped on a new net (RSZ-3009). New buffers are legalised with the new cells. A miss that remains is
printed and the run goes on, and the report part gives the new logic's slack on extracted wires.

Routing
~~~~~~~

Nets of moved and new cells and nets whose pins changed lose their wires before ``global_route -end_incremental``.
The route part then uses the base ECO stage's method (``flow/eco.tcl``, eco-2 run record): every other net is held as
special wiring with its guides set aside, nets with M1 or M2 wiring over a moved cell are routed again too, the old
pin access points are destroyed, and after ``detailed_route`` each held net gets its own wire and guides back. Fill
and the GDS follow the finish stage.

Count
~~~~~

``scripts/eco_count.py`` compares the final DEF with the base's: cells added, removed, resized and moved, nets
whose routing changed, and fill cells that changed (not counted). It fails when cells added plus moved exceed 300.
Sign-off's frozen check gives the same figures, but no limit on them.

Synthesis of the patched RTL
----------------------------

``flow/synth.tcl`` writes to ``build/flow`` relative to where it runs, and its content is part of the base's stamp.
It is therefore run unchanged in ``build/eco/NAME/synth``, which holds a link to ``flow`` and its own ``build/flow``,
with ``FLOW_RTL`` naming the patched tree's ``rtl/*.v``. Its netlist is copied to ``build/eco/NAME/synth.v``
(``files.synth``). The base's netlist and stamps are not touched.

Sign-off configurations
-----------------------

``signoff/mmu_s2kill.toml`` and ``signoff/mmu_rtprio.toml`` hold the layout parts below and a copy of the base's
function settings, which the function side of each ECO replaces. Each is named ``mmu-NAME``. Whether sign-off
applies the base's pending rows (``mmu:...``) to that name was not checked.

.. list-table::
   :header-rows: 1

   * - part
     - setting
   * - include
     - ``signoff/mmu.limits.toml``, ``signoff/mmu_power.toml``, ``$layout/reports/eco_frozen.toml``
   * - ``[vars]``
     - ``base = "build/flow"``, ``layout = "build/eco/NAME/flow"``
   * - ``[files]``
     - ``synth = "build/eco/NAME/synth.v"``, ``odb`` and ``gds`` of ``$layout``
   * - ``[frozen]``
     - ``start = "$base/6_final.odb"``, ``keep = ["pins", "outline", "clock_tree", "placement"]``
   * - ``[power]``
     - the base's bump feed points, from ``signoff/mmu_power.toml``

``make power-sources`` copies the ``[power]`` table that ``flow/bumps.tcl`` writes (``reports/power_sources.toml``)
to ``signoff/mmu_power.toml``, so both ECOs share the base's bumps. Sign-off counts each new register as a change of
the frozen clock tree, and an ``except`` entry that matches no change fails, so the edit part writes the new
registers' names to ``reports/eco_frozen.toml``, which the configuration includes. ``signoff validate`` of an ECO
configuration therefore needs that ECO's run first. Fill that comes and goes around the new cells is not counted by
the frozen placement and needs no entry.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``eco-NAME``
     - patched tree, its synthesis, the ECO on ``build/flow``, the count
   * - ``eco-signoff-NAME``
     - ``signoff run signoff/mmu_NAME.toml`` into ``build/signoff/NAME``, then the own checks below
   * - ``eco-count-NAME``, ``eco-count-broken-NAME``
     - the count, and its failure on a copy with 301 more cells moved by one site
   * - ``eco-scan-sim-NAME``, ``eco-clock-report-NAME``, ``eco-vt-share-NAME``
     - scan shift simulation, insertion and skew, SLVT share on the ECO's layout
   * - ``eco-xsim-NAME``
     - four-state reset simulation of the patched RTL
   * - ``eco-trial``
     - the trial on ``ECO_TRIAL_BASE`` (a copy of route-6's final database, DEF and SPEF)
   * - ``signoff``
     - the base, then ``eco-signoff-s2kill`` and ``eco-signoff-rtprio``; prints each verdict and fails if any
       revision is not signed off

Trial on route-6
----------------

``tests/cases/eco_trial_edits.tcl`` adds two registers on the clock leaf of ``ace_read.accepted_id`` with an XOR2
ahead of the first and a NAND2 ahead of the second, gates the next state of ``ace_read.beat_id[0]`` with an AND2 on
the second register's output, and resizes ``ace_read.accepted_id[1]`` to ``SDFHx2``. Each part was run as
``ECO=trial ECO_PART=... openroad -no_init -threads 2 -exit flow/eco_functional.tcl`` on copies of route-6's
``6_final.odb``, ``6_final.def`` and its extracted SPEF in this build folder::

  eco: edits add 5 cells, remove 0, resize 1
  eco: eco_trial_second shifts into ace_read.address_accepted$_SDFF_PP0_ (clock_leaf_519_clk)
  eco: eco_trial_first shifts into ace_read.outstanding\[4\]$_SDFF_PP0_ (clock_leaf_519_clk)
  eco: chain 13 from 954 to 956 flops
  eco: new logic placed: setup 405.940613 ps, hold 13.566176 ps
  eco: 15 nets to route after 183 s
  eco: 6 nets over moved cells routed again
  eco: 114567 nets held, 21 left to the router, after 57 s
  [INFO DRT-0199]   Number of violations = 67.
  [INFO DRT-0199]   Number of violations = 0.
  eco: detailed routing done after 187 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 5, 0, 1, 0
   * - nets rerouted
     - 21
   * - fill cells changed (not counted)
     - 57
   * - router markers after the first pass, at the end
     - 67, 0 (6 passes)
   * - time: edit, route (router alone), report
     - 3.2 min, 3.9 min (2.2), 2.9 min
   * - peak memory: edit, route, report
     - 5.3 GB, 6.3 GB, 3.2 GB

The resized register kept its place. ``make eco-trial ECO_THREADS=2`` then ran the three parts and the count again
in 10.8 minutes, with the same figures.

Sign-off's frozen check (``signoff run signoff/mmu_s2kill.toml --only frozen -D base=build/route6 -D
layout=build/eco/trial/flow``, 3.9 minutes, 5.5 GB) passed all five items and gave the count's figures. With the
first draft of the configuration it failed twice: ``clock_tree`` counted the two new registers as added
(``eco_trial_first (added)``), and an ``except`` entry for fill matched no change, since the frozen placement does
not count fill. Both led to the generated ``eco_frozen.toml``.

The project's own checks on the trial's layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report at SS (``scripts/clock_report.tcl``)
     - pass: 15,276 clock pins, insertion 284.3 ps, skew 66.7 ps
   * - SLVT share (``scripts/vt_share.tcl``)
     - pass: 6.6% of 111,549 cells
   * - scan shift simulation with the ECO's chain lengths
     - pass: 16 of 16 chains after 1,084 shifts
   * - count, and its failure on the shifted copy
     - pass (5 added or moved), fail as it must (306)

.. list-table::
   :header-rows: 1

   * - timing on extracted wires
     - route-6
     - trial
   * - worst setup slack at SS
     - -41.7 ps
     - -41.7 ps
   * - worst hold slack at SS
     - -4.8 ps
     - -4.8 ps
   * - worst setup slack at FF
     - 251.6 ps
     - 251.6 ps
   * - worst hold slack at FF
     - -4.4 ps
     - -4.4 ps

The worst paths are route-6's own: its pending setup miss, and hold into a bank's macro. The new logic needed no
repair. To try the hold repair, the edit part was run once more with ``ECO_HOLD_MARGIN=20``: three buffers
took the new logic's hold from 13.6 to 21.9 ps. That run was not routed.

The scan check on the trial's netlist (``tests/scan/scan_check.sh``, 1,084 shifts) failed chains 13 and 15 against
the placement's band lengths (956 and 946 flops against 954 and 948) and passed 16 of 16 with the ECO's lengths. The
count failed a copy of the trial's DEF with 301 more cells moved by one site (306 over the limit of 300).

Real edit lists on route-6
--------------------------

The edit part was run on route-6 with the edit lists committed on the two ECOs' branches, copied to this build
folder. s2kill's list names registers only, so it was run as committed. rtprio's list finds some combinational nets
by function in a given netlist, so it was generated again from route-6's ``6_final.v`` by its own generator
(``eco/rtprio_edits.py``), which gave 233 cells in place of the 211 for the frozen RTL's netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - s2kill
     - rtprio
   * - cells added (registers)
     - 113 (0)
     - 233 (37)
   * - chains grown
     - none
     - 6, 7 and 8, from 954 to 969, 967 and 963 flops
   * - new logic after placement, setup and hold
     - 98.1 ps, 23.3 ps
     - -326.5 ps, 8.3 ps
   * - new logic after sizing, setup
     - no sizing needed
     - -273.9 ps (188 cells sized)
   * - nets that lost their wires in the edit part, and nets over new cells released
     - 243, 278
     - 424, 499
   * - edit part, peak memory
     - 3.1 min, 5.3 GB
     - 6.4 min, 5.3 GB
   * - router markers after each pass
     - 2116 359 199 14 2 2 1 1 0
     - 1,644 at 60% of the first pass (stopped)
   * - route part, peak memory
     - 18.9 min (router 17.4), 8.5 GB
     - stopped after 9.5 min at 14.1 GB
   * - cells added, removed, resized, moved, nets rerouted
     - 113, 0, 0, 0, 518
     - not reached

s2kill's list makes every net under its cell's name (``make_instance s2kill_active`` and ``make_net s2kill_active``).
The edit part renames all 113 of them ``NAME_net``, since extraction takes a net's nodes for the pins of a cell of the
same name, as it did on route-6's scan enable buffers.

rtprio's new logic misses setup at SS by 318.9 ps with the 45 ps margin, before its nets have any wire. The first
sizing round (188 cells one step faster) took the worst slack from -326.5 to -273.9 ps. The second (128 cells) made
it worse, -305.9 ps, through the larger loads on the base's drivers, and was taken back. Route-6's own worst setup
slack is -41.7 ps, so the edit lengthens paths that were already near the period. The worst path after sizing
(``reports/eco_new_paths.txt`` of a second edit run) runs from ``port[4].miss_port.read_slot`` through the port's
credit test (``_085318_``, the net that the edit cuts) and eight new cells (``rtprio_cut_4`` to
``rtprio_credit_cut_3_0``, 262 ps at SS) into the request path of ``bank[0].tlb_bank.request_address[3]``::

     2   11.00  200.16   76.32  592.12 v _085318_/Y (AOI221x1_ASAP7_75t_L)
     1    0.99   59.17   30.40  622.52 ^ rtprio_cut_4/Y (INVx1_ASAP7_75t_SL)
    23   10.16   81.89   74.32  772.09 v rtprio_waiting_3/Y (OR4x1_ASAP7_75t_SL)
     1    0.85   14.06   20.97  853.92 v rtprio_credit_cut_3_0/Y (AO21x1_ASAP7_75t_SL)
                               -273.90   slack (VIOLATED)
 The flow reports such a miss and
goes on, and sign-off's slack check then fails the revision. An edit of this depth needs retiming in the RTL or
buffering that the flow does not yet do.

Routing waited for the base's own detailed routing, which began at 04:14: the s2kill route part, started at the same
moment, was stopped while it read the database, and run again at 05:05. On s2kill the router took nine passes
where the trial took six, since 521 nets with new cells among the held wires left 2,116 markers after the first pass.
rtprio's 923 nets grew the session to 14.1 GB in its first pass, against the 8 GB that this work was given, with the
machine's free memory at 13 GB, so it was stopped.

s2kill's routed layout on route-6, against route-6 itself:

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - s2kill
   * - worst setup slack at SS, FF
     - -41.7 ps, 251.6 ps
     - -41.7 ps, 253.4 ps
   * - worst hold slack at SS, FF
     - -4.8 ps, -4.4 ps
     - -4.8 ps, -4.4 ps
   * - new logic on extracted wires, setup and hold
     -
     - 93.7 ps, 41.7 ps
   * - clock report at SS, insertion and skew
     - not run
     - 286.3 ps, 68.7 ps (pass)
   * - SLVT share
     -
     - 6.6% (pass)
   * - scan shift simulation
     -
     - 16 of 16 chains (pass)
   * - sign-off's frozen check
     -
     - 4 of 4 items (pass)

Sign-off's frozen check counted 518 rerouted nets where the count first gave 519. The one net apart
(``_014422_``) held the same segments in another order in the DEF, so the count now compares each net's segments as
a set, and gives 518.

Not run or open
---------------

* Neither ECO ran on the frozen base, whose routed database was not finished, and no ECO was signed off: only
  ``--only frozen`` ran, on the trial and on s2kill. ``make eco-NAME``, ``make eco-signoff-NAME`` and ``make
  signoff`` were not run; ``make eco-trial`` was.
* rtprio on route-6 was not routed (stopped at 14.1 GB), and its new logic misses setup by 318.9 ps with the margin.
  The flow has no buffering or restructuring for such a miss.
* The synthesis rule ran on s2kill's patch from its branch (copied here, not committed; 86,752 cells, about two
  minutes). Equivalence of an ECO netlist to it was not run, and rtprio's patch was not synthesised.
* The four-state reset simulation ran on s2kill's patched RTL (``make eco-xsim-s2kill``, pass), not on rtprio's.
* The trial was routed with the script of commit b2a53d5, s2kill with that of 47369a2. The edit part of the final
  script (ee7a228) ran on rtprio with the same figures, and the one before it on the trial; the route and report
  parts have not changed since s2kill's run, apart from the new logic's slack in the report. The hold repair ran only
  in the edit part of one trial run with ``ECO_HOLD_MARGIN=20``.
* ``signoff validate`` of an ECO configuration needs that ECO's run, since it includes the run's
  ``eco_frozen.toml``; it was validated with the trial's.
* New nets have no parasitics when the new logic is judged in the edit part, so a path that fails only with its
  wires shows first in the report part (``new_logic_setup_slack_ps``).
* The router's markers cover the routed nets against everything else; markers between two held nets are not checked
  again. Sign-off's routing and drc checks were not run on any ECO layout.
