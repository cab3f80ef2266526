route-5: first routed database
==============================

route-5 ran ``make route`` (``flow/route.tcl``, 12 threads) on place-5c: placement and tree as place-5b, the grid with
two-cut rail stacks (commit 854e900, ``runs/route-4.rst``). Global routing had overflowed in 4 gcells and ended its
setup repair at -12.9 ps. On those global routes: setup -13.2 ps at SS, hold -12.2 ps at FF (TNS -284.1 ps).

The detailed router ran all 65 passes from 10:29 to 13:01 (2 h 31 min, 25 GB at peak) and wrote ``5_route.odb`` and
its extracted ``5_route.spef``. Markers after each pass::

  68857 14698 11964 847 431 355 330 305 290 285 285 224 214 199 184 169 163 254 200 185 179 176 170 160 157 194 179
  167 166 166 166 160 160 220 187 187 184 175 166 166 166 205 185 166 148 145 139 139 139 189 153 146 137 137 137 134
  128 183 143 131 128 128 128 128 128

route-4, on the grid with strap-wide stacks, had 6,015 after pass 3 where route-5 had 847. None of route-5's last 128
markers involves a supply net: 123 are Rect Only on M5 and 3 on M6, 124 of them on H-tree nets, where the
double-width rule meets a via's landing (``route_drc.rpt-64.rpt``). They bunch at the H-tree's nodes (25 um squares at
x = 250, y = 125 um: 19). They remain a routing fault of the layout until the H-tree's rule or its via landings change.

Timing on the extracted wires of ``5_route.odb`` (``reports/route_timing.txt``), before any repair after routing::

  worst_setup_slack_ps_ss -191.9
  worst_hold_slack_ps_ss 1.1
  worst_setup_slack_ps_ff 146.4
  worst_hold_slack_ps_ff -22.6

The worst setup path, at SS (``reports/route_paths.txt``), ends on the enable of a clock-gate clone::

  Startpoint: dispatch.start_valid[9]$_SDFF_PP0_
  Endpoint: walker[9].walk.gate.gate_clone1150
            (rising clock gating-check end-point clocked by clk)
   352.27  352.27   clock network delay (propagated)
    79.00  431.27 v dispatch.start_valid[9]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
   194.85  626.11 v place35047/Y (BUFx3_ASAP7_75t_SL)
   298.32  924.43 ^ _168466_/Y (NAND2x1_ASAP7_75t_SL)
    58.48  982.91 v _168467_/Y (NOR2x1_ASAP7_75t_L)
   152.55 1135.46 ^ _168468_/Y (INVx4_ASAP7_75t_L)
   437.94 1573.40 ^ walker[9].walk.gate.gate_clone1150/ENA (ICGx4_ASAP7_75t_L)
   250.45 1500.45   clock network delay (propagated)
   -95.62 1381.48   library setup time
          -191.92   slack (VIOLATED)

The enable of walker 9's clock gate is decoded from the dispatcher's start signal and driven by one INVx4 to the
clones of that gate spread over the walker's registers: 438 ps of wire on the last stage, and the clone's clock arrives
100 ps before the launching register's. The next four paths are the same enable's other clones (-191.9 to -180.6 ps).
The worst hold paths at FF are the miss ports' request inputs (``miss2_req_data[29]`` to
``port[2].miss_port.buffer_entry1[29]``, -22.6 ps) and one context register into the dispatcher (-22.5 ps).

Not run yet on this database: the ECO stage (``flow/eco.tcl``: hold and setup repair on the extracted wires, the
changed nets routed again), fill and the GDS (``make finish``), the layout picture, the hand-off views and the whole
``signoff run`` with the project's own checks (``make signoff``). The enable paths are the reason named for the
RTL change that was held as a candidate at the freeze (computing the walker and bank clock-gate enables a cycle
earlier), if repair on extracted wires cannot close them.
