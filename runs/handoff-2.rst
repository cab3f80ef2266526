handoff-2: early timing views
=============================

handoff-1 and the hand-off of route-10 (runs/signoff-5.rst) left ``make handoff-check`` failing on one figure: the
views' earliest clock-to-output times were later than flat timing's at every output, by 13.2 to 34.5 ps at SS and 7.8
to 19.3 ps at FF on route-10. handoff-2 finds the cause, adds an early view for each corner, and runs the hand-off and
its check again on route-10 and both ECOs (4 threads).

Cause
-----

One output, ``miss5_rsp_data[20]``, timed flat at SS with the check's constraints, falling at the pin::

  min:  236.37  clock network delay (propagated)
        1.18   28.13   66.24  302.61 ^ ...miss_rsp_data[20]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                              463.51   data arrival time
  max:  248.60  clock network delay (propagated)
        1.44   31.48   69.46  318.06 ^ ...miss_rsp_data[20]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                              482.61   data arrival time

The path and the parasitics are the same on both lines. The loads differ (1.18 against 1.44 fF at ``QN``), because the
cell libraries give each input pin a range (``rise_capacitance_range (0.439652, 0.599021)`` on ``INVx1``'s ``A``)
and OpenSTA takes the low end on early paths and the high end on late ones. The clock tree's buffers are 12 ps faster
on the early path for the same reason. ``write_timing_model`` fills each arc's one table from the late path, so the
view's earliest time is the late one. The same report on copies of the libraries with every pin at the low end of its
range gave 463.51 ps on the late path too.

Fix
---

``flow/handoff.tcl`` with ``HANDOFF_EARLY`` reads copies of the corner's cell libraries with every input pin at the
low end of its range (``scripts/min_caps.py``, 37 to 224 pins a file; ``scripts/liberty_text.py`` finds the pin groups), and writes the timing model from them.
``scripts/early_view.py`` then takes the late view and replaces the arcs of each of the 444 outputs with that
model's. Input checks and the clock's tree paths stay the late view's, since a hold check at an input pairs the early
data path outside with the late clock inside. The result is ``mmu_ss_early.lib`` and ``mmu_ff_early.lib``, which the
top reads with ``read_liberty -min`` beside the late views, and which ``scripts/view_timing.tcl`` reads so for the
check. Each early view takes about 90 s, against 75 s for a late one.

Results
-------

``make handoff REVISION=NAME`` and ``make handoff-check REVISION=NAME`` on route-10 and both ECOs, view minus flat:

.. list-table::
   :header-rows: 1

   * - figure
     - before, base, SS
     - after, base, SS
     - after, base, FF
     - after, s2kill, SS
     - after, rtprio, SS
   * - setup, hold at 11 inputs
     - 0 ps
     - 0 ps
     - 0 ps
     - 0 ps
     - 0 ps
   * - latest clock to output
     - -1.4 to -0.3 ps
     - -1.4 to -0.3 ps
     - -1.3 to -0.3 ps
     - -1.4 to -0.3 ps
     - -1.4 to -0.3 ps
   * - earliest clock to output
     - +13.2 to +34.5 ps, 444 over 5 ps
     - -1.3 to -0.3 ps
     - -1.3 to -0.3 ps
     - -1.3 to -0.3 ps
     - -1.3 to -0.3 ps
   * - verdict
     - FAIL
     - PASS, 910 figures within 5 ps
     - PASS
     - PASS at SS and FF
     - PASS at SS and FF

``make handoff-check-broken`` now also reads the late view for early paths, as the views were used before, and
the check fails it as it must::

  kind  clock_to_output_min   444 figures, view - flat from +13.2 to +34.5 ps, 444 over 5 ps
  handoff: compare_views fails a view of another corner, a view with one slow arc and the late view read as
  handoff: the early one, as it must

``make handoff-pins`` passes on the three abstracts (1,533 pins and the size equal). The late views give the same
figures as before.

Not checked
-----------

The check samples 11 of the 1,036 data inputs. No top has read the early views; only OpenSTA's ``read_liberty -min``
in the check has.
