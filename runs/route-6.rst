route-6: detailed routing of place-8
===================================

route-6 ran ``make route`` (``flow/route.tcl``, 12 threads) on place-8's global routes, the eight-walker netlist of RTL
``4c5662b`` with the flow of ``aab2927``. The router took 49 minutes (23:47 to 00:36) at 20.9 GB at peak, against
route-5's 2 h 31 min, and converged in its fifth pass. Markers after each pass::

  47130 8918 6039 202 11 1 1 1 ... 1

route-5 had 68,857, 14,698, 11,964 and 847 after its first four passes and ended at 128, nearly all Rect Only at the
H-tree's double-width via landings. With the tree at default width and double spacing (cts-5.rst) none of those
remains. The one marker left is the one that route-5 also kept::

  violation type: Metal Spacing
    srcs: inst:walk_cache.high_macro.macro net:walk_cache.entry\[0\]
    bbox = (345.0160, 106.8000) - (345.0400, 106.8480) on Layer M4

It sits at a pin of the upper walk-cache macro, where the router reaches the pin on M4 beside the macro's own shapes.
It is not yet resolved.

The routed signal wire is 1,569,531 um (M2 373,439, M3 460,698, M4 358,198, M5 146,482, M6 201,864, M7 29,435) with
1,518,911 vias.

Timing on the flow's extraction
-------------------------------

The stage extracts the routed wires (OpenRCX, the platform's rules) and times them with the fitted layer RC only for
what extraction does not cover::

  worst_setup_slack_ps_ss -41.7
  worst_hold_slack_ps_ss -4.8
  worst_setup_slack_ps_ff 251.6
  worst_hold_slack_ps_ff -4.4

.. list-table::
   :header-rows: 1

   * - figure
     - route-5 (twelve walkers, previous flow)
     - route-6
   * - setup at SS, extracted
     - -191.9 ps
     - -41.7 ps
   * - hold at FF, extracted
     - -22.6 ps
     - -4.4 ps
   * - router markers
     - 128
     - 1
   * - detailed routing
     - 2 h 31 min, 25 GB
     - 49 min, 20.9 GB

The worst setup paths run from a bank's hit register (``bank[1].tlb_bank.hit_port``) to the dispatcher's miss buffer
(``dispatch.entry[0]``), the miss path from P4 that crosses the block from bank 1 to the dispatcher in the south band.
On global routes the same stage had +16.9 ps after repair with 45 ps of margin, so this path lost about 60 ps to
extraction, more than the 75th percentile that the margin covers (rc-1.rst). The ECO stage has not run on route-6.

The clock-gate enables, the worst paths of signoff-1, are far from critical now. Their setup slack at SS on the same
extraction, read at every clone's ENA pin::

  *pipeline_gate*/ENA: 206 pins, worst setup slack 255.9 ps at bank[0].tlb_bank.pipeline_gate.gate_clone40/ENA
  *queue_gate*/ENA: 243 pins, worst setup slack 836.9 ps at port[2].miss_port.queue_gate.gate_clone337/ENA
  walker*gate*/ENA: 248 pins, worst setup slack 776.4 ps at walker[4].walk.gate.gate_clone623/ENA
  *contexts*gate*/ENA: 64 pins, worst setup slack 957.7 ps at contexts.slot[10].gate.gate_clone207/ENA

The bank enables keep less than the specification's estimate of about 540 ps, since their OR and its fan-out to the
clones cross the bank's whole footprint.

Scan enable nets without parasitics
-----------------------------------

Reading the stage's own SPEF back gave over 1,000 warnings of the kind::

  [WARNING STA-1652] build/flow/5_route.spef line 358453, pin scan_enable_0_184:50 not found.

and the stage's check for names that match nothing stopped ``make``, after the database and the SPEF were written.
The floorplan named each scan enable buffer and its output net alike (``scan_enable_0_184``). The SPEF's name map then
holds the name twice, and the reader took the net's internal nodes for pins of the buffer, so those 326 nets were
timed without their parasitics. ``flow/floorplan.tcl`` now names the buffers ``scan_enable_buffer_*`` (``7a3167a``);
the next synthesis and floorplan take it. Sign-off holds ``scan_en`` at 0 in func and times it at the shift clock, so
the func figures above do not rest on those nets.

Sign-off on route-6
-------------------

route-6's database was filled and streamed by ``flow/finish.tcl`` in a scratch folder (the ECO stage was left out)
and given to ``signoff run signoff/mmu.toml --only routing,lvs,ir,power,parasitics,corners,slack,clocks,electrical,drc
-j 10``. Verdict SIGNOFF FAIL, item by item:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1 (route-5)
     - route-6
   * - drc, rules beyond a stock block's
     - 1,969 markers in 9 rules
     - none
   * - lvs
     - VDD shorted to VSS
     - no short, no open
   * - routing
     - 126 Rect Only, 2 spacing, one short
     - 1 spacing (the walk-cache pin above)
   * - slack, setup at SS
     - -191.9 ps, 826 endpoints
     - -41.7 ps, 94 of 33,498 endpoints (1.109 ns in all)
   * - slack, hold
     - -35.2 ps at FF
     - met at every corner and mode (worst +2.6 ps)
   * - clocks (port registers, clock slew)
     - 68.1 ps against 62.5; 65.3 ps slew at TT
     - pass
   * - electrical
     - 7,176 slew and 22 capacitance misses
     - 1,922 slew misses at SS, 35 ports without a buffer; capacitance and fanout pass
   * - parasitics, power, ir
     - pass, 89.9 mW, 6.8% and 6.9%
     - 326 nets without parasitics; power and ir stopped (yosys: ``Cannot add cell `\scan_enable_0_0' because a
       signal with the same name was already created``)

The last row is the name clash above: sign-off's own netlist reader refused the buffers whose names equal their nets'.
To measure power and drop on this database anyway, a copy had those 326 instances renamed (``<name>_cell``, nothing
else changed), was filled and streamed again and given to ``--only power,ir,parasitics``::

  PASS  power        3 of 3 items passed
  PASS  parasitics   3 of 3 items passed
  fail drop/VDD: 5.0973 % (at most 2), 35.7 mV at walk_cache.high_macro.macro (336.68, 85.968)
  fail drop/VSS: 2.6223 % (at most 2), 18.4 mV at bank[1].tlb_bank.way[2].macro.macro (134.18, 106.704)
  figures: power_mw=88.887

The new grid and pad feed took the drop from 6.8% to 5.1% on VDD and from 6.9% to 2.6% on VSS, but the worst points
are now at the macros, where the grid's own estimate had put 8.6 mV (runs/ir-1.rst). The split by grid part of this
run has not been made.

The electrical misses have two causes. 1,886 pins are ordinary nets between 320 and 640 ps of slew at SS (median
349 ps), which the repairs on placement estimates passed and nothing repaired after routing. The rest hang on the tie
nets of the constant ACE outputs: synthesis's single TIELO drives the buffers of 44 outputs across the east edge
(11.2 ns). The flow never buffered the ports on purpose; which of the 35 lost a buffer to a repair was not traced. The flow now
buffers every port and gives every tie load a tie cell of its own in placement (``8e11de9``), and repairs slew on global
routes with 15% margin (``d21294e``); neither has run through routing. A trial of the changed global-route stage on
place-8's tree (4 threads) found 672 slew and 17 capacitance violations on global routes with that margin, and
``repair_design`` mended them with 1,044 buffers on 578 nets and 239 resized cells in about 14 minutes; setup at the
start of the setup repair was then -160.8 ps instead of -186.2 ps, and +24.6 ps after it (place-8: +16.9 ps). The
trial was not carried on to hold repair or routing.

The project's clock report on the same database, extracted at each corner::

  SS: 15274 clock pins, insertion 284.3 ps (mean 255.0), skew 66.7 ps
  FF: 15274 clock pins, insertion 205.1 ps (mean 181.1), skew 52.5 ps

Both are within the limits of 350 ps and 80 ps, and the insertion within the aim of 300 ps; the skew misses the aim of
60 ps.

Not run
-------

The ECO stage, and a whole sign-off run. The database is of the netlist of ``4c5662b``, not of the frozen RTL of
``531ae77``, which differs in one decode of the same function.
