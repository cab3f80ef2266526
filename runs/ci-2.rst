ci-2: make ci with the spare cells
==================================

ci-2 is one run of ``bash .ci/run`` with ``CI=true`` on a fresh clone of ``a1dc291``, the first commit whose placement
inserts the spare groups. The placed-design checks now include ``check-floorplan-spares-broken``, which runs beside the
early sign-off and the two other floorplan checks (``-j 4``). The release flow's detailed routing (12 threads) ran on
the same machine for most of the run, so the times are longer than on an idle machine.

Every item passed: lock (not applicable in the clone), design, bench (15 of 15), coverage, mutants, synthesis to
placement, the early sign-off (SIGNOFF PARTIAL with placement, exceptions, constrained and sdc passing), the floorplan
and scan check (28 of 28) and both broken copies failing as they must. The placement gave setup -28.1 ps and TNS
-832.2 ps, with the same cell counts as place-11 (runs/place-11.rst).

.. list-table:: Timing lines, in seconds
   :header-rows: 1

   * - part
     - ci-1 run B (release 1.0.1, idle machine)
     - ci-2
   * - function checks, beside the flow
     - 238
     - 282
   * - synthesis
     - 94
     - 118
   * - floorplan
     - 5
     - 10
   * - power grid
     - 273
     - 347
   * - placement (global placement, then repair to, then legalization and checks)
     - 1,234 (548, to 1,212)
     - 1,274 (642, to 1,246)
   * - placed-design checks side by side
     - 89
     - 108
   * - ``make ci``
     - 1,698 (28.3 min)
     - 1,858 (31.0 min)

What holds it above 20 minutes
------------------------------

A thread count that brings ``make ci`` within 20 minutes was not found, and no other count was run. The chain of
synthesis, floorplan, power grid and placement is the whole time. On place-11's idle run (8 threads), global
placement took 572 s and the two repair steps after it 262 s and 332 s. Synthesis (94 s idle), the power grid
(273 s), repair (594 s), legalization and reports (26 s) and the placed-design checks (89 s) come to about 1,080 s
besides global placement, which would then have to finish in two minutes, almost five times faster than at 8
threads, on a machine of 15 cores. That holds only if repair and the power grid do not get faster with more threads,
which was not measured. A different thread count could also change the placement, which CI shares with the release
build, so the count stays at 8.

A second run on a fresh clone of ``5a35c7e`` (spare tie nets renamed, route-12's records), with only the global-route
overflow rerun beside it, passed every item in 1,776 s (29.6 minutes): function checks 243 s, synthesis 99 s, power
grid 293 s, placement 1,271 s, placed-design checks 106 s.
