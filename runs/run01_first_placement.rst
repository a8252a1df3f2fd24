.. ===========================================================================
.. run01_first_placement.rst : first placement of both levels
.. ===========================================================================

##########################################
Run 1: First Placement of Both Levels
##########################################

1 What was run
==============

Synthesis, floorplan, scan swap and stitch, and placement of the partition
and then of the top on the partition's placed abstract, on commit 35517b1
with a first draft of the constraints, which were committed later with
changes (6923ed7). The top's synthesis gave 119,281
standard cells of its own (40,829 flip-flops) and the partition's 23,993
(10,089 flip-flops). The layout picture of this run was not kept.

2 Result
========

The partition met the clock at placement with 67 ps to spare, at 80.3%
utilization after scan swap and repair (66% at the start). The top missed
by 534 ps.

.. table:: Worst top paths of run 1

   =============================================  =========  =====================================
   Path                                           Slack      Cause
   =============================================  =========  =====================================
   fr_rsp_ready to the response registers         -534 ps    the port enables over 600 registers
   fw_valid to the write port's beat count        -396 ps    wide logic before the first register
   distributor queue read pointer to upd_start    -377 ps    deep queue read across the die
   u_chan7 rr_data to the slice's registers       -143 ps    slice registers pulled north
   partition scan ports in func mode              -450 ps    zero budget on scan ports
   =============================================  =========  =====================================

The top's size was also over the specification's bar of 90,000 logic cells.
About 25,000 of its cells were inverters on the outputs of flip-flops, whose
scan-capable cells have QN only, and about 14,500 were hold multiplexers of
registers with an enable.

3 Fix
=====

The response port got a skid register, the write port's inputs were
registered at the pins, the distributor's queues got registered heads, the
spine chains were registered in every second slice, and wide registers with
an enable were clock-gated (commit 15ceac2). Run 2 shows the result.
The scan-port budget is a constraint matter and stays open.
