eco-3: the functional ECOs on route-7
=====================================

Both functional ECOs ran on route-7's finished database (runs/route-7.rst), the base of the frozen RTL, with
``make eco-NAME ECO_BASE=<copy of route-7's build/flow>`` (8 threads) and the ECO flow of runs/eco-flow.rst, whose
held-net routing now comes from the same file as the base's ECO stage (``flow/eco_route.tcl``). Each was then given
to ``signoff run signoff/mmu_NAME.toml --only ...`` with ``-D base=`` naming the same copy, and to the project's own
checks (``make eco-scan-sim-NAME``, ``eco-clock-report-NAME``, ``eco-vt-share-NAME``, ``eco-xsim-NAME``).

.. list-table::
   :header-rows: 1

   * - figure
     - s2kill
     - rtprio
   * - cells added (``scripts/eco_count.py`` against route-7's DEF)
     - 129, no flop
     - 245, 41 flops stitched into the chains
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again
     - 590
     - 991
   * - router markers on its nets, peak memory
     - 0, 9.4 GB
     - 0, 15.5 GB
   * - minutes, edit and placement / routing / extraction
     - 2.3 / 6.0 / 4
     - 2.6 / 11.1 / 4
   * - setup at SS, flow's extraction
     - -5.9 ps, the base's path; the new logic +98.5 ps
     - -324.3 ps in the new logic
   * - hold at FF, flow's extraction
     - +2.3 ps; the new logic +33.2 ps
     - +2.0 ps; the new logic +4.0 ps
   * - sign-off frozen (pins, outline, clock tree, placement)
     - pass
     - pass
   * - sign-off equivalence to the patched RTL's synthesis
     - error: no register differs, 21 of 15,256 undecided (``hit_attr`` and ``hit_data`` bits of the banks, outside the
       change)
     - error: no register differs, 8 of 15,297 undecided (``hit_attr`` bits of banks 0, 2 and 3, outside the change)
   * - sign-off rtl (the netlist against the patched RTL)
     - pass; 189 of 48,810 points rest on 20,000 random cycles, as on the base
     - not run
   * - sign-off gate-level bench
     - pass, 24 of 24
     - not run
   * - sign-off routing
     - 546 markers of the same rules as signoff-2's, on the nets that the flow routed again
     - 806 markers of the same rules as signoff-2's, on the nets that the flow routed again
   * - sign-off structure
     - pass
     - pass
   * - scan shift, every chain
     - SCAN PASS, 1,082 shifts
     - SCAN PASS, 1,097 shifts
   * - insertion and skew at SS (``make eco-clock-report-NAME``)
     - 287.8 ps and 73.6 ps
     - 298.7 ps and 84.1 ps, over the limit of 80 ps
   * - SLVT share, four-state reset simulation
     - 6.7%, XSIM PASS
     - 6.7%, XSIM PASS

Stage-2 kill
------------

Sign-off's equivalence of the first edit (113 cells) against the patched RTL's synthesis failed on eight registers::

  fail registers: 8 of 15256 registers' next states differ from the synthesised netlist: bank[0].tlb_bank.fill_valid[0],
  bank[0].tlb_bank.fill_valid[1], ...

Each walker's ``fill_valid`` register (named after the bank's input by synthesis) reads the poison's next state as
well, and the edit had changed only the poison register's input. The own proof of runs/eco-s2kill-function.rst covered
the poison cones alone. An AND into each ``fill_valid`` input, with the inverted kill, still failed: the kill of the
edit is gated by the reset and start of a walk through ``cache_block``'s next state, and sign-off compares the next
states in every state, reachable or not, where the RTL's ``fill_valid`` takes the kill ungated. The edit now builds that
term from the VMID compare, the executing invalidate and "begun" alone (a NAND4), 129 cells in all. With it no
register differs, but the proof left 21 bank registers that neither ECO touches undecided, where signoff-2 decided them
all on the base's netlist, so equivalence ends in an error. The RTL match, which rests such points on random runs, and
the gate-level bench pass.

Real-time priority
------------------

The edit placed and routed cleanly, but its class select cuts into the ports' credit test, in the request path from a
port's read slot through the crossbar to the bank's request register::

  fail setup/func/SS: -0.32427 ns (at least 0), port[2].miss_port.read_slot$_SDFF_PP0_/QN to
  bank[3].tlb_bank.request_address[2]$_DFF_P_/D; 666 of 33542 endpoints miss, by 109.2 ns in all

Before routing, the flow timed the new cells at +47.8 ps with their new nets unrouted, so the placement estimate hid the
wires from the ports on the north and south edges to the new cells. The flow sizes only the new cells, which cannot
recover 324 ps. The change needs another cut, for example the class select registered at the port, before this ECO can
close.

The 41 new flops hang on existing clock leaves, as the ECO rules require, and their load moved the latest register's
arrival at SS from 286.3 ps to 298.7 ps, so skew rose from 72.1 ps to 84.1 ps, over the limit. Spreading them over
more leaves, next to registers of the same gating whose leaves have margin, is the flow's next step there.
