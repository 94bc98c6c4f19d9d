.. -----------------------------------------------------------------------------
.. 018_first_admission.rst    Sign-off of the first admission version
.. -----------------------------------------------------------------------------

=====================================================
Run 018: sign-off of the first admission version
=====================================================

Run 018 was ``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8``
in a clean checkout of commit ee5e3d4, the first version of the request
admission (ten dirty entries, a slot buffer of eight, admission by ``n <= 10 -
occupancy``). It ended as follows.

::

   FAIL  rebuilt      0 of 6 items passed, 0 s
   FAIL  faults       ... the project could not be copied: [Errno 28] No space left on device
   SIGNOFF FAIL lcu (not signed off): 28 passed; failed: rebuilt, faults; not applicable: frozen, antenna, levels, record

The rebuilt check failed because the committed views were still release
1.2's. The faults check could not copy the project for its six planted faults,
because the machine's disk was full of older build folders; they were removed
before run 019. The other 28 checks passed, the bench among them with the
bench of that commit.

The run was not repeated. The bench that followed (commits 5ba66c5 to
01d1b81) found acquires of this version granted at edge 9 or 10 after parked
acquires and in chains of short operations, and a starved port in the
workload (run 017, section 2), so the RTL changed again (commit e10d418).
Its mutant check listed three survivors: the write-back choice without the
Memory match (bank 3), one bit of the forward of a dirty word's upper half
(bank 6) and the Memory stage's reset under a synchronizer held at 1
(bank 5).
