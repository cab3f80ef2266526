handoff-4: a shift SDC under which OpenSTA clocks every register
================================================================

Under the hand-off ``mmu_shift.sdc`` of release 1.0.1, a plain OpenSTA session clocked 7,192 of the base's 15,256
registers, and 13 of the 16 ``scan_in`` and 11 of the 16 ``scan_out`` ports had no timed path. The SDC check left
those ports out, since they were untimed in its session under ``constraints/`` too. The block's sign-off clocks
every register in mode ``shift``. handoff-4 finds the cause, writes the shift SDC again so that OpenSTA clocks every
register from that file alone, and makes the check fail an unclocked register or an untimed scan port. It was run at
commit ``eeba769`` on the three release-1 databases. No stage of the flow, no view and no sign-off configuration
changed.

Cause
-----

Every clock gate is an ICG cell whose test enable SE is driven from ``scan_en``. The cell libraries give CLK to GCLK
three arcs: an unconditional one for both edges, and two for the falling edge only, under ``ENA + !ENA*SE`` and
``!ENA*!SE``. OpenSTA disables an unconditional arc while a conditional arc between the same pins evaluates to 1. With
``scan_en`` held at 1 the first condition is 1 whatever ENA is, so each gate passes only the falling edge. In ``sta``
on the base at SS under the old ``mmu_shift.sdc``, the gate ``bank[0].tlb_bank.pipeline_gate.gate`` has CLK and ENA at
X and SE at 1. ``report_edges`` from its CLK to its GCLK, and ``report_disabled_edges``, give::

  CLK -> GCLK combinational
    Disabled by constant
    ^ -> ^ 37.99:43.17
    v -> v 34.44:39.39
  CLK -> GCLK combinational
    Disabled by constant
    Condition: !ENA*!SE
    v -> v 34.32:39.21
  CLK -> GCLK combinational
    Condition: ENA+(!ENA*SE)
    v -> v 34.44:39.39

  bank[0].tlb_bank.pipeline_gate.gate CLK GCLK constant SE=1
  bank[0].tlb_bank.pipeline_gate.gate CLK GCLK when: !ENA*!SE constant SE=1

All 749 gates show the same. The registers behind them keep the falling edge only, so ``get_property clocks`` still
names ``scan_clk`` on every register, but 8,064 have no arrival of their rising edge.

The sign-off tool's shift sessions (``timing/shift/SS/sta.tcl`` and ``sta.log.cmd`` of the base's sign-off output)
read the same ``constraints/mmu_shift.sdc``, but not the kit's sequential libraries. They read copies under the
output's ``liberty/`` folder in which each of the ten ICG cells has lost one line, the condition of the falling-only
arc::

  10452c10452
  <         when : "(ENA) + (!ENA * SE)";
  ---
  >

With that arc unconditional, no condition evaluates to 1 with SE at 1, and the gate's unconditional arc stays enabled.
The sessions' register records show all 15,274 clock pins (15,256 registers and 18 memories) clocked at SS and FF, and
15,315 on rtprio.

Fix
---

A plain session reads the kit's libraries, so the hand-off SDC must keep SE out of the condition. ``mmu_shift.sdc``
now sets every clock gate pin that the case analysis holds at 1 to don't care, right after the case analysis::

  # shift: every flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]

  # OpenSTA disables a clock gate's unconditional CLK to GCLK arc while the condition of its falling-only arc
  # (ENA + !ENA*SE) is 1, so with SE held at 1 no rising edge would reach the registers behind the gate. These pins are
  # held at 1 by the case analysis above, and are set to don't care to keep the rising edge. The gates stay open.
  set_logic_dc [get_pins {
    bank[0].tlb_bank.pipeline_gate.gate/SE
    ...
  }]

``flow/handoff_sdc.tcl`` finds the pins on the revision's database, after reading ``constraints/``: walking the clock
network from its source, every pin at 1 that disables a cell's unconditional clock arc while a conditional arc between
the same pins passes. It then sets them to don't care, asks ``at_mean_arrival`` again, and stops if any register is
still without its clock edge. ``mmu_func.sdc`` gets no pin and is byte for byte as before. ``scan_en`` still holds
every scan flop on SI, and no path exception was added. OpenSTA warns once for each pin (STA-1521, "propagated logic
value 1 differs from constraint value of X").

Since every register is now clocked, the shift reference pin is the one nearest the mean of all registers, the same
pin as in ``func``. On the base it moved from ``port[1].miss_port.buffer_entry0[18]$_DFFE_PP_/CLK`` (+0.20, -0.18 and
-0.37 ps from the mean of the clocked registers at SS, TT and FF) to ``context_base[377]$_DFF_P_/CLK`` (-0.09, +0.12
and +0.10 ps). The shift pins of s2kill and rtprio are likewise their ``func`` pins,
``context_base[377]$_DFF_P_/CLK`` and ``context_base[355]$_DFF_P_/CLK``. The same 749 SE pins are listed on all three
revisions.

The check
---------

The reference for the hand-off SDC must clock every register by other means than the fix under test. The flat timing
of ``scripts/view_timing.tcl`` leaves ``scan_en`` free and has no port budgets, derates or uncertainty, so its slacks
cannot be held to the SDC's within 1 ps. ``constraints/`` with the same ``set_logic_dc`` would hold the fix to itself.
``scripts/sdc_timing.tcl`` therefore reads ``constraints/`` with the sign-off tool's procedures and with copies of the
sequential libraries whose ICG cells have the falling-only arc unconditional, as the sign-off sessions do. It fails if
a library with clock gates has fewer such arcs than gates. In both sessions it counts the registers and memories with
an arrival of their active clock edge, and ``scripts/compare_sdc.py`` prints both counts and the scan ports timed for
setup and hold, and fails an unclocked register or memory or an untimed ``scan_in`` or ``scan_out`` port on either
side, beside a slack difference over 1 ps. The same holds in mode ``func``, where the copies change nothing that the
ports see.

Results
-------

``make handoff`` wrote both SDCs of each revision again (180 to 245 s a session). The views, netlists and SPEF were
held back (``make -o``), since neither their scripts nor the databases changed since handoff-3, and the flat and view
timing of handoff-3 were compared again as they stood. The manifests of s2kill and rtprio stay incomplete, as in
handoff-3, because their sign-off's equivalence check ended in error. Every SDC session was run again, with one thread
each and four side by side, about 8 minutes a session. Registers clocked and scan ports timed in OpenSTA at SS, before
(the SDC without its ``set_logic_dc``, as release 1.0.1 wrote it but for one comment line) and after:

.. list-table::
   :header-rows: 1

   * - revision
     - registers clocked, before
     - after
     - ``scan_in`` timed, before
     - after
     - ``scan_out`` timed, before
     - after
   * - base
     - 7,192 of 15,256
     - 15,256 of 15,256
     - 3 of 16
     - 16 of 16
     - 5 of 16
     - 16 of 16
   * - s2kill
     - 7,192 of 15,256
     - 15,256 of 15,256
     - 3 of 16
     - 16 of 16
     - 5 of 16
     - 16 of 16
   * - rtprio
     - 7,233 of 15,297
     - 15,297 of 15,297
     - 3 of 16
     - 16 of 16
     - 5 of 16
     - 16 of 16

The 18 memories are clocked in every case. After the fix, the counts are the same at FF and under ``constraints/``.
Before it, handoff-3's sessions at SS and FF left the same scan ports untimed under both SDCs.

Every comparison passes: 3,060 port slacks a mode and corner, of which 218 are untimed on both sides (the reserved and
unused inputs, the constant outputs and ``scan_en``), and the views against flat timing as in handoff-3. The worst
difference of a scan port, hand-off SDC minus ``constraints/``:

.. list-table::
   :header-rows: 1

   * - revision
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - base
     - -0.661 ps (``scan_out[9]``)
     - -0.500 ps (``scan_out[8]``)
     - +0.136 ps (``scan_out[9]``)
     - -0.084 ps (``scan_out[7]``)
   * - s2kill
     - -0.907 ps (``scan_out[9]``)
     - -0.746 ps (``scan_out[8]``)
     - -0.457 ps (``scan_out[9]``)
     - -0.675 ps (``scan_out[5]``)
   * - rtprio
     - -0.133 ps (``scan_in[15]``)
     - +0.449 ps (``scan_out[8]``)
     - -0.468 ps (``scan_out[7]``)
     - -0.666 ps (``scan_out[6]``)

These are mode ``shift``. In ``func`` the scan ports' figures are the same within 0.001 ps, since both modes now
count from the same pin. The worst difference of any port in either mode is still +0.908 ps (``miss4_req_data[81]``,
s2kill, ``func``, SS), as in handoff-3. The margin to the limit stays small, for the reason given there: under
``constraints/`` OpenSTA chooses another reference register on the netlist, with the same midpoint of early and late
arrival but a different spread.

``make handoff-check-broken`` also fails the SDC without its ``set_logic_dc``, which ``flow/handoff_sdc.tcl`` writes
into ``logs/mmu_shift_gates_held.sdc``. On the base::

  clocks hand-off     7192 of 15256 registers and 18 of 18 memories clocked
  scan   hand-off     3 of 16 scan_in ports timed for setup and hold
  scan   hand-off     5 of 16 scan_out ports timed for setup and hold
  FAIL  hand-off: 8064 registers and 0 memories get no clock edge

Not checked
-----------

No sign-off run has read the hand-off ``mmu_shift.sdc``. Its ``set_logic_dc`` is an exception in the sign-off tool's
terms and carries its reason right above it. With SE as don't care, OpenSTA applies the ENA setup and hold checks that
the libraries give for SE at 0 as well as the unconditional ones, where sign-off applies only the latter. No port
slack moved by it beyond the tolerance, but the gates' own enable checks were not compared. TT is not compared, and no
top has read the new SDC.
