MMU block integration
=====================

``mmu`` is integrated into the SoC as a hard block. The SoC carries two instances, one for each cluster, and each has
its own clock pin, reset, miss ports, ACE port, invalidate channel and bumps. The top reads the block through views
written from the finished layout database of the block's own flow, and the block's sign-off covers everything inside
its outline. Views handed to the SoC are written from a database that has passed that sign-off (SIGNOFF PASS). Views
written from any other database serve for trial integration only.

Both instances must be of the same revision, because the views of every revision name the cell ``mmu``.

Revisions
---------

The block is delivered in three revisions. The ECOs change no pin, so the abstract and the pins' places are the same
in all three, and the SoC can move from one to another without changing its wiring. The netlist, the layout, the
parasitics and the timing differ, and each revision is signed off on its own. The mode constraints differ only in the
register that their port budgets count from (see Constraints at the top).

.. list-table::
   :header-rows: 1

   * - revision
     - function
     - database
     - sign-off output
   * - ``base``
     - as in the MMU block specification
     - ``build/flow/6_final.odb``
     - ``build/signoff/mmu``
   * - ``s2kill``
     - base, and an invalidate by IPA also poisons every walk in flight of its VMID that has begun its stage-2 reads
     - ``build/eco/s2kill/flow/6_final.odb``
     - ``build/signoff/s2kill``
   * - ``rtprio``
     - base, and eight configuration bits, written by a configuration packet on the invalidate channel, mark miss
       ports as real-time. A real-time port wins the bank arbitration.
     - ``build/eco/rtprio/flow/6_final.odb``
     - ``build/signoff/rtprio``

Release 1.0 delivers the three revisions from one build (run record release-1). The base is signed off. The s2kill
and rtprio revisions pass every check of their sign-off but equivalence, whose proof the sign-off command leaves
undecided on registers outside the change, so their views are for trial integration only. Release 1.0.1 keeps the
layouts and sign-off results of release 1.0 and adds plain mode constraints and views of mode ``shift`` to each
revision's hand-off (run record handoff-3). Release 1.1 delivers the three revisions again from one build (run record
release-2), on a base that carries spare cells for a later change on the metal layers alone (see Spare cells). Its
layouts, netlists, parasitics and views differ from release 1.0's; its pins and abstract outline do not. Release 1.2
lays the base out again on a 2:1 die of 414.72 x 207.36 um with the reset and real-time mends, so its outline and
every pin differ from release 1.1's (see Pins). Its base is signed off, with hand-off views that ``make
handoff-check`` holds to flat timing (run records release-4 and release-5). The s2kill and rtprio revisions pass every
check of their sign-off but equivalence, which the command leaves undecided on registers outside the change and ABC's
``iprove`` proves (run record release-5), so they are not signed off and their views, written from release 1.2 with
manifests left incomplete for that item alone, are for trial integration only.

The real-time bits are given in the interface's "Real-time ports", and the walks that s2kill poisons in its "A by-IPA
invalidate against a walk, revision s2kill".

Views
-----

``make handoff REVISION=NAME`` writes the views of one revision into ``build/handoff/NAME``, and ``make handoff-all``
writes all three. Each step runs in an OpenROAD session of its own, logged under ``logs/``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - ``mmu.gds``
     - layout, as streamed by the flow's finishing stage
     - copy of the flow's GDS
   * - ``mmu.lef``
     - abstract with signal pins, supply pins and obstructions
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``mmu_ss.lib``
     - timing model at SS (0.63 V, 100 C)
     - ``write_timing_model``, mode ``func``, SS cell libraries only
   * - ``mmu_ff.lib``
     - timing model at FF (0.77 V, 0 C)
     - ``write_timing_model``, mode ``func``, FF cell libraries only
   * - ``mmu_ss_early.lib``, ``mmu_ff_early.lib``
     - early timing models at SS and FF, read for early paths (``read_liberty -min``)
     - ``write_timing_model`` on copies of the corner's cell libraries at their lowest pin capacitances
       (``scripts/min_caps.py``), merged into the late model by ``scripts/early_view.py``
   * - ``mmu_shift_ss.lib``, ``mmu_shift_ff.lib``, ``mmu_shift_ss_early.lib``, ``mmu_shift_ff_early.lib``
     - the same four models in mode ``shift``, at the scan clock, with ``scan_en`` free
     - as the models of mode ``func``, from ``mmu_shift.sdc``
   * - ``mmu.spef``
     - extracted parasitics of the block's signal nets, for every corner
     - ``extract_parasitics`` with the kit's rules
   * - ``mmu.v``
     - gate-level netlist without fill, tap and decap cells, for timing and simulation at the top
     - ``write_verilog -remove_cells``
   * - ``mmu_lvs.v``
     - gate-level netlist with every cell and the supply connections, for LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``mmu_func.sdc``, ``mmu_shift.sdc``
     - the block's mode constraints as plain SDC, with the port budgets against a register clock pin by name
     - ``flow/handoff_sdc.tcl`` and ``scripts/plain_sdc.py`` from ``constraints/``
   * - ``mmu_spares.csv``
     - the spare cells, with their places and what drives their inputs (see Spare cells)
     - ``flow/handoff_spares.tcl``
   * - ``signoff/``
     - the revision's sign-off results: ``report.json`` and the reports of timing, IR and equivalence
     - copies from the sign-off output
   * - ``manifest.json``
     - the database and GDS (sha256) that each view was written from, each view's sha256, and the status of each
       copied result
     - ``scripts/handoff_results.py``

The hand-off stops with an error when the database or GDS is missing, when the GDS is older than the database, when a
signal net has no wires, when a loaded net has no parasitics in a timing session, and when an SDC name matches nothing.
It also stops when a sign-off result is missing, when the sign-off judged another database or GDS than the views were
written from, when a view was written from another database, and when ``mmu.spef`` differs from the sign-off's
extraction at any corner. The manifest is then written as ``manifest.incomplete.json``, with the reasons. A failing
sign-off result is copied and named in the manifest, and the views are then for trial only.

The memories are instances of ``fakeram_256x128`` and ``fakeram_256x64``. The PDK ships them as abstracts only, so
``mmu.gds`` holds them as empty cells of those names, and the top takes their LEF and Liberty from the PDK.

Abstract
~~~~~~~~

The block routes signals on M2 to M7 and carries its power grid on M8 and M9, which leaves no room for the top to route
over it. The abstract therefore blocks every layer that holds a shape over the whole outline, and the top connects only
at the pins. The VDD and VSS pins are the M9 straps, which the SoC's bumps feed directly (see Supply).

Timing models
~~~~~~~~~~~~~

The Liberty views of mode ``func`` are made with ``scan_en`` held at 0 and the clock propagated through the built
tree, on the parasitics of ``mmu.spef``. Each holds setup and hold arcs from ``clk`` to the inputs, clock-to-output arcs
over the output load, and the block's clock insertion as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of ``clk``. VDD and VSS appear as input pins without arcs. The views carry no power, and the top takes the block's power
from its sign-off (``power_mw`` in ``report.json``).

Each view is written in a session of its own, with only that corner's cell libraries loaded. With both corners in one
session the fast view would take the slow corner's clock-to-output times, which hides hold misses at the top.

A Liberty arc has one table for early and late paths, and ``write_timing_model`` fills it from the late path. The cell
libraries give each input pin a capacitance range, and OpenSTA times early paths on the low end of it and late paths
on the high end, so an early path out of the block through its clock tree and output buffers is up to 35 ps faster at
SS than the late view says. Each corner therefore has a second view, ``mmu_CORNER_early.lib``. Its clock-to-output
arcs are written in a session that reads copies of the cell libraries with every pin at the low end of its range
(``scripts/min_caps.py``, into ``logs/libs_CORNER/``), where the late path equals the flat early path. Its input
checks and the clock's tree paths are those of the late view, since a hold check at an input pairs the early data path
outside the block with the late clock inside it. The top reads both views of a corner, for example in OpenSTA::

  read_liberty -corner ss -max mmu_ss.lib
  read_liberty -corner ss -min mmu_ss_early.lib

The SDC that the views are made from is the mode's SDC without its ``set_driving_cell``. ``write_timing_model`` would
count the driving cell into every arc, and the top, which times its own drivers into the block's pins, would then count
it twice. The views hold no derate and no clock uncertainty, so the top applies its own to them.

The views of mode ``shift`` are made in the same way from ``mmu_shift.sdc``, with ``clk`` at the scan clock's 10 ns,
less the case analysis that holds ``scan_en`` at 1. Held at 1, ``scan_en`` would have no arc, and the top could not
time its change between shift and capture. OpenSTA would also pass no clock edge through the clock gates (see
Constraints at the top). With ``scan_en`` free, the shift views clock every register and carry the shift paths
through the scan inputs, the setup and hold arcs of ``scan_en`` to the scan flops and clock gates, and the D paths of
the functional inputs at the scan clock. The top reads them in its scan shift mode, in place of the views of mode
``func``.

ASAP7 has one RC extraction rule set, and sign-off's extractions at SS, TT and FF are equal, so one SPEF serves every
corner. The hand-off confirms that ``mmu.spef`` equals each of them. Both views use the memories' only Liberty view,
which is typical.

Accuracy of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` times every port through each corner's views of each mode (the late view for late paths, the
early view for early ones) and through the flat database on ``mmu.spef``, at the same corner and with the same plain
constraints (port delays of 0 at the block's pins, 5 fF loads, no derate, ``scan_en`` at 0 in ``func`` and free in
``shift``). Each input gives the worst setup and hold slack of the paths that start at it, and each output the latest
and earliest clock-to-output time. The check fails a difference above 5 ps, and a port that is timed on one side
only. On the release-1 databases it passed for all three revisions at both corners in both modes (run record
handoff-3), and on release 1.1's it passes again (run record release-2). The worst differences, view minus flat, of
release 1.0's base are below; on release 1.1's, every clock-to-output figure lies within -1.3 to -0.3 ps and every
setup and hold figure within 0.0 ps, on all three revisions:

.. list-table::
   :header-rows: 1

   * - ports
     - setup and hold at inputs
     - latest clock to output
     - earliest clock to output
   * - miss ports (784 inputs, 384 outputs)
     - 0.0 ps
     - -1.4 ps
     - -1.3 ps
   * - ACE port (109 and 42)
     - 0.0 ps
     - -1.2 ps
     - -1.2 ps
   * - invalidate channel (67 and 2)
     - 0.0 ps
     - -0.7 ps
     - -0.7 ps
   * - ``rst_n``
     - 0.0 ps
     -
     -
   * - scan (16 inputs, 17 with ``scan_en`` in ``shift``, and 16 outputs)
     - 0.0 ps
     - -0.4 ps
     - -0.4 ps

Each figure is the worst of SS and FF and of both modes, and the stage-2 kill's and the real-time priority's are the
same. Ports without a timed path have none on either side. They are the reserved and unused inputs, the constant
outputs, and ``scan_en`` in ``func``.

The late view read for early paths too, as a tool that reads one Liberty file for a corner would, gives earliest
clock-to-output times up to 34.5 ps late, which makes hold at the top optimistic (run record handoff-2). A top that
cannot read a separate early view must time the paths out of the block flat, with ``mmu.v`` and ``mmu.spef`` read for
each instance (``read_spef -path``), or keep a hold margin of 35 ps at SS and 20 ps at FF on them.

Clock
-----

The block's port budgets count from the mean clock arrival at its port registers, because the cores and the
interconnect are balanced to that arrival (MMU block interface, section "Ports"). The top's tree must deliver ``clk``
to the block's pin earlier than to the facing registers of the cores and of the interconnect port by exactly that
insertion delay. It is balanced at SS, and the difference at FF, where the block's tree and the top's scale apart,
counts against the top's own skew.

.. list-table:: Clock arrival from the ``clk`` pin on release 1.2's base (release-4's sign-off and views), with release 1.1's (release-2) after the slash
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean at the port registers (sign-off's ``clock_arrival_clk_func_CORNER_ns``), the balance target
     - 281 / 257 ps
     - 226 / 208 ps
     - 196 / 182 ps
   * - earliest register (``min_clock_tree_path``, rise)
     - 229 / 205 ps
     -
     - 156 / 146 ps
   * - latest register (``max_clock_tree_path``, rise)
     - 311 / 292 ps
     -
     - 231 / 213 ps

Each revision's own figures are in its ``report.json`` and views. The specification's limit on the latest arrival is
350 ps at SS. Note that ``max_clock_tree_path`` is the latest register, not the mean. A top tree balanced to it clocks
the block's port registers about 30 ps (SS) ahead of the cores, which the port budgets do not allow for. Sign-off
holds every port register within 62.5 ps of the mean (37.6 ps on release 1.2's base, 39.2 ps on release 1.1's). The
mean moved by 24 ps at SS from release 1.1 to 1.2, with the new die and the slower early half of the tree, so a top
balanced to an earlier block is to be balanced again.

The timing arcs of the views include the block's own tree, so timing at the top with the views is right whatever the
balance. The balance only decides whether the budgets are met. ``scan_clk`` (10 ns) enters on the same pin.

Reset
-----

``rst_n`` is synchronous to ``clk`` and timed as a port with 625 ps of input delay, so the top drives it from a
register clocked by the same ``clk``, after its own reset synchronizer. Each instance has its own ``rst_n``.

- ``rst_n`` stays low for at least 4 cycles. A shorter pulse is outside the specification.
- It is asserted only while the block's ACE port is idle, with no AR pending and no read outstanding, or together with
  the reset of the interconnect port that serves the block, because a read in flight cannot be withdrawn. Where the
  SoC cannot stop the cores' misses before a reset, it resets that interconnect port with the block.
- The cores drop their unanswered requests when the block is reset. The ready outputs and ``ace_arvalid`` are low
  from the edge after the first at which ``rst_n`` is sampled low, so no transfer is taken during reset and an AR
  address still pending then is withdrawn, as the AXI reset rule allows for an interconnect port reset with the block.
- A request or packet can be taken from edge H259, the 259th edge after the first at which ``rst_n`` is sampled high,
  once ``miss<i>_req_ready`` and ``inv_ready`` have risen. A reset asserted again before then starts the sequence over.

The sequence at the pins is given in MMU block interface, section "Reset".

ACE read port
-------------

The port is a read-only ACE5-Lite manager. The interconnect port that serves it must accept the following:

- Every read is a single-beat ReadOnce of one aligned 8-byte descriptor, inner shareable, write-back allocate,
  privileged, non-secure data (the constant AR fields of MMU block specification, section "Ports").
- ``ace_arid`` is 4 bits wide and carries the index of the walker, 0 to 7. Each ID has at most one read outstanding,
  so the port has at most 8. Read data of different IDs may return in any order. Both instances use the same IDs, so
  the interconnect tells them apart by port.
- ``ace_rready`` is high whenever the block is out of reset, from the second edge after it leaves reset.
- SLVERR and DECERR end the walk with an external abort (fault 7). OKAY and EXOKAY count as success.
- An R beat whose ID has no read outstanding is taken and dropped, at any time. This covers beats of reads from before
  a reset in which the rule above was broken, as long as no new read is outstanding on their ID.
- The reset rule of the section above applies to the whole port.

Pins
----

The pins lie on fixed edges (MMU block specification, section "Floorplan"). Their places below, in um from the lower
left corner of the 414.72 x 207.36 um die of release 1.2, were read from the placed database of run release-3.
``make handoff-pins`` holds every revision's abstract to the same pins, supply straps and size; it has not run on
release 1.2, whose hand-off has not been written. Release 1.2's
2:1 die is 12.528 um wider and 2.16 um lower than the 402.192 x 209.52 um die of releases 1.0 to 1.1, so every pin
has moved.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - miss port 0, 1, 2, 3
     - north
     - M5
     - x = 84.6 to 98.7, 181.2 to 195.3, 217.4 to 231.5, 313.9 to 328.0
   * - ``clk``, ``rst_n``
     - north
     - M5
     - x = 206.4, 208.3
   * - miss port 4, 5, 6, 7
     - south
     - M5
     - as ports 0 to 3
   * - ACE port
     - east
     - M4
     - y = 148.7 to 169.0
   * - invalidate channel
     - east
     - M4
     - y = 6.4 to 60.6
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - y = 60.6, and 7.2 to 202.0
   * - VDD, VSS
     - over the die
     - M9
     - the rail, channel and feed straps (MMU block specification, section "Power grid")

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driving it and every output with a 5 fF load. The budgets at each
pin are in MMU block interface, section "Ports".

Supply
------

The block is signed off with its supply fed by the SoC's bumps, and its grid is sized for them (MMU block
specification, section "Power grid"). For each instance the top must place:

- Bumps on a 50 um grid centred on the instance's die, VDD and VSS alternating in both directions, VDD at the centre
  (45 sites, 23 VDD and 22 VSS). The die's centre must therefore fall on a VDD site of the SoC's bump grid.
- At every site, a square pad at least 20 um wide on the block's M9.
- Each pad joined to every M9 strap of its net under it, over the whole overlap.

The pad size is an assumption of the block. A smaller pad lands on fewer straps and raises the block's drop, so the
top must confirm 20 um or more. Sign-off feeds the grid at the points where each pad meets a strap, every 2 um along
the strap under the pad. They are the ``[power]`` sources of the sign-off configuration, which ``make power-sources``
writes from the built power grid. Each instance draws about 90 mW on the workload (89.5 mW on release 1.1's base in
release-2, 90.4 mW on release 1.2's in release-4), which the specification takes as 143 mA on each net at 0.63 V.

The drops of the two levels add, so the SoC's limit on static drop is shared between them. The block's share is 2% of
the supply on each net, from the pads to the cells' and macros' supply pins, and its sign-off holds it to that. The
top's share is what is left of the SoC's limit, and covers the drop from its supply through the package, the bumps,
the pads and their vias down to M9. Where the SoC's limit is sign-off's default bar of 5%, the top may add at most 3%
at each instance's pads. The block's sign-off measured 1.88% on VDD and 1.59% on VSS on release 1.2's base
(runs/release-4.rst), against 1.56% and 1.55% on release 1.1's, whose narrower die put the pads on other straps, so
about 0.12% of the block's share is left unused.

Spare cells
-----------

The base holds 89 groups of spare cells for a later change on the metal layers alone (MMU block specification,
section "Spare cells"); release 1.1 held 86 on its narrower die, and the layouts of release 1.0 and 1.0.1 hold none. Every spare is named ``spare_GG_KIND_N``, each group's tie cell is
``spare_GG_tie`` and its tie net ``spare_GG_low``. The ECO revisions carry the same spares, since they are made on the
base's layout. ``make handoff`` lists every spare of a revision in ``mmu_spares.csv``, one row a cell, from the revision's final database.

.. list-table:: Columns of ``mmu_spares.csv``
   :header-rows: 1

   * - column
     - content
   * - ``name``, ``master``, ``group``
     - instance, cell and group number
   * - ``x_um``, ``y_um``, ``orient``
     - lower-left corner of the cell in the block's coordinates, and its orientation
   * - ``inputs``
     - each input pin with what drives it: the group's ``TIELOx1`` for a gate's inputs and a flop's data input, the
       clock tree's leaf buffer for a flop's clock, a ``scan_en`` buffer for its scan enable, and the flop or buffer
       before it in its chain for its scan input
   * - ``outputs``
     - each output pin, ``open`` for a gate, and the number of loads for a flop, whose output goes on along its chain

The spares appear in ``mmu.v`` and ``mmu_lvs.v`` like any other cell. Their outputs are open, so they add no timing
arc to the views. A metal change cuts a tie at the pins that it needs and joins the spare to the logic. A flop taken
into use is already clocked and in its chain, so the change cuts its data input from the tie and joins its output to
the logic, which keeps the chain whole.

Constraints at the top
----------------------

``mmu_func.sdc`` and ``mmu_shift.sdc`` are the modes that the block is signed off in, written as plain SDC for the
top's timing of the block flat on ``mmu.v`` and ``mmu.spef``. They hold the clock, its uncertainty, the derates, the
case analysis on ``scan_en``, the port drivers and loads, and the port budgets, as signed off, in ps and fF. They name
no file and no variable, and source nothing.

The block's own constraints in ``constraints/`` count each port budget from the mean clock arrival at the registers,
through the sign-off tool's procedure ``at_mean_arrival``, which takes the register clock pin nearest that mean as the
budgets' ``-reference_pin``. A budget then counts from that pin's late arrival for setup and from its early one for
hold. The SDC is read one corner a session, so each corner has its own pin. Which pin that is rests on hundredths of
a ps: on release 1.1's base the 20 registers nearest the mean lie within 0.014 ps of it, while their early and late
arrivals spread over 2.2 ps, and a session on the database and OpenSTA on the hand-off netlist and SPEF took other
pins. The hand-off SDC names one register clock pin for every corner: ``flow/handoff_sdc.tcl`` reads the block's
constraints in OpenSTA on the hand-off netlist and SPEF at SS, TT and FF, one corner a session as ``make
handoff-check`` does (``scripts/sdc_timing.tcl``), and takes the register whose early and late arrivals lie nearest,
at worst, to those of the pin that each session takes. Its comment above the budgets gives that distance at each
corner. On the base of release 1.1 (both modes alike):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - pin that ``constraints/`` takes
     - ``port[4].miss_port.buffer_entry1[37]$_DFFE_PP_/CLK``
     - ``dispatch.entry[17][32]$_DFFE_PP_/CLK``
     - ``bank[0].tlb_bank.fill_compare.inv_page[15]$_DFFE_PP_/CLK``
   * - the hand-off's pin, ``port[3].miss_port.output_epoch$_DFFE_PP_/CLK``, early and late arrival from it, at worst
     - 0.19 ps
     - 0.41 ps
     - 0.80 ps

Each mode's pin is chosen in sessions of that mode with every register clocked, so both modes take the same pin.
Until release 1.1 the hand-off took the register nearest the mean at all three corners at once, which on release
1.1's base missed the budgets of ``constraints/`` by 1.26 ps at SS, over the check's 1 ps.

In mode ``shift`` the flops form 16 chains. The scan flops have only an inverted output, so each hop inverts the
shifted data.

Clock gates in mode shift
~~~~~~~~~~~~~~~~~~~~~~~~~

The test enable (SE) of every clock gate is driven from ``scan_en``. The gate's cell (ICG) has three arcs from CLK to
GCLK: an unconditional one for both edges, and two for the falling edge only, under the conditions ``ENA + !ENA*SE``
and ``!ENA*!SE``. OpenSTA disables an unconditional arc while a conditional arc between the same pins evaluates to 1.
With ``scan_en`` held at 1, the first condition is 1 whatever ENA is, so the gate passes only the falling edge and the
registers behind it see no clock. Under the case analysis alone, OpenSTA clocked 7,192 of the 15,256 registers of
release 1.0's base, and 13 of the 16 ``scan_in`` and 11 of the 16 ``scan_out`` ports had no timed path; on release
1.1's base, with the spare flops, it clocks 7,450 of 15,514, and 13 ``scan_in`` and 9 ``scan_out`` ports have none. ``report_disabled_edges``
gives for each gate::

  bank[0].tlb_bank.pipeline_gate.gate CLK GCLK constant SE=1
  bank[0].tlb_bank.pipeline_gate.gate CLK GCLK when: !ENA*!SE constant SE=1

``mmu_shift.sdc`` therefore sets the SE pins that the case analysis holds at 1 to don't care (``set_logic_dc``), with
the pins listed by name right after the case analysis. The gates' unconditional arc then stays enabled and OpenSTA
clocks every register, while ``scan_en`` still holds every scan flop on its scan input. The gates are open in shift
whatever their enable, and the don't care only keeps SE out of the arcs' conditions. OpenSTA warns once for each pin
(STA-1521) that the propagated value 1 differs from the don't care. ``flow/handoff_sdc.tcl`` finds the pins on each
revision's database: every pin at 1 that disables a clock gate's unconditional arc while a conditional arc between the
same pins passes. The list holds the SE pins of all 749 clock gates on each revision, and ``mmu_func.sdc`` needs
none. The block's sign-off reads the falling-only arc without its condition, and also clocks every register in mode
``shift``.

Note that with SE as don't care, OpenSTA applies both the unconditional setup and hold checks of ENA and those that the
cell library gives for SE at 0. Sign-off applies only the first. The port slacks agree within the check's tolerance
(below), but a gate's own enable check can read tighter under the hand-off SDC than in sign-off.

Check of the hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads each hand-off SDC in OpenSTA on the hand-off netlist and SPEF, in a session that refuses
to source a file and fails on a name that matches nothing, and compares every port's worst setup and hold slack at SS
and FF with a second session under ``constraints/``. The second session reads ``constraints/`` as the block's sign-off
does, with the sign-off tool's procedures and with the clock gates' falling-only arc unconditional (in copies of the
sequential cell libraries), so that it clocks every register without any don't care. It is therefore independent of
the fix that it checks. Both sessions count the registers and memories that see their active clock edge, and the scan
ports with a timed setup and hold path:

.. list-table::
   :header-rows: 1

   * - the comparison fails
     - limit
   * - a port slack that differs between the two sessions
     - 1 ps
   * - a port timed in one session only
     - none
   * - a register or memory without its clock edge, in either session
     - none
   * - a ``scan_in`` or ``scan_out`` port without a timed setup and hold path, in either session
     - none

The largest difference on the three revisions of release 1.1 is 0.820 ps (the real-time priority at FF, both modes),
against the limit of 1 ps (run record release-2); on release 1.0's it was 0.908 ps (run record handoff-4). It comes
from the reference pin (see Constraints at the top). ``make handoff-check-broken`` includes the shift SDC without its
``set_logic_dc``, which the comparison fails on every revision. Under it OpenSTA clocks 7,450 of the base's 15,514
registers, and 13 ``scan_in`` and 9 ``scan_out`` ports have no timed path.

Not checked
-----------

- The memories have a typical Liberty view only. Every figure that rests on them is an estimate: the memories'
  timing in both views (derated by 10% in the block's sign-off, and without that derate in the views), their power
  (1.5 and 0.8 mW each) and the drop in the macro row.
- Sign-off holds ``scan_en`` by case analysis in both modes, so it times no path from ``scan_en``. Its arcs in the
  shift views are held to the block's own flat timing by ``make handoff-check`` and have not been signed off. Timed
  flat on the base with no input delay, its worst setup slack against the 10 ns scan clock is 9,316 ps at SS, and its
  hold check asks it to stay 73 ps (SS) and 37 ps (FF) after the clock edge at the pin.
- There is no TT view.
- No sign-off run has read the hand-off ``mmu_shift.sdc``. Its ``set_logic_dc`` is an exception in the sign-off tool's
  terms, with its reason written right above it as the tool asks. The tool's own sessions mend the clock gates in
  their cell libraries and need no don't care.
- No top has been built or timed flat with two instances, and no SoC drop analysis has included the package and bumps.

Rebuilding the views
--------------------

``make handoff`` runs no stage of the flow. A view is redone when the content of its database changes or when its
script is newer.

.. list-table::
   :header-rows: 1

   * - target or variable
     - meaning
   * - ``make handoff REVISION=NAME``
     - views, results and manifest of ``base``, ``s2kill`` or ``rtprio`` (default ``base``)
   * - ``make handoff-all``
     - every revision, then ``handoff-pins``
   * - ``make handoff-check``, ``handoff-check-broken``
     - the views against flat timing and the hand-off SDC against ``constraints/``, on every port of both modes at SS
       and FF, and the same checks failing a view of the other corner, a 5% slow arc, the late view read for early
       paths, an SDC that sources a file and a shift SDC without the clock gates' don't care
   * - ``make handoff-check-broken-gates``
     - the last of these alone
   * - ``make handoff-check-all``
     - ``handoff-check`` of every revision, with ``HANDOFF_CHECK_JOBS`` sessions (default 6) of
       ``HANDOFF_CHECK_THREADS`` threads (default 2) side by side
   * - ``make handoff-pins``, ``handoff-pins-broken``
     - the revisions' abstracts against the base, and the same check failing a moved pin
   * - ``HANDOFF_DB``, ``HANDOFF_GDS``
     - database and GDS that the views are written from (default that of the revision)
   * - ``HANDOFF_SIGNOFF``
     - sign-off output folders, the first that ran a check giving its result (default that of the revision)
   * - ``HANDOFF_DIR``
     - output folder (default ``build/handoff/REVISION``)
   * - ``HANDOFF_THREADS``
     - threads of each session (default the flow's)
   * - ``HANDOFF_PARASITICS``
     - ``placement`` replaces extraction by the placement estimate, to try the steps on a placed database. Views
       written so are not handed off.
