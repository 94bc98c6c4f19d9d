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

   =====  ========  ===========  =========  ========  =========  ========  =====  ==========
   Run    Commit    Stage        WNS        TNS       Hold WNS   Overflow  DRC    Area (um2)
   =====  ========  ===========  =========  ========  =========  ========  =====  ==========
   001    ab7433a   synthesis    -104 (1)   -19,801   -          -         -      19,665
   002    81056a3   placement    +32.8      0         -6.1 (2)   0         -      22,054
   =====  ========  ===========  =========  ========  =========  ========  =====  ==========

(1) Synthesis estimate before repair, ideal clocks and fan-out wires.
(2) Ideal clocks, before the clock tree.
