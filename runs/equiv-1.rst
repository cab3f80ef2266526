equiv-1: the ECOs' equivalence tried again
==========================================

Both functional ECOs stay open on one pending row each, whose reason starts with "tool:": sign-off's equivalence
check leaves a few bank registers outside the change undecided at its conflict limit (runs/eco-5.rst,
runs/signoff-5.rst). equiv-1 runs the check alone again on the release-1 databases, to see whether it still does.

``signoff run signoff/mmu_NAME.toml --only equiv -j 4 --out build/signoff-retry/NAME`` at commit ``d824bff``, with
signoff 1.6d, the version that release-1 ran:

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - registers item
     - time, peak memory
   * - s2kill
     - OPEN (5 of 6 items passed)
     - 2 of 15,256 registers undecided: ``bank[2].tlb_bank.hit_attr[0]`` and ``[1]``
     - 20 min 41 s, 1.7 GB
   * - rtprio
     - OPEN (5 of 6 items passed)
     - 6 of 15,297 registers undecided: the ``hit_attr`` bits of banks 0, 2 and 3
     - 23 min 51 s, 1.6 GB

Ports, outputs (478 of 478), clocks, resets and macro inputs (2,374 of 2,374) passed on both, as before. The
undecided registers are the same as in signoff-5 and release-1. ``scripts/equiv_miter.sh``, the stand-in of ``make
eco-equiv-miter-NAME``, proves each new miter (``equiv/abc.aig``) unsatisfiable with every output ORed into one::

  PASS build/signoff-retry/s2kill/equiv/abc.aig: every output unsatisfiable (UNSATISFIABLE  Time =     4.14 sec)
  PASS build/signoff-retry/rtprio/equiv/abc.aig: every output unsatisfiable (UNSATISFIABLE  Time =    13.26 sec)

The rows stay, with the same reason. Neither revision is signed off.
