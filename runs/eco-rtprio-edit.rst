eco-rtprio-edit: the real-time priority edit cut at the banks
=============================================================

The real-time priority edit (``eco/rtprio_edits.tcl``) was written again so that the class select no longer reaches
the ports' request path through a bank decode at the port, and the ECO flow now chooses a clock leaf for each new
register. The edit was generated from route-7's ``6_final.v`` and run on the read-only copy of route-7's
``build/flow`` (``ECO_BASE=/var/cache/mmu-route7/flow``) with four threads. The clock keeps route-7's insertion and
skew at SS (286.3 and 72.1 ps, against 298.7 and 84.1 ps with eco-3's edit). Setup is not met: the committed edit
misses by 128.6 ps at SS on extracted wires, on the real-time bit's path from the invalidate engine to the cut gates,
where eco-3's edit missed by 324.3 ps. The routings before it had measured -5.3 ps, but with no parasitics on the
new registers' pins (see Register names).

Cause
-----

The edit of eco-3 held a best-effort port back at its credit test, at the port, with a term that decoded the head's
bank from the read slot and buffer entries and compared it with the four banks' class selects. The read slot reached
the cut through four new gates, and the flow placed the middle two between the ports on the north and south edges and
the banks, so the ports' request path took two long wires driven by x1 cells (-324.3 ps at SS).

The 41 new registers hung on the leaves that the edit named (``exec_global``, ``walk_cache_enable`` and each bank's
``priority_mask[1]`` to ``[7]``), up to eight on one leaf, and the latest register's arrival at SS went from 286.3 to
298.7 ps.

Cut
---

Per port and bank, the RTL gates the candidate with a term of registers only::

  eligible[p][b] = candidate[p][b] & (!real_time_waited[b] | real_time[p])

The generator finds each candidate by random simulation (4,096 patterns of every register in its cone, the banks' hit
registers included). Route-7's netlist has a net with the candidate's function for 31 of the 32 pairs. Port 5 at bank 3
is merged into the masked term ``priority_mask[5] & candidate``. These nets are not a cut, though: synthesis also built
parts of the arbiters straight from the ports' request terms (``_035926_``, for example, combines the request terms of
ports 1 to 3). Two trial edits were compared with the patched RTL's synthesis, with one pair's allow term low at a
time (see Function below):

.. list-table::
   :header-rows: 1

   * - cut
     - pairs with registers that differ
   * - every candidate net gated
     - 26 of 32 (1 to 122 registers each)
   * - the first nets from the port's registers that imply one candidate, gated
     - 16 of 32 (1 to 114 registers each)
   * - the port's request before it fans out into the arbiters (committed)
     - 0 of 32

The nearest cut that exists is therefore the port's request, as in eco-3, but it is no longer taken at the credit test.
From the credit test (or the credit test with the head's valid bit, on port 7) the generator follows the request down
while every net still implies the credit test and the cut stays at one or two nets. The cut is the last such net, where
the request enters the banks' arbiters. Its gate is the only new cell on the late path, and its other inputs come from
registers only:

* true request: ``AO332`` = request and (real-time, or no class select set at the head's bank)
* inverted request (ports 6 and 7): ``AO331`` = no request, or best-effort with the class select set at the head's bank

.. list-table:: Cut of each port on route-7
   :header-rows: 1

   * - port
     - credit test
     - cut
     - gate
   * - 0
     - ``_033498_``
     - ``_033501_`` (the request's ``OA31``, at the banks)
     - AO332
   * - 1 to 4
     - ``_033373_``, ``_033402_``, ``_033415_``, ``_033434_``
     - ``net52789``, ``net52777``, ``net52771``, ``net52767`` (the last buffer of each request wire)
     - AO332
   * - 5
     - ``_033454_``
     - ``_033457_`` and ``_034849_``
     - AO332, two
   * - 6
     - ``_033466_``
     - ``_033468_`` (inverted) and ``_034859_``
     - AO331, AO332
   * - 7
     - ``_033484_`` (head test)
     - ``_033484_`` (inverted)
     - AO331

The head's bank bits are decoded at the port (``AO22x2`` from the read slot and the entries' registers, the read slot
through an inverter of its own, since the netlist's own true read slot arrives 91 ps after the flop on port 3). The
class select of the head's bank is picked at the banks by a mux of ``AO22`` cells on bit 0, and the cut gate picks
between the two halves on bit 1. The class select registers take each bank's candidates, which behind the cut carry
the eligible bits (``eligible & real_time`` equals ``candidate & real_time``).

Placement
~~~~~~~~~

The flow places each new cell at the centroid of its placed neighbours, in rounds. The first routing of this cut
missed setup by 621.6 ps: the hold's ``AO33`` landed at (306, 107) um, between the port, the banks and the invalidate
engine, because it read the real-time bit straight from its register, and an x1 inverter and an ``AO22x1`` drove
150 to 190 um. The edit was then shaped for the placement:

* every hold cell but the head's decode reads the class selects and the cut at the banks, so it is placed there;
* the real-time bit is inverted at the banks for the cuts that need it inverted;
* the class select and the best-effort hold take the reset branch that reaches each bank's pointer (``net57145``,
  ``net57144``), not the reset register's output;
* only the four bank-bit nets of each port cross from the port, driven by ``AO22x2`` and ``INVx3``/``INVx4``.

On the placed database (``5_eco_placed.odb``) no new net at the banks spans more than 40 um. The longest new nets are
the bank bits (up to 165 um, port 0) and the real-time registers' outputs to the banks (up to 177 um, early).

.. list-table:: Routings of the cut on route-7
   :header-rows: 1

   * - edit
     - cells
     - new logic, setup at SS
   * - hold cells placed freely
     - 239 and 13 hold buffers
     - -621.6 ps
   * - hold cells at the banks
     - 239
     - -13.1 ps (port 3's bit 0, and -10.5 ps on port 7)
   * - bit 0 from inverters on the entry registers
     - 255
     - -67.8 ps (port 7: its entry registers also reach the banks, so the inverters were placed 20 um away and took
       126 ps)
   * - bit 0 through an ``INVx4``, the read slot through an ``INVx2``
     - 239
     - -5.3 ps (port 7)
   * - the same, new registers under escaped names (committed)
     - 239
     - -128.6 ps (the real-time bit, from ``invalidate.real_time[1]``)

The first four routings made the new registers under unescaped names, so their pins had no parasitics (next section)
and their figures leave out the wires of the new registers' nets.

Register names
~~~~~~~~~~~~~~

The database holds the base's register names with escaped brackets (``request_xbar.bank\[3\].priority_mask\[1\]``),
and extraction writes every name that way. The edit made its new registers under plain names, so the SPEF reader of
the flow's report part found none of their pins (200 ``STA-1648`` warnings, 5 pins on each of the 40 registers whose
names have brackets, in every routing of this record and in eco-3's). Sign-off's parasitics check of the fourth
routing failed on the same nets::

  FAIL  parasitics   0 of 3 items passed, 823 s
        fail SS: 155 of 116553 loaded nets have no or partial parasitics (unrouted or open?): _003593_, ...

Their delays were timed without wire: the real-time registers' outputs, for one, cross 177 um from the invalidate
engine to the banks. eco-3's figures carry the same omission. The generator now makes each new register under the
escaped name and connects it under the plain one, as it does for the base's registers. The last routing has no
``STA-1648`` warning.

Clock leaves
------------

``flow/eco_functional.tcl`` (edit part) now moves each new register, after placement and before scan stitching, to the
nearest leaf of its own gating domain (the clones of one clock gate, or the ungated leaf buffers) that:

* arrives at least ``ECO_LEAF_MARGIN`` (15 ps) before the block's latest register, with the clock report's average of
  early and late arrival at SS on the base's extracted wires;
* clocks no register that launches a path with less than ``ECO_LEAF_SETUP`` (30 ps) of setup slack or captures one
  with less than ``ECO_LEAF_HOLD`` (10 ps) of hold slack;
* has taken fewer than ``ECO_LEAF_LOAD`` (2) new registers.

A register whose domain has no such leaf keeps its leaf and the run prints it. On route-7 all 41 new registers are
ungated and went to 23 leaves arriving at 204.4 to 228.8 ps, 2 to 35 um from their leaf buffers, and the latest
arrival at SS stayed at 286.3 ps.

The slack filter was added after the second routing, where the base's worst path, launched by
``bank[3].tlb_bank.miss_valid``, had lost 3.7 ps to a later launch clock and a new register on that leaf was
suspected. That register hangs on a clone of bank 3's pipeline gate, which takes no new register, and the filter did
not change the loss (see Results).

Results
-------

The ECO flow's parts were run one by one, with the commands of ``make eco-rtprio``, so that memory could be checked
before routing; ``make eco-rtprio ECO_BASE=/var/cache/mmu-route7/flow ECO_THREADS=4 FLOW_THREADS=4`` then found the
layout current and ran the count. The figures of eco-3 are those of its record.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - eco-3's edit
     - this edit
     - from
   * - cells added (flops), moved
     -
     - 245 (41), 0
     - 239 (41), 0
     - ``make eco-rtprio`` (its count)
   * - nets routed again, router markers
     -
     - 991, 0
     - 898, 0
     - ``eco_count.txt``, ``eco_drc.rpt``
   * - new logic before routing, setup at SS
     -
     - +47.8 ps (15 cells sized)
     - +47.2 ps (3 cells sized)
     - edit part, ``logs/edit.log``
   * - new logic, setup and hold
     -
     - -324.3 ps, +4.0 ps
     - -128.6 ps, +13.9 ps
     - report part, ``eco_timing.txt``
   * - block, setup and hold at SS
     - -5.9 ps, +20.6 ps
     - -324.3 ps, +15.6 ps
     - -128.6 ps, +6.6 ps
     - ``eco_timing.txt``
   * - block, setup and hold at FF
     - +251.3 ps, +2.3 ps
     - +254.6 ps, +2.0 ps
     - +253.4 ps, +2.3 ps
     - ``eco_timing.txt``
   * - insertion and skew at SS
     - 286.3 ps, 72.1 ps
     - 298.7 ps, 84.1 ps
     - 286.3 ps, 72.1 ps
     - ``make eco-clock-report-rtprio``
   * - insertion and skew at FF
     -
     -
     - 205.8 ps, 53.6 ps
     - ``make eco-clock-report-rtprio``
   * - scan shift, every chain
     -
     - SCAN PASS, 1,097 shifts
     - SCAN PASS, 1,100 shifts
     - ``make eco-scan-sim-rtprio``
   * - edit part, time and peak memory
     -
     - 2.6 min
     - 3.9 min, 5.6 GB
     - ``/usr/bin/time -v``
   * - route part, time and peak memory
     -
     - 11.1 min of routing, 15.5 GB
     - 15.2 min (routing done at 14.4 min), 12.9 GB
     - ``/usr/bin/time -v``, ``logs/route.log``
   * - report part, time and peak memory
     -
     - 4 min
     - 2.9 min, 3.3 GB
     - ``/usr/bin/time -v``

The router took 2,680 markers after its first pass and none after the seventh. The worst path starts at a real-time
register, placed by the invalidate engine, and reaches the cut gates at the banks::

  invalidate.real_time[1]$_SDFFE_PP0P_/QN (SDFHx1)   494.48   222.33 ps from the clock
  rtprio_real_time_1/Y (INVx1)                        760.47   266.00
  rtprio_credit_cut_1_0/Y (AO332x2)                   900.98   140.50
  ...
  bank[3].tlb_bank.request_packet[80]$_DFF_P_/D      -128.63 slack

The real-time bit was taken for an early input, and before routing it was: its registers' outputs had no wire in the
edit part's estimate. One ``SDFHx1`` and one ``INVx1`` drive it across 177 um to the class selects of four banks and to
the cut gate. The next step is to drive it strongly or to place its registers at the banks, then to time the
class-select registers' outputs (``SDFHx1``, 24 pins) again, which were also without wire until now.

The fourth routing, whose new registers had no parasitics, gave per-port slacks at the cut gates of +14.3 to +133.5 ps
for ports 0 to 6 and -5.3 ps for port 7 (bit 0 of its head through the decode, an inverter and about 70 um of wire
from slow entry registers). These figures are optimistic by the new registers' wires.

The block's own worst path, from ``bank[3].tlb_bank.miss_valid`` to ``dispatch.entry[30][54]``, went from -5.9 to
-9.8 ps in the fourth routing: its launch clock arrived 3.0 ps later (268.8 against 265.8 ps). That register hangs on
a clone of bank 3's pipeline gate, which took no new register, and neither its gate's clock net nor the H-tree net above
it was routed again. The cause was not isolated. 35 clock nets near the new cells were routed again, because they had
M1 or M2 wiring over them.

Sign-off's check of the layout (``signoff run signoff/mmu_rtprio.toml --only timing,frozen -D
base=/var/cache/mmu-route7/flow --out build/signoff/rtprio-timing -j 4``):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - frozen
     - pass, 5 of 5 (41 new registers excepted from the clock tree)
   * - parasitics
     - pass, 3 of 3 (the fourth routing, with unescaped names, failed: 155 of 116,553 loaded nets)
   * - electrical
     - fail, 7 of 13: slew at SS over 0.32 ns on 82 pins, worst ``rtprio_real_time_1/A`` 0.546 ns; at FF the base's
       ``_103884_/B`` 0.342 ns
   * - slack
     - open, 35 of 36: setup at SS -128.6 ps from ``invalidate.real_time[1]``, 287 of 33,542 endpoints, 15.26 ns in
       all. It counts as open only because the pending row written for eco-3's miss matches it.
   * - corners
     - pass, 11 of 11
   * - exceptions, constrained, sdc
     - pass, 3 of 3, 19 of 19, 20 of 20
   * - clocks
     - fail, 8 of 10: clock slew at TT 75.7 ps (at most 60) on ``request_xbar.bank[0].best_effort_mask[2]``, 126 of
       15,297 pins over; the fourth routing's layout had 106 pins over, worst 70.0 ps on the base's
       ``dispatch.entry[16][12]``

The verdict is ``SIGNOFF FAIL`` (6 passed; failed: clocks, electrical; open: slack). The clock slew miss is on a new
register that the leaf choice put 28 to 35 um from its leaf buffer; the choice bounds arrival and load, but not the
distance or the slew at the new pin.

The slew misses at SS are the real-time bit's long nets and the base's own output buffer (``output43663/A``), which
the fourth routing's check also reported.

Function
--------

Every edit list was checked in the build folder, with a script that is not part of the project, against the flow's
synthesis of the patched tree (``build/eco/rtprio/synth.v``): the edit applied to route-7's netlist and the synthesis
were simulated on the same random register values, and the next state of each of the 15,297 registers compared. The
committed edit matched on all registers with 2,048 patterns (seed 1) and 8,192 patterns (seeds 7 and 11), and in 32
runs that held one port's allow term low at one bank (1,024 patterns each). With port 3's cut gate given bit 1 of the
head inverted in place of true, 426 registers differed (bank 0's request packet and port request among them), as they
must. Random simulation is not a proof.

Not run
-------

* Sign-off's other groups on this layout (equivalence, rtl, bench, gate-level simulation, routing, structure,
  power) were not run, so the edit's function rests on the random simulation above, which is not a proof.
* ``make eco-vt-share-rtprio``, ``eco-xsim-rtprio`` and ``eco-count-broken-rtprio`` were not run.
* The ECO flow's clock-leaf choice was run on rtprio only. s2kill adds no register. The trial
  (``tests/cases/eco_trial_edits.tcl``) was not run again with it.
* The base's reports were read from the copy of route-7; nothing was run on the base itself.
* An edit with the real-time and class-select registers as ``SDFHx4`` and their inverters as ``INVx4`` was placed in a
  scratch folder (+47.2 ps before routing) and stopped before routing, since less than 26 GB of memory was free.

Open
----

* Setup misses by 128.6 ps at SS on the real-time bit's path to the cut gates (Results). The edit is not ready for
  sign-off.
* Port 7's cut missed by 5.3 ps even without the new registers' wires. Bit 0 of its head reaches the class select mux
  late because its entry registers are slow; decoding it from the entries' true bits helped the northern ports but
  placed port 7's inverters away from the port (the 67.8 ps trial).
* Clock slew at TT fails on new registers placed far from their leaf buffers (75.7 ps against 60 ps); the leaf choice
  needs a bound on distance or on the slew at the new pin.
* The base's path from ``bank[3].tlb_bank.miss_valid`` lost 3.9 ps to a later launch clock whose cause was not found.
* The edit is generated from route-7's netlist and names its nets. Another base needs ``eco/rtprio_edits.py`` run
  again on its ``6_final.v``, and its cut and placement checked again, since both follow that netlist's structure.

Drive of the new nets and leaf distance
---------------------------------------

The edit's drivers and the flow's leaf choice were changed, and the result was routed once more on the copy of
route-7 with the same commands and four threads. The real-time path now meets setup, and the worst path of the new logic is port 7's head decode at -14.8 ps.

Cause
~~~~~

Each real-time bit came from an ``SDFHx1`` placed by the invalidate engine, whose output crossed about 180 um to an
``INVx1`` at the banks. The inverter drove the class selects of four banks and the port's cut gates. Sign-off read
546 ps of slew at SS on the inverter's input. Of the 82 pins over the 320 ps limit, 47 are on new cells and
registers and 7 are the scan inputs that the real-time registers feed. The hold gates of banks 0, 2 and 3 shared one
``INVx1`` on the reset branch (21 loads, 320.1 ps). The other 28 are base pins at 320 to 341 ps, four output buffers
among them, whose cause was not looked into.

Every one of the 126 clock pins over 60 ps at TT sits on one of the eight leaves (``clock_leaf_90``, ``91``, ``92``,
``94``, ``99``, ``186``, ``314`` and ``434``) that took a new register 17 to 35 um from the leaf buffer. They are 14
new registers and 112 of the base. No base register changed its clock net. Leaves whose new registers lay within
12 um of the buffer stayed at or below 51.3 ps.

Change
~~~~~~

* The real-time registers are ``SDFHx4``. Their output passes an ``INVx3`` and a ``BUFx4f``. The flow placed each
  inverter beside its register, where most pins of its nets are, and each buffer at the banks, so the ``INVx3``
  drives the whole 190 um.
* The class-select registers are ``SDFHx4`` and their inverters ``INVx3``.
* Each bank has its own ``INVx2`` on the reset branch.
* A new register that lies more than ``ECO_LEAF_DISTANCE`` (12 um) from the buffer of the leaf chosen for it is
  moved beside that buffer, and the new cells are legalised again. On route-7, 22 of the 41 registers were moved and
  ended 0.3 to 2.4 um from their buffers. The other 19 stayed 2.6 to 11.1 um away.

The edit grew from 239 to 249 cells (8 buffers and 2 reset inverters). A first edit part that only refused leaves
beyond 12 um left 20 registers of the banks on the leaves named by the edit, since no leaf with room and enough slack
lies that close to them, so the register is moved instead. That run was not routed.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - previous edit
     - this edit
     - from
   * - cells added (flops), moved
     - 239 (41), 0
     - 249 (41), 0
     - ``make eco-rtprio ECO_BASE=/var/cache/mmu-route7/flow ECO_THREADS=4 FLOW_THREADS=4`` (``eco_count.txt``)
   * - nets routed again
     - 898
     - 1,313
     - ``eco_count.txt``
   * - new logic before routing, setup at SS
     - +47.2 ps (3 cells sized)
     - +47.2 ps (3 cells sized)
     - edit part, ``logs/edit.log``
   * - new logic, setup and hold
     - -128.6 ps, +13.9 ps
     - -14.8 ps, +12.8 ps
     - report part, ``eco_timing.txt``
   * - block, setup and hold at SS
     - -128.6 ps, +6.6 ps
     - -14.8 ps, +16.1 ps
     - ``eco_timing.txt``
   * - block, setup and hold at FF
     - +253.4 ps, +2.3 ps
     - +253.4 ps, +2.3 ps
     - ``eco_timing.txt``
   * - router markers, checker markers after the second routing round
     - 0, not run
     - 0, 1,269 (412 on routed nets)
     - ``eco_timing.txt``
   * - slew at SS over 320 ps
     - 82 pins, worst 546.1 ps (54 on the edit's nets)
     - 34 pins, worst 406.9 ps (2 on the edit's nets, worst 333.0 ps)
     - sign-off, electrical
   * - clock slew at TT over 60 ps
     - 126 pins, worst 75.7 ps
     - 0 pins, worst 56.1 ps (``clock_leaf_92``)
     - sign-off, clocks
   * - port skew at SS, TT and FF
     - 42.7, 34.5 and 30.4 ps
     - 42.8, 34.6 and 30.5 ps
     - sign-off, clocks
   * - setup at SS, endpoints that miss
     - -128.6 ps, 287
     - -14.8 ps, 33 (228.5 ps in all)
     - sign-off, slack
   * - edit part, time and peak memory
     - 3.9 min, 5.6 GB
     - 3.6 min, 5.6 GB
     - ``/usr/bin/time -v``
   * - route part
     - 15.2 min, 12.9 GB
     - 13.0 min, 12.9 GB
     - ``/usr/bin/time -v``
   * - checker, second routing round, checker
     -
     - 4.1, 15.2 and 3.5 min, up to 17.6 GB
     - ``/usr/bin/time -v``
   * - finish and report parts
     -
     - 0.6 and 3.3 min, 3.3 GB
     - ``/usr/bin/time -v``

The sign-off figures come from ``signoff run signoff/mmu_rtprio.toml --only timing,frozen -D
base=/var/cache/mmu-route7/flow --out build/signoff/rtprio-timing2 -j 4``. The parts were run one by one with the
commands of ``make eco-rtprio``, so that memory could be checked before routing, and ``make eco-rtprio`` then found the
layout current and ran synthesis of the patched tree and the count.

Sign-off's verdict is ``SIGNOFF FAIL`` (6 passed; failed: clocks; open: slack, electrical). Clock slew at TT now
passes on every pin, so the pending row written for the earlier miss matches nothing, and the clocks group fails on
that row alone (``nothing fails under the pending row mmu-rtprio:clocks:slew/*: remove the row``). The worst clock
pin is a base register on ``clock_leaf_92``, which took two of the moved registers, and the worst new register is at
55.9 ps on the same leaf. Frozen, parasitics, corners, exceptions, constrained and sdc pass.

Timed at SS on the report part's extraction (``6_final.spef``) in a separate STA session, the worst setup slack of
paths from the real-time registers is +141.6 ps (it was -128.6 ps), from the class-select registers +194.0 ps and
from the best-effort pointers +296.8 ps. The worst path now starts at port 7's entry register and reaches the cut
gate through the head decode and the class select mux::

  port[7].miss_port.buffer_entry1[0]$_DFFE_PP_/QN (SDFHx1)   160.81   445.92
  rtprio_head_7_0_n/Y (AO22x2)                               112.21   558.13
  rtprio_head_7_0/Y (INVx4)                                   47.66   605.79
  rtprio_select_7_set_lower/Y (AO22x1)                       110.50   716.29
  rtprio_credit_cut_7_0/Y (AO331x2)                           68.02   784.32
  ...
  bank[0].tlb_bank.request_packet[79]$_DFF_P_/D             -14.81 slack

This is the port 7 miss of the fourth routing (-5.3 ps without the new registers' wires), now timed with them. The
entry register is an ``SDFHx1`` with its own base loads, and the select mux cell is an ``AO22x1``.

Of the 34 pins over the slew limit at SS, two are on the edit's nets: the buffer inputs of bits 3 and 7 (333.0 and
324.4 ps) at the far end of the ``INVx3``. The other 32 are base pins at 320.4 to 406.9 ps. 28 of them were over in the
previous routing too, and the worst is the base's output buffer ``output43663/A`` at 406.9 ps in both. Slew at SS is
therefore not yet met on the edit's own nets.

Launch clock of miss_valid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's path from ``bank[3].tlb_bank.miss_valid`` is at -13.3 ps in this routing (-5.9 ps on route-7). Its launch
clock arrives 3.9 ps later (269.7 against 265.8 ps), and its data path is 4.3 ps slower. The clock path
(``htree_root`` to ``htree_2_2``, ``htree_3_9``, ``htree_4_38`` and the pipeline gate clone ``gate_clone178``) has the
same cells and the same wires as in route-7, and none of its nets was routed again. The stage delays at SS grew by
0.6 ps at ``htree_2_2``, 1.4 ps at ``htree_3_9``, 1.5 ps at ``htree_4_38`` and 0.4 ps at the gate. The loads of these
stages grew because new and rerouted signal wires now run beside them, and extraction counts their coupling
capacitance:

.. list-table:: Total capacitance of the clock nets above ``miss_valid``, from the SPEF files
   :header-rows: 1

   * - net
     - route-7 (``5_2_eco.spef``)
     - previous edit
     - this edit
   * - ``htree_2_2_clk``
     - 14.5 fF
     - 17.0 fF
     - 17.3 fF
   * - ``htree_4_38_clk``
     - 4.4 fF
     - 5.4 fF
     - 5.6 fF
   * - ``gate_clone178_gclk``
     - 3.7 fF
     - 3.7 fF
     - 3.7 fF

The new neighbours of ``htree_2_2_clk`` include rerouted base nets (``net56110``, ``net57775``) and the best-effort
pointers' inputs (``rtprio_best_effort_1_1_d_y``, ``rtprio_best_effort_0_5_d_y``). ``htree_4_38_clk`` runs beside
``rtprio_best_effort_0_2_qn`` and port 0's bank bit (``rtprio_head_0_0_n_y``). In the previous edit the leaf branches
of ``clock_leaf_188`` and ``clock_leaf_434`` ran beside ``htree_2_2_clk`` instead. No new register hangs below this
path, so the leaf choice's slack filter does not reach it. Keeping new wires off the tracks beside the H-tree (a
routing blockage or wider spacing on the H-tree nets) was not tried. The data path's extra 4.3 ps was not traced.

Not run in this round
~~~~~~~~~~~~~~~~~~~~~

* ``make eco-clock-report-rtprio`` was not run, so insertion and block skew at SS and FF are not measured for this
  edit. It was started after sign-off, but the generator's comment had changed after the routing, so make began the
  ECO layout again and was stopped in its edit part. That overwrote ``logs/edit.log`` of this routing. The edit part's
  figures above were read from it before, and the regenerated edit list is identical to the routed one, but make
  will now take the layout for out of date.
* Sign-off's groups other than timing and frozen, ``make eco-scan-sim-rtprio``, ``eco-vt-share-rtprio``,
  ``eco-xsim-rtprio`` and ``eco-count-broken-rtprio`` were not run.
* The function check by random simulation (Function) was not repeated. The change adds a buffer behind each
  real-time inverter and one reset inverter per bank on the same net, and changes drive strengths. This was read from
  the edit list, not simulated.
* The STA sessions behind the path slacks and stage delays above were run from the build folder and are not part of
  the flow.
* The leaf move was run on rtprio only. The trial edit was not run again with it.

Open in this round
~~~~~~~~~~~~~~~~~~

* Setup misses by 14.8 ps at SS on port 7's head decode (Results). The edit is not ready for sign-off.
* Bits 3 and 7 of the real-time registers miss the slew limit at SS by 13.0 and 4.4 ps, because their ``INVx3`` lands
  beside the register. A larger inverter, or a buffer that the edit places halfway, was not tried.
* The base's ``miss_valid`` path lost 7.4 ps to coupling on the H-tree above bank 3's pipeline gate and to its own
  data wires.
