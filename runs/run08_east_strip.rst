.. ===========================================================================
.. run08_east_strip.rst : global route blocked beside channel 0
.. ===========================================================================

####################################################
Runs 8 and 9: Global Route Blocked in the East Strip
####################################################

1 What was run
==============

Run 8 built both levels on 8 threads on the files of commit e380547 with
repair at global route skipped (commit 482eec3) and a buffer behind each
input port that had none after the tree (commit 1279623). Run 9 repeated
the top's placement and global route with the DFI port buffers fenced in
the east strip (commit d414c65), on run 8's partition views.

2 Result
========

The partition of run 8 routed with +12.8 ps of setup slack at the slow
corner and +7.1 ps of hold at the fast corner, 44,014 cells at 84.6%
utilization, and no router violation.

The top's global routing of run 8 stopped with an error, with gcell
edges short of tracks beside channel 0:

::

   [INFO GRT-9038] Overflow: 1447 tracks on 889 gcell edges, 133 edges short of tracks.
   793 nets must cross the edge of the area from (370.5, 385.3) to (378.3, 428.1) um,
   but at these settings the router counts 615 tracks across it

That area is the 5 um strip of top rows between channel 0 and the east
core edge. It held 1,383 cells: 314 taps, 357 DFI port buffers, and about
700 cells that have no business there, among them 87 read-port output
registers of the fabric read unit (fr_rsp_data, b_data, spare_beat), 187
hold buffers and about 250 repair buffers. Their wires can leave the
strip only along it, through the channel gaps, because the partition
fills M1 to M6 to the west.

3 Fix
=====

The ports are now buffered ahead of the placer, and the DFI port buffers
are fenced into an exclusive region over the strip beside each partition,
so that no other cell can be placed there. Timing-driven placement
removes buffers before it starts, so the port buffers are held as don't
touch until global placement ends.

.. table:: Top global route, runs 8 and 9

   ==========================================  ============  ============
   Figure                                      Run 8         Run 9
   ==========================================  ============  ============
   tracks over adjusted capacity               1,447         8,216
   gcell edges short of tracks                 133           0
   result                                      error         routed
   ==========================================  ============  ============

Run 9 left no gcell edge short of tracks, and the tightest area moved to
the spine west of channel 0 (113% of capacity). Its figures over the
adjusted capacity stand on partition views that the next commits
replaced, so run 9 stopped at global route and run 10 rebuilt both levels.

4 Not checked
=============

No sign-off ran on these runs' layouts.
