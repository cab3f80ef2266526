cts-2 to cts-4: one stage below the taps
========================================

All three runs start from place-4, which rebuilt place-3 from an empty build folder with the same result (setup slack
+2.5 ps at SS with ideal clocks, chains of 1,025 flops). Figures of the tree are from the project's clock report
(``make clock-report``) at SS on placement estimates with the clock wires at M5's resistance. They are estimates: the
trunk is routed later on M6 and M7 at double width.

cts-2 ran the clock tree script of the previous run: the buffered H-tree to 128 taps, one free-register buffer at each
tap, each clock gate cloned once for each tap that its registers use, and the tree builder below every free buffer and
gate clone. The report of the tree, read before repair, showed where the time goes::

       Cap    Slew   Delay    Time   Description
      23.05   19.15   26.83   33.10 ^ htree_root/Y (BUFx16f_ASAP7_75t_L)
      39.26   38.64   68.70  101.79 ^ htree_center/Y (BUFx16f_ASAP7_75t_L)
      61.27   62.58   56.85  158.64 ^ htree_1_0/Y (BUFx16f_ASAP7_75t_L)
      33.41   40.85   78.51  237.15 ^ htree_2_2/Y (BUFx16f_ASAP7_75t_L)
      22.10   28.71   47.58  284.74 ^ htree_3_8/Y (BUFx16f_ASAP7_75t_L)
      14.17   21.79   32.90  317.64 ^ htree_4_35/Y (BUFx12f_ASAP7_75t_L)
       1.02   16.69   21.86  339.49 ^ bank[0].tlb_bank.pipeline_gate.gate_clone13/GCLK (ICGx1_ASAP7_75t_L)
       5.75   17.48   29.82  369.32 ^ clkbuf_0_bank[0].tlb_bank.pipeline_gate.gate_clone13_gclk/Y (BUFx8_ASAP7_75t_L)
       8.55   22.02   32.91  402.23 ^ clkbuf_2_0__f_bank[0].tlb_bank.pipeline_gate.gate_clone13_gclk/Y (BUFx8_ASAP7_75t_L)

The trunk reaches the taps at 290 to 350 ps, and the three stages below each tap added another 90. The macros' clock
pins, hung on the nearest leaf buffer of the register tree, shared it with 15 flops and saw 283 ps of slew, which put
them last at 502 ps. Repair then inserted 12,056 hold buffers, most of them at the macros' inputs.

cts-3 replaced everything below the taps with one stage. The registers at each tap are split by recursive bisection
into clusters of at most 20, and each cluster gets a BUFx8 or, for gated registers, its own clone of the clock gate as
an ICGx4 placed at the cluster. Each macro's clock pin gets a BUFx12f of its own on the nearest tap. The mean arrival
fell from 404 to 364 ps and the latest from 502 to 423 ps, and hold repair needed 5,039 buffers. Setup fell to -83.6 ps
on a path that exists only in the flow: the flow leaves ``scan_en`` free for hold repair of the shift paths, and timed
with the tree, ``scan_en`` into the 881 gate clones' SE pins came out short, so that repair strung SLVT buffers along
it. Sign-off holds ``scan_en`` at 0 in ``func`` and times it at the shift clock.

cts-4 adds ``set_false_path -setup -from scan_en`` in the flow's clock tree and routing scripts, with that reason.
The worst setup path is then a functional one, from bank 0's fill compare to bank 2's hit result.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-2
     - cts-3
     - cts-4
   * - setup slack at SS (ps)
     - -0.1
     - -83.6 (``scan_en``)
     - +0.7
   * - hold slack at SS / FF (ps)
     - +11.5 / +9.6
     - +10.1 / +0.3
     - +10.1 / +0.3
   * - hold buffers
     - 12,056
     - 5,039
     - 5,039
   * - mean clock arrival at SS (ps)
     - 404 (before repair)
     - 364
     - 364
   * - insertion at SS, latest pin (ps)
     - 502 (before repair)
     - 423
     - 423
   * - skew at SS (ps)
     - 189 (before repair)
     - 105
     - 105
   * - insertion and skew at FF (ps)
     - not measured
     - 300 and 88
     - 300 and 88

Insertion and skew stay over the limits of 350 and 80 ps on these estimates. Two causes remain. The trunk takes
about 300 ps to the taps, mostly in its long legs on the estimated M5 resistance of 19 ohm/um. Its nodes that fall in
the macro row are moved sideways into the nearest channel, which lengthens one leg of each pair, so the taps east of
the row come about 50 ps later than the rest. A trial that sized every tap and every leaf driver towards a common
arrival (taps from BUFx6f to BUFx24, gates from ICGx1 to ICGx5, buffers from BUFx3 to BUFx12f, slew at most 45 ps)
narrowed the taps from 67 to 43 ps but left the skew at the registers at 104 ps, so it was not taken into the script. A second trial built the tree of four buffer levels that the plan describes
(the pin driving a BUFx24 at the center, which drives the centers of the four quarters directly): with its longer legs
on single buffers it came to 468 ps of insertion and 139 ps of skew, so the script keeps the root at the pin and the
two-way split.
Routing of cts-4 decides whether the trunk on M6 and M7 closes the gap.

cts-2 ended in an error at its report stage, after repair, because its script was edited while it ran; its figures
are from the log. The tree builder is no longer called by the script.
