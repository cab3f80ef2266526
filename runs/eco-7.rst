eco-7: the real-time priority's crossings and select on release 1.2's base
==========================================================================

In release-4 the real-time priority missed setup by 94.8 ps at SS after the swap stage, and slew on 21 pins of its new
nets. eco-7 is five routings of the revision on release 1.2's routed base (route-13 with eco-6's stages), each with
``make eco-rtprio FLOW_THREADS=8`` in the development checkout. The figures are the flow's own (``eco_timing.txt``,
``swap.log`` and the swap stage's reports, on its extraction), and the path lists come from an STA session on the
revision's ``6_final.odb`` and ``6_final.spef`` at SS, which is not part of the flow.

Causes
------

Of the 131 endpoints that missed setup in release-4, 97 started at ``port[7].miss_port.buffer_entry1[0]`` and 34 at
``port[5].miss_port.read_slot``::

  rtprio_head_7_0_n_Y_eco_buffer/Y (BUFx12f)   486.1   fanout 6, 40.9 fF
  rtprio_head_7_0/A (INVx3)                    639.4   slew 461.7 ps
  rtprio_class_1_n/Y (NOR3x2)                  863.7   fanout 24, slew 113.3 ps
  rtprio_credit_cut_2_2/Y (AO332x2)            945.2
  bank[1].tlb_bank.request_packet[44]/D       1549.1   slack -94.8 ps

* Port 7's head-bank bits are decoded at the port, about 210 um from the crossbar's select logic, and one BUFx12f
  drove the whole wire (153 ps of wire, 462 ps of slew at its end).
* Each bank's inverted select, a NOR3x2, drove 24 loads: the cut gates and the pointers' muxes and next state.
* Each real-time bit crossed about 300 um from the invalidate engine to the banks on one BUFx12f, which left the slew of
  the far buffer's input at up to 511.7 ps.

Port 5's request reaches the select at 722 ps, behind two BUFx16f that the read slot drives for the request data mux.

Routings
--------

.. list-table::
   :header-rows: 1

   * - routing
     - change
     - cells added
     - setup at SS, routed and after the swap stage
     - result
   * - 1
     - the ECO flow puts a second buffer halfway on a buffered net longer than 180 um; the cut gates take a NOR3 of
       their own
     - 290
     - -238.0 ps, -57.3 ps (865 swaps)
     - no slew over the limit; the 69 misses all start at port 5's read slot and pass the OR3x4 positive select
       (72 to 76 ps, 16 loads) to the pointer muxes and the cuts of inverted requests
   * - 2
     - the positive select from a NOR3x2 and an INVx6, the best-effort pointers' inputs behind another NOR3; the
       real-time bit's far buffer left out
     - 290
     - -239.2 ps, -49.3 ps
     - the swap stage stopped: ``no instance invalidate.real_time[4]$_SDFFE_PP0P__QN_eco_buffer_repeater``
   * - 3
     - the request cones of ports 0, 5 and 7 driven from their registers; run beside routing 2
     - 293
     - not reached
     - stopped in detailed routing, since the two routings held 40 of the 47 GB
   * - 4
     - routing 3 with plain names for the flow's buffers, and two request parts read at the banks' end of their
       buffer chains
     - 293
     - -234.7 ps, -49.3 ps (564 swaps)
     - no slew over the limit; the worst paths start at ``invalidate.real_time[4]`` (-49.3 to -7.9 ps), then
       ``port[5].miss_port.credits[2]`` at -5.8 ps
   * - 5
     - the real-time bit from a BUFx12f beside its register to an INVx4 among its loads; two NOR3s for the cuts
     - 296
     - -243.1 ps, -32.8 ps (468 swaps)
     - no slew over the limit; 21 endpoints miss (147.3 ps in all), 16 from ``port[5].miss_port.credits[2]`` and 5
       from ``port[6].miss_port.buffer_entry1[0]``

Routing 2's swap stage could not give back the flow's buffer on the real-time register's output, whose name the flow
had taken from the register's escaped name. Without the far buffer the real-time bit's inverter had come to rest
between the engine and the banks (232, 149 um), so the register's own net was long and was buffered. The flow now
names its buffers with plain characters.

Routing 4's worst path shows the cost of that inverter's place::

  invalidate_real_time__4____SDFFE_PP0P__QN_eco_buffer_repeater/Y (BUFx12f)   425.4
  rtprio_real_time_4/Y (INVx3)                                               524.2
  rtprio_real_time_4_Y_eco_buffer/Y (BUFx12f)                                548.1
  rtprio_real_time_4_at_0/Y (AND3x1)                                         690.3
  rtprio_class_0_cut_n/Y (NOR3x2)                                            826.5
  bank[1].tlb_bank.request_packet[44]/D                                     1503.7   slack -49.3 ps

Routing 5 puts the real-time bit's crossing between a BUFx12f that the flow places beside the register and an INVx4
that it places among the loads (161, 155 um for bit 4), with the flow's repeater halfway (267, 120 um).

The re-driven request cones are the gates that a port's request reaches from its read slot or buffer-valid register
through the buffers of the request data mux: port 0's read slot (two pins, behind two BUFx16f), port 5's read slot
(``_085348_``, behind two BUFx16f) and port 7's ``buffer_valid[1]`` (behind one BUFx12f). Port 5's request then reached
the select at 691 ps instead of 722 ps.

Routing 5
---------

The ECO count is 296 of 300 (281 cells of the edit, 5 buffers at the drivers of long nets and 10 repeaters), with 0
router violations and 4 checker markers on routed nets. Hold is +15.0 ps at SS and +2.2 ps at FF (report part). The
worst path is port 5's credit test through its request, which reaches the select at 692 ps::

  port[5].miss_port.credits[2]$_SDFF_PP0_/QN (SDFHx1)   386.3
  _085480_/Y (OA31x2, port 5's request)                 692.2
  rtprio_class_1_1/Y (AO333x2)                          763.7
  rtprio_class_1_cut_0_n/Y (NOR3x2)                     816.3
  rtprio_credit_cut_2_2/Y (AO332x2)                     887.4
  bank[1].tlb_bank.request_packet[44]/D                1466.4   slack -32.8 ps

The credit test leaves the port through two buffers, the request's AOI211 and three more buffers on its way to the
banks. Port 6's head-bank bit leaves an ``SDFHx1`` entry register with its base loads at 465 ps and reaches the select
through the AO22x2 of the decode, which drives about 90 um to the banks (100 ps), and an AND3x1 with the real-time bit
(136 ps), -18.8 ps at the end. Neither path is left with a change within the 4 cells that remain under the limit:
reading port 5's request in its two parts, at the banks' end of their buffers, takes 2 more cells for its early term
and saves about one gate; a buffer for each head bit near the limit of 120 um takes 2 cells a port.

Sign-off of routing 5
---------------------

``make eco-signoff-rtprio`` (the command without ``--release``, then the project's own checks) ended with::

  OPEN  slack        35 of 36 items passed, 1049 s
          fail setup/func/SS: -0.032808 ns (at least 0), port[5].miss_port.credits[2]$_SDFF_PP0_/QN to
          bank[1].tlb_bank.request_packet[44]$_DFF_P_/D; 21 of 33844 endpoints miss, by 0.1473 ns in all
  OPEN  equiv        5 of 6 items passed, 1438 s
          error registers: 19 of 15462 registers' next states are undecided: bank[3].tlb_bank.hit_attr[0], ...
  FAIL  record       16 of 17 items passed, 0 s
          fail setup_slack_ns: -0.032808, recorded as 0.007912 (within 0.025)
  SIGNOFF FAIL mmu-rtprio (not signed off): 27 passed; failed: record; open: equiv, slack

Electrical passes on all 13 items, so the pending slew rows of release-4 are removed. The record held the setup
figure of release 1.1's real-time priority; ``signoff run signoff/mmu_rtprio.toml --only timing --record`` wrote the
new timing figures to runs/signoff.csv. The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ECO count, and its broken copy
     - ECO COUNT PASS, 296 of 300; the copy with 301 more moved cells fails
   * - scan shift
     - SCAN PASS, 16 chains, 1,114 shifts
   * - clock report
     - SS insertion 309.1 ps, skew 66.5 ps; FF 227.6 ps, 63.8 ps
   * - SLVT share
     - 4.8%
   * - four-state reset simulation
     - XSIM PASS, 20 control outputs over 902 edges
   * - ``iprove`` on the check's miter, and on a satisfiable miter
     - UNSATISFIABLE in 311.3 s; the satisfiable miter fails

The revision is not signed off: setup misses by 32.8 ps, and equivalence rests on ``iprove``.

Not run
-------

* Sign-off's groups other than those named above, and the project's own checks of the revision, on routings 1 to 4.
* The ECO flow's changes were run on the real-time priority only. On the stage-2 kill's layout of release-4 its new
  buffers drive nets of at most 66.5 um, the flow's two buffers carry plain names already, and an edit part of this
  session with routing 1's flow added no repeater to it, so the changes leave its layout as it was; it was not routed
  again here.
