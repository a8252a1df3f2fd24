.. ===========================================================================
.. run07_global_route_repair.rst : repair at global route runs away
.. ===========================================================================

#######################################
Run 7: Repair at Global Route Runs Away
#######################################

1 What was run
==============

Both levels from synthesis on the files of commit e380547: the read path
of commit ff0b6f9 (frames returned as they complete, 16 reads in flight),
STAGE_DEPTH 1, and the partition outline of 260 x 44.3 um that its 44,964
cells need, which made the die 378 x 509 um.

2 Result
========

The partition routed with +34.3 ps of setup slack at the slow corner and
+6.0 ps of hold at the fast corner, at 83.8% utilization.

The top was stopped in global routing. The design repair that the flow
runs on global-route estimates added 107,056 buffers on 88,986 nets, most
of them for wires that the estimates called long, and the database had
grown past what sign-off can time in this machine's memory.

.. table:: Top at global route, run 7

   ==========================================  ============
   Figure                                      Run 7
   ==========================================  ============
   buffers added by repair at global route     107,056
   nets repaired                               88,986
   ==========================================  ============

3 Fix
=====

Setup and hold are repaired once, after the tree (the flow variable
SKIP_INCREMENTAL_REPAIR), and the tree step's repair keeps the estimates
of placement. A second start with that setting was cut off by a shutdown
of the machine before global routing, and gave no figures; run 8 repeats
it.

4 Not checked
=============

No sign-off ran on this run's layouts.
