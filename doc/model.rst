Protocol models
===============

The ordering rules of the invalidate engine, the walkers and the fill path are checked in two Murphi models. The
message model (``model/mmu_messages.m``) holds whole transactions: lookups, walks, fills, invalidates and syncs, with
page tables that software changes. The cycle model (``model/mmu_fill_pipeline.m``) holds
one bank's fill and invalidate pipeline edge by edge. Both are run by the model checker Rumur with ``make model``,
which is not part of CI.

The rules under check are those of the MMU block specification, sections "Invalidate channel", "Poison and fill
blocking", "Sync", "Walks" and "Walk cache".

Running
-------

``make model`` installs the Debian package ``rumur`` when the command is missing, generates each checker with two
threads, compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it with a limit of 300 s. A model fails the target
when it reports an error, runs out of time, exits with any other status or prints no verdict. Output goes to
``build/model/``, one log per model.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time (2 threads)
     - memory
   * - ``mmu_messages``
     - 5,623,862
     - 20,383,405
     - 35 to 41 s
     - 430 MB
   * - ``mmu_fill_pipeline``
     - 1,408,023
     - 4,372,956
     - 16 to 18 s
     - 100 MB

Both are run with ``--pack-state off``. The message model runs with deadlock detection of stuck states, and the cycle
model with none, because its clock rule is always enabled.

Message model
-------------

The model holds one set of one bank with two ways, two walkers, a walk cache of one stage-1 entry and one stage-2
entry, two cores and the invalidate engine. Core 0 runs ASID A0 and core 1 runs ASID A1, and both use VMID 1 with
stage 2 enabled. There are two pages of each kind.

.. list-table::
   :header-rows: 1

   * - name
     - values
     - role
   * - VA
     - V0, V1
     - two pages in the same set and bank, in different 2 MB regions
   * - IPA
     - I0, I1
     - each page can hold a level-3 table and be a final output page
   * - PA
     - P0, P1
     - each page can hold a level-3 table
   * - ASID
     - A0, A1
     - one for each core

The stage-1 walk is folded into two reads: the level-2 descriptor of the VA, which names the IPA of a level-3 table,
and the level-3 descriptor in that table. Both VAs use the same index in a table. Every IPA is translated by one
stage-2 read or by the stage-2 walk-cache entry. A walk first looks up the stage-1 walk-cache entry, then reads the
level-2 descriptor and translates the table IPA, then reads the leaf and translates the final IPA. Each of these
two groups of reads is one step, so the final IPA becomes known in the same step as its stage-2 read.

A walk responds first and then sends its TLB fill and its walk-cache fills, each as a separate step. A walk that
faults or is poisoned fills nothing, and a walk whose walk-cache fill is blocked fills only the TLB.

The run starts with V0 mapped through table I0 at P0 to the page I0 itself, V1 unmapped, I1 unmapped and P1 in use by
another owner. There are two start states, one with the leaf of V0 global and one with it not global.

Software makes exactly one table change in a run, sends the invalidates that cover it, sends a sync and waits for
``inv_sync_done``. It can change the leaf, change a level-2 descriptor, unmap an IPA, map an IPA to a zeroed free page,
or move an IPA to a free page with its content. When the sync completes, every page that no IPA maps is given to
another owner, and any later read of such a page is an error. The cores send three requests in all, at any time.

The invalidates that software may send for a change are:

.. list-table::
   :header-rows: 1

   * - packets
     - sent for
   * - by VMID
     - any change
   * - by IPA of the changed IPA
     - a stage-2 change whose old translations are found by their final IPA or their level-3 table IPA, where a
       changed level-3 table page keeps its content
   * - by VA with A0 and by VA with A1
     - a stage-1 change that affects only that VA
   * - by VA with A0 only
     - as above, when the old leaf is global or invalid
   * - by ASID A0 and by ASID A1
     - a stage-1 change whose old leaf is not global

The model checks:

- that a request which no table change overlaps returns the translation of the current tables, and that so does
  every request still outstanding or queued when a sync completes;
- that once a sync has completed, every TLB entry and every walk-cache entry agrees with the current tables;
- that no walk reads a page after it was given to another owner;
- that while an invalidate executes, no walk that matches its poison compare still holds a TLB fill and none that
  matches its fill-block compare still holds a walk-cache fill;
- that a response comes only for an outstanding request and from the walker that serves it, and that a sync
  completes only when one was sent (the engine takes packets in order and one at a time by construction);
- that no state other than the quiescent one is stuck, so every sync completes once the cores take their responses.

Left out of the message model:

- contexts, context writes, ``walk_cache_enable`` and reserved packets;
- block mappings and invalidate sizes, because the two VAs differ above bit 21 and the 4 KB and 2 MB masks select the
  same entries;
- VMIDs other than one, faults other than translation faults, and parity errors;
- the request buffer, credits, allowances, the miss buffer limit and the victim LFSR (the victim is any valid way when
  none is invalid);
- the fill registers and all cycle timing, which are in the cycle model;
- more than one table change and more than three requests in a run. With four requests the model passed with
  35,768,101 states in 255 s, and with two changes it passed with 32,741,989 states in 273 s, both too close to the
  time limit to be run by ``make model``.

Cycle model
-----------

The model holds, edge by edge, the bank's request register, its fill register, the two way macros of one set, the
scan read and its write-back, the walk cache's fill register and its two entries, two walkers with their result
registers and registered poison and fill-block bits, the invalidate channel register and the execute register.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - N
     - the invalidate packet is taken into the channel register
   * - N+1 (E)
     - the packet enters the execute register and its compare starts
   * - E+1 or later
     - the scan read of the set takes the bank request register
   * - read + 1
     - the macros read the set and the compare result is registered
   * - read + 3
     - a write-back of the matching ways takes the request register, when a way matched
   * - read + 4 or later
     - the write-back is written and the execute register can clear

A walk result is loaded into the walker's result register, moves into the empty bank fill register, stays there for at
least one full cycle of compare and moves to the request register at the earliest two edges after it was loaded. The
request register takes an invalidate access first, then a fill. A compare in a cycle is registered at the following
edge, and a move at that edge does not see it. A matching walker is poisoned or blocked by the registered bit, and a
matching fill register is emptied. The walk cache's fill register writes only at an edge after a cycle in which no
invalidate executed, and a walk-cache lookup is issued only in such a cycle and returns two edges later.

Keys are reduced to the bits that the compares use: whether the VA, ASID or IPA equals that of the invalidate, and
whether the leaf is global. Every read that a walk made up to and including edge N is taken as possibly stale, and so
is every entry present at N. A TLB fill counts as stale for by-VA and by-ASID when its walk had started by N, for
by-IPA when its final IPA was known by N, and for by-VMID in either case. A walk that used a stale walk-cache entry
inherits its staleness.

The model checks that once the execute register has cleared, no entry of the set or of the walk cache matches the
invalidate and is stale, and so that none is written later by a walk that read before the invalidate.

Left out of the cycle model:

- lookups, because they only read and rank below fills;
- other sets and banks, except as scan accesses that occupy the request register at any edge;
- the walk cache's own scan, which removes its matching entries at the edge the execute register clears, because
  no walk-cache lookup or fill is made while an invalidate executes;
- more than one invalidate and more than two walks in a run (with three walks the run passed 53 million states
  without finishing in 300 s), and any walk event at an edge that takes a packet or a scan access;
- the two other ways of the set, parity errors and reset.

Decisions
---------

The specification left the following open, and the models take them as stated here.

- The macro's input register named in "Poison and fill blocking" is the bank request register. With this reading
  the rule that a fill entering it at the edge that starts an invalidate, or the next, is written before the first
  read follows from the rule that the first read takes the request register at the earliest one edge after the
  invalidate enters the execute register.
- The bank fill register is compared under the poison column with the fill's own VA, ASID and IPA, and the walk cache's
  fill register under the fill-block column with its own key. Stage-2 walk-cache fills carry no VA or ASID, so by-VA
  and by-ASID never empty them.
- A poisoned walk fills neither the TLB nor the walk cache.
- While an invalidate executes, a walker does not look up the walk cache and reads memory instead, and walk-cache
  fills wait in the fill register.
- The execute register clears at the earliest at the edge that writes the last write-back of the set.
- A page that no IPA maps any more is reused by the hypervisor at the earliest when the sync that covered the change
  completes.
- An invalidate by IPA covers a stage-2 change of a page that holds a level-3 table only when the table moves with
  its content. Any other change of a table page needs an invalidate by VA for each VA that uses the table, or by
  VMID. This follows from the counterexample below.
- The stage-1 walk-cache entry also depends on the level 0 to 2 tables, and an invalidate by IPA never matches their
  IPAs. A stage-2 change of a page that holds a level 0 to 2 table therefore needs an invalidate by VMID. The model
  folds these levels into the level-2 descriptor and does not check this rule.

Counterexample
--------------

The message model found one counterexample to the rules as first modelled, where software could cover any stage-2
change by an invalidate by IPA whenever that removes the affected entries. Core 0 misses on V0. Its walk reads the
level-2 descriptor and translates table I0 to P0. The hypervisor then maps I0 to a zeroed page P1 and sends an
invalidate by IPA of I0, which removes the TLB entry of V0 (its final IPA is I0) and the walk-cache entries. The walk
is not poisoned, because its final IPA is not yet known. After the scan it reads the old leaf from P0, which still
holds it, translates the final IPA I0 to P1 and fills V0 to P1. The sync completes, and the TLB holds V0 to P1 while
the current tables give a stage-1 translation fault.

The smallest fix is a software rule with no change to the block, given as the decision on table pages above. The model
holds it, and passes with it. Poisoning walks whose level-3 table IPA matches an invalidate by IPA would fix the case
in hardware as well, at the cost of a second 28-bit compare in every walker, and is not modelled.

Stage-2 kill variant
--------------------

The s2kill revision closes the counterexample in the block (the specification's "Stage-2 kill"). ``make model-s2kill``
patches the message model with ``model/mmu_messages_s2kill.patch`` into ``build/model/mmu_messages_s2kill.m`` and runs
it as ``make model`` runs the others. The patch makes two changes. The by-IPA poison compare also matches every walk
past its table step, which in this model is the first step that reads through stage 2, and a stage-1 walk-cache hit
takes the walk past that step as well. The by-IPA plan no longer requires that a changed table page keep its content,
while it still requires that every VA whose translation changes end at the invalidated IPA.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - run time (2 threads)
   * - ``mmu_messages_s2kill``
     - no error
     - 5,682,872
     - 20,604,671
     - 37 to 38 s
   * - the same plan without the kill
     - TLB entry stale after a sync, the counterexample above
     - 298,097
     - 639,715
     - 2 s
   * - the kill only for walks that have not yet responded
     - no error
     - 5,682,872
     - 20,604,671
     - 37 s

The variant finds no new counterexample, so no new bench case follows from it. The trace of the closed counterexample
runs with the by-IPA invalidate alone in ``+test=sync +s2kill`` and passes on the s2kill revision, and fails on the base.

The kill of a walk that has already responded and still holds its TLB fill survives its removal. With one change in a
run, the only page that maps through a table is V0, whose final IPA is its own table's IPA, so the base's compare by
final IPA already poisons that walk. For the same reason the model cannot show that a TLB entry completed before the
invalidate survives it when its final IPA differs from the table's (row S1 of the design review), and the variant keeps
the plan's clause on final IPAs.

Checks of the models
--------------------

Each rule was removed in turn, and the model was run again to show that it detects the loss.

.. list-table::
   :header-rows: 1

   * - model
     - rule removed
     - result
   * - messages
     - by-VA poison ignores the ASID
     - TLB entry stale after a sync, 363,891 states
   * - messages
     - by-IPA blocks every walk-cache fill of the VMID (only the final IPA compared instead)
     - walk-cache entry stale after a sync, 281,683 states
   * - messages
     - a sync waits until old responses are taken (queued responses not counted instead)
     - stale response still queued when the sync completes, 46,009 states
   * - messages
     - by-VA removes the stage-1 walk-cache entry
     - walk-cache entry stale after a sync, 286,962 states
   * - messages
     - by-IPA removes stage-1 walk-cache entries of the level-3 table IPA
     - walk-cache entry stale after a sync, 292,850 states
   * - messages
     - poison by VA, by ASID and by IPA, each in turn
     - TLB entry stale after a sync, 301,334, 896,596 and 289,666 states
   * - messages
     - walk cache not used while an invalidate executes
     - no error, 4,954,395 states
   * - messages
     - walk-cache fill block by VA
     - no error, 5,623,862 states
   * - cycles
     - a fill stays one full cycle in its fill register
     - stale entry after the invalidate, 650,528 states
   * - cycles
     - a matching fill register is emptied
     - stale entry after the invalidate, 664,247 states
   * - cycles
     - the first read comes at the earliest one edge after the execute register loads
     - stale entry after the invalidate, 743,142 states
   * - cycles
     - walker poison
     - stale entry after the invalidate, 1,206,275 states
   * - cycles
     - walker walk-cache fill block
     - stale entry after the invalidate, 1,002,301 states
   * - cycles
     - walk cache not used while an invalidate executes
     - no error, 1,409,007 states

Two rules survive their removal. The walk cache is kept out of use during an invalidate for its shared port, but the
models find no coherence need for it, since every walk that could use a stale entry is poisoned. The by-VA fill block
differs from the by-VA poison only within a 2 MB region, which this model size cannot show.

Test cases
----------

The counterexample and the traces of the rule removals are kept as short event sequences in
``tests/cases/model_*.txt`` for the testbench to replay. Each passes on a block that keeps the rules.

.. list-table::
   :header-rows: 1

   * - file
     - case
   * - ``model_table_content.txt``
     - the counterexample above, with the by-VA invalidate that the rule adds
   * - ``model_global_asid.txt``
     - a walk of ASID A1 ends on a global leaf during a by-VA invalidate of ASID A0
   * - ``model_ipa_fill_block.txt``
     - a walk that read a moved table page refills the walk cache after a by-IPA scan
   * - ``model_sync_response.txt``
     - a response held by its core keeps the sync from completing
   * - ``model_va_walk_cache.txt``
     - a level-2 change removed by VA also removes the stage-1 walk-cache entry
   * - ``model_ipa_walk_cache.txt``
     - an unmapped table page removed by IPA also removes the stage-1 walk-cache entry
   * - ``model_fill_timing.txt``
     - a fill arrives at the bank in each cycle around the start of a by-VA invalidate

A case is a list of lines, executed in order. ``#`` starts a comment. Page names stand for 4 KB pages.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``page NAME ADDRESS``
     - names a page by its VA, IPA or PA
   * - ``context VMID stage2=on|off``
     - enables the context of the VMID
   * - ``level2 VA TABLE|invalid``
     - the level-2 descriptor of the VA points to a level-3 table at IPA TABLE
   * - ``stage2 IPA PA|invalid``
     - the stage-2 translation of the IPA page
   * - ``leaf PA OUT global|local [index=N]``, ``leaf PA invalid [index=N]``
     - the level-3 descriptor with index N (default 0) in the page at PA, with output IPA OUT
   * - ``junk PA``
     - the page goes to another owner, and any read of it fails the case until a later line writes it
   * - ``hold PA``, ``release PA [after=CYCLES]``
     - reads of the page are answered with the data at their AR handshake, but only at the release, which comes
       the given number of cycles after the line without holding up the lines that follow
   * - ``wait_read PA``
     - waits until a read of the page is held
   * - ``stall CORE``, ``unstall CORE``
     - the core's ``miss<i>_rsp_ready`` goes low or high
   * - ``request CORE VA ASID``
     - sends a request of VMID 1 with the given ASID
   * - ``expect CORE VA PA|fault=CODE|any``
     - the next response for that request of the core
   * - ``inv va VA ASID SIZE``, ``inv asid ASID``, ``inv vmid``, ``inv ipa IPA SIZE``
     - sends an invalidate packet of VMID 1
   * - ``inv_idle``
     - waits until ``inv_ready`` is high
   * - ``sync``, ``wait_sync``
     - sends a sync, and waits for ``inv_sync_done``
   * - ``no_sync CYCLES``
     - fails if ``inv_sync_done`` pulses within the cycles
   * - ``wait CYCLES``
     - waits
   * - ``sweep NAME FROM TO``
     - runs the case once for every value of NAME from FROM to TO, which later lines use as ``$NAME``

The testbench places the stage-1 level 0 to 2 tables and the stage-2 tables in pages of its own, mapped by stage 2 with
IPA equal to PA, and sets the stage-1 table base of each request to its level-0 table. Table lines before the first
request set up memory, and later ones are software writes made at that point. The ASIDs of cores 0 and 1 are 1 and 2.
