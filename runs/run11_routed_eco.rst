.. ===========================================================================
.. run11_routed_eco.rst : hold ECO after routing, denser top grid
.. ===========================================================================

##################################################
Run 11: Hold ECO after Routing, Denser Top Grid
##################################################

1 What was run
==============

Both levels from synthesis to GDS on 8 threads on the files of commit
81ded2c. Against run 10 the flow adds a hold ECO on the routed database,
the top's grid is denser, and the RTL has the fixes of review findings S14
and S16 (the LIVE_LIMIT lowered by a REGION write, and the reset exit that
waits for init_complete to fall). The routed checks of CI then ran at both
levels (placement, macros, grid and slack, and at the partition routing
and the constraint checks too), with the own checks on the same layouts.

.. image:: img/run11_chan_final.png

.. image:: img/run11_top_final.png

2 Cause and Fix
===============

The flow repaired hold once, after the clock tree, on placement estimates
and in func mode only. In run 10 the routed wires took the rest (-31.4 ps
at FF at the top, on registers that take partition outputs), and the
partition missed hold at its DFI outputs in shift mode (-7.5 ps at FF).

After routing and fill, a new stage extracts the wires to SPEF in a
session of its own, since extraction drops the router's patches from the
database it holds. An ECO session then reads the routed database, the
mode's own constraints and that SPEF, pads only the ends that miss the
hold margin, locks every other placed cell while the new ones are
legalized, removes the wires of the nets that the new and resized cells
touch, and routes them again. The partition repairs func and then shift
mode, the top func mode only, since its shift-mode misses come from clock
roots built apart and padding them would slow the func paths to its DFI
ports.

Run 10 dropped 13.6% on the top's supplies. The grid was already fed along
the whole length of its M9 stripes, and the drop lay in the vias from M2
to M7 and the M7 and M8 spans of the 43.2 um pitch over the spine and
slice column, so the grid now has M5 and M6 at 5.4 um and M7 to M9 at
10.8 um.

::

   5_5_eco_shift (partition)   worst slack min -3.5   Inserted 170 hold buffers   worst slack min 9.9
   5_4_eco_func (top)          worst slack min -20.2  Inserted 73 hold buffers    worst slack min 5.5

3 Result
========

The table gives the flow's final report of each level and the sign-off
figures of the same layouts.

.. table:: Runs 10 and 11

   =========================================  ==========  ==========  ==========  ==========
   Figure                                     Partition   Partition   Top         Top
                                              run 10      run 11      run 10      run 11
   =========================================  ==========  ==========  ==========  ==========
   standard cells                             43,713      44,034      182,424     178,293
   hold cells added by the ECO                none        170         none        73
   tracks over adjusted capacity              0           1,876       1,133       1,509
   router violations, ECO included            0           0           0           0
   setup slack, func, SS (sign-off)           +16.7 ps    +42.1 ps    -146.6 ps   -150.6 ps
   hold slack, func, worst corner (sign-off)  +5.5 ps     +7.2 ps     -185.7 ps   -204.4 ps
   hold slack, shift (sign-off)               -7.5 ps     passes      -902.3 ps   -813.1 ps
   hold-fix cell area (own check)             2.12%       2.32%       3.55%       3.10%
   core_clk insertion, flat, SS, max          see top     see top     777.1 ps    665.7 ps
   core_clk skew, flat, SS                    see top     see top     115.4 ps    70.7 ps
   =========================================  ==========  ==========  ==========  ==========

Flat timing reads both levels together, so its figures stand in the top's
columns.

The partition passes every routed check of CI, its routing check over the
whole die among them. The one failing item is the pending row of its
shift-mode output hold, under which nothing fails any more, and the row is
removed:

::

   FAIL  slack        30 of 31 items passed, 760 s
           fail pending/output_hold/shift/*: nothing fails under the pending row
           dmc_channel:slack:output_hold/shift/*: remove the row
   PASS  routing      5 of 5 items passed, 840 s
   PASS  exceptions   3 of 3 items passed, 1885 s
   PASS  constrained  19 of 19 items passed, 1886 s
   PASS  sdc          23 of 23 items passed, 1887 s

Its own checks pass: hold at TT +17.1 ps in
both modes, hold-fix cells 2.32% of cell area and SLVT 1.4% of cells.

At the top the ECO cleared the hold misses on partition outputs. At FF
only six APB input registers miss besides the DFI inputs that the partition
views cannot judge, by up to 2.3 ps, where the flow's own extraction read
+5.2 ps: sign-off extracts minimum RC at its fast corner. Flat timing of
both netlists now gives +26.6 ps or more at the DFI outputs whose groups it
lists (it was -17.7 ps in run 10):

::

   fail setup/func/SS: -0.15059 ns (at least 0), u_distributor.candidate[0]$_DFFE_PP_/QN
        to u_distributor.overlap_q[18]$_DFFE_PP_/D; 313 of 88859 endpoints miss
   fail hold/func/FF: -0.1448 ns (at least 0), dfi7_rddata_w0[5] to u_chan7/dfi_rddata_w0[5];
        1310 of 88885 endpoints miss
   fail hold/shift/SS: -0.81308 ns (at least 0), u_apb_regs.request$_DFFE_PP_/QN
        to u_apb_regs.u_request_sync.stage1$_DFF_P_/D; 649 of 88880 endpoints miss

4 Not checked
=============

The top's static drop was not measured on this grid: the power and IR
checks were not run. Global routing of the top ended 376 tracks further
over the adjusted capacity than in run 10, with no gcell edge short of
tracks, and detailed routing left no violation. The top's routing, DRC,
LVS, clock, electrical and constraint checks were not run on this layout,
and neither were the mutant and gate-level checks.
