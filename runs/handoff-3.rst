handoff-3: plain constraints, views of mode shift and a check of every port
===========================================================================

Release 1.0's hand-off was short of what chip integration reads in three ways. The mode constraints were copies of
``constraints/``, which source the sign-off tool's own procedure file and call ``at_mean_arrival``, so an SoC team's
timer stops at their ``source`` line. The check of the timing views against flat timing sampled 11 of the 1,036 data
inputs. And there was no view of mode ``shift``, through which the top times scan shift at 100 MHz. handoff-3 writes
and checks the hand-off of the three release-1 databases again at commit ``56f3c6f``. No stage of the flow and no
sign-off configuration changed, so the layouts and sign-off results stay release-1's.

What was run
------------

``make handoff-all`` with ``-j 6`` and two threads a session, then ``make handoff-check-all`` (the check and the broken
cases of each revision, six sessions of two threads side by side). The views were written again because their scripts
were newer than the views. The late and early views of mode ``func``, ``mmu.v``, ``mmu_lvs.v`` and ``mmu.lef`` of all
three revisions came out byte for byte equal to release-1's, and ``mmu.spef`` equal but for its date line.

Plain constraints
-----------------

``flow/handoff_sdc.tcl`` loads SS, TT and FF in one session on the revision's database and ``mmu.spef``, reads
``constraints/mmu_MODE.sdc`` with the tree built, and takes the register clock pin that ``at_mean_arrival`` chooses,
which is the one nearest the mean arrival at all three corners. ``scripts/plain_sdc.py`` then writes the mode's SDC
with that pin as ``-reference_pin`` of every port budget, every port list written out, and the propagated clock without
its condition. It fails on any command outside the SDC commands that the file uses, and on a variable or a ``source``
left over. The chosen pins and their distance from each corner's mean:

.. list-table::
   :header-rows: 1

   * - revision, mode
     - reference pin
     - SS
     - TT
     - FF
   * - base, ``func``
     - ``context_base[377]$_DFF_P_/CLK``
     - -0.09 ps
     - +0.12 ps
     - +0.10 ps
   * - base, ``shift``
     - ``port[1].miss_port.buffer_entry0[18]$_DFFE_PP_/CLK``
     - +0.20 ps
     - -0.18 ps
     - -0.37 ps
   * - s2kill, ``func``
     - ``context_base[377]$_DFF_P_/CLK``
     - -0.08 ps
     - +0.12 ps
     - +0.10 ps
   * - s2kill, ``shift``
     - ``port[1].miss_port.buffer_entry0[18]$_DFFE_PP_/CLK``
     - +0.16 ps
     - -0.21 ps
     - -0.39 ps
   * - rtprio, ``func``
     - ``context_base[355]$_DFF_P_/CLK``
     - -0.16 ps
     - +0.08 ps
     - +0.09 ps
   * - rtprio, ``shift``
     - ``port[1].miss_port.buffer_entry0[18]$_DFFE_PP_/CLK``
     - +0.11 ps
     - -0.18 ps
     - -0.34 ps

Sign-off itself, one corner a session, took ``port[2].miss_port.slot_data[2][31]$_DFFE_PP_/CLK`` at SS,
``bank[2].tlb_bank.request_write_data[44]$_SDFF_PN0_/CLK`` at TT and ``bank[2].tlb_bank.read_packet[77]$_DFF_P_/CLK``
at FF on the base (its ``effective.sdc``), the same in both modes. The SS pin lies 1.9 ps and 3.1 ps early at TT and
FF, and the FF pin 4.6 ps and 1.6 ps early at SS and TT, so neither would serve every corner.

In mode ``shift`` the pins differ from those of ``func`` because OpenSTA passes no clock edge through a clock gate
whose enable is held at 1. In a session of the base at SS under ``constraints/mmu_shift.sdc``, 7,192 of the 15,256
registers have an arrival of ``scan_clk``, against all 15,256 under ``constraints/mmu_func.sdc``. The shift mean is that of the ungated registers, 0.71, 0.44 and 0.31 ps earlier at SS,
TT and FF than the mean of all, and the shift pin lies 0.5 to 0.7 ps early against the mean of all registers that
sign-off's budgets count from. Sign-off's own sessions clock every register in shift and took the ``func`` pins.

``scripts/sdc_timing.tcl`` reads the hand-off SDC in OpenSTA (``sta``) on ``mmu.v`` and ``mmu.spef``, with the cell
libraries of one corner, in a session whose ``source`` command fails, and reports every port's worst setup and hold
slack (``find_timing_paths`` from an input or to an output). The same script reads ``constraints/`` with the helper in
a second session. The make rule fails either session on an OpenSTA warning that a name matches nothing (none was
given), and ``scripts/compare_sdc.py`` fails a difference over 1 ps or a port timed on one side only. Each comparison
holds 3,060 port slacks (setup and hold of 1,530 ports), and every one passed. The worst differences, hand-off SDC
minus ``constraints/``:

.. list-table::
   :header-rows: 1

   * - revision
     - ``func``, SS
     - ``func``, FF
     - ``shift``, SS
     - ``shift``, FF
   * - base
     - -0.661 ps
     - +0.137 ps
     - -0.273 ps
     - +0.829 ps
   * - s2kill
     - +0.908 ps
     - -0.675 ps
     - -0.240 ps
     - +0.784 ps
   * - rtprio
     - +0.449 ps
     - -0.666 ps
     - +0.808 ps
     - +0.402 ps

The differences come from the reference pin alone. In OpenSTA on ``mmu.v`` the helper takes no list of macros to leave
out, since that comes from the database, and ``at_mean_arrival`` chose other registers than on the database, for
example ``port[0].miss_port.buffer_entry1[82]$_DFFE_PP_/CLK`` at SS on s2kill. Its midpoint between early and late
arrival, by which the helper ranks the registers, lies within 0.1 ps of the hand-off pin's, but a budget counts from
the late arrival for ``-max`` and from the early one for ``-min``, and the two pins' spreads differ. The worst case,
``miss4_req_data[81]`` on s2kill at SS, timed both ways::

  constraints/:  282.281 ^ port[0].miss_port.buffer_entry1[82]$_DFFE_PP_/CLK
                 907.281 v input external delay            362.893 slack (MET)
  hand-off SDC:  906.374 v input external delay            363.801 slack (MET)

The hand-off pin's late arrival is 281.374 ps, 0.907 ps earlier. The margin to the 1 ps limit is therefore small.
Both pins add to it. A trial on the base that ranked the registers by their early and late arrivals at the three
corners, not by the midpoint, chose the same two hand-off pins, whose early and late arrivals lie within 0.56 ps of
the registers' means (in ``func`` the late arrival at SS is 0.56 ps early). The register that OpenSTA chooses under
``constraints/`` on the netlist adds the rest, and the hand-off cannot choose it. Only a hand-off SDC for each corner
would bring the first part near zero.

The untimed ports are the reserved and unused inputs and the constant outputs that the sign-off configuration lists,
and ``scan_en``, which both modes hold by case analysis: 109 ports in ``func``. In ``shift`` they also include 13 of
the 16 ``scan_in`` and 11 of the 16 ``scan_out`` ports (133 in all), whose chains start or end at registers behind a
clock gate, for the reason above. The comparison in mode ``shift`` therefore leaves those ports out on both sides.

Views of mode shift
-------------------

``flow/handoff.tcl`` with ``MODE=shift`` writes ``mmu_shift_ss.lib`` and ``mmu_shift_ff.lib``, and with
``HANDOFF_EARLY`` their early views, in the same way as those of mode ``func``, from ``constraints/mmu_shift.sdc``
less its ``set_driving_cell`` and less its case analysis on ``scan_en``. Held at 1, ``scan_en`` has no arc, and the
top could not time it. Each shift view took 79 to 97 s, as a ``func`` view does. The shift view at SS gives
``scan_en`` a hold arc of 73.2 ps (rise) and 69.1 ps (fall).

Every port against flat timing
------------------------------

``scripts/view_timing.tcl`` now times every input (the worst setup and hold slack of the paths that start there) and
every output (latest and earliest clock to output) in each mode, and ``scripts/compare_views.py`` reports the worst
difference for each group of ports and fails a port that has a path on one side only. View minus flat, worst for each
group:

.. list-table::
   :header-rows: 1

   * - group
     - setup and hold at inputs
     - latest clock to output
     - earliest clock to output
   * - miss (784 inputs, 384 outputs)
     - 0.0 ps
     - -1.4 ps (SS), -1.3 ps (FF)
     - -1.3 ps
   * - ACE (109, 42)
     - 0.0 ps
     - -1.2 ps (SS), -1.0 ps (FF)
     - -1.2 ps (SS), -1.1 ps (FF)
   * - invalidate (67, 2)
     - 0.0 ps
     - -0.7 ps
     - -0.7 ps (SS), -0.6 ps (FF)
   * - reset (1)
     - 0.0 ps
     -
     -
   * - scan (16 in ``func``, 17 in ``shift``; 16 outputs)
     - 0.0 ps
     - -0.4 ps
     - -0.4 ps

Each of the twelve comparisons (three revisions, two modes, two corners) has 2,960 figures and passes at 5 ps. Of
them, the setup and hold of 59 inputs in ``func`` and 58 in ``shift`` are untimed on both sides (the reserved and
unused inputs, and ``scan_en`` in ``func``), and the constant outputs have no clock-to-output time on either side.
The group figures are the same in both modes and on all three revisions.

Broken cases
------------

``make handoff-check-broken`` fails, on each revision, the FF database against the SS view, a view with one arc 5%
slow, the late view read for early paths, and a copy of the hand-off SDC with the ``source`` line of
``constraints/mmu_func.sdc`` put back::

  FAIL  setup                ace_arready          flat    1122.1  view     935.8  difference  -186.3 ps
  FAIL  clock_to_output_max  inv_sync_done        flat     387.1  view     405.7  difference   +18.6 ps
  kind  clock_to_output_min   444 figures, view - flat from +13.2 to +34.5 ps, 444 over 5 ps
  Error: sourcing.sdc, 1 sdc_timing: the SDC sources /opt/signoff/sdc.tcl

Not checked
-----------

Sign-off times no path from ``scan_en``, which both of its modes hold by case analysis, so its arcs in the shift
views rest on this check alone. No top has read the plain SDC or the shift views; only the check's own OpenSTA
sessions have. There is still no TT view.
