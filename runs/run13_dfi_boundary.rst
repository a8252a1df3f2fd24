.. ===========================================================================
.. run13_dfi_boundary.rst : DFI boundary registers in the east strip
.. ===========================================================================

###########################################
Run 13: DFI Boundary Registers at the Top
###########################################

1 What was run
==============

Both levels from synthesis to GDS on 8 threads, on the files of commit
d8b6cb6, then the routed checks of CI at both levels (at the partition
placement, grid, routing, constraint checks and slack in both modes, at the
top placement, macros, grid and slack in both modes), the sign-off power
and IR checks on the top, the hand-off views and their check, and the own
checks on the same layouts. Against run 12 the dfi_clk boundary registers
have left the partition for the strip units ``u_dfi0`` to ``u_dfi7`` at the
top, the partition runs on core_clk alone, and the top has 48 scan chains
with the partitions' scan_out and the top chains' scan_in behind gates on
scan_en.

.. image:: img/run13_top_final.png

.. image:: img/run13_chan_final.png

2 Causes and Fixes
==================

The sign-off command times a partition by its timing view, so in run 12
it could not see the dfi_clk registers behind the top's DFI ports and
read the partition's tree as lost on each of them. With the registers in
the strip the DFI ports count from registers of the top, and the output
setup row and the func hold row at FF passed on the first run.

The core_clk tree reaches the partitions' east-end registers far later
than a strip's own tree reaches its registers, so in the first top of the
move every read crossing missed hold by 250 to 330 ps and every write
crossing had as much to spare. ``dfi_roots.tcl`` now puts delay cells
behind each dfi_clk mux, one at a time, until both directions have the
same hold slack at FF. Four or five cells a channel bring them within 20
ps of each other.

.. code-block:: text

   dfi_clk0   4 delay cells, hold slack writes / reads 133.3 / -246.6 before, -52.5 / -34.8 after
   dfi_clk7   5 delay cells, hold slack writes / reads 167.7 / -302.2 before, -61.1 / -42.3 after

The balance leaves each crossing some 30 to 70 ps short at FF, because
the PHY window's half-width stands in the uncertainty of both directions.
The flow first timed the crossings with the union of the windows, which
left them 120 to 170 ps short each way and took 16,391 hold cells at the
tree, so the top's flow now takes the window at FF. At SS and TT the
window is wider and later, and the write crossings miss there (table
below).

scan_clk reached the ten clock muxes as one unbuffered wire from its port
buffer, at 75 to 1,240 ps at FF. The tree builder now builds that net
alone in a shift-mode session, balanced against the func trees behind
each mux, and the shift edge reaches the core mux at 155 ps and the
APB and dfi_clk muxes at 450 to 505 ps. The APB and core misses of run 12
in shift mode are gone. Flat timing in shift mode shows that the builder
delayed the dfi_clk muxes too much: scan_clk reaches the strip registers
at 716 to 759 ps and the partitions' DFI registers at 503 to 538 ps (FF),
and flat shift-mode hold misses by 234.0 ps. The DFI inputs into the
strip's read registers miss as well, since their shift budget counts from
the mean scan_clk arrival over the top.

.. code-block:: text

   core_clk  scan_clk at the mux   154.6 ps at FF,   889.3 ps before
   apb_clk   scan_clk at the mux   504.1 ps at FF,    75.3 ps before
   dfi_clk7  scan_clk at the mux   452.2 ps at FF,  1240.3 ps before

The core_clk tree was built of RVT buffers by the builder's own choice,
940 ps at the slices at placement. With SLVT buffers and clusters of up
to 64 sinks it came to about 710 ps. A scan_in path of chain 47 then ran
from the north edge to the strip in func mode (-427.0 ps in a trial of
this run), so the top's chains start behind a gate on scan_en, put in
after the tree. Put in before global placement, the gates changed the
placement enough that the timing repair after the tree was taken back
(RSZ-9930) and setup stood at -546.6 ps.

The static drop at the spine's SRAMs was 2.22% in run 11. M8 and M9 now
run at 5.4 um, and the drop is 1.83% on VDD and 1.67% on VSS against 2.0%
(327.2 mW), measured on a trial top of this run with the same grid and
outline.

3 Results
=========

The table compares run 12's top and run 11's partition with this run.

.. table:: Before and after

   ========================================  ===============  ===============
   Figure                                    Before           Run 13
   ========================================  ===============  ===============
   Partition synthesized cells               36,509           35,714
   Partition placed cells                    44,034           42,606
   Partition setup / hold, sign-off          +42.1 / +7.2 ps  +32.5 / +10.8 ps
   Partition die                             11,516 um2       11,321 um2
   Top synthesized cells (registers)         83,763 (32,205)  89,718 (35,069)
   Top placed cells                          150,768          175,900
   Top die                                   182,880 um2      185,290 um2
   Top setup, func, SS                       -114.2 ps (84)   -27.6 ps (15)
   Top DFI and scan_out outputs, func        not judged       pass
   Top hold, func, FF                        -167.1 ps        pass
   Top hold, func, SS / TT                   not judged       -73.3 / -76.6 ps
   Top hold, shift, SS                       -765.1 ps        -431.8 ps
   Top output hold, shift                    -456.4 ps        pass
   Top static drop VDD / VSS                 2.22 / 2.06%     1.83 / 1.67%
   Router markers, top (flow, ECO)           0, 0             4, 4
   ========================================  ===============  ===============

Lines of the sign-off command's slack check on the top:

.. code-block:: text

   FAIL  slack        30 of 38 items passed, 1109 s
   fail setup/func/SS: -0.027612 ns (at least 0), g_spine[6].u_slice.rr_ready$_DFF_P_/QN to u_chan6/rr_ready; 15 of 76091 endpoints miss
   fail hold/func/SS: -0.073329 ns (at least 0), u_chan7/dfi_address_p1[6] to u_dfi7.dfi_address_p1[6]$_DFF_P_/D; 414 of 76117 endpoints miss
   fail hold/func/TT: -0.076626 ns (at least 0), u_chan7/dfi_address_p1[6] to u_dfi7.dfi_address_p1[6]$_DFF_P_/D; 1531 of 76117 endpoints miss
   fail hold/shift/SS: -0.43177 ns (at least 0), dfi2_rddata_w0[2] to u_dfi2.part_rddata_w0[2]$_DFF_P_/D; 2934 of 76128 endpoints miss

and on the partition, whose routed checks all pass:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 398 s
   PASS  slack        30 of 30 items passed, 664 s
   PASS  sdc          22 of 22 items passed, 1669 s
   figures: die_area_um2=11321 core_area_um2=10672 cell_area_um2=8918.4 ... setup_slack_ns=0.032518 hold_slack_ns=0.010789

4 Whole Sign-off of the Partition
=================================

The whole sign-off run of the partition, every check in both modes, ran
with ``--record`` on the partition of this run (59 min on 3 cores) and
gave SIGNOFF PASS. Its figures are in runs/signoff.csv.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3018 s
   PASS  clocks       10 of 10 items passed, 3055 s
   PASS  gatesim      22 of 22 items passed, 3192 s
   PASS  mutants      2 of 2 items passed, 3546 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The DRC deck ran on 36 of the die's 130 windows, as the command draws
them.

5 Not Checked or Open
=====================

The top's whole sign-off run was not made: its placed count rose to
175,900 cells with about 13,400 hold cells for the crossings and the
SRAM inputs, near the size at which run 10's whole run ran out of memory.
Its routing, DRC, clock, electrical and constraint checks did not run on
this layout. The router and the func ECO each left four markers. The
designed core_clk trunk of the clock plan is not built. The write
crossings miss hold at SS and TT, and the DFI inputs miss hold in shift
mode, as above. The own checks' figures on these layouts are in the
README and signoff/pending.
