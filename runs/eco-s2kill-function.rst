eco-s2kill-function: stage-2 kill, function and netlist edit
============================================================

The s2kill revision makes an invalidate by IPA poison every walk of its VMID that has begun stage-2 reads, whatever IPA
the walk is translating (the specification's "Stage-2 kill"). In the base such an invalidate poisons a walk only once
its final IPA is known and matches, so a walk that had translated a table address through the removed mapping went on
to fill the TLB from the old table page. The message model had found that case, and the base covered it with a
software rule.

The change is one term in each walker's poison compare. A walk has begun stage-2 reads when its context has stage 2
enabled and its walker is at or past its first stage-2 walk-cache lookup or read (state code 5 or above). The term is
qualified by the walker's walk-cache fill block, which for by IPA matches the VMID, and by the invalidate's kind. The
fill block, the fill registers and the sync are as in the base. The RTL and bench change is ``eco/s2kill.patch``
against the frozen tree, and the netlist change is ``eco/s2kill_edits.tcl``.

RTL and bench
-------------

.. list-table::
   :header-rows: 1

   * - file in the patch
     - change
   * - ``rtl/mmu_walker.v``
     - ``stage2_begun`` and ``stage2_kill``, ORed into the poison register's next state
   * - ``tests/cases/case_s2kill.svh``
     - new cases, run after the sync cases in ``+test=sync +s2kill``
   * - ``tests/cases/case_model.svh``
     - ``run_model_lines``, so that a model trace can be replayed from lines kept in a case file
   * - ``tests/cases/case_walkers.svh``
     - a comment: the walks of "block_walker_fills" are now poisoned
   * - ``tb/mmu_tb.sv``, ``design.json``
     - the include, the ``+s2kill`` switch and the run's plusargs; the bench keeps its 12 runs, the limit

The cases hold a walk on every walker at its first read (just past its first stage-2 step), at its last stage-2 read,
or at the leaf read that follows a stage-1 walk-cache hit, and send a by-IPA of an unused IPA and a sync. The sync
must wait for the held walks, and after it every page of VMID 1 must walk again. Walks of VMID 2, walks of VMID 0x13 (stage 2 off) and walks that meet a by-VA of another page of their
2 MB region must hit. A sweep starts two walks a cycle apart around the end of each of 15 by-IPA invalidates, and
checks that the walk whose first read is handshaken in the cycle in which ``inv_ready`` rises is the last one poisoned.
The message model's counterexample then runs with the by-IPA invalidate alone.

On a bench built with the base walker and the cases of commit ``ec099f5`` (before the by-VA and stage-1 hit cases
were added), the held walks of VMID 1 hit after the sync (8 of 8, twice),
the sweep finds no poisoned walk, and the counterexample returns the old PA after the sync::

  ERROR cycle 7352: stage-2 kill at the first read: 8 of 8 pages hit after their walks, which the by-IPA should have poisoned
  ERROR cycle 19801: stage-2 kill boundary: 0 walks poisoned and 30 not, the sweep must show both
  ERROR cycle 20997: port 0: va=000000400000 asid=0001 vmid=01 base=0002000 tag=1b taken at 20991: got pa=0000801 attr=185 tag=1b, expected fault=1 tag=1b (1b8010000000)

The bench's reference model (``tb/mmu_model.sv``) holds translations by generation and has no notion of poison, so it
needs no change: a walk that should have been poisoned shows as a later hit, which the cases check, or as a stale
response after a sync, which the scoreboard catches.

Function checks
---------------

``make eco-tree-s2kill`` copies the frozen tree to ``build/eco/s2kill/tree`` and applies the patch. Sign-off reads the
paths in a design.json from the project root, not from the file's folder: with the tree's copy as it was, its design
check failed on the new case file (``1 named files do not exist``), and the bench would have built the root's RTL.
The rule now rewrites the copy's paths to name the tree's own files (``mk/eco.mk``), and the bench
keeps its new trace inline, because it opens its case files from the project root.

``signoff run signoff/mmu_s2kill.toml --only lock,design,bench,coverage,mutants --out build/signoff/s2kill-function -j 2``
at commit ``c4e1a7b``, which ends in SIGNOFF PARTIAL with every check that it ran passed (the same figures came from the
two earlier runs, before the by-VA and the stage-1 hit cases were added):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - N/A: there is no lock file to compare with in this worktree
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, all 12 runs end in BENCH PASS, ``lookups_per_kcycle`` 4,000, ``hit_latency_cycles`` 6
   * - coverage
     - pass, 99.74% of lines (768 of 770, the walker's unreachable ``default`` state) and 99.75% of branches
   * - mutants
     - pass, 28 of 30 over all modules and 20 of 20 in control logic

The two survivors are those of the base (design review, the paragraph on commit ``ab39cf5``): port 3's response-queue
gate with its test enable stuck at 1, and bit 3 of the walker state stuck at 0 in the compare for S1_RESULT. The run's
line of ``+test=sync,s2kill``::

  cycle 22096: stage-2 kill boundary: 8 walks poisoned, first read up to 0 cycles from inv_ready; 22 not, from 1 cycles

Own mutants
-----------

No mutant of sign-off's draw fell in the changed lines. Each of the following was put into a copy of the patched
walker and run in ``+test=sync +s2kill``:

.. list-table::
   :header-rows: 1

   * - mutant of ``stage2_begun`` or ``stage2_kill``
     - result
   * - stage-2 enable left out
     - caught: "stage-2 kill with stage 2 off", 8 of 8 pages walked again
   * - ``state >= S2_BEGIN``
     - caught: the sweep's last poisoned walk read 1 cycle after ``inv_ready`` rose, expected 0
   * - ``state >= S2_WAIT``
     - caught: the sweep's last poisoned walk read 1 cycle before, expected 0
   * - stage-1 descriptor read, wait and check not counted
     - caught: "after a stage-1 walk-cache hit", 8 of 8 pages hit after their walks
   * - ``block_match`` replaced by ``inv_active`` (VMID not compared)
     - caught: "stage-2 kill of another VMID", 8 of 8 pages walked again
   * - ``stage2_kill`` stuck at 0
     - caught: the three held cases of VMID 1, the sweep and the model trace
   * - kind not compared (``block_match & stage2_begun``)
     - survived the first version of the cases; caught after "a by-VA of the same 2 MB region" was added, 8 of 8 pages
       walked again
   * - ``state > S2_LOOKUP``, ``state >= S2_RESULT``, ``state >= S2_READ``
     - survive: a walk enters the stage-2 lookup only when no invalidate executes, and one that is in the lookup or its
       result when a by-IPA starts reaches a stage-2 read within a few cycles of a compare that lasts over 512 cycles,
       so the poison comes a cycle later and the outcome is the same
   * - ``inv_kind[1]`` for ``inv_kind == 2'd3``
     - survives, and is equivalent: for by VMID the base's term already poisons every walk of the VMID

The three state mutants and the kind mutant change no outcome that a case can reach. Should sign-off draw one, it is a
survivor of redundant logic of the kind that the bars allow for, and the reason above stands.

Message model
-------------

``make model-s2kill`` runs the message model with the kill (by-IPA poison for every walk past its table step) and
without the clause that a changed table page keep its content. It finds no error in 5,682,872 states (20,604,671 rules,
38 s). Without the kill, the same plan gives back the base's counterexample (TLB entry stale after a sync, 298,097
states), so the change closes it. The model cannot show the case that stays open (design review row S1): a TLB entry
completed before the invalidate, whose final IPA is not the table's, is not removed, and the software rule stays for it.

Netlist edit
------------

``eco/s2kill_edits.tcl`` is written by ``python3 eco/s2kill_edits.py``. It names existing objects only through the pins
of registers: each walker's ``poison`` and ``cache_block`` registers, its ``state[3:0]`` and ``stage2_on``, its VMID
(``bank[0].tlb_bank.fill_bundle[w][75:68]``, the name that synthesis gave the walker's request register), and the
executing invalidate's ``inv_active``, ``inv_kind[1]`` and ``inv_vmid[7:0]`` (``bank[0].tlb_bank.fill_compare.*``).
All 130 registers are in route-6's ``6_final.v`` and in this branch's synthesis of the frozen RTL by ``flow/synth.tcl``,
which is byte for byte the synthesis of the routed base now being built.

Synthesis maps every register to a flop whose D carries the next state and whose QN the inverted value, so the new
gates read QN. "Has begun stage-2 reads" comes from the state and stage-2 enable registers, and no flop is added. The
walker's VMID match is not a named net in the netlist, so each walker gets its own 8-bit compare. The reset and the
start of a walk, which must clear the kill, come from the next state of the walker's ``cache_block`` register: for a
by-VMID or by-IPA invalidate that next state is the VMID match, cleared by both.

.. list-table:: Cells added
   :header-rows: 1

   * - cell
     - each walker
     - total
   * - ``XNOR2x1_ASAP7_75t_L`` (VMID bits)
     - 8
     - 64
   * - ``AND4x1_ASAP7_75t_L``
     - 2
     - 16
   * - ``AO21x1_ASAP7_75t_L``, ``AOI21x1_ASAP7_75t_L`` (state 5 or above, stage 2 on)
     - 2
     - 16
   * - ``AND5x1_ASAP7_75t_L`` (the kill)
     - 1
     - 8
   * - ``OR2x2_ASAP7_75t_L`` (into the poison register's D)
     - 1
     - 8
   * - ``NOR2x1_ASAP7_75t_L`` (by VMID or by IPA executing, shared)
     -
     - 1
   * - all
     - 14
     - 113

No cell is moved or resized, no flop is added, and the clock tree and the scan chains are untouched. The eight poison
registers' D pins move to the new OR gates.

The script was sourced on a copy of route-6's ``6_final.odb`` in this branch's build folder, with the SS libraries read
(``build/eco_trial/apply.tcl``). The database went from 525,881 to 525,994 instances, 113 added, none placed, and no
pin of a new cell is left open. ``make_net`` makes its name unique by a suffix in this OpenROAD, so the script makes each
new net where its driver is connected and finds it later by that pin.

The edited netlist (``write_verilog``) was checked with a SAT proof in Yosys (``build/eco_trial/proof``, not part of the
project): with the combinational cells read from the kit's Liberty, every flop, clock gate and macro cut out, and a
checker added for each walker, the proof shows that the poison register's new D equals the old D ORed with the kill of
the patched RTL, built from the same registers (by IPA executing, VMID equal, stage 2 on, state 5 or above, neither reset
nor a start). It covers the 5,156 cells of the eight cones::

  Imported 5156 cells to SAT database.
  SAT proof finished - no model found: SUCCESS!

With the A1 and B pins of walker 3's AO21 swapped in the netlist, the same proof fails (``model found: FAIL!``). The old
D is taken as the base's next state, which sign-off's equivalence of the base netlist covers.

The same script was also sourced on this branch's synthesis of the frozen RTL, read into OpenROAD with the kit's LEF
(``build/eco_trial/apply_synth.tcl``): 86,686 instances before and 86,799 after, 113 added, no pin open, and the proof
passes over its 5,145 cells. The names and the flop polarity therefore hold for a netlist of the frozen RTL from
``flow/synth.tcl``, not only for route-6's.

The routed base of the frozen RTL was finished at 05:27 UTC. On a copy of its ``6_final.odb`` the script took the
database from 527,711 to 527,824 instances, 113 added, with no pin open, and the proof passes over 5,145 cells. All 130
registers are in its ``6_final.v``.

``flow/synth.tcl`` on the patched tree's RTL gives 86,752 cells against 86,686 for the frozen RTL, and 15,256 flops in
both, so the revision adds no register. Synthesis from the RTL shares the walker's VMID compare with the existing
poison logic, which the edit of the routed netlist cannot reach by name, hence 113 cells there against 66 here. The
patched netlist is ``build/flow/synth_s2kill.v`` in this branch's build folder; sign-off's equivalence will want it,
or its own run of the same command, as ``files.synth``.

On route-6 at SS with its extracted parasitics and ideal clocks, the poison registers' D pins have 127.6 to 474.1 ps of
setup slack and the ``cache_block`` registers' D pins 361.7 to 568.0 ps. The edit adds an OR2 to the first and an AND5
and the OR2 to the second. Timing after the edit was not measured, because the new cells are not placed.

Sign-off's equivalence on route-7 later failed the eight walkers' ``fill_valid`` registers, which read the poison's
next state too and were left out of the edit and of the proof above (runs/eco-3.rst). The edit now also ANDs each
``fill_valid`` input with a NAND4 of the kill's terms, without the reset and start gating, 16 cells more (129 in all).

Not run
-------

- Sign-off's gatesim, equiv and rtl on the patched tree, and every layout check: they need the ECO database and the
  resynthesised patched RTL, which the ECO flow (``flow/eco_functional.tcl``) and the layout part of
  ``signoff/mmu_s2kill.toml`` provide later. The proof above is an own check of the edited cones only.
- Timing of the edit on the routed base: its slack at the poison and ``cache_block`` D pins was measured on route-6 only.
- Timing, placement, routing and the cell count by the project's script after the edit: the new cells are unplaced
  until the ECO flow places them.
- The message model with more than one change in a run, which row S1 would need; the case stays argued, not checked.
