pre-1: logic checks on the clock-tree netlist
=============================================

While routing ran, ``signoff run signoff/mmu.toml --only gatesim,size,equiv,rtl,structure,crossings``, with the
configuration's database variable pointed at a copy of ``4_cts.odb``, timed the slowest checks of the function and logic groups on the netlist
of cts-4, so that their faults would be known before the routed database existed. It is not a sign-off of the layout:
the routed netlist differs from this one by the hold buffers and repair of the later stages.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - time
   * - size
     - PASS (97,228 synthesized cells, limit 1.5 times the planned 100,000)
     - 35 s
   * - structure
     - FAIL, then PASS after the allow entries below
     - 40 s
   * - crossings
     - PASS, no crossing
     - 136 s
   * - equiv
     - PASS, 6 of 6
     - 142 s
   * - rtl
     - PASS, 7 of 7
     - 751 s
   * - gatesim
     - PASS, 24 of 24 (12 runs on the synthesized and on the clock-tree netlist)
     - 793 s

Structure failed on two items::

  fail constant_output: 33 constant outputs not listed under [[allow]] what = "constant_output": ace_araddr[0], ...
  fail unread_input: 58 unread inputs not listed under [[allow]] what = "unread_input": ace_rdata[112], ...

Both lists are what the specification gives: the AR fields of a ReadOnce of one aligned 8-byte descriptor are fixed,
the descriptor bits outside the specification's table of fields are not read, every read is a single beat with only
the error bit of the response used, and bits 95 to 66 of the invalidate and configuration packets are reserved. Each
group is now listed under ``[[allow]]`` in signoff/mmu.toml with that reason, and the check passed on the same
netlist.

The notes that the tool printed, as they stand: equivalence is compared with ``scan_en`` at 0, and the scan outputs
are not compared. In the RTL match, 187 of 52,110 compare points (bank result registers, ``hit_attr`` among them) rest
on 20,000 random cycles and not on a proof. Mode ``shift`` only shifts the chains and was not searched for crossings.
