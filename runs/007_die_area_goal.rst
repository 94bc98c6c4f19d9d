.. -----------------------------------------------------------------------------
.. 007_die_area_goal.rst    Clean-checkout sign-off, die area over its goal
.. -----------------------------------------------------------------------------

==============================================
Run 007: clean-checkout sign-off, die too wide
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone of
commit 2b65cbf with an empty build folder and four threads (about 70 minutes
with the project's own checks). It was the first layout built with the RC
table fitted on runs 005 and 006, with hold repaired only on global routes
(10 ps margin), the 80 ps clock transition limit and the overflow stop in the
routing stage. Sign-off failed on one goal:

.. code-block:: text

   FAIL  goals        1 of 2 items passed
           fail die_area_um2: 39758 (at most 39748)
   PASS  faults       6 of 6 items passed
   SIGNOFF FAIL lcu (not signed off): 28 passed; failed: goals

The floorplan script still sized the core from the synthesized cell area. The
new RC table changes synthesis (its wire model), the scan-inserted cell area
grew slightly, and the core came out one site wider (194.670 um), so the die
was 198.990 x 199.800 um. The core is now fixed at 3,604 sites by 724 rows
(commit b0923df). Every other check passed. The figures below are sign-off's
and describe a layout that was not signed off.

.. table:: Run 006 against run 007 (sign-off figures, ps unless noted)

   ============================  ===========  ===========
   Figure                        Run 006      Run 007
   ============================  ===========  ===========
   Setup, func, SS / TT / FF     +60.6 /      +73.6 /
                                 +238.5 /     +246.2 /
                                 +315.1       +327.0
   Hold, func, SS / TT / FF      +38.2 /      +31.6 /
                                 +25.3 /      +19.4 /
                                 +15.1        +7.9
   Hold buffers                  4,740        1,635
   Placed cells                  96,792       92,935
   Die area (um2)                39,747       39,758
   ============================  ===========  ===========

On run 007's layout the main phase of global routing left 21 gcell edges over
the held-back capacity and the first round of overflow removal left none
(``make congestion-rounds``). The RC table, held out of its fit, read -4.2% in
mean path error on this layout (Wire RC Correlation, section 8).

Not checked on this layout: the stage table and the worst-path listing were
written but not kept, since run 008 replaced the layout.
