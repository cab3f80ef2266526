ci-1: make ci with its parts side by side
=========================================

``make ci`` took 32.3 and 33.3 minutes on clean clones of ``3daa6b8`` and ``d9e58b3``, against the aim of 20. It ran
the function checks and then the flow through placement, one after the other, and then the early sign-off and the two
floorplan checks, one after the other. The stages of those runs took about 5 minutes for the function checks, 1.5
for synthesis, 5 for the power grid and 20 for placement (release-1's flow logs; the clean-clone runs printed no
times).

Commit ``56f3c6f`` runs the function checks (``signoff run -j 6``) beside the flow (8 threads), and the early
sign-off (``-j 8``) beside the floorplan check and its broken copy, and prints the time of each part. ci-1 is two
runs of ``bash .ci/run`` with ``CI=true`` on fresh clones of ``56f3c6f``, one after the other on the otherwise idle
machine (15 cores, 47 GB). The lock check ran and passed in both.

Results
-------

The parts' own timing lines (``flow: STAGE took``, ``ci: ... took``), in seconds:

.. list-table::
   :header-rows: 1

   * - part
     - run A
     - run B
   * - function checks, beside the flow
     - 258
     - 238
   * - synthesis
     - 101
     - 94
   * - floorplan
     - 6
     - 5
   * - power grid
     - 295
     - 273
   * - placement (global placement, then repair to, then legalization and checks)
     - 1,311 (585, to 1,287)
     - 1,234 (548, to 1,212)
   * - early sign-off beside the floorplan check and its broken copy
     - 88
     - 89
   * - ``make ci``
     - 1,802 (30.0 min)
     - 1,698 (28.3 min)

The function checks, 238 to 258 s, now lie under synthesis and the power grid. The chain of synthesis, floorplan, power
grid, placement and the placed-design checks is the whole time of each run, against 32.3 and 33.3 minutes before.

Both runs passed with every item of the runs before: lock, design, bench (15 of 15), coverage and mutants (the same
two survivors), synthesis to placement, the early sign-off (SIGNOFF PARTIAL with placement, exceptions, constrained
and sdc passing), the floorplan and scan check (24 of 24) and its broken copy. The placement gave setup -12.7 ps and
TNS -477.1 ps in both runs, release-1's figures, with the same chains (15 of 954 flops and one of 946).

What holds it above 20 minutes
------------------------------

The flow from synthesis to placement is one chain, and its power grid (about 5 minutes) and placement (20.6 and
21.9 minutes, of which global placement 9.1 and 9.8 and design and timing repair 11.1 and 11.7, from the ``place:``
lines of its log) are stages of the frozen flow, which
this release may not change. The function checks, now beside it, no longer add to the time. The flow repeats exactly
only at its fixed thread count of 8, so a placement at more threads could differ from the delivered one, which CI
now reproduces. The aim of 20 minutes stays unmet until a release that changes the placement stage.
