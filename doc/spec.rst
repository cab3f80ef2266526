MMU block specification
=======================

The block is the shared second-level MMU of one eight-core real-time cluster. It serves the L1 TLB misses of the eight
cores from a 4,096-entry L2 TLB in four banks, walks the page tables in two stages when the TLB misses, and removes
entries when the hypervisor invalidates them. The SoC carries two instances, one for each cluster.

The block is built flat in ASAP7 as one level, ``mmu`` (top module ``mmu``), with one clock, ``clk``, at 800 MHz
(1.25 ns). Everything in it is synchronous to ``clk``. Invalidate and configuration packets share one 96-bit channel.
Page-table descriptors are read by coherent ReadOnce on a read-only ACE5-Lite manager port.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - contents
   * - miss port
     - ``mmu_port``
     - 8
     - two-entry request buffer, hit and walk response queues, output register, response credits, lookup allowance,
       epoch counters
   * - request crossbar
     - ``mmu_req_xbar``
     - 1
     - one round-robin arbiter over the 8 ports for each bank, 8:1 request mux for each bank
   * - TLB bank
     - ``mmu_tlb_bank``
     - 4
     - four way macros, lookup pipeline, fill register, invalidate compare and write-back, initialization sweep
   * - response crossbar
     - ``mmu_rsp_xbar``
     - 1
     - hit results of the 4 banks and walk responses to the 8 ports
   * - walk dispatcher
     - ``mmu_walk_dispatch``
     - 1
     - miss buffer of 32 entries (4 for each port), starts one miss a cycle on a free walker
   * - walker
     - ``mmu_walker``
     - ``NUM_WALKERS`` = 8
     - two-stage walk state machine, one descriptor read in flight, poison and walk-cache fill-block flags
   * - walk cache
     - ``mmu_walk_cache``
     - 1
     - two 256x64 macros, lookup and fill arbiter over the walkers, invalidate compare and write-back
   * - ACE read port
     - ``mmu_ace_rd``
     - 1
     - AR arbiter over the walkers, R return by ID
   * - invalidate engine
     - ``mmu_inv``
     - 1
     - channel register, packet decode, scan sequencer, compare broadcast, epoch and sync tracking, global controls
   * - contexts
     - ``mmu_ctx``
     - 1
     - 16 VMID contexts in flops
   * - invalidate match
     - ``mmu_inv_match``
     - one in each walker and fill register
     - masked compare of a walk or fill key with the executing invalidate
   * - wrappers
     - ``mmu_sram_256x128``, ``mmu_sram_256x64``, ``mmu_clock_gate``
     -
     - the kit's ``fakeram_256x128``, ``fakeram_256x64`` and ``ICGx1_ASAP7_75t_L``

``NUM_WALKERS`` is a parameter of ``mmu``, from 8 to 16, and its default is the built value, 8 (see Sizes and
margins).

Ports
-----

All ports are synchronous to ``clk``. Every data and valid input goes first into a register, and every output comes
from one. A ready input (``miss<i>_rsp_ready``, ``ace_arready``) drives only the load enable of its output register and
the pop of the queue behind it, so each port can transfer every cycle.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock, 1.25 ns in function, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``miss<i>_req_valid``, ``miss<i>_req_ready``
     - in, out
     - 1
     - request handshake of port i (0 to 7)
   * - ``miss<i>_req_data``
     - in
     - 96
     - request packet
   * - ``miss<i>_rsp_valid``, ``miss<i>_rsp_ready``
     - out, in
     - 1
     - response handshake
   * - ``miss<i>_rsp_data``
     - out
     - 48
     - response packet
   * - ``ace_arvalid``, ``ace_arready``
     - out, in
     - 1
     - read address handshake
   * - ``ace_arid``
     - out
     - 4
     - the walker's index
   * - ``ace_araddr``
     - out
     - 40
     - descriptor address, 8-byte aligned
   * - ``ace_arlen``, ``ace_arsize``, ``ace_arburst``
     - out
     - 8, 3, 2
     - constant 0, 3 (8 bytes), 1 (INCR)
   * - ``ace_arcache``, ``ace_arprot``, ``ace_arqos``
     - out
     - 4, 3, 4
     - constant 4'b1111 (write-back, allocate), 3'b011 (privileged, non-secure, data), 0
   * - ``ace_arsnoop``, ``ace_ardomain``
     - out
     - 4, 2
     - constant 0 and 2'b01: ReadOnce, inner shareable
   * - ``ace_rvalid``, ``ace_rready``
     - in, out
     - 1
     - read data handshake; ``ace_rready`` is high whenever the block is out of reset
   * - ``ace_rid``, ``ace_rdata``, ``ace_rresp``, ``ace_rlast``
     - in
     - 4, 128, 2, 1
     - read data; the descriptor is ``ace_rdata[63:0]`` when ``araddr[3]`` was 0, else ``ace_rdata[127:64]``
   * - ``inv_valid``, ``inv_ready``
     - in, out
     - 1
     - invalidate channel handshake
   * - ``inv_data``
     - in
     - 96
     - invalidate or configuration packet
   * - ``inv_sync_done``
     - out
     - 1
     - one-cycle pulse when a sync completes
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chain ends

``ace_rlast`` is registered with the beat and otherwise unused, because every read is a single beat.

Request and response packets
----------------------------

.. list-table:: Request packet (``miss<i>_req_data``)
   :header-rows: 1

   * - bits
     - field
   * - [35:0]
     - VA[47:12]
   * - [51:36]
     - ASID
   * - [59:52]
     - VMID
   * - [87:60]
     - stage-1 table base, IPA[39:12] of the level-0 table
   * - [95:88]
     - tag, returned unchanged

.. list-table:: Response packet (``miss<i>_rsp_data``)
   :header-rows: 1

   * - bits
     - field
   * - [27:0]
     - PA[39:12], zero on a fault
   * - [36:28]
     - attributes; on a fault, the fault code in [31:28] and zero in [36:32]
   * - [38:37]
     - zero
   * - [39]
     - fault
   * - [47:40]
     - tag of the request

.. list-table:: Attributes
   :header-rows: 1

   * - bit
     - meaning
   * - [2:0]
     - AttrIndx of the stage-1 leaf
   * - [3]
     - EL0 access: stage-1 leaf AP[1], cleared when any table on the path has APTable[0] set
   * - [4]
     - read-only: stage-1 leaf AP[2], set when any table on the path has APTable[1] set
   * - [5]
     - UXN: stage-1 leaf UXN, or UXNTable on the path, or stage-2 XN of the final translation
   * - [6]
     - PXN: stage-1 leaf PXN, or PXNTable on the path, or stage-2 XN of the final translation
   * - [7]
     - stage-2 write permission, S2AP[1] of the final translation (1 when stage 2 is off)
   * - [8]
     - stage-2 read permission, S2AP[0] of the final translation (1 when stage 2 is off)

.. list-table:: Fault codes
   :header-rows: 1

   * - code
     - fault
   * - 0
     - none
   * - 1
     - stage-1 translation fault: invalid descriptor, a block at level 0, or a block descriptor at level 3
   * - 2
     - stage-1 access flag fault: leaf AF is 0
   * - 3
     - stage-1 address size fault: output address bits [47:40] of a stage-1 descriptor are not zero
   * - 4
     - stage-2 translation fault, in the translation of a table address or of the final IPA
   * - 5
     - stage-2 access flag fault
   * - 6
     - stage-2 address size fault: output address bits [47:40] of a stage-2 descriptor are not zero
   * - 7
     - external abort: a descriptor read returned SLVERR or DECERR
   * - 8
     - context fault: the context selected by VMID[3:0] is disabled or holds another VMID
   * - 9
     - stage-2 permission fault: the stage-2 translation of a stage-1 table address does not allow reads

Codes 10 to 15 are never returned. The first fault that the walk meets ends it. A descriptor is checked for an
external abort, then a translation fault, then an address size fault, then an access flag fault, and the first that
fails gives the code.

The permissions of the two stages are reported apart and are not combined in the block, because a request carries no
access type and a core reports a stage-1 permission fault to EL1 and a stage-2 one to EL2. A read is allowed at EL1
when bit 8 is set and at EL0 when bits 3 and 8 are set. A write is allowed at EL1 when bit 4 is clear and bit 7 is set,
and at EL0 when, in addition, bit 3 is set. The stage-1 check comes first.

Hit pipeline
------------

A hit takes exactly 6 cycles from the request handshake to the first cycle of ``miss<i>_rsp_valid`` when it meets no
bank conflict, no invalidate or fill in its bank, and no response backpressure. The limit is 7.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - P1 port
     - 1
     - the handshake loads the request buffer at the port pins
   * - P2 request crossbar
     - 2
     - bank select from VA[13:12], round-robin grant among the ports that target the bank and hold a credit and
       an allowance, 8:1 mux into the bank's request register
   * - P3 read
     - 3
     - the four way macros register address and chip enable from the request register
   * - P4 compare
     - 4
     - four tag compares on the 512-bit set, lowest matching way, parity check, result register
   * - P5 return
     - 5
     - response crossbar into the port's hit queue
   * - P6 output
     - 6
     - the hit queue head loads the output register, which drives the port

The set index is VA[21:14], the bank VA[13:12] and the tag VA[47:22]. A bank does one access a cycle. Its request
register takes, in order of priority, an invalidate access, a fill and a lookup. The crossbar grants no lookup to a bank
whose request register is taken by an invalidate access or a fill in that cycle.

A port forwards its oldest buffered request only while it holds a response credit and its allowance is below 4. It has
8 credits. A credit is taken at grant and returned when the response is taken by the core. The allowance counts the
port's lookups in P2 to P4 and its misses that wait in the dispatcher's miss buffer. The miss buffer has 4 entries for
each port, so a miss never waits at P4 and no stage after P2 ever stalls. Hits of one port are held back only by bank
conflicts, invalidate accesses, fills and the port's own credits and allowance, never by other ports' misses.

The request buffer holds two requests. ``miss<i>_req_ready`` is registered and is high when the buffer will have a free
entry in the next cycle whatever is granted, so a port with one lookup granted every cycle accepts a request every
cycle.

Response queues
---------------

Each port has a hit queue, written from P4 through the response crossbar, and a walk response queue, written by
walkers. Each holds 8 entries, and together with the output register they never hold more than the 8 credits. The
output register loads the hit queue head when there is one, else the walk response queue head. Walk responses
therefore take the output cycles that hits leave free, and a conflict-free hit stream keeps its 6 cycles while walks
complete.

To avoid starving walk responses, a port holds ``miss<i>_req_ready`` low for one cycle when the head of its walk
response queue has waited 16 cycles. That gap reaches the output register six cycles later and lets the walk response
out. Requests already accepted are not delayed.

Responses of one port can leave in any order. The tag identifies them.

TLB entries
-----------

Each way of each bank is one ``fakeram_256x128``. A write replaces the whole word.

.. list-table:: TLB entry (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [26:1]
     - VPN tag, VA[47:22]
   * - [42:27]
     - ASID
   * - [50:43]
     - VMID
   * - [52:51]
     - size of the stage-1 mapping: 0 for 4 KB, 1 for 2 MB, 2 for 1 GB
   * - [53]
     - global (stage-1 leaf nG is 0)
   * - [81:54]
     - PA[39:12]
   * - [109:82]
     - IPA[39:12]
   * - [118:110]
     - attributes, as in the response
   * - [119]
     - tag parity, even parity over bits [53:0]
   * - [120]
     - translation parity, even parity over bits [118:54]
   * - [127:121]
     - reserved, written as zero

An entry hits a request when it is valid, its parities are correct, its tag and VMID are equal to the request's, and it
is global or its ASID is equal to the request's. The lowest hitting way answers. A way whose parity fails is taken as
invalid, for the hit and for the choice of victim. A zero word is an invalid entry with correct parity.

Blocks larger than 4 KB are stored as the 4 KB splinter that was requested, with the stage-1 size recorded. Duplicate
entries can arise from two walks of one page. They are harmless, because the lowest matching way answers and every
invalidate removes every match.

The victim of a miss is the lowest invalid way of the set as read at P4 (a way with a parity error counts as invalid), else the way that the bank's free-running
8-bit LFSR (x^8 + x^6 + x^5 + x^4 + 1, low two bits) gives. The walk's fill writes that way, whatever the set holds by
then. The LFSR is 1 after reset and shifts left at every edge, bit 0 taking bit 7 xor bit 5 xor bit 4 xor bit 3. A miss
takes the low two bits sampled at its P4 edge.

Walk cache
----------

The walk cache is 256 direct-mapped entries of 128 bits. Each entry is split over the two ``fakeram_256x64`` macros,
which are read and written together. Entries 0 to 127 hold stage-2 translations and entries 128 to 255 hold stage-1
level-2 table entries.

.. list-table:: Walk cache entries
   :header-rows: 1

   * - kind
     - index
     - key
     - contents
   * - stage 2
     - IPA[18:12] xor VMID[6:0]
     - VMID, IPA[39:12]
     - PA[39:12], S2AP, XN, AF set, MemAttr
   * - stage 1
     - 128 + (VA[27:21] xor VMID[6:0])
     - VMID, ASID, VA[47:21]
     - IPA[39:12] and PA[39:12] of the level-3 table, APTable, UXNTable and PXNTable accumulated over levels 0 to 2

.. list-table:: Stage-2 walk cache entry
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [8:1]
     - VMID
   * - [36:9]
     - IPA[39:12]
   * - [64:37]
     - PA[39:12]
   * - [66:65]
     - S2AP
   * - [67]
     - XN
   * - [127:68]
     - zero but [126], parity, even over bits [125:0]

.. list-table:: Stage-1 walk cache entry
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [8:1]
     - VMID
   * - [24:9]
     - ASID
   * - [51:25]
     - VA[47:21]
   * - [79:52]
     - IPA[39:12] of the level-3 table
   * - [107:80]
     - PA[39:12] of the level-3 table
   * - [109:108]
     - APTable accumulated (OR over levels)
   * - [110]
     - UXNTable accumulated
   * - [111]
     - PXNTable accumulated
   * - [127:112]
     - zero but [126], parity, even over bits [125:0]

Bits [63:0] of an entry are in the first macro and [127:64] in the second. A stage-2 entry is filled for every stage-2
translation that ends in a valid leaf with AF set, as a 4 KB splinter. A stage-1 entry is filled when a walk reads a
valid level-3 page descriptor through a level-2 table descriptor, without a fault. A lookup or a fill takes the walk
cache for one cycle, and a lookup returns hit or miss to its walker two cycles later. An entry whose parity fails is a
miss, and is removed by any invalidate that reads it. The walk cache is neither looked up nor filled while global
control bit ``walk_cache_enable`` is 0 or while an invalidate executes, and invalidates still clear it while it is
disabled. A write of ``walk_cache_enable`` takes effect from the next cycle.

Walks
-----

A miss leaves the bank at P4 with its request, port, victim way and epoch, into the port's part of the miss buffer. The
dispatcher starts one miss a cycle on a free walker, taking the next waiting entry in round-robin order over the 32
entries. The walker reads its VMID's context once, at the start of the walk.

The page tables are in the VMSAv8-64 long-descriptor format with the 4 KB granule. Stage 1 has a 48-bit VA and four
levels (0 to 3, indexed by VA[47:39], VA[38:30], VA[29:21], VA[20:12]). Stage 2 has a 40-bit IPA and starts at level 1
with two concatenated tables, so its level-1 index is IPA[39:30] (10 bits) and its base is 8 KB aligned. Blocks are
allowed at stage-1 levels 1 and 2 and at stage-2 levels 1 and 2. A descriptor is 8 bytes, and its address is the table
base plus 8 times the index.

.. list-table:: Descriptor fields used
   :header-rows: 1

   * - bits
     - stage 1
     - stage 2
   * - [0]
     - valid
     - valid
   * - [1]
     - 1: table (levels 0 to 2) or page (level 3); 0: block
     - as stage 1
   * - [47:12]
     - next table or output address; [47:40] must be zero
     - as stage 1
   * - [4:2]
     - AttrIndx
     - MemAttr[2:0]
   * - [7:6]
     - AP[2:1]
     - S2AP
   * - [10]
     - AF
     - AF
   * - [11]
     - nG
     -
   * - [53], [54]
     - PXN, UXN
     - [54] XN
   * - [59], [60], [62:61]
     - PXNTable, UXNTable, APTable (table descriptors)
     -

Bits that the table does not list are ignored, and so are the output address bits below the size of a block.

The walk proceeds as follows. Every stage-1 table address is an IPA that stage 2 translates before the read, and so
is the final IPA. A stage-2 translation first looks up the walk cache. The stage-1 walk first looks up the stage-1
entry for VA[47:21] and, on a hit, reads the level-3 descriptor straight from the cached table's PA. A cold walk makes
19 dependent reads. When the context has stage 2 off, every IPA is used as the PA, with S2AP 2'b11 and XN 0. The
use of S2AP is given in "Stage-2 permissions" below.

A completed walk sends its response to the port through the response crossbar. It fills the bank unless it faulted or
was poisoned. It sends a stage-2 walk-cache entry when a stage-2 leaf passes its checks, and the stage-1 entry when the
level-3 descriptor does. A walk that faults returns its fault code and fills no TLB entry. Walk-cache entries of translations that the walk
completed before the fault can already have been filled, which is harmless because they are correct.

A bank takes the TLB fills that wait for it one at a time, at most one every three cycles, in round-robin order of
walker index starting after the walker that it took last (walker 0 first after reset). A waiting fill is therefore
taken after at most one fill of each other walker, and at most 3 x (``NUM_WALKERS`` - 1) = 21 cycles after its walker
raises ``fill_valid`` plus one cycle for each invalidate access of the bank in that time, which lookups never lengthen.
The walker index is the ``ace_arid`` of the walk's reads, and when two fills that waited together write the same way of
one set, the entry of the walk that comes later in this order remains, so its page hits and the other page misses and
walks again.

A stage-1 walk-cache entry records the IPA of the level-3 table but not the IPAs of the tables at levels 0 to 2. When
stage 2 changes the mapping of such a table, software must invalidate by VMID.

Stage-2 permissions
~~~~~~~~~~~~~~~~~~~

The stage-2 permissions of a translation are S2AP of the stage-2 block or page descriptor that ends it, as read from
memory or from the stage-2 walk-cache entry, which holds S2AP as read. Stage-2 table descriptors carry no permissions,
and their bits [7:6] are ignored. When the context has stage 2 off, S2AP is taken as 2'b11. A stage-2 translation
serves either a stage-1 table address, which the walker then reads, or the final IPA.

.. list-table:: Outcome of a stage-2 translation, by walk or by walk-cache hit
   :header-rows: 1

   * - S2AP
     - stage-1 table address, levels 0 to 3
     - final IPA
   * - 2'b00
     - fault 9
     - translation, attribute bits 8 and 7 both 0
   * - 2'b01
     - the table is read
     - translation, bit 8 set and bit 7 clear
   * - 2'b10
     - fault 9
     - translation, bit 8 clear and bit 7 set
   * - 2'b11
     - the table is read
     - translation, bits 8 and 7 set

A final translation is never faulted for its permissions. Its response carries both bits with the stage-1 attributes,
its TLB entry stores them, and a hit returns them. A table read is a read, so the walker checks it. Fault 9 is taken
once the stage-2 leaf has passed the checks of codes 4 to 6, which therefore come first, and it ends the walk before
the table is read, as any fault does: zero PA and attributes in the response and no TLB fill. The stage-2 walk-cache
entry for the table's IPA can already have been filled, which is harmless because it is correct.

A stage-1 walk-cache hit reads the level-3 descriptor from the cached table PA without a stage-2 translation. The
entry was filled only after that table had been read, so its read permission was checked then. When stage 2 takes
read permission away from a table page, software must invalidate as for a remapping: by IPA for a level-3 table and
by VMID for a table at levels 0 to 2.

Contexts and global controls
----------------------------

There are 16 contexts. The context of a walk is selected by VMID[3:0] of the request.

.. list-table:: Context
   :header-rows: 1

   * - field
     - reset value
     - meaning
   * - VMID[7:0]
     - 0
     - the VMID that the context serves
   * - enable
     - 0
     - a walk with a disabled context faults (code 8)
   * - stage-2 enable
     - 0
     - stage 2 is translated when set, else IPA is PA
   * - stage-2 base PA[39:13]
     - 0
     - the concatenated level-1 table pair

.. list-table:: Global controls
   :header-rows: 1

   * - field
     - reset value
     - meaning
   * - ``walk_cache_enable``
     - 1
     - the walk cache is looked up and filled

A context write takes effect for walks that start in the cycle after the write executes. A walk already in flight
keeps the context that it read. Software that changes a context in use must invalidate by VMID and sync.

Real-time priority
------------------

This section describes the real-time priority revision. Eight global control bits, ``real_time[7:0]``, mark miss
ports as real-time, bit p for port p. A bank grants its lookups to real-time ports ahead of best-effort ports and in
round robin within each class. With every bit clear, which is the reset value, the block arbitrates as the base
block does.

.. list-table:: Real-time control
   :header-rows: 1

   * - field
     - reset value
     - meaning
   * - ``real_time[7:0]``
     - 0
     - port p is real-time when bit p is set, else best-effort

The bits are written by the configuration packet with opcode 8, which takes them from packet bits [13:6], bit 6 + p
for port p, and ignores the other bits. Opcodes 0 and 9 to 15 stay reserved, and the global control write (opcode
7) leaves the bits unchanged. The packet executes in one cycle like the other configuration writes. For a packet
taken at edge N it enters the execute register at edge N+1, and the bits change at edge N+2. Grants from edge N+3
are made with the new bits, so a port made real-time wins its bank from edge N+3. A lookup granted earlier keeps its place in the pipeline and its
latency. A request waiting in a port's buffer has no class of its own and is arbitrated with its port's bit at each
grant edge.

Arbitration
~~~~~~~~~~~

The candidates at a bank are the ports whose oldest buffered request is for the bank and which hold a credit and an
allowance (see Hit pipeline). Each bank's class select is set in a cycle in which one of its candidates is real-time.
While it is set, only the real-time candidates take part. While it is clear, every candidate takes part. The bank
grants the first taking part at or above the pointer in use, else the first of them from port 0, so an open bank with
a candidate always grants one. A real-time port that has run out of credits or allowance is not a candidate and holds
back no best-effort port.

The select is made in the grant cycle from the candidates themselves, an OR of the eight real-time candidates at the
bank that chooses the eligible ports and the pointer in use ahead of the priority find. In the netlist edit it is
three levels from a port's request to the cut that feeds the arbiter: an AO333 of the requests with the real-time and
head-bank bits, a NOR3, and the cut gate. Each bank has four such NOR3s, so that no late load waits on another's: two
for the cuts of true requests, one behind an INVx6 for the pointer muxes and the cuts of inverted requests, and one
for the best-effort pointers' next state. The requests reach the banks late, because a hit write goes from the bank
to the port and the request comes back, so these levels lie on the block's critical path from the ports' requests to
the grants.

.. list-table:: Pointers of each bank
   :header-rows: 1

   * - pointer
     - reset value
     - in use
     - after a cycle of the bank
   * - best-effort
     - port 0
     - while the select is clear
     - the port above a grant made while the select is clear, else unchanged
   * - real-time
     - port 0
     - while the select is set
     - the port above any grant; in a cycle with no grant, the pointer in use

The real-time pointer is the base block's pointer register, which keeps its next-state logic and reads the pointer in
use in place of its own value. This is why it follows every grant and takes the best-effort pointer in a cycle with
no candidate.

A real-time candidate waits at most for one grant to each other real-time candidate, plus the invalidate accesses and
fills of the bank. A real-time hit with no other real-time candidate, invalidate access or fill in its bank therefore
takes exactly 6 cycles under any best-effort load.

A best-effort candidate waits at most for one grant to each other candidate in the cycles with the select clear,
plus every cycle with a real-time candidate at the bank, plus the invalidate accesses and fills. The block places no
bound on these cycles. Real-time ports that keep a bank busy in every cycle starve its best-effort
ports, and because a port forwards only its oldest request, the starved port's requests to other banks wait as
well. A real-time port with its responses taken at full rate sustains one lookup a cycle to one bank, so the only
bound is the real-time cores' own rate. Software that needs a bound for a best-effort port must limit the real-time
ports' lookups to each bank over the time that the bound covers.

Arbitration of lookups does not change the bank's order of priority between an invalidate access, a fill and a
lookup, and it does not change the responses, the walks or the epoch counts.

Invalidate channel
------------------

Packets on ``inv_data`` are executed one at a time, in the order received. ``inv_ready`` is registered, and is high
only when the engine is idle. A packet taken at edge N is decoded into the execute register at edge N+1 and executes
from then. ``inv_ready`` is low from the cycle after a transfer until that packet has finished, so no packet ever waits
behind another inside the block. Bits of a packet that its opcode does not use are ignored.

.. list-table:: Invalidate packet (``inv_data``)
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - opcode
   * - [5:4]
     - size for by VA and by IPA: 0 for 4 KB, 1 for 2 MB, 2 or 3 for 1 GB
   * - [13:6]
     - VMID
   * - [29:14]
     - ASID
   * - [65:30]
     - VA[47:12] for by VA; IPA[39:12] in [57:30] for by IPA
   * - [14], [15], [42:16]
     - context write: enable, stage-2 enable, stage-2 base PA[39:13]; the context index is VMID[3:0]
   * - [4]
     - global control write: ``walk_cache_enable``
   * - [23:16]
     - global control write: reserved, ignored

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - kind
     - removes
     - read cycles
   * - 1
     - by VA
     - TLB entries of the VMID whose ASID matches or which are global, and whose VPN matches under the size mask, and
       stage-1 walk-cache entries of the VMID for VA[47:21] under the size mask, of any ASID
     - 4 KB: 2 (one set); 2 MB: 256 (128 sets a bank); 1 GB: 512 (all sets)
   * - 2
     - by ASID
     - non-global TLB entries and stage-1 walk-cache entries of the VMID and ASID
     - 512
   * - 3
     - by VMID
     - every TLB and walk-cache entry of the VMID
     - 512
   * - 4
     - by IPA
     - TLB entries of the VMID whose IPA matches under the size mask, stage-2 walk-cache entries of the VMID whose IPA
       matches under the size mask, and stage-1 walk-cache entries of the VMID whose level-3 table IPA matches under
       the size mask
     - 512
   * - 5
     - sync
     - nothing; completes as below and pulses ``inv_sync_done``
     -
   * - 6
     - context write
     - nothing
     - 1
   * - 7
     - global control write
     - nothing
     - 1
   * - 0, 8 to 15
     - reserved
     - nothing; the packet is taken and ignored
     - 1

A packet finishes with its write-back three cycles after its last read.

The size masks compare VA[47:12] (4 KB), VA[47:21] (2 MB) or VA[47:30] (1 GB), and likewise for IPA. Software must
name the block size when it invalidates a block, because a block is stored as 4 KB splinters in many sets.

A scan reads set s of every bank and entry s of the walk cache in cycle 2s of the scan (s = 0 to 255), and writes a
zero word to every way and entry that matched three cycles after the read. Lookups and fills use the cycles that the scan leaves
free. A by-VA invalidate of 4 KB reads one set of one bank, and writes the walk cache's stage-1 entry for the VA. A
by-VA invalidate of 2 MB reads set 128 x VA[21] + s of every bank in cycle 2s (s = 0 to 127). A way whose parity
fails on an invalidate read is removed as if it matched.

Poison and fill blocking
------------------------

From the edge at which an invalidate enters the execute register until its last write-back, its key is broadcast and
compared in every cycle with every walker and with each bank's and the walk cache's fill register. A match is
registered at the next edge.

.. list-table:: Compare with walks and fills
   :header-rows: 1

   * - kind
     - poison (no TLB or walk-cache fill)
     - walk-cache fill block
   * - by VA
     - VMID matches and VA[47:12] matches under the size mask; ASID is not compared
     - VMID matches and VA[47:21] matches under the larger of the size mask and 2 MB
   * - by ASID
     - VMID and ASID match
     - as poison
   * - by VMID
     - VMID matches
     - as poison
   * - by IPA
     - VMID matches and the walk's final IPA is known and matches under the size mask
     - VMID matches

A poisoned walk still completes and responds to its port, and fills nothing. A fill register whose content matches is
emptied. A fill stays at least one full cycle in its fill register before it moves to the macro's input register, so
a match is always registered before the fill can move. A fill that enters a macro's input register at the edge that
starts an invalidate, or at the next one, is written before the invalidate's first read. The engine takes a bank's
request register for its first read at the earliest one edge after the invalidate enters the execute register.

ASID is left out of the by-VA compare with walks, because a walk of another ASID can end on a global leaf. An
unnecessary poison costs one refill.

A fill register is compared under the key of the fill that it holds (the walk's key for a TLB fill, the entry's own key
for a walk-cache fill). The macro's input register of a bank is its request register, and that of the walk cache is its
access register. The execute register stays valid until the invalidate's last write-back.

An invalidate by IPA poisons only walks whose final IPA is already known. A walk that translated a table's IPA before
the invalidate and reads that table after it is not poisoned. By IPA therefore covers a remapped table page only when
the page moves with its contents, and software that changes a table's contents as well must also invalidate by VA or
by VMID.

Sync
----

The block keeps a one-bit epoch. Each lookup takes the epoch at grant, and its response carries it to the port, through
a walk if it misses. Each port counts its outstanding requests of each epoch, from grant to the response handshake.

A sync enters the execute register only after every earlier invalidate has finished its last write-back. At that edge
the epoch is inverted. The sync completes, and ``inv_sync_done`` pulses for one cycle, when no port has an outstanding
request of the old epoch. By then every lookup that could have read an entry before its removal, every response in P2
to P6, in a queue or in the output register, and every walk poisoned by an earlier invalidate has been taken by its
core. A sync waits for a core that holds ``miss<i>_rsp_ready`` low.

Stage-2 kill (revision s2kill)
------------------------------

The s2kill revision adds one term to the compare of an invalidate by IPA with walks. Such an invalidate also poisons
every walk of its VMID that has begun stage-2 reads, whatever IPA the walk is translating. The term is compared in the
same cycles as the others, from the edge at which the invalidate enters the execute register until its last
write-back, and a match is registered at the next edge. The rest of "Poison and fill blocking" and all of "Sync" are
unchanged.

.. list-table:: Compare of by IPA with walks and fills, s2kill
   :header-rows: 1

   * - compared with
     - poison (no TLB or walk-cache fill)
     - walk-cache fill block
   * - a walk
     - VMID matches, and the walk has begun stage-2 reads or its final IPA is known and matches under the size mask
     - VMID matches
   * - a fill register
     - as in the base, under the key of the fill that it holds
     - as in the base

A walk has begun stage-2 reads when its context has stage 2 enabled and its walker is in one of the steps marked below.
A walk whose context has stage 2 off never begins them.

.. list-table:: Walk steps
   :header-rows: 1

   * - step
     - begun
   * - idle, start (context read)
     - no
   * - stage-1 walk-cache lookup and its result
     - no
   * - start of a stage-2 translation (one cycle)
     - no
   * - stage-2 walk-cache lookup and its result
     - yes
   * - stage-2 descriptor read, its wait and its check
     - yes
   * - end of a stage-2 translation
     - yes
   * - stage-1 descriptor read, its wait and its check
     - yes
   * - finish (response and fills held until taken)
     - yes

The first step that counts is the walk's first stage-2 walk-cache lookup, or its first stage-2 descriptor read when
the walk cache is not used. A walk that starts while an invalidate executes skips the lookups and presents its first
stage-2 read two cycles after it starts. A walk that hits its stage-1 walk-cache entry goes straight on to a stage-1
descriptor read, which counts, because the cached table PA is the result of a stage-2 translation.

The start of each later stage-2 translation lasts one cycle and does not count. The walk counted in the cycle before,
and a by-IPA compare lasts for more than 512 cycles, so the walks that the rule poisons are the same as if that cycle
counted. A walk that ends with a fault fills no TLB entry, so whether it counts makes no difference.

The walk-cache fill block of by IPA already covers every walk of the VMID, so the change adds nothing to it. The fill
registers keep the base's compare, because their fills come from walks that completed before the compare could poison
them. A poisoned walk still completes and responds, and a sync waits for its response as for any other request of the
old epoch.

Every walk of the VMID that is in flight while a by-IPA invalidate executes, including one that starts during it, is
poisoned once it begins stage-2 reads and costs one refill. A walk that starts within the last two cycles of the
compare reaches its first stage-2 read after the compare has ended, and is not poisoned.

With the rule, an invalidate by IPA covers a remapped table page whatever its new contents, for every walk in flight.
It does not cover entries made before the invalidate, because a TLB entry records only its final IPA and a stage-1
walk-cache entry only the IPA of its level-3 table. Software that changes the contents of a table page must therefore
still invalidate by VA, or by VMID, every VA whose translation changes and does not end at the invalidated IPA, and the
rule for tables at levels 0 to 2 in "Walks" stands.

The rule uses the walker's state and stage-2 enable registers, the walk's VMID and the executing invalidate's kind and
VMID. It adds no register.

Reset and initialization
------------------------

``rst_n`` is synchronous and active low. It is registered on entry and distributed through one more register stage, so
the registers take their reset values at every edge from the third at which ``rst_n`` is sampled low (L2) to the second
at which it is sampled high (H1). ``rst_n`` must stay low for at least 4 cycles. During reset every valid and ready
output is low, the queues and walkers are emptied, the contexts and global controls take their reset values, and every
clock gate is enabled so that the gated registers see the reset.

The ready outputs (``miss<i>_req_ready``, ``inv_ready`` and ``ace_rready``) and ``ace_arvalid`` are also cleared by
``rst_n`` itself at every edge at which it is sampled low, so they are low from the edge after L0 and no port takes a
transfer from then until the block is up again. They cannot be low at L0, because a synchronous reset with registered
outputs acts only at the edge that first samples it.

After reset the initialization sweep writes a zero word to every set of every bank and every walk-cache entry, in 256
cycles. ``miss<i>_req_ready`` and ``inv_ready`` stay low until it ends, and rise together in the 258th cycle after the
block leaves reset. The macros' power-up contents are unknown, which is why the sweep is needed.

AXI does not let a manager withdraw a read that is in flight. ``rst_n`` must therefore be asserted only while the ACE
port is idle (no AR pending and no read outstanding), or together with the reset of the interconnect port that serves
it. The block accepts and drops, at any time, an R beat whose ID has no read outstanding.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - case analysis
   * - ``func``
     - ``clk`` on port ``clk``
     - 1.25 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``scan_clk`` on port ``clk``
     - 10 ns
     - ``scan_en`` = 1

Every flop is a scan flop (ASAP7 ``SDFH*``, which has no asynchronous reset, so every reset is synchronous). There are
16 chains, stitched by placement, of at most 1,000 flops each. Clock gates are instantiated through ``mmu_clock_gate``,
one for each walker, each port's response queues, each bank's pipeline and each context, with the test enable on
``scan_en``. The macros are not in the chains.

Clock gates
~~~~~~~~~~~

Each clock gate's enable comes from registered state. The gate of a walker, a port's response queues or a context is
driven by an enable register of its own, an ungated flop in the same unit that drives nothing but the gate. A bank's
pipeline gate is driven by the OR of its own enable register and the 8 ports' bank-target registers. No arbiter,
handshake or decode lies between these flops and the gate, so the enable reaches the gate's clones through buffers
only (see Clock tree). An enable register takes its next value at every edge from the state of the cycle before, and
that value is a superset of the cycles in which a register behind the gate changes. The context gate is the one
exception, because it is the contexts' write enable and must be exact.

Each enable register takes ``reset_next``, the input of the reset distribution register, so it is high in every cycle
in which ``reset`` is high and the gated registers see the whole reset.

Only registers whose changes the enable can foresee are behind a gate. A walker's gate clocks every register of the
walker but its enable register, and a context's gate its 37 registers. A port's gate clocks the 8 entries of its
response queues, the two order lists of slot numbers and the two write pointers. The output register, the read
pointers, the slot busy flags, the credits, the allowance, the epoch counters, the walk response wait counter and the
request buffer are on the free clock, because a queue pops whenever the core raises ``miss<i>_rsp_ready``, a pin
input that no register can foresee. A bank's gate clocks its request, read and result registers (P2 to P4). The fill
register with its held and settled flags, the fill arbiter's walker pointer, the LFSR and the initialization sweep are
on the free clock, because a walker can raise ``fill_valid`` in any cycle of an idle bank and the LFSR runs free.

.. list-table:: Enables
   :header-rows: 1

   * - gate
     - the enable must be high in every cycle with
     - enable register, next value
     - enable at the gate
   * - walker w
     - ``reset``, ``start_valid[w]``, walker state not IDLE
     - ``reset_next`` | ``start_next[w]`` | ``start_valid[w]`` | (state != IDLE)
     - the enable register
   * - response queues of port p
     - ``reset``, ``hit_write[p]``, ``walk_write[p]``
     - ``reset_next`` | OR over banks of (``read_lookup`` & ``read_port`` == p) | OR over walkers of
       (``response_soon`` & ``response_port`` == p)
     - the enable register
   * - pipeline of bank b
     - ``reset``, ``init_done`` low, a grant to the bank, a write-back, scan or fill taken by the request register,
       ``request_chip_enable`` not zero, ``read_lookup``, ``read_scan``, ``hit_valid``, ``miss_valid``,
       ``remove_way`` not zero
     - ``reset_next`` | ``reset`` | !``init_done`` | ``fill_held`` | ``scan_soon`` | (``remove_way`` != 0) |
       (``request_chip_enable`` != 0) | ``read_lookup`` | ``read_scan`` | OR over ports of ``request_bank[b]``
     - the enable register | OR over ports of ``request_bank[b]``
   * - context c
     - ``reset``, a context write with index c
     - ``reset_next`` | (``context_write_next`` with index c)
     - the enable register, high exactly with ``reset`` or the write

The signals that the enables need are registers, or decodes of registers that feed only an enable register.

.. list-table:: Early signals for the enables
   :header-rows: 1

   * - signal
     - unit
     - rule
   * - ``reset_next``
     - top level
     - the inverted reset entry register, the value that ``reset`` takes at the next edge
   * - ``start_next[w]``
     - dispatcher
     - the register of the walker that the dispatcher starts at the next edge (its pick register), so
       ``start_valid[w]`` is high exactly in the cycle after ``start_next[w]``
   * - ``response_soon``
     - walker
     - high while ``response_valid`` is high and in every state from which the walker can raise it at the next edge
       (START, S2_CHECK, S1_CHECK, S2_DONE and any state in which fault 9 is taken); a decode of the walker's own
       registers
   * - ``request_bank[3:0]``
     - port
     - a register of P1, loaded at every edge; bit b is high exactly when a request held in the request buffer targets
       bank b (VA[13:12] = b)
   * - ``context_write_next``
     - invalidate engine
     - the decode of a context write in the channel register; the execute register takes the packet's data and
       index at the same edge
   * - ``scan_soon``
     - invalidate engine
     - the channel register holds a packet, or an invalidate executes (``inv_active``); high in every cycle before an
       edge at which ``scan_valid`` is high

Every latency stays as it is, the hit latency of exactly 6 cycles included. A lookup is granted, a response queue is
written and a walk starts at the same edges as without the gates. The bank's enable takes the port registers directly
because a request taken at edge n can be granted at edge n+1, which a register of the bank could only know one edge
after its grant.

A walk can start on a walker in the first cycle after it returns to IDLE. When the walker's state becomes IDLE at edge
t, the dispatcher sees it idle in cycle t and picks it at edge t+1 (``start_next[w]``). ``start_valid[w]`` is high
after edge t+2, and the walker takes the miss at edge t+3, when its state becomes START. Its enable register is high
after edge t (the walker was not IDLE in the cycle before), low after edge t+1, and high from edge t+2 for as long as
the walk lasts. The walker's registers are therefore clocked at edges t+1, t+3 and onward, as the walk needs. A miss
that leaves P4 at edge m is written into the miss buffer at m+1, picked at m+2 and on ``start_valid`` after m+3, and
its walker is in START after m+4, as before.

Enabling more cycles than needed is safe in every unit but the contexts, because the walker, port and bank registers
behind a gate take only values that their own logic would give them with the clock free running. The extra cycles are
the one after each walk, a response queue cycle for each lookup of the port that misses and for each walker state
that could respond, and for a bank every cycle in which a port's request buffer holds a request for it and the cycles
of each packet on the channel. A port that waits for a credit keeps its request, so a core that holds
``miss<i>_rsp_ready`` low keeps the gate of the request's bank on for as long.

Unit interfaces
---------------

Signals between units are named from the unit that drives them. Vectors over banks, ports or walkers are flat, with
element k in bits [k*W+W-1:k*W]. ``port`` fields are 3 bits, ``way`` 2 bits, ``set`` 8 bits.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - rule
   * - port to request crossbar
     - ``request_valid``, ``request_data[95:0]``
     - oldest buffered request, valid when credit and allowance allow
   * - request crossbar to port
     - ``grant``
     - the request is taken at this edge
   * - request crossbar to bank
     - ``lookup_valid``, ``lookup_port``, ``lookup_data[95:0]``, ``lookup_epoch``
     - loads the bank's request register
   * - bank to request crossbar
     - ``lookup_open``
     - the request register takes a lookup in this cycle
   * - bank to response crossbar
     - ``hit_valid``, ``hit_port``, ``hit_data[47:0]``, ``hit_epoch``
     - P4 result register of a hit
   * - bank to dispatcher
     - ``miss_valid``, ``miss_port``, ``miss_data[95:0]``, ``miss_way``, ``miss_epoch``
     - P4 result register of a miss; always taken
   * - bank to port
     - ``hit_valid``, ``hit_port`` and ``miss_valid``, ``miss_port``
     - a lookup left P4; a hit ends its part of the allowance
   * - dispatcher to port
     - ``dispatch_valid``, ``dispatch_port``
     - a miss left the buffer for a walker; it ends its part of the allowance
   * - dispatcher to walker
     - ``start_valid``, ``start_data[95:0]``, ``start_port``, ``start_way``, ``start_epoch``
     - to one idle walker
   * - walker to response crossbar
     - ``response_valid``, ``response_port``, ``response_data[47:0]``, ``response_epoch``
     - held until ``response_taken``
   * - walker to bank
     - ``fill_valid``, ``fill_way``, ``fill_va[35:0]``, ``fill_asid``, ``fill_vmid``, ``fill_size``,
       ``fill_global``, ``fill_pa[27:0]``, ``fill_ipa[27:0]``, ``fill_attr[8:0]``
     - held until ``fill_taken``; the bank is VA[13:12]
   * - walker to walk cache
     - ``cache_lookup_valid``, ``cache_lookup_index``, key; ``cache_fill_valid``, ``cache_fill_index``,
       ``cache_fill_entry[127:0]``
     - held until taken
   * - walker to ACE port
     - ``read_valid``, ``read_address[39:3]``
     - held until ``read_taken``; the reply is ``read_done``, ``read_data[63:0]``, ``read_error``
   * - contexts to walkers
     - ``context_vmid``, ``context_enable``, ``context_stage2_enable``, ``context_base[26:0]`` for each of 16
     - flops, read at walk start
   * - invalidate engine to every compare
     - ``inv_active``, ``inv_kind[1:0]`` (0 VA, 1 ASID, 2 VMID, 3 IPA), ``inv_vmid``, ``inv_asid``,
       ``inv_page[35:0]``, ``inv_size``
     - the execute register, broadcast
   * - invalidate engine to banks and walk cache
     - ``scan_valid``, ``scan_set``, ``scan_bank_mask[3:0]``
     - an invalidate read of this set at this edge
   * - invalidate engine to crossbar
     - ``epoch``
     - current epoch
   * - port to invalidate engine
     - ``old_epoch_empty``
     - no outstanding request of the epoch before the last inversion

Sizes and margins
-----------------

The cycle is 1,250 ps. Less 35 ps of setup uncertainty and 5% derate on cells, nets and both clock paths, about
1,130 ps remain for logic at the slow corner (SS, 0.63 V, 100 C). The macros have one typical timing view (218 ps clock
to output, 50 ps setup and hold on every input) and are derated by 10%, so every figure that rests on them is an
estimate. A P4 compare has about 1,130 - 240 - 60 = 830 ps for four 26-bit tag compares, the VMID and ASID compares,
parity over 121 bits and the way select, with about 150 um of wire to the result register.

The invalidate compare spans the block: from the execute register at the east edge to bank 0's fill register is about
350 um. At about 0.5 ps/um buffered on M5 to M7 the wire takes 175 ps, which leaves over 800 ps for a 36-bit masked
compare and the register.

The 32 miss buffer entries are the sum of the eight allowances of 4. The 8 credits of a port cover its 6 responses in
flight at full rate (grant to handshake takes 5 cycles, plus one in the output register) with two to spare.

Macro area is 16 x 1,404.5 um2 (16.72 x 84 um) and 2 x 702.2 um2 (16.72 x 42 um), 23,876 um2 in all.

The requirements estimate about 50,000 instances, with the walker count as the main lever. The measured size is
larger and rests on other units. ``make unit-size`` (``scripts/unit_size.tcl`` and ``scripts/unit_size.py``) maps the
RTL with the cells, dont-use list and ABC script of the flow's synthesis, once with the units kept apart and once flat,
at 8 and at 12 walkers (``chparam`` on ``mmu``), and prints the table below. Cells include the 18 macros and the clock
gates. Kept apart, the units add up to more than the flat netlist, because nothing is optimized across a unit boundary,
and logic that is computed alike in several units, such as every walker's context select on the shared start bus, is
merged only once flattened. The gap grows by about 1,670 cells with each walker.

.. list-table:: Cells and flops by unit
   :header-rows: 1

   * - unit
     - cells at 8
     - flops at 8
     - cells at 12
     - flops at 12
   * - 8 miss ports
     - 31,768
     - 5,896
     - 31,424
     - 5,896
   * - request crossbar
     - 1,976
     - 28
     - 2,655
     - 28
   * - 4 TLB banks
     - 14,957
     - 2,628
     - 16,492
     - 2,644
   * - response crossbar
     - 3,602
     - 56
     - 5,162
     - 88
   * - walk dispatcher
     - 14,224
     - 3,383
     - 14,268
     - 3,391
   * - walkers, 2,849 cells and 252 flops each at 8
     - 22,792
     - 2,016
     - 34,476
     - 3,024
   * - walk cache
     - 2,793
     - 441
     - 3,458
     - 455
   * - ACE read port
     - 1,190
     - 203
     - 1,304
     - 217
   * - invalidate engine
     - 742
     - 165
     - 737
     - 165
   * - contexts
     - 1,286
     - 608
     - 1,286
     - 608
   * - top level
     - 25
     - 2
     - 29
     - 2
   * - sum of units
     - 95,355
     - 15,426
     - 111,291
     - 16,518
   * - flat netlist
     - 86,632
     - 15,256
     - 95,892
     - 16,348

In the flat netlist each walker adds 2,315 cells and 273 flops, with its share of the crossbars, the fill and
walk-cache arbiters and the ACE port. The flow's own synthesis of the same RTL at 8 walkers gives 86,331 cells, 0.3%
fewer than the flat run here, and the same 15,256 flops, with the 36 clock gates. In the sum of units at 8 walkers, the
ports, the dispatcher and the banks hold 64% of the cells and 77% of the flops, mostly in the request buffers and
response queues (737 flops a port), the 32-entry miss buffer (3,168 flops) and the bank pipelines, none of which
depends on the walker count. No count from 8 to 16 comes near 50,000 cells.

``NUM_WALKERS`` is 8, the count in the accepted range of 8 to 16 that comes nearest to the estimate. The margin is
taken against the flow's own synthesis, which the setting of 100,000 cells in the locked limits judges. At 8 walkers
its 86,331 cells leave 13,669 (13.7%) for the two ECOs still to come. The RTL before the enable registers and the
stage-2 read permission gave 97,246 at 12 walkers, which left 2,754 (2.8%). Eight walkers keep the 21-cycle bound on a
waiting fill (see Walks).

Against the 15,313 flops of the flat run before these changes, the enable registers and the ports' bank-target
registers (see Clock gates) add 68 and the invalidate engine's context write register is gone. The stage-2 read
permission adds 20, one attribute bit in each walker, fill register and hit register and TLB word bit 120 in each
bank's write-data register. Response bits 38 and 37 are constant zero, so synthesis drops them from the 8 entries and
the output register of every port, 144 flops. The block has 15,256 flops, 954 in the longest of 16 chains, within the
limit of 1,000.

Floorplan
---------

The die is a 2:1 rectangle, which the SoC floorplan reserves for each instance, and the core lies 4.32 um inside it
on every side. A core of height h is therefore 2h + 8.64 um wide. It is sized for 47% utilization of the synthesized
netlist, counting cells, taps and macros: h solves (2h + 8.64) h = area / 0.47 and is rounded up to 8 rows (2.16 um),
which keeps the width on the site grid. The netlist of release 1.2 has 12,865 um2 of cells, 23,876 um2 of macros and
about 425 um2 of taps, which need 79,077 um2, so h = 198.72 um (92 x 2.16 um), the core is 406.08 x 198.72 um and the
die 414.72 x 207.36 um (85,997 um2, exactly 2:1), 45.9% used at the floorplan.

The 18 macros form one row across the vertical middle of the core, 84 um tall, which leaves a band of about 57 um
for logic above and below it. Every macro has all its signal pins on one long edge, on M4, which is the west edge when
the macro is unrotated (R0). Read data lies along the lower part of that edge, write data above it, and the address,
enables and clock at the top. The two ways of a pair therefore face each other across a channel, which holds the pair's
part of the P4 compare, and the pinless edges of neighboring pairs abut.

.. list-table:: Macro row, from west to east
   :header-rows: 1

   * - place
     - macros
     - orientation
   * - bank b (b = 0 to 3 from the core's west edge), west pair
     - way 0, channel, way 1
     - way 0 MY (pins east), way 1 R0 (pins west)
   * - bank b, east pair
     - way 2, channel, way 3
     - way 2 MY, way 3 R0
   * - east end of the row
     - the two walk-cache macros, stacked, 42 um each
     - MY (pins east, toward the walkers)

A channel is 6 to 8 um wide (c). A bank is 2 x (2 x 16.72 + c) = 66.88 + 2c um wide, so the row is
4 x (66.88 + 2c) + 16.72 = 284.24 + 8c um, from 332 to 348 um. Cells keep 1 um from every macro. The short row
segments in the channels hold their own taps, because the macros cut them off from the taps in the bands.

The logic follows the data flow. Misses flow east from the banks to the dispatcher and the walkers, fills and
invalidates flow west from the walkers and the invalidate engine, and hits flow north and south to the ports. Ports 0
to 3, with their request buffers and response queues, lie in the north band in order from west to east, and ports 4
to 7 lie in the south band. The walkers, dispatcher, walk-cache control, ACE port, invalidate engine and contexts lie
in the east. The strip east of the row is 406.08 - (284.24 + 8c) = 58 to 74 um wide (65.8 um with the 7 um channel
of the flow), which gives about 5,500 um2 beside the row's 84 um. The east logic can also take the east ends of both
bands, above and below banks 2 and 3, between the row and the logic of ports 2, 3, 6 and 7 at the
edges. The crossbar wires cross the macros on M5 to M7, which the macros leave free because they block only M1 to M4.

Placement holds no unit in a region. The east logic goes east by the pull of its pins and the walk-cache macros,
but it spreads: the walkers take the east half of the north band and the ACE port the strip's whole height. A region
that kept the walkers, walk-cache control, ACE port, invalidate engine and contexts in the strip during global
placement shortened the wires by a fifth. It also stretched the walk responses, which go from the walkers through
the response crossbar to all eight ports, and placement then ended with more failing paths.

.. list-table:: Pins
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - miss ports 0 to 3
     - north
     - M5
     - in order from west to east, each port over its own quarter of the edge
   * - miss ports 4 to 7
     - south
     - M5
     - as ports 0 to 3
   * - ``clk``, ``rst_n``
     - north
     - M5
     - at the middle of the edge, between ports 1 and 2
   * - ACE port
     - east
     - M4
     - above the macro row
   * - invalidate channel
     - east
     - M4
     - below the macro row
   * - scan ports
     - west
     - M4
     - above and below the macro row

The north edge carries 4 x 148 + 2 = 594 pins, one every 0.62 um on average, or 13 M5 tracks. The 213 ACE pins in the
50 um above the row come one every 0.23 um (5 M4 tracks), and the 99 invalidate pins below it one every 0.5 um.

At placement the worst slow-corner path must be within about 60 ps of met, with scan flops, clock gates, derates and
uncertainty in. LVT is the default threshold. SLVT is used on critical paths for at most 32% of cells, with an aim of
25%, and RVT can be used for leakage.

Spare cells
-----------

The base carries spare cells so that a fix found after its masks are made can be taken on the metal layers alone. A
spare is a standard cell with every input tied low and every output open. A metal change cuts the tie at the pins it
needs and wires the cell into the logic. The spares serve a fix in any unit, so they are spread over the whole
standard-cell area in groups that are all alike.

.. list-table:: One spare group
   :header-rows: 1

   * - kind
     - cell
     - count
   * - inverter, two drives
     - ``INVx1``, ``INVx2``
     - 2, 1
   * - buffer, two drives
     - ``BUFx2``, ``BUFx4``
     - 1, 1
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2, 2
   * - AOI and OAI
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
   * - XOR and XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - 1, 2
   * - 2:1 mux
     - ``AO22x1``, with a spare ``INVx1`` on the select
     - 1
   * - flop
     - ``SDFHx1``
     - 3
   * - tie
     - ``TIELOx1``, driving every tied input of the group
     - 1

All are LVT. The kit has no mux cell, so the group's ``AO22x1`` and one of its inverters make one. The second XNOR
serves equality compares, which most fixes of a tag or VMID match need. A group holds 17 gates, 3 flops and a tie
cell, 11.07 um of row (2.99 um2).

A new net must not need a buffer. A spare of drive 1 at SS, with 40 ps input slew, drives 60 um of routed wire
(12.5 fF with its load pins, at the 0.191 fF/um that the flow's wire estimate uses) in 78 to 85 ps with an output slew
of 147 to 154 ps, which is 7% of the 1,250 ps period. A fix joins spares to the logic it changes and to one another.
If every spare that it takes lies within 30 um of that logic, no two of them are more than 60 um apart, so the groups
sit on a grid that puts a group centre within 30 um of every point:

- in each band above and below the macro row, two rows at a quarter and three quarters of the band's height, with 14
  columns spread evenly over the core's width (29.0 um apart);
- in the macro row, in each of the eight channels and in the strip east of the row, three groups at a sixth, a half
  and five sixths of the row's height, in one column in a channel and three in the strip.

That gives 56 groups in the bands and 33 in the macro row, 89 in all. From any point of the standard-cell area the
nearest group centre is at most 29 um away, measured as routed (x plus y). A group spreads by up to about 4 um about
its centre once legalized, so the nearest spare of each kind lies within 32 um of every logic cell.

.. list-table:: Spare totals
   :header-rows: 1

   * - item
     - figure
   * - groups
     - 89
   * - spare gates, flops
     - 1,513, 267
   * - tie cells
     - 89
   * - spares against the 86,421 cells of the synthesized netlist
     - 2.1%
   * - area of spares and ties
     - 266 um2, 1.5% of the placed cell area and 0.33% of the core

A 30 um reach holds only about two groups, so a larger fix draws on more of them. A fix of 50 gates and 8 flops in
one unit finds its cells within 60 um of its logic: from every logic cell at least 50 spare gates and 8 spare flops lie
that close, and the fewest are found at the core's corners. Its nets from the logic to a spare then stay within the
unbuffered length. A net between two of its spares that lie on opposite sides of the logic can reach 120 um, and
takes one of the spare ``BUFx4`` cells as a repeater. Each spare on a path adds about 80 ps at SS, so a fix through
several spares in series must go where the path has that slack.

A change that repeats in every instance of a unit is as large as all the instances together. The eight walkers'
state machines share about 100 um of the north band, so the same fix in all eight walkers needs about eight times the
spares that lie within 60 um of them. Such a change takes spares from farther away, with buffers, or is made as an
all-layer change.

The spares go in at placement, after global placement and before the chains are stitched. The macro halos, the pin
edges and the stitching rule stay as they are, and the floorplan's starting utilization stays at 46.8%. Each spare
gate and tie cell is marked do-not-touch, so that repair neither resizes nor removes it, and each tie net too. The
flops are not marked, because the clock tree and hold repair must be able to reach their clock and scan pins. They
drive the next flop of their chain, so no repair removes them.

A spare flop's clock pin is on ``clk`` before the clock tree, so the tree takes it into the leaf cluster beside it,
and a metal change that uses it adds no clock cell. Its data input is tied. It also sits in a scan chain, stitched by
location like every other flop, with its scan enable on the nearest branch of the ``scan_en`` tree. A flop that a
change takes into use is then already scanned, and the change only cuts the data input from the tie and joins the
output to the logic, which keeps full scan without restitching a chain. The 258 flops lengthen the 16 chains from 954
to at most 970 flops.

Every spare is named ``spare_GG_KIND_N`` (group GG, ``KIND`` the cell in lower case, N its index in the group), and
the group's tie cell is ``spare_GG_tie`` and its tie net ``spare_GG_low``. Any check can list the spares by the prefix ``spare_``.

Clock tree
----------

The tree serves 15,256 flops (see Sizes and margins), the clock pins of the 18 macros and the 36 clock gates of
the RTL (one for each of the 8 walkers, the 8 ports' response queues, the 4 banks' pipelines and the 16 contexts). One
tree serves both modes, because ``scan_clk`` enters on the same pin.

The sizes below are derived for the block with 8 walkers, which the next RTL brings: about 75,000 cells in place of
97,000, and 36 clock gates in place of 40. The floorplan keeps 47% utilization, so the core shrinks from 405 x 203 um
to about 386 x 194 um. The macro row keeps its 84 um, and the bands above and below it shrink to about 55 um. The
delays are those measured on the 12-walker block (runs/cts-5.rst). The shorter legs take about 1 ps off each of the
three long levels, so the figures hold for the smaller block with a few ps to spare.

Trunk
~~~~~

The clock enters at ``clk`` in the middle of the north edge, where a buffer drives it south to a second one at the
core's center. The center splits the core into its two square halves, and each half spreads as an H-tree with
four-way taps over three more levels, to 128 taps on a grid of 16 x 8 at a pitch of about 24 um. The trunk buffers
are SLVT BUFx16f, as are the leaf drivers. The tree's 1,940 clock cells are under 2% of the block's cells, well inside
the SLVT allowance.

.. list-table:: Trunk levels at 386 x 194 um, SS
   :header-rows: 1

   * - level
     - buffers
     - drives
     - longest leg
     - leg wire
     - leg delay, M5 / M7
     - stage delay
   * - root, at the pin
     - 1
     - the center
     - 97 um
     - 16.7 fF
     - 20 / 11 ps
     - 27 ps
   * - center
     - 1
     - 2 halves of 193 x 194 um
     - 97 um
     - 16.6 fF
     - 20 / 11 ps
     - 56 ps
   * - 1
     - 2
     - 8 regions of 97 x 97 um
     - 97 um
     - 16.7 fF
     - 20 / 11 ps
     - 45 to 59 ps
   * - 2
     - 8
     - 32 regions of 48 x 48 um
     - 49 um
     - 8.3 fF
     - 6 / 3 ps
     - 63 ps
   * - 3
     - 32
     - 128 taps of 24 x 24 um
     - 24 um
     - 4.2 fF
     - 2 / 1 ps
     - 34 to 39 ps
   * - tap
     - 128 to 151
     - the leaf drivers of its region
     - about 24 um
     - 4 fF and the leaf drivers
     - 2 / 1 ps
     - 22 to 41 ps

A leg is the Manhattan run from a buffer to the next one. Its delay is the Elmore delay of the distributed wire plus
the wire's resistance into the next buffer's input (2.3 fF for an SLVT BUFx16f at SS). The wire values are those of
the platform's layer RC correlation at the default width (24 nm on M5, 32 nm on M6 and M7):

.. list-table::
   :header-rows: 1

   * - layer
     - resistance
     - capacitance
   * - M5
     - 19.3 ohm/um
     - 0.172 fF/um
   * - M6
     - 11.9 ohm/um
     - 0.176 fF/um
   * - M7
     - 12.5 ohm/um
     - 0.147 fF/um

The kit's extraction rules (Extraction Rules for OpenRCX) hold one resistance for each layer, at that width, within
2% of these. The estimates before routing put every clock wire on M5. The wire is thus about a third of each long
stage and a small part of the others, and the trunk's 240 ps to the taps is mostly the six buffers.

Nodes that fall in the macro row are placed in the nearest channel between facing macros, or in the strip east of
the row. The two level-1 nodes always fall in the row. A tap over dense logic drives up to about 40 leaf drivers,
more than a BUFx24 drives in step with the others, so a tap with more than 20 is split, and a second buffer on the
same level-3 net takes half of its drivers. Once the leaves are attached, each tap and then each level-3 buffer is
placed at the centroid of its loads. Without that, a tap moved into the strip east of the walk cache stood 35 um from
its 27 leaf drivers, and its stage took 62 ps where the others take 20 to 40.

The trunk nets are routed on M4 to M7 at the default width and double spacing. A wider trunk is not drawn. The kit's
design rules forbid on M5 to M7 a width that is an even multiple of the minimum (M5.W.3, M6.W.3, M7.W.3) and want
every via exactly as wide as the wire that it lands on (V4.M5.AUX.2, V5.M6.AUX.2), and the technology LEF's width table
lists only 24, 120 and 216 nm on M5 and 32, 160 and 288 nm on M6 and M7. At double width the via landings left the
markers of runs/route-5.rst. At the default width a 97 um leg on M5 costs about 9 ps more than at double width.

Leaves
~~~~~~

Below each tap there is one stage. The registers that are nearest to a tap are split by recursive bisection into
clusters of at most 20. A cluster of free registers is driven by a buffer, and a cluster of gated registers by a clone
of its clock gate placed at the cluster, so every register is two stages below its tap, counting the tap buffer. A
clock gate is thus cloned for each cluster of its registers. Each macro's clock pin gets a buffer of its own on the
nearest tap, level with the register clusters. A macro clock pin loads 25 fF in the macro's typical-only model (an
estimate), as much as about 54 flop clock pins.

A leaf driver carries from one to 20 registers, so equal cells would give unequal delays. The taps and then the leaf
drivers are sized one step at a time, over 10 rounds, towards the median of the latest register latency below them
at SS: BUFx4f to BUFx24 for taps, BUFx2 to BUFx16f for leaf and macro buffers, ICGx1 to ICGx5 for gate clones. A step
down that leaves a driver's output slew over 75 ps at SS is taken back. Slew at TT is about 0.7 of that at SS on this
tree, so the clock pins stay under the 60 ps that sign-off allows at TT.

The tree's buffers are SLVT. On the routed base, the swap stage (``flow/eco_swap.tcl``) may give the leaf buffer of a
register whose setup still fails at SS, and then the tap above that leaf, a slower flavor (RVT or LVT) of the same
cell. The swap keeps the cell's outline and every wire, and delays the capture clock of that leaf's registers by
about 5 to 15 ps. It is kept only where the register's slack rises, the worst setup slack and the total negative slack
at SS do not get worse, the worst hold slack at SS and FF stays at or above the smaller of its old value and 4 ps, and
no further pin breaks a slew limit, with clock pins held to 60 ps at SS. A functional ECO keeps the base's tree as it
is. The base with spare cells needed this: the registers of one miss-buffer entry had their clock 57 ps earlier than
the bank registers that launch into them, over paths that were SLVT already and had two wire segments of about 140 ps
each.

The same stage then narrows the spread of the arrivals. While the late arrivals at SS spread over more than 1.05 times
the skew limit less 5 ps (78.8 ps), one clock cell above the earliest clock pin that is not above the latest takes a
slower flavor, the cell nearest the root first, since it moves the most of the early side. A swap is kept only where
the spread narrows, under the same conditions on setup, hold and slew, with the worst setup slack allowed to fall to
the stage's 5 ps margin. The factor is the derate: the late arrival spreads about 5% wider than the mean of early and
late arrivals that the skew limit is measured on. On the routed base two of the eight level-2 branches arrive about
30 ps after the others, behind a level-1 arm that jogs about 22 um out of its row, so the step slows the level-1
buffer of the other half and level-2 and level-3 buffers of the early branches.

Clock gate enables
~~~~~~~~~~~~~~~~~~

The clones of a gate share its enable (ENA) and test enable (SE). Each of the two is carried by a tree of BUFx4f,
built from the clones up by the same bisection, with at most 12 pins on a net. A gate with up to 144 clones needs one
level of buffers, and the gate's own enable net then drives at most 12 of them.

The next RTL drives every gate enable from a register. A clone is clocked at its tap, one leaf stage (about 40 ps at
SS) before the registers, so the enable path has 1,250 - 35 (uncertainty) - 80 (skew limit) - 40 (the clone's early
clock) - 70 (clock to output) - 80 (the ICG's setup at SS) = 945 ps, or about 900 ps after the 5% derate. The fan-out
from the enable's driver to the clones is given 300 ps of it, which leaves 600 ps for the wire from the register to
the fan-out and for the margin of repair.

Budget
~~~~~~

.. list-table:: Clock tree budget at SS on estimated wires
   :header-rows: 1

   * - figure
     - limit
     - aim
     - derived
   * - insertion delay (latest clock pin)
     - 350 ps
     - 300 ps
     - about 330 ps: 240 ps to the level-3 outputs, 20 to 40 ps for the tap and 20 to 45 ps for the leaf
   * - skew
     - 80 ps
     - 60 ps
     - about 65 ps: 20 ps at level 3, which sizing does not reach, and the rest left by sizing in steps

The limits are the specification's. The aims keep margin for the functional changes after netlist freeze, which add
flops to existing leaves and leave the tree as it is. The tree meets the limits and not the aims. Insertion and skew
are also reported at FF. Sign-off also wants every register on a port path within 62.5 ps (5% of the cycle) of the
mean arrival at every corner, and every clock pin's slew at TT at most 60 ps.

A gate clone is one stage above the registers that it clocks, and so is the enable register that launches its enable,
which is a free register behind a leaf buffer. The clone's clock therefore arrives earlier than the launch clock by
one leaf stage, and the enable has that much less than a cycle. The enable net runs from one flop to every clone of
its gate, as many as one for each cluster of 20 of the gate's registers (a walker's 251 flops, a response queue's 432,
a bank pipeline's 502 and a context's 37), spread over the unit. Repair buffers it after the tree is built.

.. list-table:: Setup budget of a clock-gate enable at SS
   :header-rows: 1

   * - item
     - ps
     - source
   * - period
     - 1,250
     -
   * - setup uncertainty
     - -35
     - the specification's clock
   * - clone clock early against the launch clock, one leaf stage, 5% derate on both clock paths
     - -102
     - route-5's worst enable path: launch clock 352.3 ps, clone clock 250.5 ps
   * - ICGx4 setup on ENA, 80 ps on ENA and 40 ps on CLK
     - -57
     - ``ICGx4_ASAP7_75t_L``, ``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``, rise constraint
   * - launch clock to output, SDFHx2 QN with 40 ps clock slew and 5.76 fF, 5% derate
     - -94
     - ``SDFHx2_ASAP7_75t_L``, same file, 89.2 ps
   * - left for the enable net
     - 962
     -
   * - fan-out to about 30 clones: BUFx4 into four BUFx6f, 100 um of wire at 0.5 ps/um, 5% derate
     - about -150
     - ``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib``: 45 ps (BUFx4, 5.76 fF) and 43 ps (BUFx6f, 23 fF); the
       wire is an estimate
   * - slack of a walker, response queue or context enable
     - about 810
     -
   * - a bank's OR of 9 flops, placed at the bank ahead of the fan-out: the worst pair, port 7 in the south band to
       bank 0, about 390 um centre to centre (321 um at the nearest corners) at 0.5 ps/um, and two gate levels of
       about 60 ps in all, 5% derate
     - about -270
     - estimate
   * - slack of a bank enable
     - about 540
     -

The enables of route-5 missed by up to 191.9 ps because the start register of walker 9 also loaded the walker's
request registers, and its enable passed three gates and one INVx4 that drove the clones over 438 ps of unbuffered
wire. Hold at the clones needs nothing, because the launch clock is one stage later than the clone's.

Hold is checked at FF with min RC and 8 ps of uncertainty. A macro input needs 50 ps of hold in the typical-only model
and 55 ps with its 10% derate, so 63 ps with the uncertainty (estimates). A register beside the macro gives only about
27 to 45 ps at FF. Each bank therefore drives the address, enables and write data of its four ways from one register,
placed just north of the bank between its two channels, and the hold delay is added once between that register and
the fan-out. The four banks and the walk cache have 5 x 138 = 690 such paths (8 address bits, 2 enables and 128 data
bits each), which take about 1,400 to 2,100 hold buffers (estimate).

Power grid
----------

The block has one supply net, VDD, and one ground net, VSS. Signals are routed on M1 to M7 and the grid uses M8 and M9
(the specification's top signal and supply layers). Below M8 the grid consists only of the cells' rails, the macros'
supply bars and the via stacks that join them to M9, so that it takes as few routing tracks as it can.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - element
     - layer
     - width
     - pitch for each net
     - joined to
   * - rails
     - M1 and M2
     - 0.018 um
     - 0.54 um (every row boundary)
     - rail straps, by stacks of 2 cuts
   * - rail straps (pairs, 1.0 um apart)
     - M9
     - 2.2 um
     - 20.25 um
     - rails, M8 straps, macro M8 straps, macro bars
   * - channel straps (pairs)
     - M9
     - 0.8 um
     - one in each macro channel
     - rails, M8 straps
   * - feed straps (pairs 1.0 um apart, two pairs in each gap between rail strap pairs that holds no channel)
     - M9
     - 1.24 um
     - 40.5 um over the macro row, 20.25 um east of it
     - M8 straps, macro M8 straps, macro bars, and rails near the ends of the core and of the macro row
   * - M8 straps
     - M8
     - 0.36 um
     - 1.62 um (every third rail pair)
     - all M9 straps of the net
   * - macro M8 straps
     - M8, over each macro
     - 0.48 um
     - 2.304 um (every third bar)
     - the M9 straps over the macro, and an M9 strap of the net just beyond its edge
   * - macro bars
     - M4 (the macros' own pins)
     - \-
     - 0.768 um
     - M9 straps, by stacks of 4 cuts

The rails run on M1 and M2 along every row boundary, VSS on even multiples of the row height from the core's lower
edge and VDD on odd ones. A rail reaches the M9 rail straps and channel straps of its net through a via stack at each
crossing, so the stacks along a rail are at most 20.25 um apart. Each stack is two cuts wide: stacks as wide as the
strap put a column of pads on every signal layer from M3 to M7 under each strap, and the detailed router could not
clear the M3 shorts beside them (run record route-4).

The M8 straps run parallel to the rails, each centred on a rail of its own net, VDD three rows above VSS. A strap is
0.36 um wide so that the stacks of the other net's rails on either side, which pass through M8 to M9, clear it by 70
nm. Straps 1.6 um wide covered three rails of the other net, whose stacks shorted VDD to VSS on M8 (run record
signoff-1). The stack of the rail under a strap ends at M8, where the strap joins it to M9. These straps stop at the
macros, because an M8 strap parallel to a macro's bars was joined to them by stacks as wide as the macro, which close
M5 and M7 to routes across it.

Each macro has M8 straps of its own instead. They are centred on every third bar of a net, VDD and VSS 1.152 um
apart, and are 0.48 um wide, so they clear the stacks on the other net's bars on either side by 0.10 um. They are
joined to every M9 strap that crosses the macro and never to the bars beneath them, and they end at the macro's
edges: across a channel they would have to clear the rail stacks of the channel straps as well, which lie on the rows'
grid and not on the bars'. They tie the M9 straps over a macro together along its whole height. pdngen ends them at
the outermost M9 straps of their net over the macro. Where an M9 strap of the net stands within 1.5 um beyond the
macro's edge, with nothing of the other net on M8 between, they run on to it: the walk cache's VDD straps reach the
VDD feed strap 0.05 um beyond its east edge, which two VDD pads feed directly.

The feed straps fill the gaps between rail strap pairs on M9 that hold no channel straps, two pairs in each, 2.26 um
from each other and 2.8 um from the rail straps. Both pairs of a gap come from one pdngen command, since pdngen
silently drops a strap that lies within about 2 um of a strap of another command. The westmost pair just fits inside
the core, which sets their offset, and a pair whose strap would cover only the ends of a macro's bars is left out,
since its stacks would stand beside the macro's pins. The feed straps are joined to M8 and to the macro bars under
them, and not to the rails, so that they add no stack beside the cells. The exception is the gaps within a strap pitch
of either end of the core or of the macro row, where the rails end and would otherwise be fed from one side over up
to a strap pitch: there the feed straps are joined to the rails too. On the present floorplan that covers the
westmost gap, the two gaps on either side of the walk cache's east edge and the gap at the core's east edge, where the
last VDD rail strap lies 18.4 um inside the edge because the next one falls outside the core. Each strap of one net is
joined to every crossing M8 strap of that net by a via array at the 0.114 um cut pitch. The macros' supply bars are
horizontal M4 bars across the whole macro, VSS every 0.768 um from its lower edge and VDD halfway between. Every M9
strap that crosses a macro reaches its bars through stacks four cuts wide, since stacks across a whole strap's width
left M7 pads wider than M7's limit of 0.64 um. Each macro is crossed by one rail strap and one feed strap of each
net, 3.44 um of M9, and the walk cache by a third feed strap of VSS.

Bumps
~~~~~

The supply comes from the SoC's bumps, on a 50 um grid centred on the die, VDD and VSS alternating in both directions
(VDD at the die's centre). Every site whose centre lies on the die is used, 23 VDD and 22 VSS sites on the present
die. Each bump has a square pad 20 um wide on the block's M9. The pad lands on every M9 strap of its net that lies
wholly under it, over the whole length that it covers, and sign-off feeds each of those straps at points at most 2 um
apart along that length. At 35 of the 45 sites the pad feeds two or three straps of its net, and at the other ten
one. Inside the bump grid no point is more than 50 um from a bump of each net.

The pad size is the SoC's and is an assumption of this block (MMU block integration, section "Supply"). At a 50 um
pitch a micro-bump is typically 20 to 25 um across, and the smaller value is taken: a larger pad covers more straps
and only lowers the drop, while a smaller one meets a single strap of its net at more sites.

Static drop budget
~~~~~~~~~~~~~~~~~~

The limit of 2% of 0.63 V, 12.6 mV on each net, is the block's share of the SoC's supply budget. It counts from the
pads to the cells' and macros' supply pins. The drop of the SoC's supply from its regulator to the pads (package,
bumps, the SoC's own pad metal and the vias from a pad down to M9) is the SoC's share and comes on top of it.

The current is taken at the workload's power at 0.63 V. Sign-off adds the power that its limits give for each macro
to what the macro's Liberty gives at the workload, about 2.3 mW for either size, so the macro row draws three
quarters of the block's current:

.. list-table::
   :header-rows: 1

   * - load
     - power (sign-off, route-6)
     - current on each net
   * - cells
     - 22.1 mW
     - 35 mA
   * - 16 macros of 256x128, 2.29 mW and 1.5 mW each
     - 60.6 mW
     - 96 mA
   * - 2 macros of 256x64, 2.30 mW and 0.8 mW each
     - 6.2 mW
     - 9.8 mA
   * - block
     - 88.9 mW
     - 141 mA

A TLB macro then draws 4.3 uA/um2 and a walk-cache macro 7.0 uA/um2, against 0.64 uA/um2 for the cells on average.

**Macro row.** Between the macros the row has no M8, so its current runs vertically on the M9 straps over each
macro, from the M8 mesh at the row's edges and from the pads over its middle, one of each net every 100 um. A column
of M9 of width w for each net that carries a current I spread over the row's height L = 84 um, fed at both ends,
drops I (0.401 / w) L / 8 at its middle. Over a TLB macro, with one rail strap and one feed strap of each net
(w = 3.44 um), that is 7.4 mV, and 9.0 mV with route-6's 2.8 um. The walk cache's column draws 9.8 mA, and its 3.44
um of VDD alone would lose 12.0 mV. Its VDD is therefore also taken from the feed strap beside its east edge, over
its M8 straps, and its VSS has a third strap over it and a pad over the row's middle beside it. The macro stacks and
bars, four cuts at every bar under each strap, lose 0.5 to 3.3 mV (below).

**Rows of cells.** The cells' current is small next to the macros', but uneven. A rail stack passes V2 to V8 with 2
cuts, except V5 with one, 46 ohm in all, and M1 and M2 in parallel give 27.9 ohm/um. In the densest rows the cells
draw up to about 4 uA/um of rail, where the rail loses lambda r s^2 / 8 = 5.7 mV midway between stacks s = 20.25 um
apart and a stack 3.7 mV. A rail that ends at the core's edge or at the macro row and is fed from one side only would
lose four times as much over a strap pitch, so the feed straps of the gaps next to those ends are joined to the rails.
The mesh of M8 straps (1.80 ohm a square across) and M9 straps (4.68 um of each net in 20.25 um, 1.74 ohm a square
along) adds under 2 mV.

**Check.** Sign-off's ir check on route-6's routed database with this grid rebuilt (run record ir-2) measured, at
0.7 V and 10% less current:

.. list-table::
   :header-rows: 1

   * - place
     - M9
     - M8 and V8
     - stacks and bars
     - rails
     - total
   * - VDD, bank 1 way 1 (worst)
     - 9.3 mV
     - 1.1 mV
     - 0.5 mV
     - \-
     - 10.9 mV
   * - VDD, walk cache
     - 2.9 mV
     - 1.3 mV
     - 2.2 mV
     - \-
     - 6.4 mV
   * - VDD, worst cell pin
     - 0.7 mV
     - 1.5 mV
     - 0.9 mV
     - 5.3 mV
     - 8.4 mV
   * - VSS, bank 1 way 2 (worst)
     - 6.2 mV
     - 1.3 mV
     - 3.3 mV
     - \-
     - 10.8 mV

Sign-off judges 2% of its supply of 0.7 V, 14 mV, and the grid passes it on both nets with 1.56% and 1.55%. At the
specification's 0.63 V the same power draws 11% more current, which puts the worst points at about 12.1 mV on VDD and
12.0 mV on VSS, within the limit of 12.6 mV. The TLB macros in the middle of the row keep the least margin, and most
of their drop is in the M9 over them. M8 straps that cross the channels between macros would let the pads over the
row's middle feed them sideways, once such straps can clear the channel straps' rail stacks.
