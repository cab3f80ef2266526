eco-1: repair on route-5's extracted wires
==========================================

eco-1 ran ``make eco`` (``flow/eco.tcl``, 8 threads, 12 for detailed routing) on route-5, whose extracted wires gave
setup -191.9 ps at SS and hold -22.6 ps at FF. It took eight attempts to find a repair that the resizer could finish
on a routed database, and the detailed routing that followed was stopped.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - outcome
   * - 1
     - the script as committed at 2193e31: incremental global routing started, hold repair, then setup repair
     - hold passed (14 buffers); setup stopped at its first rebuffering, ``[ERROR RSZ-0074] Failed to build tree from
       global routes for pin 'rebuffer39684/Y' and net 'net39684' ... found route to 1 pins, expected 3``
   * - 2
     - repair before the incremental global routing is started
     - signal 11 in ``grt::GlobalRouter::addDirtyNet`` at the first size-up
   * - 3
     - ``estimate_parasitics -global_routing`` after the incremental start, the SPEF read again on top
     - ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``
   * - 4, 5
     - ``-skip_buffering``; then ``-sequence "unbuffer,vt_swap,sizeup,swap"``
     - RSZ-0074 on the same net
   * - 6
     - every net's guides cleared before the incremental start
     - RSZ-0074 on the same net
   * - 7
     - the named net set dont_touch and the repair started again
     - RSZ-0074 on the same net; the second start began at -81.8 ps, so the first had kept its changes
   * - 8
     - ``-sequence "vt_swap,sizeup"``, no buffering, cloning, pin swaps or last gasp
     - ran to the end; committed in ``flow/eco.tcl``

The net of RSZ-0074 was made by the global-route stage's repair: ``rebuffer39684`` drives ``rebuffer39683``, which
stands next to it, and two loads 40 um away. The incremental global routes on the routed database carry only part of
it, and of many others (``[WARNING EST-0026] Missing route to pin``). Moves that build a buffer tree read those
routes whatever the parasitics' source.

Attempt 8
---------

Sizing and threshold swaps, then hold repair, on the extracted wires (``logs/eco.log``)::

  eco: routed: setup -191.9 ps, hold 1.1 ps at ss
  eco: routed: setup 111.6 ps, hold -27.2 ps at ff
  [INFO RSZ-0094] Found 864 endpoints with setup violations.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -191.922 |   -61015.3 |   -32843.0 |    864
      final |       0 |     820 |        0 |      0 |     0 |    +0.0% |  -42.791 |   -51502.2 |     -561.4 |     38
  [INFO RSZ-0051] Resized 820 instances: 265 up, 0 up match, 0 down, 555 VT
  [INFO RSZ-0032] Inserted 14 hold buffers.
  eco: repaired: setup -42.8 ps, hold 10.8 ps at ss
  eco: repaired: setup 90.4 ps, hold 5.0 ps at ff
  eco: 1009 cells added or resized
  eco: 2431 nets routed again

The 38 endpoints left are clock-gate enables of the banks' pipeline gates and the walkers' gates, which need buffering.
These figures are the resizer's own, on extracted values for untouched nets, and were not confirmed by extraction.

The detailed router did not route incrementally: its first pass worked over the whole block, with 12,915 markers at
90% after 11 minutes and 27 GB, as in route-5's first pass. It was stopped 25 minutes in. By then the sign-off run of
route-5 (``runs/signoff-1.rst``) had found the supply grid shorted at M8, so route-5 cannot be the base of the
hand-off, and the routing is redone from the power grid.

Where the setup went
--------------------

The same path timed on place-5c's global routes and on route-5's extracted wires (``estimate_parasitics
-global_routing`` against ``read_spef``, the same cells) lost 140 ps. Every net's load grew by 12 to 27% (for example
23.36 fF to 28.50 fF on the launching register's output, 10.88 to 12.26, 12.43 to 15.78, 11.95 to 14.43), and the
slews and delays of the weak gates on the path with it::

  path to ace_read.ace_araddr[31]      global routes   extracted
  data arrival                         1511.37 ps      1639.68 ps
  slack                                +23.33 ps       -117.45 ps

Global routing's repair therefore keeps 60 ps of setup margin (``route_setup_margin_ps`` in ``flow/config.tcl``), so
that it buffers the long enables before routing. In place-6 (``runs/signoff-1.rst``) it cleared all 972 endpoints
that the margin put under, and setup on the global routes was +54.7 ps at SS; whether that holds on extracted wires is
not yet known.
