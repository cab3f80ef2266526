route-10: the ECO stage routes in place
=======================================

route-10 takes route-9's routed database (``5_route.odb`` and ``5_route.spef``; synthesis to detailed routing of the
frozen RTL of ``531ae77`` through the flow of ``d3a9a28``, runs/route-9.rst) through the ECO, swap and finishing
stages of ``957dba9``, at 8 threads and 12 for detailed routing. The ECO stage's repair is route-9's; its routing now
leaves every net regular with its wires (runs/eco-5.rst).

From ``logs/eco.log``, ``logs/eco_check.log`` and ``logs/swap.log``::

  eco: routed: setup -28.1 ps, hold 13.5 ps at ss
  eco: changed: setup 5.2 ps, hold 17.0 ps at ss
  eco: 32 cells added or of another outline, 14 swapped in place
  eco: 62 nets without wires, 116557 regular nets with guides, none held
  [INFO DRT-0199]   Number of violations = 0.
  eco: checker: 722 markers, 181 between two objects, 0 of them on routed nets, which name 0 signal nets
  swap: extracted: setup 8.5 ps, hold 17.0 ps at ss
  swap: extracted: setup 250.2 ps, hold 5.4 ps at ff
  swap: 0 cells to swap

.. list-table::
   :header-rows: 1

   * - after the ECO and swap stages
     - route-9
     - route-10
   * - cells added or resized to another outline, swapped in place
     - 32, 14 (and 8 in the swap stage)
     - 32, 14 (none in the swap stage)
   * - nets without wires before detailed routing, nets held
     - 162, 116,395
     - 62, none
   * - detailed routing of the stage
     - 4.0 minutes, 16.2 GB
     - 13.1 minutes, 28.0 GB
   * - setup at SS, hold at FF (swap stage's session)
     - +5.1 ps, +5.3 ps
     - +8.5 ps, +5.4 ps
   * - checker markers on routed nets
     - 129
     - 0

route-9 counted 162 nets because it routed again every net with a wire on M1 or M2 over a moved cell; with no wire
held, only the 62 nets whose pins changed lose their wires. The worst setup path at SS is now inside bank 0, from
``fill_va[180]`` to the fill compare's ``asid[7]`` (+8.5 ps, sign-off's figure too); the bank-to-dispatcher miss path
of route-8 and route-9 has more.

signoff-5 (runs/signoff-5.rst) signed route-10 off.
