.. ===========================================================================
.. run10_whole_signoff.rst : both levels routed, whole sign-off
.. ===========================================================================

##############################################
Run 10: Both Levels Routed, Whole Sign-off
##############################################

1 What was run
==============

Both levels from synthesis to GDS on 8 threads on the files of commit
eaf0619, the RTL of commit e380547: the DFI port buffers fenced in the
east strip, setup and hold repaired once after the tree, a buffer behind
every input port, scan gate names without brackets and the hold of the
scan_in paths repaired. The partition took 4 minutes and the top 12. The
whole sign-off then ran at both levels in both modes, and the own checks
on the routed netlists and sign-off's parasitics. The bench of commit
f7c1164 ran again through the bench, coverage, gate-level, mutant, power
and IR checks.

.. image:: img/run10_chan_final.png

.. image:: img/run10_top_final.png

2 Result
========

The table gives the flow's final report of each level and the sign-off
figures of the same layouts.

.. table:: Run 10

   =========================================  ============  ============
   Figure                                     Partition     Top
   =========================================  ============  ============
   standard cells                             43,713        182,424
   setup WNS, slow (flow)                     +30.3 ps      -262.1 ps
   hold WNS, fast (flow)                      +5.8 ps       -15.9 ps
   tracks over adjusted capacity              0             1,133
   router violations                          0             0
   setup slack, func, SS (sign-off)           +16.7 ps      -146.6 ps
   hold slack, func, worst corner (sign-off)  +5.5 ps       -185.7 ps
   hold slack, shift (sign-off)               -7.5 ps       -902.3 ps
   static IR drop (sign-off)                  0.15%         13.6%
   power, workload (sign-off)                 8.7 mW        385.5 mW
   =========================================  ============  ============

The partition passes every check but the shift-mode hold of its DFI
outputs and the run record:

::

   OPEN  slack  fail output_hold/shift/FF: -0.007546 ns (at least 0),
         u_dfi_if.dfi_wrdata_p1[14]$_DFF_P_/QN to dfi_wrdata_p1[14];
         152 of 492 endpoints miss

The top's setup misses on registers are the distributor's candidate
checks:

::

   fail setup/func/SS: -0.14657 ns (at least 0), u_distributor.candidate[1]$_DFFE_PP_/QN
        to u_distributor.low_ok_q$_DFFE_PP_/D; 69 of 88859 endpoints miss

The top's DFI ports and the partitions' scan_out ports miss by up to
814 ps against the partition views, which start those paths at the
partition's clock pin; flat timing of both netlists gives -17.7 ps at the
DFI outputs and at least +9.8 ps of hold at the DFI input registers. In
shift mode every root takes scan_clk, and the APB root's tree is about
600 ps shorter than the core root's:

::

   fail hold/shift/SS: -0.90234 ns (at least 0), u_apb_regs.request$_DFFE_PP_/QN
        to u_apb_regs.u_request_sync.stage1$_DFF_P_/D; 638 of 88880 endpoints miss

1,134 pins break the 0.32 ns slew limit, up to 3.03 ns, all behind the
test_mode net, which case analysis holds constant in the flow, so design
repair never buffers it.

3 Trial not taken
=================

A trial on the same files with design repair after the tree, test_mode
left free for it, fixed 336 slew misses with 482 buffers, but the top's
routing then left 14 shorts at partition DFI pins, which extraction
refused. It was not taken, and run 10 stands.

4 Not checked
=============

The whole run of the top ran out of the machine's memory after 2 h 20 min,
while its constraint checks traced each of the top's 4,100 ports in both
modes and other runs shared the machine. Its DRC, clock, constraint,
level and record checks did not report, and were not run again. The
early checks of the top's constraints passed on its placed layout in
9.5 minutes. Run again on their own, placement, grid and slack gave the
figures above, and the routing check found rule markers that the router
had not counted, 459 in the strips it had read when it was stopped after
25 minutes:

::

   violation type: Lef58EolKeepOut        259
   violation type: Metal Spacing           66
   violation type: Lef58SpacingEndOfLine   54
   violation type: Corner Spacing          43
   violation type: Min Width               37

The run record of either level was not written, because neither level
passes. The top's power and IR drop count the SRAMs at the power that the
specification states for them, and each partition at its own run's 8.7 mW,
so both are estimates.
