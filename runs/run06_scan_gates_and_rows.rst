.. ===========================================================================
.. run06_scan_gates_and_rows.rst : gated scan outputs, rows cut in gaps
.. ===========================================================================

#########################################################
Run 6: Gated Scan Outputs and Rows Cut in Channel Gaps
#########################################################

1 What was run
==============

Both levels from synthesis to GDS on 4 threads, on the flow of commit
d7fb4e9 (scan outputs gated by scan_en, plain port buffers) with the top
floorplan scripts of commit 5719f10 (rows cut in the channel gaps,
regions for the write port and read-return stages) and the reset unit of
commit ff0b6f9; the rest of the RTL is that of commit 05cc095. It took 53
minutes.

2 Result
========

.. table:: Runs 5 and 6

   =========================================  ============  ============
   Figure                                     Run 5         Run 6
   =========================================  ============  ============
   top global-route overflow (tracks)         13,375        1,421
   top standard cells                         199,947       183,173
   top buffers                                96,399        78,629
   top hold buffers (tree, global route)      3,666 +       7,313 +
                                              10,717        11,196
   top setup WNS, slow                        -301.3 ps     -388.1 ps
   top setup TNS                              -73.6 ns      -203.8 ns
   top hold WNS, fast                         +8.4 ps       -3.5 ps
   partition setup WNS, slow                  +38.3 ps      +96.2 ps
   partition hold WNS, fast                   +6.8 ps       +4.7 ps
   router violations, both levels             0             0
   =========================================  ============  ============

The overflow fell tenfold. The run changed both the rows in the channel
gaps and the scan outputs, and does not tell their effects apart. Setup
is worse, and the worst endpoints are outputs:

::

   dfi1_cs_p0 (output)            597.00  950.00 -353.00 (VIOLATED)
   fr_rsp_data[497] (output)     1171.73 1342.35 -170.62 (VIOLATED)
   u_distributor.overlap_q[10]$_DFFE_PP_/D  1613.94 1761.12 -147.18

The DFI outputs count from the clock's edge at the top's pin, while the
partition's timing view starts them behind its own tree, so the top reads
that tree (about 250 ps with the top's own) as lost; the flat check
times them against the partitions' registers. The fabric read outputs
and the distributor paths are open timing work of the top.

3 Not checked
=============

No sign-off ran on this run's layouts.
