MMU block interface
===================

``mmu`` serves the L1 TLB misses of the eight cores of one cluster through eight miss ports, reads page-table
descriptors from the coherent interconnect through a read-only ACE5-Lite manager port, and takes invalidate and
configuration packets on one 96-bit channel. Everything at its pins is synchronous to the one clock ``clk``. Formats,
codes and internal rules are defined in the MMU block specification, which rules over this document where the two
differ.

Ports
-----

Every data and valid input is captured by a register at the pin, and every output is driven by a register, so every
boundary path is flop to flop. The ready inputs ``miss<i>_rsp_ready`` and ``ace_arready`` drive the load enable of an
output register and the pop of the queue behind it, which is also a path from a pin to a register. ``rst_n`` clears
the ready output registers and ``ace_arvalid`` as well as the reset entry register, so it too reaches only registers.

.. list-table:: Delay budgets in mode ``func`` (1,250 ps)
   :header-rows: 1

   * - interface
     - input delay
     - output delay
     - left for a pin to register path
     - left for a register to pin path
   * - miss ports
     - 625 ps
     - 680 ps
     - 625 ps
     - 570 ps
   * - ACE port
     - 500 ps
     - 500 ps
     - 750 ps
     - 750 ps
   * - invalidate channel
     - 560 ps
     - 560 ps
     - 690 ps
     - 690 ps
   * - ``rst_n``
     - 625 ps
     -
     - 625 ps
     -
   * - scan ports
     - 30% of the period
     - 30% of the period
     - 70% of the period
     - 70% of the period

The delays are the specification's targets. An input delay is the time after the clock edge at which the input is stable
at the pin, and an output delay is the time that the receiver needs before the next edge. Both are referenced to the
mean clock arrival at the block's registers, because the cores and the interconnect are balanced to the same insertion
delay. Setup uncertainty (35 ps) and the 5% derate still come out of the time left. The minimum delays are 0 ps, checked
for hold with 8 ps of uncertainty. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. In
mode ``shift`` (``scan_clk``, 10 ns) the scan ports keep 30% of the period and every other port has 5 ns in and out.

.. list-table:: Miss port i (0 to 7)
   :header-rows: 1

   * - port
     - direction
     - width
     - timing against ``clk``
     - register at the pin
   * - ``miss<i>_req_valid``
     - in
     - 1
     - input delay 625 ps
     - request buffer load
   * - ``miss<i>_req_data``
     - in
     - 96
     - input delay 625 ps
     - request buffer
   * - ``miss<i>_req_ready``
     - out
     - 1
     - output delay 680 ps
     - ready register
   * - ``miss<i>_rsp_valid``
     - out
     - 1
     - output delay 680 ps
     - output register
   * - ``miss<i>_rsp_data``
     - out
     - 48
     - output delay 680 ps
     - output register
   * - ``miss<i>_rsp_ready``
     - in
     - 1
     - input delay 625 ps
     - output register load enable, hit and walk response queue pop

.. list-table:: ACE5-Lite read port
   :header-rows: 1

   * - port
     - direction
     - width
     - timing against ``clk``
     - register at the pin
   * - ``ace_arvalid``
     - out
     - 1
     - output delay 500 ps
     - AR output register
   * - ``ace_arready``
     - in
     - 1
     - input delay 500 ps
     - AR output register load enable
   * - ``ace_arid``
     - out
     - 4
     - output delay 500 ps
     - AR output register
   * - ``ace_araddr``
     - out
     - 40
     - output delay 500 ps
     - AR output register
   * - ``ace_arlen``, ``ace_arsize``, ``ace_arburst``
     - out
     - 8, 3, 2
     - constant
     -
   * - ``ace_arcache``, ``ace_arprot``, ``ace_arqos``
     - out
     - 4, 3, 4
     - constant
     -
   * - ``ace_arsnoop``, ``ace_ardomain``
     - out
     - 4, 2
     - constant
     -
   * - ``ace_rvalid``
     - in
     - 1
     - input delay 500 ps
     - R register
   * - ``ace_rready``
     - out
     - 1
     - output delay 500 ps
     - ready register
   * - ``ace_rid``, ``ace_rdata``, ``ace_rresp``, ``ace_rlast``
     - in
     - 4, 128, 2, 1
     - input delay 500 ps
     - R register

.. list-table:: Invalidate channel
   :header-rows: 1

   * - port
     - direction
     - width
     - timing against ``clk``
     - register at the pin
   * - ``inv_valid``
     - in
     - 1
     - input delay 560 ps
     - channel register load
   * - ``inv_data``
     - in
     - 96
     - input delay 560 ps
     - channel register
   * - ``inv_ready``
     - out
     - 1
     - output delay 560 ps
     - ready register
   * - ``inv_sync_done``
     - out
     - 1
     - output delay 560 ps
     - sync done register

.. list-table:: Clock, reset and scan
   :header-rows: 1

   * - port
     - direction
     - width
     - timing against ``clk``
     - register at the pin
   * - ``clk``
     - in
     - 1
     - 1,250 ps in ``func``, 10 ns in ``shift``
     -
   * - ``rst_n``
     - in
     - 1
     - input delay 625 ps in ``func``, 5 ns in ``shift``
     - reset entry register, and the registers of the ready outputs and ``ace_arvalid``
   * - ``scan_en``
     - in
     - 1
     - 30% of the period
     - scan enable of every flop, test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - 30% of the period
     - first flop of each chain
   * - ``scan_out``
     - out
     - 16
     - 30% of the period
     - last flop of each chain

Packets
-------

The request packet, the response packet with its attributes and fault codes, and the rule that a faulted response
carries zero PA and attributes are defined in the specification's section "Request and response packets". The invalidate
and configuration packet and its opcodes are in "Invalidate channel", and the descriptor fields that a walk reads over
the ACE port are in "Walks". Bits of an invalidate packet that its opcode does not use are ignored.

A response is a translation when bit 39 is 0 and a fault when it is 1. A translation carries PA[39:12] in bits [27:0]
and nine attribute bits in [36:28], among them the stage-1 permissions and both stage-2 permissions (bit 35, write,
and bit 36, read). A fault carries zero in bits [38:0] except for its code in bits [31:28], 1 to 9. The core checks
an access against the permissions itself and raises the permission fault of the stage that denies it, because the
request carries no access type. The block raises a stage-2 permission fault (code 9) only for its own reads of
stage-1 tables.

Handshakes
----------

A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high. The ready outputs
(``miss<i>_req_ready``, ``inv_ready``, ``ace_rready``) come from registers, so they never depend combinationally on an
input. The block takes an input only at a transfer edge and places no rule on the valid input in other cycles.

The valid outputs (``miss<i>_rsp_valid``, ``ace_arvalid``) come from output registers. The block raises valid without
waiting for ready, and once valid is high it holds valid and its data unchanged until the transfer.

Every miss port and the ACE port can transfer every cycle. A miss port whose lookups are granted every cycle takes a
request every cycle, because ``miss<i>_req_ready`` is high whenever the two-entry request buffer will have a free entry
in the next cycle whatever is granted. With ``miss<i>_rsp_ready`` high, a port sends a response in every cycle in which
it has one, and with ``ace_arready`` high the ACE port sends an address in every cycle in which a walker has one.
``miss<i>_req_ready`` falls when the port has no response credit or allowance left and its buffer is full, and for one
cycle under the starvation rule of the specification's "Response queues".

A port holds 8 response credits, taken at grant and returned when the core takes the response, and its request buffer
holds 2 requests that are not yet granted. A core can therefore have up to 10 requests taken and not answered.

Responses of one port can leave in any order, and responses of different ports are independent. The tag of the request
is returned unchanged in its response and is the only way to pair them. The block does not check tags, so a core must
keep the tags of its unanswered requests distinct.

A request transferred at edge n that hits, and meets no bank conflict, no invalidate access or fill in its bank, and no
response backpressure, has its response valid from edge n+5, so the response can be transferred at edge n+6 at the
earliest. This is the hit latency of 6 cycles, and the specification's limit is 7. A miss takes as long as its walk,
which depends on the interconnect's read latency and makes up to 19 dependent reads.

ACE read port
-------------

The port is an ACE5-Lite manager that only reads. It has no write channels and no snoop channels, and it keeps these
rules:

- Every read is a single-beat ReadOnce of one 8-byte descriptor, with the fixed AR values of the specification's
  "Ports". ``ace_araddr`` is 8-byte aligned, and the descriptor is taken from ``ace_rdata[63:0]`` when
  ``ace_araddr[3]`` was 0, else from ``ace_rdata[127:64]``.
- ``ace_arid`` is the index of the walker that issues the read, 0 to ``NUM_WALKERS`` - 1 (0 to 7 as built). A walker
  has at most one read outstanding, so every ID has at most one read outstanding and the port has at most
  ``NUM_WALKERS``. Read data of different IDs can return in any order.
- No read is withdrawn. Once ``ace_arvalid`` is high, it and every AR signal hold until ``ace_arready`` is sampled
  high. Reset is the only event that can lower it earlier, which is why the reset rule below exists.
- ``ace_rready`` is high from the second edge after the block leaves reset (H2 in Reset below), so R beats are never
  stalled outside reset.
- ``ace_rresp`` of SLVERR or DECERR ends the walk with fault 7 (external abort). OKAY and EXOKAY are taken as success.
- ``ace_rlast`` is registered with the beat and otherwise ignored.
- An R beat whose ID has no read outstanding is taken and dropped, at any time.

``rst_n`` must be asserted only while the port is idle, with no AR pending and no read outstanding, or together with the
reset of the interconnect port that serves it. ``ace_arvalid`` is low from the edge after the first at which ``rst_n``
is sampled low (see Reset below), so an address still pending at that edge is withdrawn, which the AXI reset rule
allows only while the interconnect port is in reset too. In practice the port is idle only when no walk is in
progress. Where the SoC cannot stop the cores'
misses and wait for their responses before the reset, it must reset the interconnect port with the block.

Invalidate channel and configuration
------------------------------------

Packets are executed one at a time, in the order received, and none waits behind another inside the block. A packet
transferred at edge N is decoded into the execute register at edge N+1. ``inv_ready`` is low from edge N and stays low
until the engine is idle again. It does not rise before the packet has finished executing, which for an invalidate is
its last write-back and for a sync is the edge at which ``inv_sync_done`` pulses. The exact edge at which it rises is
not fixed, and a testbench must accept any later edge. The read cycles of each opcode, and the write-back that ends
a packet, are in the specification's "Invalidate channel".

The configuration state is written through the channel and cannot be read back.

.. list-table:: Configuration state
   :header-rows: 1

   * - state
     - written by
     - packet bits
     - reset value
     - takes effect
   * - context k VMID[7:0], for k = 0 to 15
     - opcode 6 with VMID[3:0] = k
     - [13:6]
     - 0
     - for walks that start in the cycle after the write executes
   * - context k enable
     - opcode 6
     - [14]
     - 0
     - as above
   * - context k stage-2 enable
     - opcode 6
     - [15]
     - 0
     - as above
   * - context k stage-2 base PA[39:13]
     - opcode 6
     - [42:16]
     - 0
     - as above
   * - ``walk_cache_enable``
     - opcode 7
     - [4]
     - 1
     - for walk-cache lookups and fills from the cycle after the write executes

A context write replaces all four fields of context k. After reset every context is disabled, so every miss ends with
fault 8 until its VMID's context has been written. While ``walk_cache_enable`` is 0 the walk cache is neither looked up
nor filled, but invalidates still remove its matching entries, so entries that it holds when it is enabled again are
current.

``inv_sync_done`` is high for exactly one cycle when a sync completes, once for each sync. ``inv_sync_done`` is sampled
high at the fourth edge after the later of the edge at which the sync enters the execute register and the handshake of
the last response of the old epoch. No response transferred at or
after the edge at which ``inv_sync_done`` is sampled high carries a translation removed by an invalidate that was
transferred before the sync. The one exception is the by-IPA case in "An invalidate against a walk" below. Requests on
the miss ports keep flowing while a sync waits, and they do not delay it.

Real-time ports
---------------

In the real-time priority revision a configuration packet marks miss ports as real-time. A bank then grants its
lookups to real-time ports first, and in round robin within each class. The rules and the pointers are in the
specification's "Real-time priority".

.. list-table:: Real-time configuration
   :header-rows: 1

   * - state
     - written by
     - packet bits
     - reset value
     - takes effect
   * - real-time bit of port p, for p = 0 to 7
     - opcode 8
     - [6 + p], that is [13:6] for ports 7 to 0
     - 0, every port best-effort
     - for grants from the third edge after the packet's transfer

The packet replaces all eight bits. Its other bits are ignored, and opcodes 0 and 9 to 15 remain reserved. A reset
returns every port to best-effort. With every bit clear the ports meet as in "Bank conflicts between ports" below.

A write to the real-time bits against requests in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a packet transferred at edge N, grants at edge N+2 and earlier use the old bits, and grants from edge N+3 the new
ones, so a port made real-time wins its bank from edge N+3. A request already granted is not affected. A request waiting in its
port's buffer takes its port's new class, whenever it was transferred. The write does not wait for requests in
flight, and a sync is not needed for it.

Real-time and best-effort ports at one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A real-time port that can be granted (it holds a credit and an allowance, and its oldest request is for the bank)
wins the bank over every best-effort port from its first cycle as a candidate. It waits at most for one grant to each
other real-time port that waits for the bank, plus the bank's invalidate accesses and fills. A real-time hit with no
other real-time request, invalidate access or fill in its bank is answered in exactly 6 cycles under any best-effort
load.

A best-effort port waits at most for one grant to each other port in the cycles in which no real-time port waits for
the bank, plus every cycle in which one does, plus the invalidate accesses and fills. A bank with a request that can
be granted grants one in every cycle in which it is open. Nothing in the block bounds the cycles of real-time
ports. Real-time ports that request one bank in every cycle starve its best-effort ports, and a starved port's
younger requests to other banks wait behind its oldest. Each real-time lookup for the bank costs a best-effort port
one cycle, so software bounds a best-effort port's wait by limiting the real-time cores' lookups to each bank.
A real-time port without credits, because its core holds ``miss<i>_rsp_ready`` low, holds back no best-effort port.

Reset
-----

``rst_n`` is active low and synchronous. It passes through an entry register and one distribution register, so the
block's registers take their reset values from the third rising edge at which ``rst_n`` is sampled low. The ready
outputs and ``ace_arvalid`` are also cleared by ``rst_n`` itself, from the first such edge. In the table, L0 is the first
edge at which ``rst_n`` is sampled low and H0 the first edge at which it is sampled high again.

.. list-table:: Reset seen at the pins
   :header-rows: 1

   * - edge
     - ``rst_n`` sampled
     - pins after the edge
   * - L0
     - low
     - ``miss<i>_req_ready``, ``ace_arvalid``, ``ace_rready`` and ``inv_ready`` low, and they stay low. A transfer at L0
       still takes place, because the pins held their old values up to the edge.
   * - L1
     - low
     - no request, packet, read address or R beat is taken from L1 on. A response transferred at L1 is valid.
   * - L2
     - low
     - ``miss<i>_rsp_valid`` and ``inv_sync_done`` low, and they stay low. A response transferred at L2 is valid.
   * - L3
     - low
     - low. This is the last edge of the shortest legal reset, 4 cycles.
   * - H0
     - high
     - low
   * - H1
     - high
     - low. The registers take their reset values for the last time, and the block leaves reset.
   * - H2
     - high
     - ``ace_rready`` high, so an R beat can be taken from H3. The initialization sweep runs.
   * - H258
     - high
     - ``miss<i>_req_ready`` of all eight ports and ``inv_ready`` high together (the 258th cycle after the block
       leaves reset)
   * - H259
     - high
     - first edge at which a request or a packet can be taken

Data outputs have no defined value while their valid is low. A reset asserted again before H258 starts the sequence
again from L0, and the sweep starts over. A pulse shorter than 4 cycles is outside the specification.

A reset in mid-traffic discards everything that the block holds. A request transferred at L0 or earlier whose response
has not been transferred by L2 never gets one, so a core must drop its unanswered requests when the block is reset.
Responses transferred at L2 or earlier are valid. A packet transferred at L0 or earlier that has not finished is
abandoned, and a sync in progress never pulses ``inv_sync_done``. Nothing stale survives, because the sweep clears every
TLB and walk-cache entry. The contexts return to disabled and ``walk_cache_enable`` to 1.

When the reset rule for the ACE port is kept, no R beat can arrive for a read from before the reset. When it is broken
by reads still outstanding, each of their beats waits in the interconnect until ``ace_rready`` rises at H2 and is then
dropped as stray, as long as no new read is outstanding on its ID. The first new read is issued only after a request
taken at H259 or later has missed and started a walk, a few cycles after H259. A beat that arrives once a new read is
outstanding on its ID is taken as that read's data.

The first request after reset is taken at H259 at the earliest. It misses, because the sweep leaves every entry invalid,
and its walk ends with fault 8 unless its context has been written. A context write taken at the same edge as that
request, or earlier, applies to its walk (see "A context write against walks in flight" below).

Requests that meet
------------------

Where requests meet on one address or one resource the outcome is as follows. Where the order is free, both outcomes are
legal and a testbench must accept either.

Two misses on one page
~~~~~~~~~~~~~~~~~~~~~~

Two requests for one page, from one port or two, both miss when the second reads its set before the first walk's fill is
written. Each gets its own walk, with its own reads, and both return the translation that the page tables hold. The two
responses leave in any order. Each walk fills the victim way chosen at its own P4 read. When the two victims are the
same way the second fill overwrites the first, else the set holds two equal entries. Both outcomes are legal, because
the lowest matching way answers and an invalidate removes every match. A request that reads the set after the first fill
was written hits.

A fill and a lookup on one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank takes one access a cycle, and its request register takes an invalidate access before a fill and a fill before a
lookup. A lookup that would be granted in a cycle in which a fill takes the bank waits, and its hit then no longer has
the conflict-free latency. A lookup that reads the set after the fill's write sees the new entry. A lookup that read it
before misses and walks (see "Two misses on one page"). The fill writes the way chosen when its miss left P4, whatever
the set holds by then, so it can evict an entry written since.

An invalidate against a walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the edge at which an invalidate enters the execute register until its last write-back, every walk in flight is
compared with it in every cycle, including walks that start during that time. The compare and the walk-cache fill block
follow the specification's table "Compare with walks and fills". A poisoned walk completes and responds to its port with
the translation that it read, and fills neither the TLB nor the walk cache. A walk that starts after the last write-back
is not compared and reads the page tables as they are then.

The ASID is not compared for by-VA, so a by-VA invalidate also poisons matching walks of other ASIDs. Each such walk
costs one later refill. A by-IPA invalidate poisons a walk only when the walk's final IPA is known and matches. A walk
whose final IPA does not match, but which translated a table address through the removed stage-2 mapping, is not
poisoned. It loses its walk-cache fills, but it fills the TLB with the result that it read.

A by-IPA invalidate against a walk, revision s2kill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the s2kill revision a by-IPA invalidate also poisons every walk of its VMID that has begun stage-2 reads, whatever
IPA the walk is translating (the specification's "Stage-2 kill"). A walk has begun them once it has looked up the walk
cache for a stage-2 translation, presented a stage-2 descriptor read, or read a descriptor through its stage-1
walk-cache entry. The walk that the base leaves unpoisoned above, one that translated a table address through the
removed mapping, is therefore poisoned, responds with the translation that it read and fills nothing. Its page misses
again on its next request.

A walk of another VMID, and a walk whose context has stage 2 off, is not poisoned by the rule. A walk that starts in the
last two cycles of the compare, or later, presents its first stage-2 read after the compare has ended and is not
poisoned. With ``ace_arready`` high and no other read pending, the first read of the last walk that is poisoned is
handshaken at the first edge at which ``inv_ready`` is sampled high after the invalidate, and that of the first walk
left alone at the edge after.

Every walk of the VMID in flight during a by-IPA invalidate, started before it or during it, is refilled once. The
responses, their order and the sync are as in the base. The exception named in "Invalidate channel and configuration"
is narrowed to entries made before the invalidate: a by-IPA invalidate removes a TLB entry only by its final IPA and a
stage-1 walk-cache entry only by the IPA of its level-3 table, so a translation that was completed through a table
whose contents then changed can still be returned after the sync.

An invalidate against a fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill whose content matches the executing invalidate is dropped from its fill register. A fill that reached the macro's
input register at the edge that started the invalidate, or at the next edge, is written before the invalidate's first
read and removed by it if it matches. Fills that do not match are written in the cycles that the invalidate leaves free.
After the last write-back the TLB and the walk cache hold no entry that matches the invalidate, whatever fills were in
flight.

An invalidate against a lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lookups continue in the bank cycles that the invalidate leaves free. A scan takes one read every two cycles and one
write-back for every set with a match, so a scan over many matching sets can leave a bank no free cycle for long
stretches, and lookups to it wait. A lookup that reads a set before the invalidate has removed the match hits and
returns the old translation. A lookup that reads it after the removal misses, and its walk returns the translation of
the page tables as software updated them before the invalidate. The order is free. Only a sync bounds it. The walk cache
is not used while an invalidate executes, so walks in that time read every descriptor from memory.

A sync against queued responses and poisoned walks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sync starts only after every earlier invalidate has finished its last write-back, and every lookup granted after that
edge is counted in the new epoch. A lookup granted at that edge is counted in the old epoch. It completes when every
port has had every response of an older lookup taken by its core. This includes responses in the hit pipeline, in the
hit and walk response queues and in the output register, and the responses of walks still in flight, poisoned or not.
A sync therefore lasts at least as long as the longest walk in flight when it starts, and it never completes while a
core holds ``miss<i>_rsp_ready`` low with such a response waiting. ``inv_ready`` stays low meanwhile, so a following
packet waits on the channel.

A context write against walks in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walk reads its context once, when it starts, and keeps it to the end. The walk of a request transferred at the same
edge as the context write packet, or later, uses the new context, because such a walk cannot start before the cycle in
which the write takes effect. For a request transferred earlier the order is free. Its walk uses the old context if it
started before the write executed, else the new one. A context write does not remove TLB entries, and walks with the old
context still fill. TLB entries of a VMID keep hitting after its context has been given to another VMID, and misses of
that VMID end with fault 8. Software that changes a context in use must invalidate by VMID and sync.

A parity error on a hit
~~~~~~~~~~~~~~~~~~~~~~~

A way whose valid bit is set and whose parity fails is taken as invalid. When another way of the set hits with correct
parity, the lowest such way answers. Otherwise the lookup misses and walks, and its response is the walk's result with
the latency of a miss. A parity error is never reported at the pins and never returns the failing entry's contents. The
failing way is removed by the next fill that chooses it as victim or by any invalidate that reads it. A walk-cache entry
whose parity fails is taken as a miss.

An ACE error response
~~~~~~~~~~~~~~~~~~~~~

A descriptor read that returns SLVERR or DECERR, for a stage-1 or a stage-2 descriptor, ends the walk with fault 7. The
response carries zero PA and attributes, and the walk fills neither the TLB nor the walk cache. The next miss on the
page walks again.

Stray R beats
~~~~~~~~~~~~~

An R beat whose ID has no read outstanding is taken (``ace_rready`` is high) and dropped, and it has no effect on any
walk. This covers IDs of ``NUM_WALKERS`` and above, a second beat for a read that has already returned while its walker
has no new read out, and beats that arrive during the initialization sweep. A beat whose ID has a read outstanding is
always taken as that read's data. A beat taken at the edge of its ID's AR handshake is dropped as a stray.

Reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~

See Reset above for what is discarded, what arrives late on the ACE port, and the first access after reset.

Back-to-back invalidates
~~~~~~~~~~~~~~~~~~~~~~~~

A second invalidate is not taken until the first has finished, so their compare windows never overlap and neither is
merged with the other. A walk poisoned by the first stays poisoned. A lookup between the two can hit entries that the
second then removes. An invalidate that finds no match still takes all of its execution cycles.

Bank conflicts between ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank grants one lookup a cycle, round robin among the ports that target it and hold a credit and an allowance.
Requests to four different banks are granted in the same cycle. A port that loses waits at most for one grant to each of
the 7 other ports, plus the cycles taken by invalidate accesses and fills. A port forwards only its oldest request, so
its younger request to a free bank waits behind its older request to a busy bank. A request that waited has a hit
latency above 6 cycles.

Hits against walk responses in one port's output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output register loads the head of the hit queue when there is one, else the head of the walk response queue. A hit
of a later request can therefore leave before the walk response of an earlier request, and the order is free. When the
head of the walk response queue has waited 16 cycles, the port holds ``miss<i>_req_ready`` low for one cycle, and the
missing request leaves an output cycle free for the walk response six cycles later. Requests already taken are not
delayed.