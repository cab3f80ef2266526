route-9: the grid's fix, a smaller ECO stage and the swap stage
================================================================

route-9 takes the frozen RTL of ``531ae77`` through the flow of ``d3a9a28`` from the power grid on, with the swap
stage of ``33188b7`` (8 threads, 12 for detailed routing). Synthesis and the floorplan were taken from route-8, whose
inputs are unchanged. Three things differ from route-8:

- flow/pdn.tcl removes the 51 via arrays that pdngen leaves at the core's top and bottom edges for the straps it
  clips away, and runs no macro M8 strap on to a feed strap where a strap array of its net stands within 0.06 um
  (signoff-3's V8 and M8 markers, runs/signoff-3.rst). 14 macro straps are run on, against 36 on route-8; the 22
  left out are the walk cache's VDD straps at its east feed strap.
- The ECO stage repairs with margins of 5 ps (setup), 4 ps (hold) and 3% (slew and capacitance), against 15 ps,
  12 ps and 10%, because each net that it routes again leaves about half a marker of the router's checker.
- The swap stage follows the ECO stage on its extracted wires.

Placement, the clock tree, global routing and detailed routing came out exactly as on route-8 (the grid's change lies
above M7 and at the core's edges): -12.7 ps at placement, +23.1 ps after global routing's repair, 0 router violations
after eight passes (38.6 minutes, 20.7 GB), then -28.1 ps at SS and -1.8 ps at FF on the routed database's extraction.

ECO and swap stages
-------------------

From ``logs/eco.log`` and ``logs/swap.log``::

  eco: routed: setup -28.1 ps, hold 13.5 ps at ss
  eco: routed: setup 250.2 ps, hold 0.2 ps at ff
  [INFO RSZ-0038] Inserted 19 buffers in 18 nets.
  [INFO RSZ-0051] Resized 24 instances: 10 up, 0 up match, 0 down, 14 VT
  [INFO RSZ-0032] Inserted 4 hold buffers.
  eco: 32 cells added or of another outline, 14 swapped in place
  eco: 116395 nets held, 162 left to the router
  eco: checker: 848 markers, 129 of them on routed nets, which name 148 signal nets
  swap: extracted: setup -8.4 ps, hold 17.1 ps at ss
  swap: extracted: setup 250.2 ps, hold 5.3 ps at ff
  swap: 8 cells to swap
  swap: applied: setup 5.1 ps, hold 17.1 ps at ss
  swap: applied: setup 250.2 ps, hold 5.3 ps at ff

.. list-table::
   :header-rows: 1

   * - after the ECO stage
     - route-8
     - route-9
   * - cells added or resized to another outline
     - 169
     - 32
   * - nets routed again
     - 722
     - 162
   * - checker markers on those nets
     - 397
     - 129
   * - setup at SS, extracted, before the swaps
     - -21.4 ps
     - -8.4 ps
   * - setup at SS after the swap stage
     - +14.4 ps (7 swaps, the stage's later version)
     - +5.1 ps (8 swaps)
   * - hold at FF after the swap stage
     - +10.4 ps
     - +5.3 ps
   * - slew and capacitance pins over their limits
     - 0
     - 0

The worst path before the swaps is route-8's kind, from bank 1's ``hit_port`` register to the dispatcher's miss buffer
(``dispatch.entry[4]``). The eco report's own hold figure at FF (-1.8 ps) reads the SPEF for both corners without
naming them and has differed from sign-off's before (-0.1 against +10.4 ps on route-8); the swap stage reads it for
each corner, as the ECO stage does, and gave sign-off's figure on route-8.

The functional ECOs, first on route-8
-------------------------------------

Before route-9 was finished, both ECOs ran on route-8 with the swap stage (``make eco-NAME`` in a scratch checkout of
``592dff9`` with the swap stage of ``33188b7``), to try the swap part of the ECO flow:

.. list-table::
   :header-rows: 1

   * - on route-8
     - stage-2 kill
     - real-time priority
   * - cells added or moved (limit 300)
     - 129
     - 249
   * - swaps on the extracted wires
     - 21 (its own new cells)
     - 1
   * - setup at SS, hold at FF (ECO report on the final database)
     - +11.4 ps, +7.0 ps
     - +9.1 ps, -0.1 ps (+10.4 ps in the swap stage's session)
   * - checker markers on routed nets
     - 313
     - 439

The real-time priority edit's setup went from -14.8 ps (route-7) to +9.1 ps. Sign-off did not judge these layouts.

route-9 and both ECOs on it were signed off in signoff-4 (runs/signoff-4.rst): the base passes everything but the
routing check and DRC at the ECO stage's 162 nets; lvs passes, with no short and no open.
