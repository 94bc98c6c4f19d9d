.. -----------------------------------------------------------------------------
.. README.rst    Table of flow runs
.. -----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table below
lists the runs in order. Slack is at the slow corner for setup and at the
fast corner for hold, in ps; a dash means the stage was not reached.

.. table:: Runs

   =====  ========  ===========  =========  ========  =========  ========  ======  ==========
   Run    Commit    Stage        WNS        TNS       Hold WNS   Overflow  DRC     Area (um2)
   =====  ========  ===========  =========  ========  =========  ========  ======  ==========
   001    ab7433a   synthesis    -104 (1)   -19,801   -          -         -       19,665
   002    81056a3   placement    +32.8      0         -6.1 (2)   0         -       22,054
   004    f72558a   cts          +59.6      0         +14.4      -         -       22,441
   004    f72558a   route        +53.6      0         +15.9      0         0 (3)   22,610
   004    f72558a   sign-off     +65.8      0         +15.2      0         42 (4)  22,610
   005    6c4f8b8   sign-off     +88.1      0         +13.0      2 (5)     0       22,245
   006    2395ca2   sign-off     +60.6      0         +15.1      2 (5)     0       22,324
   =====  ========  ===========  =========  ========  =========  ========  ======  ==========

(1) Synthesis estimate before repair, ideal clocks and fan-out wires.
(2) Ideal clocks, before the clock tree.
(3) Router markers.
(4) Markers of the kit's DRC deck outside the stock rules (M4.S.2).
(5) Tracks short on gcell edges at the end of global routing; detailed routing
    finished with no marker.

``signoff.csv`` holds the main figures of run 006, written by the sign-off
command's ``--record`` option; the command's record check compares later runs
with it.
