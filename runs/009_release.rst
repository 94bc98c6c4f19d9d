.. -----------------------------------------------------------------------------
.. 009_release.rst    Release bars on the layout of run 008
.. -----------------------------------------------------------------------------

====================================
Run 009: release bars, release 1.0
====================================

``signoff run signoff/lcu.toml -j 6 --release --out build/signoff/release``
judged run 008's layout again, in the same clone after it was moved to commit
ebe923b (42 minutes). That commit changes no input of the layout. It moves the
planted RC fault from the wire delay half of the correlation check, which fails
on this layout without any fault, to the net capacitance half. The record check
compared the figures with those that run 008 wrote.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       21 of 21 items passed
   figures: synth_cells=85214 die_area_um2=39747 core_area_um2=38044
            cell_area_um2=15044 power_mw=72.332 setup_slack_ns=0.095991
            hold_slack_ns=0.010202
   SIGNOFF PASS lcu: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check was not applicable because the clone has no locked limits
beside it; ``signoff lock`` passes in the working checkout. The project's own
checks were not run again: they ran on the same layout in run 008 and fail
the wire delay and stage margin targets there, which stay open.

The integration tables (``doc/integration_tables.rst``) were regenerated from
this run's report and run 008's build folder.
