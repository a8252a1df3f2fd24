.. ===========================================================================
.. run14_shift_roots.rst : core and APB shift branches held back
.. ===========================================================================

##################################################
Run 14: Core and APB Shift Branches Held Back
##################################################

1 What was run
==============

The top from synthesis to GDS on 8 threads on the files of commit
ac52b6f, on the partition of run 13, whose files did not change. Then the
routed checks of CI on the top, the sign-off power and IR checks, and the
own checks on the same layout. Against run 13 only the shift-mode stage
after the tree changed, so the func-mode tree, repair and placement are
those of run 13 up to the cells that legalisation moves.

.. image:: img/run14_top_final.png

2 Cause and Fix
===============

In run 13 the tree builder balanced the scan_clk branch against the top's
own registers, and flat timing in shift mode found the strip registers
about 230 ps (FF) after the partitions' DFI registers, -234.0 ps of hold.
In func mode each dfi_clk root lags core_clk by the PHY's latency, so
``shift_roots.tcl`` now holds the core and APB branches back by delay
cells until the dfi_clk muxes lag the core mux by the middle of the PHY
window at FF (120 ps). Fifteen cells on each branch gave 179.3 ps.

.. code-block:: text

   core_clk  15 delay cells for 179.3 ps
   apb_clk   15 delay cells for 179.3 ps
   core_clk  scan_clk at the mux   345.3 ps at FF,   889.3 ps before
   apb_clk   scan_clk at the mux   693.6 ps at FF,    75.3 ps before

A trial of this run with the hold margin of the flow and its ECO at 9 ps
in place of 12 took fewer hold cells, but sign-off then read func hold at
FF 4.0 ps short on 25 write crossings, so the margin stayed at 12 ps. The
same trial gave the static drop below, on the same grid and outline.

3 Results
=========

The table compares run 13 with this run.

.. table:: Before and after

   ========================================  ===============  ===============
   Figure                                    Run 13           Run 14
   ========================================  ===============  ===============
   Top placed cells                          175,900          175,844
   Top setup, func, SS                       -27.6 ps (15)    -38.6 ps (9)
   Top hold, func, FF                        pass             pass
   Top hold, func, SS / TT                   -73.3 / -76.6    -76.5 / -79.0
   Top hold, shift, SS / TT / FF             -431.8 / -277.5  -148.1 / -100.3
                                             / -197.8 ps      / -70.5 ps
   Hold-fix cells, top                       7.14%            7.11%
   Static drop VDD / VSS                     1.83 / 1.67%     1.83 / 1.67%
                                                              (trial)
   Power, workload                           327.2 mW         400.7 mW (trial)
   Router markers (flow, ECO)                4, 4             3, 4
   ========================================  ===============  ===============

The power of the trial counts each partition with the 9.1 mW of its own
whole run, which run 13's figure did not. Lines of the sign-off command's
slack check on the top:

.. code-block:: text

   FAIL  slack        30 of 38 items passed, 1084 s
   fail setup/func/SS: -0.03855 ns (at least 0), g_spine[6].u_slice.rr_ready$_DFF_P_/QN to u_chan6/rr_ready; 9 of 76091 endpoints miss
   fail hold/func/SS: -0.076492 ns (at least 0), u_chan7/dfi_address_p1[6] to u_dfi7.dfi_address_p1[6]$_DFF_P_/D; 557 of 76117 endpoints miss
   fail hold/func/TT: -0.079012 ns (at least 0), u_chan7/dfi_address_p1[6] to u_dfi7.dfi_address_p1[6]$_DFF_P_/D; 1530 of 76117 endpoints miss
   fail hold/shift/SS: -0.14811 ns (at least 0), apb_pwdata[8] to u_apb_regs.request_data[8]$_DFFE_PP_/D; 1383 of 76128 endpoints miss

The worst shift-mode ends are now the APB and DFI inputs, whose shift
budgets count from the mean scan_clk arrival over the whole top.

4 Not Checked or Open
=====================

As in run 13, the top's whole sign-off run was not made, and its routing,
DRC, clock, electrical and constraint checks did not run on this layout.
The own checks' figures on this layout stand in the README and
signoff/pending.
