.. -----------------------------------------------------------------------------
.. 038_port_nets.rst    Stopped sign-off, buffered ports sharing a name
.. -----------------------------------------------------------------------------

==============================================================
Run 038: sign-off stopped on the nets of the buffered outputs
==============================================================

Run 038 was the clean sign-off of commit 37c908c, the sources of run 037's
fourth layout, started as one command with the build folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8

It rebuilt the fourth layout (final DEF sha256 ``5500a74b0e133273``) and
was stopped once two checks had failed:

::

   FAIL  structure    5 of 7 items passed, 49 s
           fail loop: 6 combinational loops not listed under [[allow]] what = "loop": (_22631_), (_22632_), (_23615_), (_23758_), (_24296_) and 1 more
           fail drivers: 6 nets with drivers that can fight not listed under [[allow]] what = "drivers": gnt2_valid, gnt3_valid, req0_ready, req1_ready, ring_in_ready and 1 more
   FAIL  equiv        4 of 7 items passed, 519 s
           fail outputs: 6 of 182 outputs differ from the synthesised netlist: gnt2_valid, gnt3_valid, req0_ready, req1_ready, ring_in_ready and 1 more
           fail registers: 361 of 27698 registers' next states differ from the synthesised netlist: g_port[0].u_ingress.entry[0][0], ...
           fail loops: only in the final netlist: the loop through gnt2_valid, the loop through gnt3_valid, ...

The lock, rebuilt, size, design, placement, grid, crossings and coverage
checks had passed.

The six nets are the outputs that the clock tree stage buffers behind the
reset gate. The stage moved each port to a new net behind its buffer and
left the gate's net with the port's name, so the layout had a net named
``gnt2_valid`` driven by the gate and a port ``gnt2_valid`` on the buffer's
net:

::

   - gnt2_valid ( u_grant_switch._05204_ A ) ( _23615_ Y ) ( output_buffer_gnt2_valid A ) + USE SIGNAL
   - output_net_gnt2_valid ( PIN gnt2_valid ) ( output_buffer_gnt2_valid Y ) + USE SIGNAL

In the netlist that name is the port, so the gate and the buffer both drove
it, through a loop. The stage now leaves the port on its net, driven by the
buffer alone, and moves the gate with its other loads to a net named
``gated_<port>`` (commit de848a1). Its layout, run 037's fifth, passed the
structure and equiv checks on its own (7 of 7 and 6 of 6). The flow's checks
and the slack and electrical checks had not seen the fault, and CI's
equivalence check runs on the placement netlist, before the buffers.
