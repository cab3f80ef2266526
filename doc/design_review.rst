Design review
=============

The plan of the block was reviewed before design work by working concrete cases through the requirements and the
plan, for ordinary operation, for limits, errors and mode changes, and for the budgets. Every fault that could be
shown with a failing case is listed below with its fix, and the plan was changed to match. Rows R1 to R10 are
serious and m1 to m7 minor. Rows L1 to L5 are cases found later against the changed plan, which held and were fixed
the same way. Rows G1 to G7 were found by working cases through the specification's changes for eight walkers, the
enable registers of the clock gates and the stage-2 read permission. Rows F1 to F3 are faults of release 1.1 that
cases worked against the requirements showed after its layout, fixed in the RTL, the real-time priority patch and the
floorplan.

Bench runs are named by their ``+test=`` argument in ``design.json``. Each runs the directed cases of one file in
``tests/cases/`` (``tb/mmu_tb.sv`` selects it), and a case is named below by the comment that heads it. The replays of
the model traces (``tests/cases/model_*.txt``) run at the end of ``+test=walk_cache``.

The results below come from commit ``eb50d89``. ``signoff run signoff/mmu.toml --only lock,design,bench,coverage``
passed: all 12 bench runs end in BENCH PASS, with ``lookups_per_kcycle`` 4,000, ``hit_latency_cycles`` 6 and coverage
of 99.7% of lines and 99.5% of branches. ``make model`` passed: neither ``model/mmu_messages.m`` nor
``model/mmu_fill_pipeline.m`` finds an error. Later runs are named in the rows
that they cover, with their records in runs/.

Rows m1, m3, G1 and G2 take their results from commit ``ab39cf5``. There ``signoff run signoff/mmu.toml --only
lock,design,bench,coverage,mutants`` ended in SIGNOFF PARTIAL with every check that it ran passed (lock had nothing to
compare). All 12 bench runs end in BENCH PASS, with ``lookups_per_kcycle`` 4,000, ``hit_latency_cycles`` 6 and
coverage of 99.7% of lines and branches. The runs catch 28 of 30 mutants drawn over all modules and 20 of 20 in
control logic. Neither survivor changes an output. With bit 3 of the walker state stuck at 0 in the compare for
S1_RESULT, the compare also matches S1_READ, but a walker's walk-cache result is valid only while it is in S1_RESULT or
S2_RESULT, so the extra match always sees no result. With the test enable of port 3's response-queue gate stuck at 1,
the gate's clock runs freely, and every register behind it loads only on a queue write, so each holds the value it
would have. A case that raised ``scan_en`` would open the gate in both designs, and the specification gives
``scan_en`` a function only in the ``shift`` mode.

Rows P1 to P5 were found by working cases through the real-time priority revision (specification, "Real-time
priority"; interface, "Real-time ports") before its RTL change, and P6 and P7 while its netlist edit was written.
Their runs are those of the patched tree that ``make eco-tree-rtprio`` builds from ``eco/rtprio.patch``, with their
record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 34 8 36 22

   * - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1. With every walker busy and misses of ports 4 to 7 filling the path to the walkers, a port 0 request that
       hits in the same bank waits for walks, hundreds of cycles against the limit of 7.
     - serious
     - Each port has an allowance of 4 (its lookups in P2 to P4 and its misses waiting for a walker), checked at grant
       with the credit. The miss buffer has 32 entries, the sum, so a miss never waits at P4 and a bank never holds a
       grant for another port's misses.
     - ``+test=hit_latency``, case "every walker busy with misses of ports 4 to 7" in ``case_hit_latency.svh``
       (600 port 0 hits, each at exactly 6 cycles), passes
   * - R2. A stage-1 walk-cache entry held no IPA, so it survived a by-IPA invalidate of a moved level-3 table, and a
       by-VA invalidate after a level-2 change left the old table pointer.
     - serious
     - Stage-1 entries hold the level-3 table's IPA and are removed by a by-IPA match. Every by-VA invalidate removes
       the stage-1 entry for VA[47:21], and every scan includes the walk cache.
     - ``+test=walk_cache``, case "stale stage-1 and stage-2 entries" in ``case_walk_cache.svh`` (table moves by IPA,
       level-2 changes by VA, ASID and VMID), passes
   * - R3. A walk not poisoned by a by-IPA invalidate (its final IPA differs) fills a stage-2 walk-cache entry for the
       invalidated table IPA after the scan has passed it.
     - serious
     - A by-IPA invalidate blocks the walk-cache fills of every walk of its VMID, and every walk-cache fill register is
       compared with the executing invalidate.
     - ``model/mmu_messages.m``, passes; ``+test=walk_cache``, case "a walk past its table's stage-2 translation when
       a by-IPA of that table arrives" and its case with a walk on every walker in ``case_walk_cache.svh``, passes
   * - R4. A ready input that is registered lets the block learn of a transfer one cycle late, so a port sends one
       response every two cycles and four streams reach 2,000 lookups in 1,000 cycles against 4,000. The same holds
       for ``ace_arready``.
     - serious
     - Data and valid inputs are registered. A ready input drives only its output register's load enable and the pop
       of the queue behind it.
     - ``+test=workload``, case "streams, one bank each" in ``case_workload.svh`` (``lookups_per_kcycle`` 4,000),
       and for ``ace_arready`` its walks on every walker that leave the AR channel one a cycle, passes
   * - R5. A macro write that ORs into the old word, as the kit's Verilog model does, cannot clear valid, mixes a
       refill with its victim and leaves the reset sweep's result unknown.
     - serious
     - A macro write replaces the whole word, and the project's simulations use macro models with plain writes. The
       sweep writes every word after reset because the power-up contents are unknown.
     - ``+test=invalidate``, cases "each kind of invalidate in each bank" and "four ways filled ... a fifth page of
       the set replaces one valid way" in ``case_invalidate.svh``, and ``+test=reset`` (every set swept), pass; the
       four-state reset simulation (``make xsim``, macros unknown at power-up) passes, with every macro word known
       after the sweep
   * - R6. A lookup reads an entry just before an invalidate by ASID removes it, and its response waits in the port
       while the core holds ``miss<i>_rsp_ready`` low. The sync completes and the core then takes the removed
       translation.
     - serious
     - Each lookup carries the epoch from grant to its response handshake. A sync inverts the epoch and completes only
       when no port has a request of the old epoch outstanding, poisoned walks included.
     - ``+test=sync``, case "eight hits queued behind rsp_ready low across a by-ASID and its sync" in
       ``case_sync.svh``, passes; ``model/mmu_messages.m``, passes
   * - R7. The block is reset alone while walker 3 has a read on ID 3. The beat returns after the sweep, once walker 3
       has a new read on ID 3, and is taken as its descriptor. Lowering ``ace_arvalid`` before its handshake also
       breaks AXI.
     - serious
     - ``rst_n`` is asserted only while the ACE port is idle or together with the interconnect port's reset. An R
       beat whose ID has no read outstanding is dropped at any time.
     - ``+test=reset``, cases "reset alone while the ACE port is idle", "a stray beat on the ID of a read that waits
       for arready" and "reset with the memory port while reads are outstanding" in ``case_reset.svh``, and
       ``+test=reset_min``, pass
   * - R8. A by-VA invalidate of a 2 MB or 1 GB block scanned every set with a write-back each, 512 cycles with every
       bank cycle taken, against the single set lookup that by-VA requires.
     - serious
     - A 4 KB by-VA reads one set. A 2 MB by-VA reads the 128 sets a bank that its splinters can occupy and a 1 GB
       by-VA all sets, with the VPN compared under the size mask. Software names the block size.
     - ``+test=by_va``, the 4 KB, 2 MB and 1 GB cases (``run_splinters`` in ``case_by_va.svh``) with lookups on
       ports 4 to 7 during the scan, passes
   * - R9. Every macro input needs 50 ps of hold at FF (typical-only model, an estimate), and a register next to the
       macro gives about 27 to 45 ps, so about 2,356 macro input paths need 2 or 3 hold buffers each, 4,700 to 7,000
       cells.
     - serious
     - One register for each bank drives the address and write data of its four ways, and hold is fixed ahead of the
       fan-out, about 700 paths and 1,400 to 2,100 buffers, counted in the size estimate.
     - hold figures at FF of the first routed run, not yet run
   * - R10. A buffer at every branch of a binary H-tree to 128 taps takes seven levels and about 305 ps (320 ps with
       derate) against the 350 ps limit, and the tree's row-level nodes fall inside the macro row.
     - serious
     - Only every second level is buffered, with 4-way taps, and nodes in the macro row move to the nearest channel.
       The aim is 300 ps.
     - the insertion and skew script (``make clock-report``) on cts-4: 423 ps and 105 ps at SS, 300 ps and 88 ps at
       FF, on placement estimates, over both limits at SS (runs/cts-4.rst), so the finding is not closed
   * - m1. The valid bit was outside parity, so an upset on a cleared valid bit revives a removed entry.
     - minor
     - Valid is under the tag parity bit.
     - ``+test=faults``, case "TLB entries with a parity error" in ``case_faults.svh``, passes at commit ``ab39cf5``.
       Only the block writes its macros, so the bench's macro model stores the upsets. A tag-parity upset leaves a
       valid entry whose parity was computed with valid clear, the word that an upset on a cleared valid bit leaves,
       and every lookup of it walks.
   * - m2. A scan wrote every set back, taking every bank cycle for 512 cycles.
     - minor
     - A set is written back only when a way matched (with R8).
     - ``+test=sync``, case "a hit in set 255 just before the by-VMID scan reaches it" in ``case_sync.svh`` (the
       lookup is taken during the scan), passes
   * - m3. Gated registers with a synchronous reset miss the reset while their clock gate is off.
     - minor
     - Every clock gate is enabled during reset.
     - ``+test=reset_min`` (reset of four cycles, also in the middle of the sweep), with the case "after a reset: all
       16 contexts are disabled" in ``case_reset.svh`` (a lookup with the VMID of each context faults 8), passes; the
       four-state reset simulation, not yet run
   * - m4. A response queue with one write port lets a steady hit stream starve walk responses, and a sync that waits
       on them.
     - minor
     - Two write ports, since replaced by separate hit and walk response queues (L5).
     - the two ``+test=hit_latency`` cases of L5, pass
   * - m5. The strip east of the macro row holds only part of the walkers, dispatcher, ACE port and invalidate engine.
     - minor
     - The band ends above and below banks 2 and 3 are the walker region.
     - not yet run: ``scripts/check_floorplan.tcl`` checks macro and pin places, not the walker region
   * - m6. Rows in a channel between macros are too short to be fed from the M8 straps.
     - minor
     - Each channel gets its own VDD and VSS straps on M9, placed by query on the channel.
     - static drop of the first routed run, not yet run
   * - m7. The real-time priority change built as a second arbiter for each bank passes 300 cells.
     - minor
     - A second round-robin pointer and a request select ahead of each bank's arbiter, about 225 cells.
     - not yet run: the real-time priority change is not built
   * - P1. Each bank keeps one pointer, which follows every grant. Real-time port 0 requests bank 2 in every other
       cycle, and best-effort ports 1 and 2 stream to it. After each grant to port 0 the pointer lies above port 0,
       so port 1 wins every best-effort cycle and port 2 is never granted.
     - serious
     - A second pointer, for the cycles in which every candidate takes part, moved only by the grants of those
       cycles.
     - ``+test=rtprio``, case "real-time port 0 every other cycle: the three best-effort ports still take turns"
       in ``case_rtprio.svh`` (every grant replayed on the arbiter model, and each best-effort request granted after
       at most one grant to each other best-effort port), passes
   * - P2. Best-effort ports are held back while a real-time port has a request for the bank in its buffer. The core
       of real-time port 2 holds ``miss2_rsp_ready`` low, its credits run out, and its request stays in the buffer
       for as long as the core holds, so port 3's hits to that bank stop for the same time.
     - serious
     - The class select looks at candidates, which hold a credit and an allowance, as the grant does.
     - ``+test=rtprio``, case "a real-time port without credits does not hold back best-effort ports" (port 3's ten
       hits at exactly 6 cycles), passes
   * - P3. The eight bits are put in the reserved bits [23:16] of the global control write. The interface says that
       those bits are ignored, so software that writes ``walk_cache_enable`` with any value there changes the
       classes, as the bench's own global control writes do.
     - minor
     - Opcode 8, taken from the reserved opcodes, carries the bits in [13:6]. Bits [23:16] of opcode 7 stay
       reserved. Software that sent opcode 8 as a packet with no effect now writes the bits.
     - ``+test=rtprio``, case "a global control write leaves the classes as they are, whatever its reserved bits"
       (grants replayed with the bits unchanged), passes; the random runs send opcode 7 with random reserved bits
       among opcode 8 writes, pass
   * - P4. The draft said that a write "takes effect from the next cycle". For a packet taken at edge N that can
       mean a grant at edge N+1 or N+2, and a request waiting in the buffer could keep the class of its handshake,
       so neither the bench nor the software could tell which grant changes.
     - minor
     - The class is the port's and is applied at each grant edge: the bits from edge N+3 and the class select from
       edge N+4 for a packet taken at edge N.
     - ``+test=rtprio``, case "The bits apply to grants from the third edge after the transfer", run in two phases
       against the stream (port 1 granted at N+1 or N+2, and not from N+4 while port 5 streams), passes
   * - P5. The draft kept the base's bound of one grant to each other port for every port. Real-time ports 1 and 6
       stream 40 hits each to bank 3, and best-effort ports 0 and 3 wait 80 cycles, as long as the streams last.
     - minor
     - No fix in the block: the specification states that a best-effort port's wait has no bound while real-time
       ports keep the bank busy, what each real-time lookup costs, and that software must limit the real-time
       lookups where it needs a bound.
     - ``+test=rtprio``, case "two real-time ports hold bank 3 for 80 cycles, and the best-effort ports wait them
       out" (no best-effort grant after a cycle in which a real-time port waited, and the stated bound on every
       best-effort request), passes
   * - P6. m7's count rested on each bank's candidates being nets of their own. In the flat netlist the credit test
       and the head's valid bit are folded into the candidate logic, and in route-6's netlist the head's bank bits
       and one port's hit write are too, so the request select cannot be cut in at the candidates.
     - minor
     - The edit rebuilds the real-time candidates from registers and the few nets that it finds by their function, and
       holds a best-effort port back at its credit test, two gates after the head's bank bits. A real-time pointer with
       a hold path of its own would add 56 cells, so the base's pointer register serves it as in the specification.
     - ``eco/rtprio_edits.py``: 245 cells (41 flops) on the base's final database, 249 on route-6; both edited
       netlists proved against the patched RTL's synthesis (runs/eco-rtprio-function.rst)
   * - P7. The class select made in the grant cycle needs every port's real-time request at the bank and the
       result back at every port before the arbiter. On route-6 at SS the hit writes that the requests depend on
       arrive at 261 to 338 ps and the ports' credit tests must settle by 344 to 488 ps.
     - serious
     - No fix: a registered select loses a real-time request's first cycle at the bank (F2), so the select is made in
       the grant cycle. It costs about three gate levels after the late requests on the base's critical
       request-to-grant path. The revision meets setup at SS with the base's margin (+5.6 ps) after its swap stage,
       with two base gates of the last slow path sized in place.
     - the real-time priority ECO's setup at SS after its swap stage (runs/eco-9.rst)
   * - L1. An invalidate waiting behind a scan was compared with walks from its arrival, so its compare ended before
       its own scan and a walk that started later filled a stale entry.
     - serious
     - Packets execute one at a time, and ``inv_ready`` is high only when the engine is idle. The compare runs from
       the start of execution to the last write-back.
     - ``model/mmu_messages.m`` and ``model/mmu_fill_pipeline.m``, pass; ``+test=sync``, case "VMID 1 then VMID 2
       back to back while a walk of VMID 2 runs" in ``case_sync.svh``, and ``+test=by_va``, case "by-VA as a walk
       completes" (``case_walkers.svh``), pass
   * - L2. A by-IPA invalidate had no size, so the 4 KB splinters of a stage-2 block outside the named page survived.
     - serious
     - The by-IPA packet has a size field, applied in every compare.
     - ``+test=invalidate``, case "512 splinters of a 2 MB stage-2 block, removed by one by-IPA of 2 MB" in
       ``case_invalidate.svh``, passes
   * - L3. The by-VA compare with walks used the ASID and missed a walk of another ASID that ends on a global leaf.
     - serious
     - The ASID is left out of the by-VA compare with walks and fills.
     - ``+test=by_va``, case "walk of ASID 7 to a global leaf ... while a by-VA with ASID 5 executes" and its
       case with a walk on every walker in ``case_by_va.svh``, passes
   * - L4. A sync recorded the outstanding responses when it arrived, before the scan ahead of it had removed the stale
       entries, so lookups that read them in between were not waited for.
     - serious
     - The sync executes only after every earlier invalidate has finished, and then waits on the epoch counters.
     - ``+test=sync``, case "a hit in set 255 just before the by-VMID scan reaches it" in ``case_sync.svh``, passes;
       ``model/mmu_messages.m``, passes
   * - L5. Walk responses in a response queue shared with hits pushed conflict-free hits past seven cycles.
     - serious
     - Separate hit and walk response queues, with hits first, and a one-cycle ``miss<i>_req_ready`` gap once a walk
       response has waited 16 cycles.
     - ``+test=hit_latency``, cases "on every port one walk completes beneath a full-rate hit stream" and "two
       misses of port 0 in other banks" in ``case_hit_latency.svh``, pass
   * - G1. Port p has one hit and nothing else. ``read_lookup`` is high in cycle 3, so the queue enable is high in
       cycle 4 and the hit is written at edge 5. The enable for cycle 5 comes from cycle 4, which has no lookup of p and
       no responding walker, so it is low. With the read pointer behind the gate, the hit cannot pop at edge 6 and
       leaves late or twice. The pop follows ``miss<i>_rsp_ready``, a pin input, and so do the credits, epoch counters
       and wait counter while a core holds it low.
     - serious
     - Only the queue entries, their order lists and the write pointers are behind a port's gate. The output register,
       read pointers, slot busy flags, credits, allowance, epoch counters and wait counter are on the free clock. The
       gated count is 432 flops a port (8 entries of 47 live bits, two order lists and two write pointers), measured on
       the flow's synthesis.
     - ``+test=hit_latency``, case "one hit at a time on idle units, on every port and bank, then two back to back
       and four banks at once" in ``case_gates.svh``, passes at commit ``ab39cf5``
   * - G2. Bank b is idle after initialization, with no lookup, no ``request_bank[b]`` and no packet on the channel. A
       walker raises ``fill_valid`` in cycle f. The enable for cycle f comes from cycle f-1, when ``fill_held`` is 0,
       so a fill register or walker pointer behind the gate never takes the fill and the walker hangs. The LFSR,
       free-running by the specification, would stop as well.
     - minor
     - The fill register with its held and settled flags, the walker pointer, the LFSR and the initialization sweep
       of each bank are on the free clock.
     - ``+test=hit_latency``, case "a walk on every port after the block has been idle" in ``case_gates.svh``,
       passes at commit ``ab39cf5``
   * - G3. Port 7 in the south band lies about 390 um from bank 0's request register centre to centre (321 um at the
       nearest corners). At 0.5 ps/um its bank-target register's wire takes 160 to 195 ps, not the 125 ps budgeted for
       250 um.
     - minor
     - The budget takes the worst port-to-bank pair and places the OR of the 9 flops at the bank, ahead of the
       fan-out to the clones. The bank enable keeps about 540 ps of slack at SS, not 610.
     - route-6 on the flow's extraction at SS: the 206 bank gate clones' enables have at least +255.9 ps of setup
       slack (bank 0), less than the budget's 540 ps but met; the walkers', ports' and contexts' have at least +776.4
       ps (runs/route-6.rst)
   * - G4. The cell margin was quoted against the flat run of the size script, 1.3% below the flow's synthesis that
       the locked limits judge: 97,246 cells at 12 walkers leave 2,754 (2.8%), not 4,023.
     - minor
     - The margin is quoted against the flow's synthesis and measured again after the changes.
     - the flow's synthesis (``flow/synth.tcl``) of commit ``4c5662b`` at 8 walkers: 86,331 cells, which leave 13,669
       (13.7%) below the limit, passes; ``make unit-size``: 86,632 cells flat
   * - G5. The forecast of 16 flops for S2AP misses bits that synthesis dropped while they were constant, response bit
       36 in the hit entries of the response queues (up to 64) and TLB word bit 120 in each bank's write-data
       register, so the block may have up to 15,465 flops and 967 in the longest chain.
     - minor
     - 15,397 is called an estimate, with its range, and the figure is taken from the measurement after the changes.
     - the flow's synthesis of commit ``4c5662b`` and ``make unit-size``: 15,256 flops, 954 in the longest of 16
       chains, below the estimate and the 1,000-flop target, passes (bits 38 and 37 of the response are constant and
       dropped)
   * - G6. The P4 compare is budgeted for parity over 120 bits, and the TLB word now has 121 under parity.
     - minor
     - The budget says 121 bits.
     - no run can check it: a wording of the timing budget
   * - G7. A port out of credits, its core holding ``miss<i>_rsp_ready`` low for 1,000 cycles, keeps a request for bank
       b in its buffer, so ``request_bank[b]`` holds bank b's gate on all that time, which the list of extra cycles
       left out.
     - minor
     - The extra cycles are every cycle in which a port's request buffer holds a request for the bank.
     - no run can check it: the enable is a superset of the needed cycles either way

Stage-2 kill revision
---------------------

Rows S1 to S5 were found by working cases through the specification's "Stage-2 kill": a walk before its first
stage-2 read, at it and after its last, a by-IPA invalidate of another VMID, back-to-back invalidates and the sync after
them. The sync showed no fault: a poisoned walk still responds, and the sync waits for it as for any request of the old
epoch. The results come from the patched tree of ``eco/s2kill.patch`` (``make eco-tree-s2kill``), where the cases run in
``+test=sync +s2kill`` (``case_s2kill.svh``), and from ``make model-s2kill``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 36 22

   * - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - S1. A walk translates table IPA T to P0 and reads the leaf of V0 from P0, which gives final IPA F. The walk
       completes before the hypervisor maps T to a zeroed page and sends a by-IPA of T and a sync. The TLB entry of V0
       records only F, so it survives, and V0 still hits after the sync although its table now holds no leaf. The kill
       covers walks in flight, not entries made before.
     - serious
     - None in the block, because an entry would need the IPA of every table that its walk read. The specification
       keeps the software rule for VAs whose translation changes and does not end at the invalidated IPA, and says
       that the kill removes only the part of the rule that concerned walks in flight.
     - no run can check it as a fault of the block. The message model keeps the clause that every changed VA ends at
       the invalidated IPA in its by-IPA plan, and with one change in a run every mapped VA ends at its own table's
       IPA, so the model cannot show the case
   * - S2. A walk that hits its stage-1 walk-cache entry just before a by-IPA starts reads the leaf from the cached table
       PA without any stage-2 read in the compare window, so a rule on stage-2 reads alone would not count it, and it
       could fill the TLB from a table page that has changed.
     - serious
     - A stage-1 descriptor read counts as begun, whichever way the walk found its table, because the cached table PA
       is the result of a stage-2 translation. The rule is written over walk steps rather than over reads on the AR
       channel.
     - the model variant's kill covers every walk past its table step, a stage-1 walk-cache hit included, and passes
       (5,682,872 states); ``+test=sync +s2kill``, case "after a stage-1 walk-cache hit" (walks held at the leaf read
       that follows the hit, 8 of 8 poisoned), passes
   * - S3. The start of each stage-2 translation after the first does not count in the walker's decode, so in that one
       cycle a walk that has read tables is not compared as begun.
     - minor
     - No fix: the walk counted in the cycle before, and a by-IPA compare lasts more than 512 cycles, so no walk escapes.
       The specification says so, to avoid a reader taking the cycle for a hole.
     - ``+test=sync +s2kill``, the sweep across the end of the compare: every walk whose first read came by the cycle
       of ``inv_ready`` is poisoned, passes
   * - S4. A by-IPA of VMID 1 meets walks of VMID 2 and walks of VMID 0x13, whose context has stage 2 off. A rule on the
       walk's progress alone would poison both.
     - minor
     - The kill is qualified by the fill block of by IPA, which matches the VMID, and by the walk's stage-2 enable.
     - ``+test=sync +s2kill``, cases "another VMID" and "stage 2 off" in ``case_s2kill.svh``, pass
   * - S5. Back-to-back by-IPA invalidates of one VMID, each followed by a walk that starts near its end. Every walk that
       starts during either compare and reaches a stage-2 read in it is poisoned, so under a stream of by-IPA
       invalidates a VMID's walks may never fill the TLB.
     - minor
     - No fix: responses are not delayed, only refills are lost, as they are under a stream of by-VMID invalidates
       in the base. The interface states the cost.
     - ``+test=sync +s2kill``, the sweep sends 15 by-IPA invalidates, each with two walks started around its end,
       passes

Spare cells
-----------

Rows X1 to X7 were found by working a fix of 50 gates and 8 flops through the specification's "Spare cells" in each
unit (walkers, banks, both crossbars, invalidate engine, walk-cache control, miss ports, dispatcher, ACE port and
contexts), on release-1's placement with the spare groups of the first plan (16 gates and 2 flops a group) inserted
by ``flow/spares.tcl`` and legalized, before the flow run. A fix was placed at each compact cluster of 60 cells of a
unit, and the spares within reach of it were counted. The plan was then changed as the rows say. The covering figures
come from ``make check-floorplan`` on the placement of the run that carries the changed plan (runs/place-11.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 8 36 22

   * - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - X1. A fix of 50 gates and 8 flops at any cluster of any unit finds at most 32 gates and 4 flops within 30 um,
       and the median logic cell has 32 and 4. The eighth flop lies a median 40 um away, and the spares that such a
       fix takes span a median 61 um, so most fixes would need a net longer than the unbuffered 60 um.
     - serious
     - The fix rule is stated at 60 um: from every logic cell at least 50 spare gates and 8 spare flops lie within
       60 um, and a net between two spares of a fix farther apart than that takes a spare ``BUFx4``. The group grows to
       17 gates and 3 flops (2.0% of the logic cells). Groups four times as large would meet the 30 um reach but take
       5.3% of the cell area, against the plan's 1 to 2% of the cells.
     - ``make check-floorplan``, "50 spare gates and 8 flops within 60 um of every logic cell"; on the trial
       placement of the first plan it fails (48 gates and 6 flops at the north-east corner)
   * - X2. The same fix in all eight walkers, whose state machines lie within x 241 to 344 um and y 174 to 192 um,
       needs 400 gates and 64 flops, where 250 gates and 32 flops of the first plan lie within 60 um. A fix to the
       four banks' request registers (all near x 217 to 227 um, y 47 um) or two fixes side by side in the invalidate
       engine and port 7 also run short within 60 um.
     - serious
     - No fix: spares for every replicated change would pass 2% of the cells several times over. The specification
       states that a change repeated in every instance is sized as all the instances together, and takes spares from
       farther away with buffers or is made as an all-layer change.
     - no run can check it until such a change is known
   * - X3. In the trial placement the spare flops are in no scan chain (scan input open, output open), against the
       plan's chains of up to 970 flops.
     - serious
     - The trial inserted the spares after the chains were stitched. The flow inserts them after global placement and
       before the stitching, so the spare flops join the chains by location.
     - ``make check-floorplan``, "16 chains from scan_in to scan_out, every scan flop in one" and "spare inputs tied,
       outputs open, flops clocked and in the chains"
   * - X4. Within 30 um of a cell lie a median 4 XOR or XNOR and 4 flops, so a 16-bit compare or an 8-bit counter does
       not fit. 57% of the netlist's gates (OA211, AO21, OA21, AND2 and others) have no single spare of their own kind.
     - minor
     - A second ``XNOR2x1`` and a third flop in each group. Gates of other kinds are built from two spares (a NAND2
       and an inverter for an AND2), because more kinds in every group would pass 2% of the cells.
     - ``make check-floorplan``, "89 spare groups, each of the planned kinds"
   * - X5. A spare driving 60 um costs 78 to 85 ps at SS, more than the 60 ps by which placement may miss, and a fix
       through three or four spares in series costs 240 to 340 ps.
     - minor
     - No fix: the cost follows from the grid. The specification states the cost of a spare on a path, so that a fix
       goes where the path has that slack.
     - no run can check it until a fix is known
   * - X6. A unit is not always in one place: walker 0's state machine lies at x 206 to 258 um and its stage-2 base
       register at x 301 to 385 um, so a fix that joins them spans about 130 um whatever the spares.
     - minor
     - No fix: such a net takes a spare buffer as a repeater, as X1 states for nets between spares.
     - no run can check it until a fix is known
   * - X7. The specification gave a group as 9.67 um of row and 2.61 um2, where the cells of the first plan add up to
       9.07 um and 2.45 um2.
     - minor
     - The figures were recomputed from the cells' widths for the changed group: 11.07 um of row and 2.99 um2.
     - the specification's table of spare totals, against ``make check-floorplan``'s count by kind
   * - F1. The block is idle and ``rst_n`` is first sampled low at edge L0. A core raises ``miss0_req_valid`` and
       software a sync on ``inv_valid`` after L1. ``miss0_req_ready`` and ``inv_ready`` are still high at L2, the
       edge at which the registers behind them are reset, so both transfers are taken and lost. A read address
       waiting on ``ace_arready`` keeps ``ace_arvalid`` high at L0 to L2 while the interconnect port is reset with the
       block, against the AXI reset rule.
     - serious
     - ``rst_n`` itself clears the ready output registers and ``ace_arvalid`` at every edge at which it is sampled
       low, so they are low from the edge after L0. Release is unchanged.
     - ``+test=reset``, the cases of ``case_reset_handshake.svh`` at its end (six idle resets with requests and a
       sync raised from L1, four resets with a read address waiting on ``ace_arready``), and the pin rule of every
       reset in ``tb/mmu_tb.sv`` (ready outputs and ``ace_arvalid`` low after L0 and L1); they fail on the RTL before
       the fix
   * - F2. Real-time priority revision: port r is real-time and seven best-effort ports keep bank b busy. Port r's
       single hits lose their first cycle at the bank, because the class select is a register loaded from the
       cycle before, so a best-effort port is granted first and the hit takes 7 cycles. The cycle after a real-time
       burst passes with no grant while best-effort ports wait.
     - serious
     - The class select is made in the grant cycle from the bank's real-time candidates (specification, "Real-time
       priority"), in place of P7's register.
     - ``+test=rtprio``, case "real-time singles against seven best-effort streams" (every real-time hit in 6
       cycles) and the pin-level class check of every group (no best-effort grant while a real-time request waits,
       no idle bank while a request waits); both fail on the patch before the fix
   * - F3. The floorplan made the core height sqrt(area / 2) and added the 4.32 um margin on every side, so the die
       was 402.192 x 209.520 um (1.920:1) and the core 1.959:1, against a 2:1 outline. The floorplan check compared
       the setting with 2 and never read the layout.
     - serious
     - The die is 2:1: the core width is twice the core height plus twice the margin. The check measures the die
       of the placed database.
     - ``make check-floorplan``, "die aspect ratio 2:1 within 0.5%", and ``make check-floorplan-die-broken``, which
       must fail a copy with a 1.92:1 die; sign-off's goal ``die_aspect_ratio``
