.. ===========================================================================
.. run15_closure_classes.rst : the top's crossings, hold cells, setup and
.. electrical misses fixed at their causes
.. ===========================================================================

##########################################################
Run 15: Top Crossings, Hold Cells, Setup and Scan Inputs
##########################################################

1 What was run
==============

The top from the clock tree to GDS on 6 threads on the files of commit
be6ca19, on the partition of run 13 and the top placement of run 14,
whose inputs did not change (trial 4, built once on 6 and once on 8
threads, gave the same cell count and timing summary both times). Then the routed checks of CI on
the top (placement, macros, grid and slack in both modes), the top's
equivalence and the own checks on that layout. Five trials on the way are
described in section 3; none of their layouts was kept. The sign-off
command's electrical, clocks, sdc, constrained, exceptions, routing and
drc checks ran on the layout of the fourth trial, not on the final one
(section 5).

.. image:: img/run15_top_final.png

2 Causes and Fixes
==================

Each class of run 14's misses was traced to its cause first.

2.1 DFI write crossings at SS
-----------------------------

In a timing session of run 14's routed top with the SS and FF parasitics
of its routed checks, the worst write crossing (channel 7,
``dfi_address_p1[6]``) missed hold by 57.5 ps at SS and passed by 16.3 ps
at FF. The dfi_clk tree behind the mux held five
RVT HB4 delay cells, which took 2.05 times their FF delay at SS, while the
launch side (core_clk tree to the partition pin and the partition's
clock-to-output) took 1.65 times. The strip registers therefore
captured about 90 ps later at SS than the FF balance allowed for. The
delay cells are now SLVT HB4 cells (``DMC_DFI_DELAY_CELL``), whose ratio
is 1.68 in the kit's tables, and ``dfi_roots.tcl`` places five to seven
of them per channel.

.. code-block:: text

   run 14, channel 7, hold at the write crossing     FF        SS
   launch: core_clk pin to the strip register's D    520.2    856.5 ps
   capture: dfi_clk7 tree with the PHY latency       450.3    835.1 ps
     of which five RVT HB4 delay cells               228.6    469.1 ps

2.2 DFI write crossings at TT
-----------------------------

At TT the constraints take the union of the PHY windows (70 to 280 ps),
which neither session of the flow (SS and FF together, with the FF window)
sees. A routed ECO session of func mode at TT alone (``func_tt`` in
``DMC_ECO_MODES``, 5 ps margin) now pads them: in run 15 the worst was
-55.5 ps before it, and it added 1,472 cells.

2.3 Hold-fix area
-----------------

The first build of these changes had 33,183 hold-fix cells, 8.63% of the
top's cell area, 18,095 of them RVT HB1. Two causes were found.

1. From the clock tree on, the top's repairs now take no HB1 or HB2 cells
   (``TOP_REPAIR_VARS`` in the Makefile): HB3 and HB4 give about 380 and
   410 ps of FF delay per um2 against 310 for HB1. Trial 4 so built had
   18,082 hold-fix cells (5.55%), trial 5 25,368 (7.51%).
2. Those two builds differed only by 32 gates, yet the hold repair after
   the tree, on placement estimates, added 9,692 cells in one and 17,585
   in the other. That repair now does setup alone (``DMC_CTS_SETUP_ONLY``),
   and the func ECO pads hold on the extracted wires of the routed top:
   5,934 ends, 9,257 cells. The hold-fix cells came to 14,397 cells and
   1,137.3 um2, 4.35%.

2.4 Setup at SS
---------------

Run 14 missed setup by 38.6 ps on 9 ends, from the spine slices'
``rr_ready`` registers to channels 6 and 7 and back. The func ECO now
first sizes the cells of the ends that miss setup, with no buffers, so
that the other nets keep their routes (``DMC_ECO_SETUP_MODES``). With no
margin sign-off still read -4.1 ps on one end; with 10 ps in hand
(``DMC_ECO_SETUP_MARGIN``) it read +9.2 ps on trial 4 and +4.2 ps on
run 15.

2.5 Flat setup on the partitions' scan inputs
---------------------------------------------

Run 14's flat check read -544.4 ps in func mode on the wire from a
partition's ``scan_in`` pin on the north edge to its chain. The fourth
trial gated every ``scan_in`` pin on ``scan_en`` after the tree, the
partitions' 32 as well as the top's own 16, and the flat check's func
setup passed (+7.9 ps at SS). But equivalence compares the partitions as
black boxes at their pins, and the routed top then differed from the
synthesized one at ``u_chan0.scan_in[3]``. Only the top's own chains are
gated in the flow again; the partitions' gate belongs in the RTL.

2.6 Electrical
--------------

On run 14's layout the electrical check found 231 pins over the 0.32 ns
slew limit at SS, up to 5.08 ns, on the net of test_mode's inverted
select to the clock muxes and reset gates, which the func constraints
hold at 0, so that design repair had left it; and nine ``scan_in`` pins
with no buffer, which timing repair had taken out. Design repair now runs
once more with test_mode's case analysis lifted (``DMC_CASE_NET_PORTS``),
and the input ports are buffered again after timing repair. On the fourth
trial's layout the check then found every port buffered and 186 pins
over the limit at SS, up to 0.478 ns: the partitions' rr_data and
dfi_address outputs on long top wires and the inputs of buffers on those
nets.

2.7 Shift mode at the APB registers
-----------------------------------

In run 14 the APB branch took the same 15 delay cells as the core branch,
and its registers clocked about 100 ps (FF) and 230 ps (SS) after the mean
scan_clk arrival from which the APB pins' shift budgets count.
``shift_roots.tcl`` now adds delay cells on the APB branch only until the
APB registers clock at that mean.

.. code-block:: text

   core_clk  15 delay cells for 179.9 ps
   apb_clk   10 delay cells: APB registers at 577.7 ps before, 701.0 ps
             after, mean scan_clk arrival 700.6 ps at FF

3 Trials Not Kept
=================

1. A shift-mode ECO at the top, with the DFI inputs left out, added 3,284
   cells and took func setup at SS to -295.6 ps: the shift session sees
   only shift timing, and it padded APB-to-core crossings and DFI outputs
   whose func delay is bounded (the flow's final report). The top repairs
   no shift hold.
2. Design repair in the func ECO, after hold repair, to take the
   remaining slew misses: it inserted 10,199 buffers in 9,444 nets of the
   routed top, and the router still had about 5,000 violations after 12
   minutes. It was stopped.
3. The first build of these changes, without the HB1 and HB2 bar
   (section 2.3): 8.63% hold-fix cells.
4. The files of commit 47286e7, which also gated the partitions' scan_in
   pins (section 2.5) and kept the hold repair after the tree: setup
   +9.2 ps and func hold passing at every corner, shift hold -79.0 ps SS,
   -85.1 ps TT and -91.6 ps FF on 434, 562 and 985 ends, hold-fix cells
   5.55%, flat setup +7.9 ps, but not equivalent to the synthesized
   netlist.
5. The files of commit 039d734, trial 4 without the partitions' gates:
   setup +3.3 ps, func hold passing, shift hold -69.5 ps SS, -80.5 ps TT
   and -89.2 ps FF on 557, 562 and 962 ends, equivalent, but 7.51%
   hold-fix cells (section 2.3) and flat setup -482.5 ps.

4 Results
=========

The table compares run 14 with this run. Sign-off figures come from the
routed checks of CI, own-check figures from ``make checks`` on the same
layout.

.. table:: Before and after

   ========================================  ================  ================
   Figure                                    Run 14            Run 15
   ========================================  ================  ================
   Top placed cells                          175,844           170,588
   Top setup, func, SS                       -38.6 ps (9)      +4.2 ps
   Top hold, func, SS / TT / FF              -76.5 / -79.0 /   pass / pass /
                                             pass              pass
   Top hold, shift, SS                       -148.1 ps         -85.5 ps (843)
   Top hold, shift, TT                       -100.3 ps         -90.6 ps (1,174)
   Top hold, shift, FF                       -70.5 ps          -95.9 ps (1,765)
   Hold-fix cells, top                       7.11%             4.35%
   SLVT share, top                           14.1%             9.3%
   TT hold, top, func / shift (own)          -74.2 / -98.4     +9.9 / -93.3
   Flat setup, SS                            -544.4 ps         -484.1 ps
   Flat hold, SS / FF / shift                -67.9 / -5.4 /    +24.8 / -29.9 /
                                             -97.3 ps          -98.2 ps
   core_clk insertion max / mean, skew       721.7 / 674.4,    723.3 / 675.0,
                                             104.2 ps          109.5 ps
   dfi_clk skew, insertion                   18.3, 606.0 ps    17.2, 521.4 ps
   Router markers (flow, ECO)                3, 4              4, 4
   Scan shift, top chains                    48 of 48          48 of 48
   Equivalence, top                          pass              pass
   ========================================  ================  ================

Lines of the sign-off command's slack check on run 15:

.. code-block:: text

   FAIL  slack        33 of 39 items passed, 703 s
   fail hold/shift/SS: -0.085464 ns (at least 0), u_apb_regs.request$_DFFE_PP_/QN to u_apb_regs.u_request_sync.stage1$_DFF_P_/D; 843 of 76128 endpoints miss
   fail hold/shift/TT: -0.090562 ns (at least 0), u_apb_regs.request$_DFFE_PP_/QN to u_apb_regs.u_request_sync.stage1$_DFF_P_/D; 1174 of 76128 endpoints miss
   fail hold/shift/FF: -0.09593 ns (at least 0), u_apb_regs.request$_DFFE_PP_/QN to u_apb_regs.u_request_sync.stage1$_DFF_P_/D; 1765 of 76128 endpoints miss
   figures: die_area_um2=1.8529e+05 core_area_um2=1.8156e+05 cell_area_um2=26141 period_ns=0.952 setup_slack_ns=0.004206 hold_slack_ns=-0.09593

(The other 33 items, setup and hold in func mode at SS, TT and FF and the
output items of both modes among them, passed.)

In shift mode the misses fall in three groups of registers, counted in a
timing session of this layout with sign-off's parasitics and constraints:
the strip registers behind the DFI inputs (569 at SS, 1,132 at FF), the
fabric write unit's registers behind the fw_ inputs (301 at SS, 543 at
FF), and the APB registers (79 at SS, 90 at FF). The fabric write group is
new: the repair after the tree, which padded its inputs on the flow's
constraints, now does setup alone.

Lines of the checks that ran on the fourth trial's layout:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 891 s
           fail slew/func/SS: 186 pins over; worst u_chan3/dfi_address_p1[3] 0.4776 ns (at most 0.32)
   OPEN  routing      4 of 6 items passed, 1950 s
           fail rules/Lef58EolKeepOut/M5: 1 ... VDD and net76823 at 231.092 209.577 um
           fail rules/Metal_Spacing/M5: 3 ... VDD and _036626_ at 241.932 209.577 um ...
   exceptions   3 of 4 items passed, 4937 s   (the fourth: a pending row to remove)
   clocks       37 of 38 items passed, 4938 s (likewise)
   constrained  19 of 20 items passed, 4938 s (likewise)
   sdc          32 of 33 items passed, 4943 s (likewise)
   drc          3 of 4 items passed, 4617 s   (likewise; 380 of 1,900 windows)


5 Not Checked or Open
=====================

The electrical, routing, clocks, sdc, constrained, exceptions and drc
checks did not run on run 15's own layout, only on the fourth trial's,
whose netlist has 32 more gates at the partitions' scan_in pins and whose
hold cells were placed by the repair after the tree. IR drop and power
were not measured again after run 14. The top's whole sign-off run was
not made. The shift-mode misses, the flat misses, the slew misses, the
four router markers and the core_clk insertion stand in signoff/pending.
