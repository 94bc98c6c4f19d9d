.. -----------------------------------------------------------------------------
.. 003_protocol_models.rst    Protocol model runs
.. -----------------------------------------------------------------------------

=============================
Run 003: protocol models
=============================

Both Murphi models were run by ``make model model-hazards`` on four threads
(8 minutes 43 seconds in all), on the model sources committed with this record.

.. table:: Model runs

   ===================  ===============================================  =========  ======  ====================
   Variant              Size                                             States     Time    Result
   ===================  ===============================================  =========  ======  ====================
   messages_base        3 requesters, 1 frame, 1 walker, 2 readers max,  790,610    76 s    no error
                        6 slots
   messages_count_full  4 requesters, 1 reader max                       1,815,798  198 s   no error
   messages_two_frames  2 frames, 2 walkers, depth 45, no liveness       4,422,067  148 s   no error (bounded)
   pipeline_base        3 frames in 2 words, 2 buffer entries            2,047,272  29 s    no error (1)
   messages_early_job   job released before its slot writes              172        < 1 s   counterexample
   messages_skip_head   grant accepted with slot other than head         16,583     < 1 s   counterexample
   pipeline_early_wb    write-back under an operation in Memory          -          < 1 s   counterexample
   ===================  ===============================================  =========  ======  ====================

(1) After the write-back reuse rule of commit da45ff3 the same variant passes
with 17,053,512 states in 197 s, with three operations in flight. With two
buffer entries over two words a miss always finds a free entry, so the model
at this size cannot show a buffer overflow; a run with three entries over four
words was stopped after 15 minutes without an error and without finishing.

Not checked: more than one bank,
lane and slot-write back-pressure in the message model, and buffer overflow
in the pipeline model. The model headers list the rest.
The three counterexamples are the traces behind findings DR-9 and DR-10 and the
write-back rule of the bank pipeline. The bench run ``readers`` replays the
DR-10 trace at the ports (a reader release between the refusal and the next
grant); DR-9 has no directed bench case, and the runs ``conflict`` and
``handoff`` only exercise dispatches behind queued slot writes.

The message model was later reduced so that two frames and two walkers finish,
and ``make model model-hazards`` was run again on four threads (7 minutes 51
seconds in all). Values that no rule reads again are now undefined, chiefly the
link out of a free-list tail, the tag of a granted slot and the read position
of a stopped walker. Rumur reports any read of an undefined value as an error,
so a value dropped too early cannot pass unnoticed. A walker now stops at its
tail and forms its end operation in the step that allows it, because both steps
touch no property and commute with every other rule. Rumur stores every state
in full and has no hash compaction, so no state can be omitted. The table below
compares the passing variants.

.. table:: Message model before and after the reductions

   ===================  ====================  =========================  ======
   Variant              States before         States after               Time
   ===================  ====================  =========================  ======
   messages_base        790,610               14,571                     1 s
   messages_count_full  1,815,798             33,151                     4 s
   messages_two_frames  4,422,067 (depth 45)  866,078 (complete)         139 s
   ===================  ====================  =========================  ======

The two-frame variant now keeps the liveness property. Its search took 37 s and
the liveness proof the rest, with 3,372,453 rules fired and at most 88 MB
resident. The three hazards end in the same assertions as before, and the early
job and skipped head hazards also fail at two frames and two walkers. On the
base variant a temporary invariant printed the frame entry, queue fills, list
lengths, walker flags and requester phases of every state. The old and new
sources gave the same 7,233 values. This comparison was not repeated at two
frames. Free lists as a scalarset left the count at 866,078 under the heuristic
symmetry reduction and were not kept.
