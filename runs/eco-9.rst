eco-9: two base gates of the real-time priority's last path sized in place
===========================================================================

eco-8's routing 2 left the real-time priority 4.6 ps short of setup at SS on one endpoint. eco-9 is one more routing
of the revision on the same base (release 1.2's routed database), with ``make eco-rtprio FLOW_THREADS=8`` in the
development checkout on the edit of commit ``4b1987d``. The figures are the flow's own (``swap.log``,
``eco_timing.txt``, ``eco_count.txt``) unless a line names sign-off.

Cause and change
----------------

The two slowest paths of eco-8's routing 2 (-4.6 ps and +4.9 ps) both started at port 7's read slot and passed two
base gates of size x1::

  _085391_/Y (AO221x1, port 7's head and credit)         571.1   (86.1 ps, 99.4 ps on the rising path)
  ...
  _094078_/Y (OR3x1, ahead of bank[1]'s request_packet[44]) 1451.7 (52.5 ps into 9.6 fF of wire)
  bank[1].tlb_bank.request_packet[44]/D                  1459.1   slack -4.6 ps

The swap stage only changes a cell's flavor, and both were SLVT already. The edit now sizes these two base gates to
x2 in place: the head-and-credit gate of each request that the select reads as its parts (port 7's AO221x1; port 5's
AOI211x1 has no x2 and stays), and the last gate ahead of ``bank[1].tlb_bank.request_packet[44]``. A size is no added
or moved cell: the flow keeps each gate's origin (the wider cell takes fill to its right, which the ECO removes and
places again) and routes its nets again. The edit's cell count is unchanged (283 in the edit, 297 with the flow's
buffers).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - eco-8 routing 2
     - eco-9
   * - cells added or moved (limit 300), base cells sized in the edit
     - 297, 0
     - 297, 2 (both at their origin)
   * - new logic at placement (flow's estimate)
     - -124.1 ps
     - -124.1 ps
   * - setup at SS, routed and after the swap stage
     - -208.4 ps, -4.6 ps (256 swaps)
     - -194.7 ps, +5.6 ps (253 swaps)
   * - endpoints missing setup
     - 1, 4.6 ps
     - 0
   * - hold at SS and FF after the swap stage
     - +15.2 ps, +4.5 ps
     - +15.2 ps, +4.5 ps
   * - router-checker markers on routed nets
     - 4
     - 4
   * - cell area
     - 17,746 um2
     - 17,746 um2

The five slowest endpoints after the swap stage now start at port 6's ``buffer_entry1[0]`` and run through its head
bits and real-time bank flag (+5.6 to +7.9 ps); no path from port 7 is among the ten slowest, which also hold the
base's own paths at +4.5 to +7.4 ps. The final report of the flow (``eco_timing.txt``, on the final database) reads
hold at FF as +2.2 ps.

Sign-off's slack and electrical groups on this layout (``signoff run signoff/mmu_rtprio.toml --only
slack,electrical -j 4``, not a release run) gave the flow's figures, and failed only on the pending row that eco-8
left for the setup miss::

  PASS  electrical   13 of 13 items passed, 528 s
  FAIL  slack        36 of 37 items passed, 530 s
          fail pending/setup/func/SS: nothing fails under the pending row mmu-rtprio:slack:setup/func/SS: remove the row
  figures: period_ns=1.25 setup_slack_ns=0.005644 hold_slack_ns=0.004489

The row is removed from signoff/pending with this record. ``signoff run signoff/mmu_rtprio.toml --only slack --record``
then wrote the new setup figure (+0.005644 ns, against eco-7's -0.032808) to runs/signoff.csv, where the record check
holds a release run to it within 2% of the period.

The rest of the revision's sign-off and its own checks ran in the release run release-5 (runs/release-5.rst).
