overflow-1: the global router's overflow on route-10
=====================================================

The runs table gave the global-route stage's overflow as "no congestion report written" from route-6 on. The stage
asks the router for congestion report files, which were never written, and it runs the router without ``-verbose``,
so the logs hold none of the router's own figures. overflow-1 reruns the stage with the
router verbose to put its figure in the table.

What was run
------------

``make global-route-overflow`` on the release-1 build, whose databases are route-10's (runs/release-1.rst), at
commit ``56f3c6f`` with 8 threads, in 27 min 31 s. It links ``flow/``, ``constraints/`` and ``rtl/`` and the built
``4_cts.odb`` into ``build/overflow`` and runs the stage's two steps there, ``flow/global_route.tcl`` and then
``flow/route_hold.tcl`` on the first step's database, through ``scripts/global_route_verbose.tcl``, which only adds
``-verbose`` to every ``global_route`` call. Neither flow script was changed.

The rerun is the stage as built. Each step's slack lines after every round equal the flow's logs of release-1 (9
lines in each step, for example ``route: setup rerouted: setup 23.1 ps, hold 1.4 ps at ss`` and ``route: rerouted:
setup 23.1 ps, hold 18.3 ps at ss``); the target fails where they differ, and a copy of the flow's lines with one
figure changed (23.1 to 23.2) made ``diff`` fail. The written ``5_1_global_route_setup.odb`` differs from the flow's
in 66 of its 124,000,917 bytes.

Results
-------

The first routing of the setup step needed 4 of its 10 extra iterations (``GRT-0101 Running extra iterations to
remove overflow``) and then left none::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1595217        687874           43.12%             0 /  0 /  0
  M3             2115271        771342           36.47%             0 /  0 /  0
  M4             1622518        570608           35.17%             0 /  0 /  0
  M5             1843306        254334           13.80%             0 /  0 /  0
  M6             1548263        343819           22.21%             0 /  0 /  0
  M7             1495617         39985            2.67%             0 /  0 /  0
  Total         10220192       2667962           26.10%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1769605 um

After setup repair the step's incremental routing ended at ``Total 10220192 2671136 26.14% 0 / 0 / 0`` (1,772,416
um). The hold step's incremental routing, the last global routing of the stage, ended at ``Total 10220311 145989
1.43% 0 / 0 / 0`` (1,785,339 um). Its table counts only the nets that the step routed again.

.. list-table::
   :header-rows: 1

   * - global routing
     - usage
     - overflow (max H / max V / total)
   * - setup step, first routing
     - 26.10%
     - 0 / 0 / 0
   * - setup step, after repair
     - 26.14%
     - 0 / 0 / 0
   * - hold step, after repair (rerouted nets only)
     - 1.43%
     - 0 / 0 / 0

No congestion report file was written in the rerun either. The overflow of route-10's global routing is therefore 0
on every layer. Since route-10's stages up to global routing
are route-9's, the figure also stands for route-9 and for release-1, which rebuilt them. The rows of earlier runs keep
their entries, since their stages were not rerun.
