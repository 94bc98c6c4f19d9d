.. -----------------------------------------------------------------------------
.. 020_release.rst    Release bars on the release 1.3 layout
.. -----------------------------------------------------------------------------

===============================================
Run 020: release bars on the release 1.3 layout
===============================================

Run 020 judged run 019's layout (final DEF sha256 ``e431430f7f6465ee``) from
the release commit 643866d, in run 019's checkout and build folder:

::

   signoff run signoff/lcu.toml -j 8 --release

The release commit differs from run 019's sources (437e450) in the testbench,
the documents, the records, the equivalence job of the CI flow and the
reset check's test case, none of them an input of the layout. The command
ended as follows.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  slack        36 of 36 items passed, 551 s
   PASS  drc          3 of 3 items passed, 1698 s
   PASS  mutants      2 of 2 items passed, 1981 s
   PASS  rtl          7 of 7 items passed, 1986 s
   PASS  faults       6 of 6 items passed, 1077 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels

The mutant check caught 27 of 30 drawn mutants (90%) and 18 of 20 in control
logic (90%). The write-back choice without the Memory match, which survived
run 019, is caught by the release commit's write-back case. The survivors are
the lane room read from another port's count (bank 3), bit 0 of the forward
of a dirty entry's upper half (bank 6), bit 1 of a dirty entry's word address
(bank 2), a walker's end-result match held at 1 and the Memory stage's reset
held off (bank 5); the release notes, section 7, give the reasons.

Two earlier starts of this run were stopped before their verdict: one from
commit debc465 after 13 minutes, when CI found that the reset check's test
case no longer matched the ingress (commit 064bf5e), and one from 064bf5e
after about 45 minutes, when the CI flow's equivalence check of the placed
netlist ended inconclusive on the outbox lanes' reads past their end (commit
5e11464). CI passed on 643866d (16 minutes, exit 0).

The project's own checks were not repeated in this run; they ran in run 019
on the same layout.
