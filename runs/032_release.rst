.. -----------------------------------------------------------------------------
.. 032_release.rst    Release bars on the release 2.0 layout
.. -----------------------------------------------------------------------------

===============================================
Run 032: release bars on the release 2.0 layout
===============================================

Run 032 judged run 031's layout (final DEF sha256 ``dd9b176148721503``) from
the release commit 0f1e44f (tag v2.0), in run 031's checkout and build folder:

::

   signoff run signoff/lcu.toml -j 8 --release --out build/signoff/run032

The release commit differs from run 031's sources (9734bf3) in the documents,
the records, the committed comparison of the views, ``runs/signoff.csv`` and
the build script of the planted scan chain cut (commit 900cee9), none of them
an input of the layout. The checkout's ``runs/signoff.csv``,
which run 031's ``--record`` had written, was restored before the release
commit was checked out. The command ended as follows after 42
minutes.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  bench        16 of 16 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  slack        36 of 36 items passed, 513 s
   PASS  drc          3 of 3 items passed, 1365 s
   PASS  rtl          7 of 7 items passed, 1381 s
   PASS  mutants      2 of 2 items passed, 1519 s
   PASS  exceptions   3 of 3 items passed, 1669 s
   ERROR faults       3 of 11 items passed, 843 s
           error scan_chain_cut: the project could not be copied: [Errno 28] No space left on device: '/work/run032/build/lcu/1_synth_stages/w1.v' -> '/var/tmp/sig
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL lcu (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Every check but the faults check passed, the record check among them: the
run found run 031's figures again (setup +68.6 ps, hold +9.5 ps, 2.649
requests a cycle). The faults check failed for want of disk space, not on a
fault. It copies the project with its build folder for each planted fault,
and eight of the eleven copies ran out of space on a disk that the trial
layouts and the fits of run 029 had filled. The three that were copied were
caught.

The mutant check caught 30 of 30 drawn mutants (100%) and 17 of 20 in control
logic (85%, bar 70%). At a release only the design's own bench counts, so the
dirty entry half held loading (survivor 107) survives beside survivors 92 and
108.

After the old build folders were deleted, the faults check alone was run on
the same checkout and layout, which is no sign-off:

::

   signoff run signoff/lcu.toml --only faults -j 8 --out build/signoff/run033

   PASS  faults       11 of 11 items passed, 907 s
   SIGNOFF PARTIAL lcu (not signed off): 1 passed; not run: lock, design, ...

Each of the eleven planted faults, the scan chain cut and the two on
``scan_en`` among them, failed its check or test, which passes without it.

Release 2.0 is therefore not signed off by this run. A run of the release
bars with room for the faults check's copies, and a clean ``make signoff``
after commit 900cee9, are left to the next session. No input of the layout
changes between runs 030 and 032.
