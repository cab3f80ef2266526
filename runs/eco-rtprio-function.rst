eco-rtprio-function: real-time priority, function and netlist edit
=================================================================

The real-time priority revision (specification, "Real-time priority") was written as ``eco/rtprio.patch`` on the
frozen tree and checked by sign-off's function group on the patched copy. Its netlist edit, ``eco/rtprio_edits.tcl``,
was applied to copies of route-6's routed database and of the base's final database (``6_final.odb`` of the frozen
RTL), and proved on both against the patched RTL's synthesis for every register that it can reach.

Change
------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/mmu_inv.v``
     - opcode 8 decoded into the execute register (``exec_real_time``), and ``real_time[7:0]`` loaded from the VMID
       field of the packet, reset to 0
   * - ``rtl/mmu_req_xbar.v``
     - for each bank a class select register (``real_time_waited``), the eligible ports ahead of the round robin, a
       best-effort pointer (``best_effort_mask[7:1]``) and the base's pointer reading the pointer in use; the bank's
       lookup is valid when an eligible port is left
   * - ``rtl/mmu.v``
     - ``real_time`` from the invalidate engine to the crossbar
   * - ``tb/mmu_model.sv``
     - ``bank_arbiter``, the arbiter of one bank with its pointers and class select
   * - ``tb/mmu_tb.sv``
     - the bits written by each opcode 8 packet, from the third edge after its transfer, and ``+test=rtprio``
   * - ``tests/cases/case_rtprio.svh``
     - the real-time cases; every grant of a case is replayed cycle by cycle on ``bank_arbiter``
   * - ``tests/cases/mmu_world.svh``, ``case_invalidate.svh``, ``case_random.svh``
     - random real-time writes among the random packets, reserved opcodes from 9, the random traffic as a task of
       its own
   * - ``design.json``
     - ``+test=rtprio +seed=3`` in place of ``+test=random +seed=3``; the bench allows 12 runs, and the new run ends
       with the random traffic of seed 3

The first draft selected the class in the grant cycle. Timing on route-6 ruled it out (design review P7): at SS the
hit writes that a request's validity depends on arrive at 261 to 338 ps, and the ports' credit tests, where the
edit holds a best-effort port back, must settle by 344 to 488 ps. The select is now a register, so a real-time hit
can wait one cycle on its first request and the cycle after a real-time burst passes with no grant.

``mk/eco.mk`` was changed as well. Sign-off resolves the paths in a design.json from the project's root, not from the
file's folder, so the copy's design.json named the frozen files. The copy now names its own files by their path from
the root, and links in the copy make the same names resolve from its own folder.

Function
--------

``make eco-tree-rtprio``, then ``signoff run signoff/mmu_rtprio.toml --only lock,design,bench,coverage,mutants --out
build/signoff/rtprio-function -j 2`` (report in ``build/signoff/rtprio-function/report.json``), in a checkout
without the locked limits' source, so lock was not compared there::

  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: bench_lookups_per_kcycle=4000 bench_hit_latency_cycles=6

.. list-table::
   :header-rows: 1

   * - figure
     - base (design review, ``ab39cf5``)
     - base + rtprio
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - lookups per 1,000 cycles (workload)
     - 4,000
     - 4,000
   * - hit latency, cycles
     - 6
     - 6
   * - lines covered
     - 99.7%
     - 99.7% (788 of 790)
   * - branches covered
     - 99.7%
     - 99.8% (407 of 408)
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The two survivors are those of the base: the test enable of a clock gate stuck at 1 and bit 3 of a walker's state
stuck at 0 in the compare for S1_RESULT (design review, introduction). The draw put one mutant in the crossbar's
candidate logic and three in the invalidate engine, all caught, and none in the lines that the patch adds.

The new lines were therefore mutated by hand in a scratch copy of the patched tree, each mutant behind a plusarg of
its own, and ``+test=rtprio +seed=3`` run once for each (Verilator, not part of the project):

.. list-table::
   :header-rows: 1

   * - mutant
     - first error
   * - best-effort pointer moved by every grant
     - two real-time ports on bank 1: bank 1 granted port 6 at edge 1087, expected 3
   * - ``real_time`` reset to 8'h10
     - eight ports after reset: bank 0 granted port 4 at edge 1035, expected 2
   * - bits written one edge early
     - write in a stream: bank 2 granted port 5 at edge 1686, expected 1
   * - real-time pointer holding in a cycle with no grant
     - real-time ports during a scan: bank 0 granted port 2 at edge 1817, expected 5
   * - port 0 left out of the class select
     - intermittent real-time port on bank 2: bank 2 granted port 3 at edge 1123, expected 0
   * - every port admitted while the select is set
     - two real-time ports on bank 1: bank 1 granted port 0 at edge 1080, expected 2

The early write and the holding pointer first survived. The write case now runs in two phases against the stream's
turns, and the case "real-time ports 2 and 5 on bank 0 during a scan" makes the bank miss the first cycle of a
real-time pair, the only way for the real-time pointer to be read right after a cycle without a grant.

Netlist edit
------------

``eco/rtprio_edits.py NETLIST.v eco/rtprio_edits.tcl`` writes the edit for the database whose netlist it reads.
Registers are named as in the flow's synthesis of the frozen RTL. Three kinds of combinational net are found by
their truth table over the registers that they depend on: each port's credit test (or, where synthesis folded it
into the head's valid bit, that product), its hit write, and reset in true polarity. A hit write that a netlist
lacks is built from the banks' hit registers. The head's bank bits are built from the read slot at its register,
because the read slot reaches the netlist's own bank bits through a tree of buffers, late. The credit test is the
cut: every load of it moves to a copy that a best-effort port's hold forces to "no credit". Every load of each
pointer register's output but its scan path moves to the pointer in use.

.. list-table:: Cells of the edit, generated from the flow's synthesis of the frozen RTL (``build/flow/synth.v``)
   :header-rows: 1

   * - part
     - cells
     - of them flops
   * - real-time bits: opcode decode, execute register, eight bits
     - 20
     - 9
   * - real-time requests of the ports, with the head's bank bits
     - 63
     - 0
   * - class select of the banks
     - 24
     - 4
   * - best-effort ports held back at the credit test
     - 24
     - 0
   * - best-effort pointer and pointer in use, 7 bits in each bank
     - 112
     - 28
   * - total
     - 243
     - 41

The committed edit is generated from the base's final netlist and takes 245 cells there, because the flow's repair
rebuilt port 7's hit write, which the edit builds again from the banks' hit registers. On route-6's netlist, an
older synthesis of the same RTL, it takes 249. m7's estimate was about 225 cells against the ECO's 300 cells added or moved, which
leaves 57 for the cells that the ECO flow moves. Neither those nor the project's count against the base database
are known yet.

New flops take the clock net of a named register of the same unit (``invalidate.exec_global``,
``invalidate.walk_cache_enable``, each bank's ``priority_mask[k]``) and leave SE and SI to the ECO flow.

Trials
------

Route-6's ``6_final.odb``, the base's ``5_route.odb`` and the base's ``6_final.odb`` were copied into the build
folder, and the edit was generated from each one's own netlist. The base's routed and final netlists give the same
edit. An OpenROAD
session read the SS liberty and the database, sourced the edit and wrote the netlist (``openroad -no_init -threads
1``). On route-6::

  rtprio trial: 249 instances added
  rtprio trial: 0 inputs of new cells open:
  rtprio trial: 249 unplaced

On the base's final database::

  rtprio trial: 245 instances added
  rtprio trial: 0 inputs of new cells open:
  rtprio trial: 245 unplaced

``connect_pin`` takes a pin that the cell lacks without a warning. An earlier edit gave the class select's OA31 a
pin ``B`` in place of ``B1``, which the open-input test of the session reported (four inputs open) and which the
generator now refuses. ``make_net`` gives a new net another name when it likes, so the edit keeps the net objects
that it returns.

Two checks of the written netlist, both scripts in the build folder and not part of the project:

* Scan path: the source register of every scan input, through buffers, is the same as in the database before the
  edit (15,256 scan inputs on each of the three, none changed). An earlier edit that moved every load of a pointer register's output also moved the scan
  inputs behind it, and the test reported 28 changed.
* Equivalence with the patched RTL: the flow's synthesis of the patched tree, and the edited netlist, both with
  every flop, macro and clock gate cut into ports, compared by Yosys (``equiv_make``, ``equiv_simple``) on the next
  state of the 697 registers in the fan-out of the edit and on every output port. All 3,531 points were proved on
  each of the three, in about 2.5 minutes each. On the first version of the edit with two inputs of one pointer mux swapped, the same check
  left 288 of 3,527 points unproven.

Setup at SS was read on route-6's extracted wires (``clock_report_ss.spef``) and on the base's
(``5_2_eco.spef``, which ``6_final.odb`` shares), with the new cells unplaced and their nets without wires, so the
figures leave out the new wires:

.. list-table::
   :header-rows: 1

   * - worst paths through the eight cut points
     - route-6, setup slack in ps
     - base, setup slack in ps
   * - before the edit
     - 117.9 to 260.8
     - 96.4 to 229.9
   * - edit with the netlist's own bank bits, three gates after them
     - -21.3 to 151.1
     - not run
   * - edit with bank bits from the read slot register, two gates after them (committed)
     - 46.8 to 181.1
     - 45.7 to 155.6

The block's worst setup slack stays where it was, -16.2 ps on route-6 and +22.9 ps on the base, on paths that the
edit does not touch. The new cells' wires will take part of the 45.7 ps.

Open
----

* The committed edit is generated from the base's ``6_final.v`` as it stood at 05:14. A later change of the base
  database can rename nets that the edit names (the clock leaves, the cut points and the hit writes), and then the
  edit is generated again: ``eco/rtprio_edits.py build/flow/6_final.v eco/rtprio_edits.tcl``. Generated from the
  flow's synthesis alone, which is the same file, byte for byte, as the base's, it names the unbuffered clock
  ``clk`` and two hit writes that the routed base lacks.
* Placement, scan stitching, routing and timing of the edit are the ECO flow's. The cut points add two gates in
  front of the request crossbar, with 45.7 ps of setup slack left on the base before the new wires.
* Sign-off's equivalence of the ECO database with the patched RTL, gate simulation and the cell count against the
  base database were not run.
