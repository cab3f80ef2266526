release-1: make signoff from a clean checkout
=============================================

release-1 is the run that release 1.0 rests on: one ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
``3daa6b8`` with an empty build folder, on 15 cores and 47 GB. It rebuilt every stage of the base from the frozen RTL,
both functional ECOs on the base's routed database, and ran ``signoff run ... --release`` on each revision with the
project's own checks. It started at 02:57 and ended at 07:35 (UTC), 4 h 38 min in all.

The hand-off views of the same build were then written by ``make handoff`` and ``make handoff-check`` from a clone of
``d9e58b3`` with the release's build folder linked in. That commit changes only the hand-off scripts, their record and
documents (runs/handoff-2.rst), none of which ``make signoff`` reads.

The flow
--------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - synthesis, floorplan
     - 02:59
     - 86,686 cells in the synthesis log's count; utilization 46.8%, 15,256 scan flops
   * - power grid, placement
     - 03:04, 03:24
     - setup -12.7 ps at placement
   * - clock tree
     - 03:29
     - setup +0.3 ps at SS, hold +7.8 ps at FF
   * - global routing, its repair, hold repair
     - 03:56
     - setup +23.1 ps at SS on global routes
   * - detailed routing
     - 04:38
     - 0 violations after 8 passes; setup -28.1 ps at SS and hold -1.8 ps at FF on its extraction
   * - ECO stage (in place), checker, swap, finishing
     - 05:09
     - 32 cells, 62 nets routed again; 0 checker markers on routed nets; setup +8.5 ps, no swap

The synthesised netlist, the floorplan and the power grid are the same files as route-9's, the placement and
clock-tree logs equal route-9's but for times, the ECO and swap stages report route-10's figures, and the final DEF and
netlist are the same files as route-10's (``6_final.def`` sha256 ``c4f1a0d78362``, ``6_final.v`` ``8face216837f``). The flow is repeatable at a fixed thread
count, so route-10's records stand for this build. The base took 2 h 11 min from the clone to GDS.

The ECO flows followed one another beside the base's sign-off. The stage-2 kill added 155 cells (routed in 22
minutes, setup +8.4 ps); the real-time priority added 269 cells, 41 of them flops (routed in 16 minutes,
setup +7.9 ps). Their final DEFs and netlists are the same files as the ones that signoff-5 judged. Memory in use, sampled
about once a minute while the stage-2 kill's routing ran beside the base's sign-off, reached 40.6 GB of 47; the two
ECO sign-offs then ran one after the other on their lock.

Sign-off
--------

Every revision was signed off with ``--release``, which holds the figures to runs/signoff.csv and allows no pending
row. The lock check was not applicable in the clone, which lies outside the project's folder; ``signoff run
signoff/mmu.toml --only lock`` in the project passes on the same limits file.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - time
     - setup (SS), hold (FF)
     - own checks
   * - base
     - ``SIGNOFF PASS mmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
     - 43 min
     - +8.5 ps, +6.3 ps
     - all pass: clock 299.4 and 77.0 ps at SS (217.1 and 60.8 ps at FF), SLVT 6.9%, floorplan 24 of 24, scan
       16 chains after 1,082 shifts, xsim 20 outputs over 902 edges, each broken copy failing
   * - s2kill
     - ``SIGNOFF FAIL mmu-s2kill (not signed off): 28 passed; failed: equiv``
     - 41 min
     - +8.4 ps, +6.6 ps
     - all pass: 155 cells added (limit 300), clock 299.4 and 77.1 ps at SS, SLVT 6.9%, scan 16 chains after 1,082
       shifts, xsim, the equivalence stand-in (iprove, 4.1 s), each broken copy failing
   * - rtprio
     - ``SIGNOFF FAIL mmu-rtprio (not signed off): 28 passed; failed: equiv``
     - 35 min
     - +7.9 ps, +6.3 ps
     - all pass: 269 cells added (41 flops), clock 299.5 and 76.8 ps at SS, SLVT 6.9%, scan 16 chains after 1,106
       shifts, xsim, the equivalence stand-in (iprove, 13.2 s), each broken copy failing

``make signoff`` ended with::

  signoff: base signed off
  eco-signoff: s2kill not signed off, failed: signoff
  eco-signoff: rtprio not signed off, failed: signoff
  signoff: not signed off: s2kill rtprio

Every figure in each revision's report.json equals signoff-5's (86, 91 and 91 figures) but the RTL simulation's run
time. The release bars name nothing on the base. On
each ECO they name one item, the equivalence check's registers, which signoff-5 left open on its pending row::

  ERROR equiv        5 of 6 items passed, 1477 s
          error registers: 2 of 15256 registers' next states are undecided: bank[2].tlb_bank.hit_attr[0],
          bank[2].tlb_bank.hit_attr[1] [open: tool: the check's ABC script stops at its conflict limit ...]

The real-time priority's is the same item with 6 of 15,297 registers (the ``hit_attr`` of banks 0, 2 and 3), as in
signoff-5.

Hand-off
--------

``make handoff REVISION=NAME`` and ``make handoff-check REVISION=NAME`` ran on each revision of the release build
(4 threads), from the clone of ``d9e58b3``.

.. list-table::
   :header-rows: 1

   * - revision
     - views
     - manifest
     - views against flat timing
   * - base
     - every view, early views included
     - ``manifest.json``: timing, IR and equivalence pass
     - PASS at SS and FF, 910 figures each within 1.4 ps
   * - s2kill
     - every view
     - ``manifest.incomplete.json``: ``equiv: equiv in build/signoff/s2kill is error``
     - PASS at SS and FF, within 1.4 ps
   * - rtprio
     - every view
     - ``manifest.incomplete.json``: ``equiv: equiv in build/signoff/rtprio is error``
     - PASS at SS and FF, within 1.4 ps

``make handoff-pins`` passes (1,533 pins and the size equal on the three abstracts). The hand-off stops on a
sign-off result in error. Under the release bars the undecided equivalence of the ECOs is
an error, where signoff-5 left it open, so their manifests are left incomplete with that reason; their views are for
trial integration only in either case.
