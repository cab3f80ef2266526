eco-8: the real-time priority's late requests read as their parts
=================================================================

eco-7's routing 5 left the real-time priority 32.8 ps short of setup at SS on 21 endpoints. eco-8 is two more
routings of the revision on the same base (release 1.2's routed database), each with ``make eco-rtprio
FLOW_THREADS=8`` in the development checkout: routing 1 on commit ``9a01941`` and routing 2 on ``f4b2a87``. The figures are the flow's own (``swap.log``, ``eco_count.txt``) unless a
line names sign-off.

Causes and change
-----------------

Sixteen of routing 5's misses came from port 5's credit test, which reaches the select through the port's whole
request, an OA31x2 (``_085480_``) that joins the head-and-credit net with the allowance::

  net55719 (head and credit, end of its BUFx4f chain)   642.0
  _085480_/Y (OA31x2, port 5's request)                 692.2
  rtprio_class_1_1/Y (AO333x2)                          763.7
  bank[1].tlb_bank.request_packet[44]/D                1493.2   slack -32.8 ps

The allowance (``_033129_``) has 333 ps of slack there, so the select now reads port 5's two parts, the head-and-credit
net at the banks' end of its buffers and the allowance, and joins the real-time bit with both head-bank bits in one
AND3 for each bank (two more cells than the two AND2s of a whole request). The other five misses came through port 6's
AND3x1 of the real-time bit and the head bank, which drove about 11 fF of wire in 89.7 ps. That gate is an AND3x2 on
every port, with no change of count.

Routing 1
---------

.. list-table::
   :header-rows: 1

   * - figure
     - eco-7 routing 5
     - eco-8 routing 1
   * - cells added or moved (limit 300)
     - 296
     - 297
   * - setup at SS, routed and after the swap stage
     - -243.1 ps, -32.8 ps (468 swaps)
     - -239.8 ps, -27.8 ps (355 swaps)
   * - endpoints missing setup
     - 21, 147.3 ps in all
     - 1, 27.8 ps
   * - hold at SS and FF after the swap stage
     - +15.0 ps, +4.5 ps
     - +16.4 ps, +4.5 ps
   * - router-checker markers on routed nets
     - 4
     - 5

Port 5's and port 6's paths now meet. The one endpoint left is reached from port 7's read slot through its whole
request, a NOR2x1 of its inverted parts with ten loads::

  port[7].miss_port.read_slot$_SDFF_PP0_/QN (SDFHx4)    391.7
  _085391_/Y (AO221x1)                                  570.1
  _085506_/Y (NOR2x1, port 7's request)                 683.7   fanout 10, slew 88.0 ps
  rtprio_class_0_2/Y (AO33x2)                           752.2
  rtprio_credit_cut_2_2/Y (AO332x2)                     877.3
  _094078_/Y (OR3x1)                                   1475.0   9.6 fF, slew 106.6 ps
  bank[1].tlb_bank.request_packet[44]/D                1482.4   slack -27.8 ps

The next worst endpoint has +3.1 ps. The base's last gate to this register, an OR3x1, drives a wire of 9.6 fF (the
other bits of the request packet drive about 1.7 fF in 20 ps), so this endpoint ends 30 ps later than its neighbours.
The swap stage changes flavor only, and every cell of the path is already SLVT. Port 7 has no part of its request in
true polarity, so reading it as its parts takes a NOR2 of its own (one more cell) and saves about one gate load, not
the full 27.8 ps.

Sign-off's slack and electrical groups on this routing (``signoff run signoff/mmu_rtprio.toml --only
slack,electrical``, not a release run) gave the same figure as the flow::

  PASS  electrical   13 of 13 items passed, 476 s
  OPEN  slack        35 of 36 items passed, 478 s
          fail setup/func/SS: -0.027808 ns (at least 0), port[7].miss_port.read_slot$_SDFF_PP0_/QN to
          bank[1].tlb_bank.request_packet[44]$_DFF_P_/D; 1 of 33844 endpoints miss, by 0.02781 ns in all
  figures: period_ns=1.25 setup_slack_ns=-0.027808 hold_slack_ns=0.004489

Routing 2
---------

Routing 2 reads port 7's request as its two inverted parts, the head-and-credit net at the end of its buffers
(``net66748``, 635.5 ps on routing 1) and the allowance, through a NOR2x2 of its own that drives only the four
banks' select gates. The base's NOR2x1 ``_085506_`` still drives the cuts and the base's loads. The cell count stays
at 297, since port 7's request cone no longer needs the buffer that took its ``buffer_valid[1]`` off the request data
mux's buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - routing 1
     - routing 2
   * - setup at SS, routed and after the swap stage
     - -239.8 ps, -27.8 ps (355 swaps)
     - -208.4 ps, -4.6 ps (256 swaps)
   * - new logic at placement (flow's estimate)
     - -156.4 ps
     - -124.1 ps
   * - endpoints missing setup
     - 1, 27.8 ps
     - 1, 4.6 ps
   * - hold at SS and FF after the swap stage
     - +16.4 ps, +4.5 ps
     - +15.2 ps, +4.5 ps
   * - router-checker markers on routed nets
     - 5
     - 4

The missing endpoint is the same register, now reached through the new gate::

  rtprio_request_7/A (NOR2x2)                            645
  rtprio_request_7/Y                                     663
  rtprio_class_1_2/Y (AO33x2)                            726
  rtprio_class_1_cut_0_n/Y (NOR3x2)                      783
  rtprio_credit_cut_2_2/Y (AO332x2)                      854
  bank[1].tlb_bank.request_packet[44]/D                            slack -4.6 ps

The rest of the path is routing 1's, with the base's OR3x1 that drives 9.6 fF of wire to the register.

Sign-off's slack and electrical groups on routing 2 gave the flow's figure again::

  PASS  electrical   13 of 13 items passed, 516 s
  OPEN  slack        35 of 36 items passed, 518 s
          fail setup/func/SS: -0.004583 ns (at least 0), port[7].miss_port.read_slot$_SDFF_PP0_/QN to
          bank[1].tlb_bank.request_packet[44]$_DFF_P_/D; 1 of 33844 endpoints miss, by 0.004583 ns in all
  figures: period_ns=1.25 setup_slack_ns=-0.004583 hold_slack_ns=0.004489

The revision misses by 4.6 ps at this one register. The ECO has 3 cells left under its limit, and no change to the
base's OR3x1 (a size that needs new routing, or a flavor that it already has) is made by the ECO flow.

Not run
-------

* The full sign-off of the revision and the project's own checks on either routing; sign-off's slack and electrical
  groups alone were run.
* No release run: ``make signoff SIGNOFF_FLAGS=--release`` was started on a clean clone of routing 1's tree at 14:25 UTC
  and stopped after four minutes, before any check had ended, because it could not have ended in the time that was
  left.
