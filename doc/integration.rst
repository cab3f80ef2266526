MMU block integration
=====================

``mmu`` is integrated into the SoC as a hard block, one instance for each cluster. The top reads it through a set of
views written from the finished layout database of the block's own flow, and the block's sign-off covers everything
inside its outline. Views handed to the SoC are written from a database that has passed that sign-off (SIGNOFF PASS).
Views written from any other database serve for trial integration only.

Views
-----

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
     - timing model at SS
     - ``write_timing_model``, mode ``func``
   * - ``mmu_ff.lib``
     - timing model at FF
     - ``write_timing_model``, mode ``func``
   * - ``mmu.spef``
     - extracted parasitics of the block's signal nets
     - ``extract_parasitics``, ``write_spef``
   * - ``mmu.v``
     - gate-level netlist without fill, tap and decap cells, for timing and simulation at the top
     - ``write_verilog -remove_cells``
   * - ``mmu_lvs.v``
     - gate-level netlist with every cell and the supply connections, for LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``mmu_func.sdc``, ``mmu_shift.sdc``
     - the block's mode constraints, unchanged
     - copies

The memories are instances of ``fakeram_256x128`` and ``fakeram_256x64``. The PDK ships them as abstracts only, so
``mmu.gds`` holds them as empty cells of those names, and the top takes their LEF and Liberty from the PDK.

Abstract
~~~~~~~~

The block routes signals on M2 to M7 and carries its power grid on M8 and M9, which leaves no room for the top to route
over it. The abstract therefore blocks every layer that holds a shape over the whole outline, and the top connects only
at the pins. The signal pins are on M4 and M5 at the edges. The VDD and VSS pins are the M9 straps, which the SoC's
bumps feed directly (section "Supply" below).

Timing models
~~~~~~~~~~~~~

The Liberty views are made from mode ``func``, with ``scan_en`` held at 0 and the clock propagated through the built
tree, on the parasitics of ``mmu.spef``. Each view holds setup and hold arcs from ``clk`` to the inputs,
clock-to-output arcs over the output load, and the block's clock insertion delay as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``. VDD and VSS appear as input pins without arcs.

Each view is written in an OpenROAD session of its own, with only that corner's cell libraries loaded. With both
corners in one session the fast view would take the slow corner's clock-to-output times, which hides hold misses at the
top.

The SDC that the views are made from is ``mmu_func.sdc`` without its ``set_driving_cell``. ``write_timing_model`` would
count the driving cell into every arc, and the top, which times its own drivers into the block's pins, would then count
it twice. ``write_timing_model`` also leaves out the SDC's derates and clock uncertainty. The views therefore hold the
block's arcs without derate, and the top applies its own derates and uncertainty to them.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - cell libraries
     - voltage, temperature
     - parasitics
   * - ``mmu_ss.lib``
     - ASAP7 SS, LVT, SLVT and RVT
     - 0.63 V, 100 C
     - ``mmu.spef``
   * - ``mmu_ff.lib``
     - ASAP7 FF, LVT, SLVT and RVT
     - 0.77 V, 0 C
     - ``mmu.spef``

ASAP7 has one RC extraction rule set, so one SPEF serves both corners and there is no separate minimum or maximum RC.
Both views use the memories' only Liberty view, which is typical.

Integration rules
-----------------

Clock
~~~~~

The block's port budgets count from the mean clock arrival at its registers, because the cores and the interconnect
are balanced to the same insertion delay (MMU block interface, section "Ports"). The top's clock tree must deliver
``clk`` to the registers of the cores and of the interconnect port that face the block at the block's insertion delay.
The block's tree is built to at most 350 ps at SS (MMU block specification, section "Clock tree"). The top is balanced
to the figure of the delivered layout, which is the ``max_clock_tree_path`` and ``min_clock_tree_path`` of ``clk`` in
each view, and not to that limit.

Reset
~~~~~

``rst_n`` is synchronous to ``clk`` and must stay low for at least 4 cycles. It must be asserted only while the ACE port
is idle, with no AR pending and no read outstanding, or together with the reset of the interconnect port that serves
the block, because a read in flight cannot be withdrawn. Where the SoC cannot stop the cores' misses before a reset, it
resets the interconnect port with the block. The cores drop their unanswered requests when the block is reset. The
sequence at the pins is given in MMU block interface, sections "ACE read port" and "Reset".

Pins
~~~~

The pins lie on fixed edges, given in MMU block specification, section "Floorplan". Miss ports 0 to 3 are on the north
edge and ports 4 to 7 on the south edge, ``clk`` and ``rst_n`` at the middle of the north edge, the ACE port and the
invalidate channel on the east edge, and the scan ports on the west edge. Their exact positions are those of
``mmu.lef``.

Supply
~~~~~~

The block is signed off with its supply fed by the SoC's bumps, and its grid is sized for them (MMU block
specification, section "Power grid"). The top must place them as follows:

- bumps on a 50 um grid centred on the block's die, VDD and VSS alternating in both directions, VDD at the centre;
- at every site whose centre lies on the die, a square pad at least 20 um wide on the block's M9;
- each pad joined to every M9 strap of its net under it, over the whole overlap.

The pad size is an assumption of the block. A smaller pad lands on fewer straps and raises the block's drop, so the
top must confirm 20 um or more. The block's limit of 2% static drop counts from the pads to the cells. The SoC's drop
from its supply to the pads, and through the pads and their vias to M9, is the SoC's own and is not included in it.

Sign-off feeds the grid at the points where each pad meets a strap, every 2 um along each strap under the pad. They are
the ``[power]`` sources of the sign-off configuration, which ``make power-sources`` writes from the built power grid, so
they follow the die and straps of the delivered database. The workload draws 89.9 mW, 143 mA on each net at 0.63 V
(signoff-1).

Constraints at the top
~~~~~~~~~~~~~~~~~~~~~~

The budgets that the top must meet at each port are in MMU block interface, section "Ports". ``mmu_func.sdc`` and
``mmu_shift.sdc`` are the modes that the block is signed off in. They make ``clk`` a propagated clock only when
``::clock_tree_built`` is set, and they source the sign-off tool's port-budget procedures (``at_mean_arrival``), so
they are read where that tool is installed. In mode ``shift`` the flops form 16 chains. The scan flops have only an
inverted output, so each hop inverts the shifted data.

Rebuilding the views
--------------------

``make handoff`` writes the views into ``build/handoff`` from ``build/flow/6_final.odb`` and
``build/flow/6_final.gds``, which ``make finish`` writes. The hand-off does not run any stage of the flow. It stops with
an error when the database or the GDS is missing, when the GDS is older than the database, when a signal net of the
database has no wires, when a loaded net has no parasitics in a timing session, and when an SDC name matches nothing.
A view is redone when the content of the database changes or when its script is newer. Each step runs in an OpenROAD
session of its own and logs into ``logs/`` under the output folder.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - output folder
   * - ``HANDOFF_DB``
     - ``build/flow/6_final.odb``
     - database that the views are written from
   * - ``HANDOFF_GDS``
     - ``build/flow/6_final.gds``
     - layout copied as ``mmu.gds``
   * - ``HANDOFF_THREADS``
     - the flow's thread count
     - threads of each session
   * - ``HANDOFF_PARASITICS``
     - ``extract``
     - ``placement`` replaces extraction by the placement estimate, to try the steps on a placed database. Views
       written so are not handed off.
