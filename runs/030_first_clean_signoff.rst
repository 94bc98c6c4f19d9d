.. -----------------------------------------------------------------------------
.. 030_first_clean_signoff.rst    First clean sign-off of the second outline
.. -----------------------------------------------------------------------------

===================================================
Run 030: first clean sign-off of the second outline
===================================================

Run 030 was one command in a clean checkout of commit a50debc, with the build
folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8

It built the layout of run 029's trial 4 again (final DEF sha256
``dd9b176148721503``), and the sign-off command's rebuilt check found the
committed views equal to the ones just built. Every check of the sign-off
command passed but the faults check, and the command ended as follows after
38 minutes.

::

   ERROR faults       8 of 11 items passed, 347 s
           error scan_chain_cut: the command fails without the fault: 0 passed, 1 failed
           error scan_en_falling_edge: the command fails without the fault: make[1]: *** [scripts/checks.mk:24: check-scan] Error 1
           error rc_table_perturbed: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file flow/rc_correlated.tcl.rej
   SIGNOFF FAIL lcu (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The project's checks then stopped at the first, the scan flush:

::

   FAIL  scan flush cannot run: assign statements in the netlist are not traced
   netlist build/lcu/6_final.v
   0 passed, 1 failed

1. Cause and fix
================

The final netlist joins the last net of chain 5 to its port by
``assign scan_out[5] = _00428_;``, where the layouts before it had a buffer.
The scan flush refused any assign, so it failed on the clean layout, and so
did the two planted faults whose command is the scan flush. The RC table
fault patched the placement table's signal line as it stood before the
second outline's fit, so its patch no longer applied.

Commit 9734bf3 traces a plain assign between two nets as an alias and still
stops on any other assign, each seen in a test of the scan flush
(``tests/test_scan_flush.py``: an assigned port passes, an assign through a
gate fails). It writes the RC table fault again against the refitted table.
On run 030's netlist the scan flush then passed on all eight chains and the
scan enable monitor (9 passed, 0 failed). Neither change is an input of the
layout, and run 031 signed the same layout off from a clean checkout of that
commit.

The reset check, the workload seeds and the layout check did not run in run
030, because make stops at the first failing check. They ran in run 031.
