.. ===========================================================================
.. run02_top_timing.rst : placement after the first RTL timing fixes
.. ===========================================================================

##################################################
Run 2: Placement after the First RTL Timing Fixes
##################################################

1 What was run
==============

The same flow as run 1 on commit 39cdf68, from a clean build folder with 4
threads. This commit has the top's registered fabric ports, lighter spine
and clock-gated registers, and the distributor's completion order fix, but
not the read-path fixes of commit 8479e6a.

.. image:: img/run02_top_place.png

.. image:: img/run02_chan_place.png

2 Result
========

.. table:: Run 1 against run 2

   ===========================  =============  =============
   Figure                       Run 1          Run 2
   ===========================  =============  =============
   top synthesized std cells    119,281        86,583
   top flip-flops               40,829         33,116
   top setup WNS at placement   -534.3 ps      -420.1 ps
   top setup TNS at placement   -99.2 ns       -36.6 ns
   top congested gcells         21             3,064
   partition setup WNS          +67.2 ps       +49.6 ps
   partition utilization        80.3%          80.2%
   ===========================  =============  =============

The worst top endpoints of run 2 are these lines of the placement report.

::

   u_fabric_rd.entry_looked[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  887.37 1307.50 -420.13 (VIOLATED)
   u_chan6/scan_in[2] (dmc_channel)      823.62 1232.66 -409.04 (VIOLATED)
   u_fabric_wr.u_crc32.check_good$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  861.42 1266.35 -404.92 (VIOLATED)
   u_fabric_wr.length_error_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  889.24 1233.66 -344.42 (VIOLATED)

3 Diagnosis
===========

The read unit's entry state and the write port's CRC verdict are each the
end of one cycle that holds a wide reduction and a fan-out across the
fabric band. The scan ports of the southern partitions run from the north
edge in one cycle, which the constraints time in func mode although scan_en
is held at 0 there.

The congestion sits along x = 110 to 115 um over the whole die height, on
the horizontal layers, between the FIFO SRAMs and the partitions. Each
partition has 528 top-interface pins on a west edge of 33.5 um, which uses
most of the horizontal tracks of that edge. The picture of the route
estimate shows the same band.

.. image:: img/run02_top_congestion.png

4 Next
======

Split the read unit's entry update and the CRC verdict over one more stage,
give the scan ports of the southern partitions a register or a shift-mode
only budget with a written reason, and give the partition's west edge more
height or fewer pins (the plan's review finding B5). The top is not yet
within 5% of the period.
