.. -----------------------------------------------------------------------------
.. 036_input_hold_trace.rst    Input port hold buffers of releases 1.5 and 2.0
.. -----------------------------------------------------------------------------

=====================================================
Run 036: input port hold buffers, release 1.5 and 2.0
=====================================================

The route stage's hold buffers on input port paths rose from 304 (release
1.5, run 027) to 365 (release 2.0, run 034) in the hold census, although the
second outline gave the west pins a new place (Specification, section 11.4).
Run 036 traced the rise on the two routed builds. It is an analysis, with no
change to the design or the flow.

1. Method
=========

Each build was read by the router with its own release's constraints and
set-up. The route stage was replayed on ``4_cts.odb`` in memory (global
route, parasitics, setup repair, hold repair at the 10 ps margin), and it
inserted the logged 2,085 and 1,076 hold buffers again. The census classing
of ``5_route.odb`` gave 304 and 107 (release 1.5) and 365 and 160 (release
2.0) buffers for input ports and register to register paths again. Slack,
data delay and skew below come from each endpoint's worst hold path on the
global-route parasitics at FF, before any hold repair. The skew is the
capture clock arrival less that of the reference register of the port
budgets. The scripts of this analysis were one-off and are not part of the
project.

2. Hold need before repair
==========================

The table below gives the medians over the ports of each group, taken at
each port's worst endpoint. The endpoint and deficit columns count every
endpoint under the 10 ps margin.

============  =======  =========  ==========  ========  ========  ========  =========  =========  =======
Group         Release  Ends a     Pin to end  Data      Skew      Worst     Ends       Deficit    Hold
                       port       (um)        (ps)      (ps)      (ps)      < 10 ps    (ps)       buffers
============  =======  =========  ==========  ========  ========  ========  =========  =========  =======
req*_data     1.5      2.0        37.4        35.8      28.0      -8.3      199        2,940      251
req*_data     2.0      2.0        34.0        35.7      22.9      -4.0      174        2,219      334
req*_valid    1.5      69         53.5        63.7      27.1      +20.7     0          0          3
req*_valid    2.0      69         46.0        69.7      22.4      +29.7     0          0          0
gnt*_ready    1.5      66         39.9        37.5      23.7      -1.5      4          41         9
gnt*_ready    2.0      66         37.4        42.8      24.0      +1.9      3          31         9
ring_in_data  1.5      2.1        10.1        23.6      10.0      -4.0      88         1,082      41
ring_in_data  2.0      2.1        11.8        24.0      10.4      -0.2      88         715        22
============  =======  =========  ==========  ========  ========  ========  =========  =========  =======

Release 2.0's request data inputs need less hold delay than release 1.5's:
fewer endpoints under the margin and a 25% smaller deficit, with the same
data delay and 5 ps less skew. The pins' new place, the clock arrival and
the fanout therefore do not explain the rise. After the replayed setup
repair the request data still read 161 endpoints and 2,079 ps of deficit
in release 2.0 against 187 and 2,807 ps in release 1.5, and these paths keep
over 320 ps of setup slack in both.

3. Buffers after repair
=======================

The table below covers the input port hold buffers of ``5_route.odb``, with
delays from the routed parasitics at FF.

==================================================  ==============  ==============
Figure                                              Release 1.5     Release 2.0
==================================================  ==============  ==============
Buffers serving two or more endpoints               73 of 304       14 of 365
Of these, on ``req*_data``                          37 of 251       5 of 334
HB1 / HB2 / HB3 / HB4 / BUFx2                       144/92/36/30/3  228/68/46/17/6
Mean buffer delay (ps)                              20.5            17.5
Buffer delay added on ``req*_data`` (ps)            5,263           6,004
Buffers on endpoints at 10 to 15 ps before repair   11              69
Median final hold slack through them (ps)           29.6            29.3
==================================================  ==============  ==============

Each request data bit feeds the two entries of its ingress queue. In release
1.5 the repair placed about one buffer in seven ahead of that fork, so one
buffer served both entries. In release 2.0 nearly every buffer sits behind
the fork in front of one D pin, and more are the smallest delay cell. The
net from the input buffer to the fork is of similar length (median 38 um
against 34 um). Both releases end near 29 ps of hold slack on these paths
where 10 ps was asked, so the repair pads beyond its margin in both.

4. Not found and not measured
=============================

Why the repair stopped sharing buffers ahead of the fork was not found. One
untested candidate is the repair's own wire allowance together with the
global-route RC table fitted for the second outline (Wire RC Correlation,
section 10), whose M4 to M7 resistance is 42% above release 1.5's in the
build's ``tech/rc.tcl``. The rise in register to
register buffers (107 to 160) was reproduced but not traced.

The trace also found that the router's session chose an SRAM clock pin
(``g_bank[5].u_bank.u_sram.u_macro/clk``) as the reference of the ``clk``
port budgets after global routing of release 2.0, where the sign-off
command's SDC helper is meant to leave macros out. In the router's session
the helper tests the timing property ``is_macro``, which reads 0 for the
SRAMs (their master is a BLOCK), so their 12 clock pins count as sinks. The
pin's arrival lies near the mean (182.1 ps at FF), and sign-off chooses a
register, so no figure of the release moves by it.
