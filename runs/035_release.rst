.. -----------------------------------------------------------------------------
.. 035_release.rst    Release bars on the release 2.0 layout, passed
.. -----------------------------------------------------------------------------

==========================================================
Run 035: release bars on the release 2.0 layout, passed
==========================================================

Run 035 judged run 034's layout (final DEF sha256 ``dd9b176148721503``) from
the release commit 7e96c0d (tag v2.0), in run 034's checkout and build
folder, once that checkout had been moved forward to the release commit:

::

   signoff run signoff/lcu.toml -j 8 --release --out build/signoff/run035

The release commit differs from run 034's sources (c3beca1) in the scan
flush's guard against a loop of assigns (commit f27213f), the run records
and the documents, none of them an input of the layout. ``runs/signoff.csv``
is the same in both. The command ended as follows after 56 minutes, with its
notes left out.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  bench        16 of 16 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  slack        36 of 36 items passed, 688 s
   PASS  rtl          7 of 7 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  mutants      2 of 2 items passed, 1965 s
   PASS  exceptions   3 of 3 items passed, 2235 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1117 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels

Every check passed, the 19 not listed above among them. The record check
found run 034's figures again (setup +68.6 ps at SS, hold +9.5 ps at FF,
2.649 requests a cycle, 42,285 um2 of die, 59.49 mW). Each of the eleven
planted faults was caught.

At a release only the design's own bench counts for the mutant check. It
caught 30 of 30 drawn mutants (100%, bar 85%) and 17 of 20 in control logic
(85%, bar 70%). The survivors are a walker's end-result match held at 1
(survivor 92, caught by the walk monitor in the simulator, finding DR-16),
the dirty entry half held loading (survivor 107, caught by the directed
dirty halves bench, which does not count at a release) and the Memory
stage's reset held off in bank 5 (survivor 108, seen only under a reset
shorter than allowed).

Release 2.0 is signed off by this run and by run 034.
