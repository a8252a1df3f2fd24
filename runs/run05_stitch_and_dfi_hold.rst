.. ===========================================================================
.. run05_stitch_and_dfi_hold.rst : chains by clock branch, DFI hold left
.. ===========================================================================

###############################################
Run 5: Chains by Clock Branch, First Sign-off
###############################################

1 What was run
==============

Both levels from synthesis to GDS on the files of commit 05cc095: the
scan stitch of commit 3e52e66, which lines up each clock branch's flops,
the flow constraints of commit f55dcff, which leave the top's DFI input
hold to the partitions, and the top RTL of the first timing round
(registered write-port ready, local reset copies, registered pops). The
whole sign-off ran on this run's layouts at both levels (section 3).

2 Result
========

The table compares the hold repair and the final reports of runs 4 and 5.

.. table:: Runs 4 and 5

   =========================================  ============  ============
   Figure                                     Run 4         Run 5
   =========================================  ============  ============
   top hold endpoints failing after the tree  19,851        1,287
   top hold buffers (tree, global route)      34,453 +      3,666 +
                                              9,123         10,717
   top standard cells                         216,983       199,947
   top global-route overflow (tracks)         13,063        13,375
   top setup WNS, slow                        -189.8 ps     -301.3 ps
   top hold WNS, fast                         -20.0 ps      +8.4 ps
   partition hold buffers                     5,256         1,688
   partition setup WNS, slow                  +55.4 ps      +38.3 ps
   partition hold WNS, fast                   +2.3 ps       +6.8 ps
   router violations, both levels             0             0
   =========================================  ============  ============

The stitch removed most hold repair. The global-route hold repair at the
top still added 10,717 buffers, most of them in rounds that left the
worst endpoint (u_distributor.overlap_q, -38.8 ps, also on a failing
setup path) where it was. The top's worst setup path is a new spine
stage, g_spine[7].u_read_return, placed far from partition 7: 30
repeaters carry rr_data[87] about 800 ps.

::

   u_chan7/rr_data[87] (dmc_channel)                823.34
   g_spine[7].u_read_return.out_data[89]$_DFFE_PP_/D  1644.50
   -204.34   slack (VIOLATED)

3 Sign-off
==========

The partition's whole run took 77 minutes on 4 cores. Every check but
two passed or failed only on a pending row that nothing failed under any
more: gatesim failed in every run and start, because the testbench judges
a completion at cycle 1, before the reset reaches the top's registers
(bench fault), and structure found 14 unread slot-number bits, which are
unread by design and now listed. Figures of that run: setup +53.4 ps,
hold +5.3 ps (func, fast), shift hold +10.2 ps, 100% of lines and
branches, mutants 86.7% and 90%, static drop 0.18%, no DRC violation,
5.6 mW on the workload.

The top's whole run is recorded with run 7.
