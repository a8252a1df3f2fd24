.. ===========================================================================
.. run12_top_size.rst : smaller top, two-cycle candidate checks
.. ===========================================================================

##################################################
Run 12: Smaller Top, Two-Cycle Candidate Checks
##################################################

1 What was run
==============

The top from synthesis to GDS on 8 threads on the files of commit ad1e978,
on the partition of run 11, whose RTL and flow did not change. Against run
11 the top's RTL holds the size reduction of the specification's section
on top size, the distributor's candidate checks over two cycles, the fixes
of review findings S1 to S3 with the smallest region at 2^15 slots, and
the top's ECO keeps 12 ps of hold in hand. The routed checks of CI ran on
the top (placement, macros, grid and slack in both modes), with the own
checks on the same layout.

.. image:: img/run12_top_final.png

2 Causes and Fixes
==================

The top synthesized to 107,930 logic cells in run 10 against the bar of
90,000. Most of its 41,466 registers held a burst more than once on its
way: in the partition's return stage, the slice's return and gather
registers, each spine stage and the read unit's hold registers. Those
copies are gone, job stages hold one entry, and register rows written by
one enable are clock-gated instead of held by multiplexers.

The distributor's candidate checks compared 22-bit slots in one cycle
after a tree of about 650 ps (-150.6 ps in run 11). They now split each
signed compare at bit 11 in a first cycle and finish in a second.

In run 11 sign-off read hold at six APB input registers 7.5 ps worse at
FF than the flow's own extraction did, since it extracts minimum RC at
that corner, so the top's ECO now pads ends that miss 12 ps.

3 Result
========

.. table:: Top, runs 11 and 12

   =========================================  ============  ============
   Figure                                     Run 11        Run 12
   =========================================  ============  ============
   synthesized standard cells                 107,773       83,763
   registers                                  41,466        32,205
   placed standard cells                      178,293       150,768
   die area                                   192,340 um2   182,880 um2
   hold cells added by the ECO                73            1,021
   tracks over adjusted capacity              1,509         1,129
   router violations, ECO included            0             0
   setup slack, func, SS, registers           -150.6 ps     -114.2 ps
   endpoints that miss setup, func, SS        313           84
   ends that miss hold, func, FF              1,310         1,305
   hold slack, shift (sign-off)               -813.1 ps     -765.1 ps
   hold-fix cell area (own check)             3.10%         4.32%
   SLVT share (own check)                     4.0%          10.3%
   core_clk insertion, flat, SS, max          665.7 ps      760.3 ps
   core_clk skew, flat, SS                    70.7 ps       80.1 ps
   =========================================  ============  ============

The distributor meets setup now. The worst register path at SS is the
read unit's beat issue, 16 levels of logic from the issue order to the
last beat's byte count, after the change that reads a job's fields from
the entry table instead of a copy:

::

   fail setup/func/SS: -0.11423 ns (at least 0), u_fabric_rd.order_issue[1]$_DFFE_PP_/QN
        to u_fabric_rd.issue_last_bytes[2]$_DFFE_PP_/D; 84 of 70379 endpoints miss
   fail hold/func/FF: -0.16709 ns (at least 0), dfi7_rddata_w0[5] to u_chan7/dfi_rddata_w0[5];
        1305 of 70405 endpoints miss

Of the 1,305 ends that miss hold at FF, 1,304 are the DFI input pins that
the partition views cannot judge; the report names only the worst ends of
each group, so the last one is not named.

The tree builder gave the smaller top a deeper core_clk tree: 22 levels
from the pin to the slices, and 760.3 ps at most over both levels against
665.7 ps in run 11. Flat timing gives +26.5 ps or more at the DFI outputs
it lists, -629.9 ps at SS on a scan input path into a partition chain,
and -44.9 ps of hold at FF at a DFI read register of channel 2.

4 Not checked
=============

The top's routing, DRC, LVS, clock, electrical, constraint, power and IR
checks were not run on this layout. The partition is that of run 11.
