.. ===========================================================================
.. run17_shift_inputs.rst : shift-mode inputs held, func hold at FF alone
.. ===========================================================================

#######################################################
Run 17: Shift Inputs Held and Func Hold at FF Alone
#######################################################

1 What was run
==============

The top from the routed ECO's shift session to GDS on the files of commit
91af1c5, on run 16's database up to the func ECO (its inputs did not
change) and run 13's partition, on 8 threads. Then the top's whole
sign-off run with three jobs, started alone on the machine, and the
partition's whole sign-off run again before it. The own checks ran on the
top's layout with sign-off's parasitics from 2 hours 5 minutes into the
whole run, beside its constraint, routing, drc, gatesim and mutants
checks (section 5).

.. image:: img/run17_top_final.png

2 Causes and Fixes
==================

2.1 Shift hold at input-fed registers
-------------------------------------

In run 16 the shift constraints timed every functional data input against
the mean scan_clk arrival with a minimum delay of 0, and 2,116 register
data pins missed the shift session's margin, most of them strip registers
behind the DFI read-data inputs, whose pads reached their func setup limit
on 487 pins. In shift mode every register is a scan flop that takes its
scan input, so a functional input reaches no register's state there, and
the scan shift check already leaves those inputs unknown while all 48
chains shift clean. The tester is now taken to hold the functional data
inputs at 0 while the chains shift (``set_case_analysis 0`` on the
``fw_``, ``fr_``, DFI and APB inputs of the shift constraints), and the
outputs stay timed against scan_clk within 4 ns. The specification and
the integration notes say so.

With that, the shift session padded 488 pins with 525 cells (run 16:
2,219 cells on 2,114 pins), none at its func limit.

2.2 Func hold at FF
-------------------

Without run 16's shift pads on the fabric write registers, sign-off read
func hold at FF -0.5 ps at fw_data[381] to u_fabric_wr.head_data[381],
where the func ECO's session had kept 12.2 ps. That session loads SS and
FF, and each port budget of the constraints counts from a reference
register chosen at one corner. Sign-off's FF session takes another
register (for fw_data[381], u_fabric_rd.g_ready[9].row_id[8] at FF,
g_spine[7].u_slice.assembly_data[96] at SS), whose arrival at FF is about
12 ps later. Fix: a func_ff session of the fast corner alone after the TT
session, with a 5 ps margin. It found +1.5 ps and added one cell.

3 Results
=========

.. table:: Before and after

   ========================================  ================  ================
   Figure                                    Run 16            Run 17
   ========================================  ================  ================
   Top placed cells                          172,801           171,107
   Std area (um2)                            26,879.9          26,707.2
   Top setup, func, SS (sign-off)            +3.9 ps           +3.9 ps
   Top hold, func, SS / TT / FF              pass              +34.7 / +10.9 /
                                                               +1.8 ps
   Top hold, shift, SS                       -3.2 ps (1)       +9.4 ps
   Top hold, shift, TT                       -12.7 ps (8)      +19.2 ps
   Top hold, shift, FF                       -21.3 ps (441)    +1.3 ps
   Shift pads (cells, pins)                  2,219, 2,114      525, 488
   Hold-fix cells, top                       5.15%             4.53%
   SLVT share, top                           10.5%             9.6%
   TT hold, top, func / shift (own)          +8.6 / -64.6      +8.7 / -64.6
   Flat setup, SS                            -487.3 ps         -487.7 ps
   Flat hold, SS / FF / shift                +33.9 / -13.9 /   +23.2 / -29.2 /
                                             -55.5 ps          -32.7 ps
   core_clk insertion max / mean, skew       726.1 / 676.0,    726.1 / 676.0,
                                             111.7 ps          111.7 ps
   Slew over 0.32 ns, SS / TT / FF           not run           185 / 56 / 40
   Routing markers over the whole die        not run           4
   Scan shift, top chains                    48 of 48          48 of 48
   ========================================  ================  ================

Hold and setup in ps from the sign-off command's timing reports of the
whole run; run 16's from its slack check. The partition's own checks
gave the same figures as in run 16 (TT hold +19.5 ps in both modes,
hold-fix cells 1.21%, SLVT 0.9%, 4 of 4 chains).

Lines of the top's whole run, in the order they came:

.. code-block:: text

   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 167 s
   PASS  placement    4 of 4 items passed, 208 s
   PASS  crossings    7 of 7 items passed, 348 s
   PASS  grid         7 of 7 items passed, 1467 s
   PASS  equiv        6 of 6 items passed, 1551 s
   PASS  rtl          7 of 7 items passed, 1641 s
   PASS  parasitics   3 of 3 items passed, 1945 s
   OPEN  electrical   7 of 13 items passed, 1945 s
   fail slew/func/SS: 185 pins over; worst u_chan3/dfi_address_p1[3] 0.4769 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 1954 s
   fail pending/hold/shift/*: nothing fails under the pending row geelbek_dmc:slack:hold/shift/*: remove the row
   PASS  corners      11 of 11 items passed, 1955 s
   PASS  lvs          7 of 7 items passed, 2223 s
   PASS  bench        24 of 24 items passed, 2296 s
   PASS  coverage     3 of 3 items passed, 2306 s
   PASS  power        12 of 12 items passed, 3710 s
   PASS  ir           2 of 2 items passed, 4190 s
   PASS  macros       19 of 19 items passed, 4703 s
   PASS  gatesim      22 of 22 items passed, 6601 s
   OPEN  routing      4 of 6 items passed, 7841 s
   fail rules/Metal_Spacing/M5: 3 in .../routing/violations.txt: VDD and _036626_ at 241.932 209.577 um, ...
   FAIL  clocks       37 of 38 items passed, 11355 s
   fail pending/*: nothing fails under the pending row geelbek_dmc:clocks: remove the row
   FAIL  constrained  19 of 20 items passed, 11355 s
   FAIL  sdc          32 of 33 items passed, 11358 s

The slack check's one failure is the pending row of run 16's shift misses,
which this run closed, and the clocks, constrained and sdc checks fail
only on their pending rows, which stood for a layout on which they had
not run; those rows are gone.

The partition's whole run on run 13's layout gave SIGNOFF PASS again (28
passed, 6 not applicable) in 50 minutes 48 seconds with four jobs on six
cores, while the top's ECO ran beside it.

4 The Own TT and Flat Shift Checks
==================================

Both name a DFI output of channel 0 in shift mode (dfi0_address_p0[4]):
-64.6 ps at TT and -32.7 ps flat at FF, where sign-off's output items of
shift mode pass. In the project's own timing session at FF on run
16's layout with sign-off's parasitics and constraints, the output's hold
check is required at 748.0 ps, the reference register's late arrival plus
the 10 ps of hold uncertainty, where sign-off's shift session at FF gives
that register (g_spine[3].u_slice.assembly_data[234]) an arrival of
705.3 ps on run 16 and on run 17. The two timers therefore differ in the arrival of
the reference register that they take for an output's hold check, by
about the 5% derates on a path of 705 ps. This was read in the top's
own session, not in the flat one. Both checks stay failing and listed.

5 Not Checked or Open
=====================

The top's whole run started at 18:52 alone on the machine and was stopped
after 3 hours 14 minutes 50 seconds, to leave time for landing, with 192
of the drc check's 380 windows done and its mutants check still running (37 bench runs logged). Its
exceptions, drc, mutants, levels, goals and record checks did not report.
The partition's whole run and the top's ECO ran before it. From 2 hours 5
minutes on, the own checks ran beside it on four cores. Sampled every 30
seconds, the machine's used memory peaked at 31.9 GB, 1 hour 33 minutes
in, before the own checks started. At three jobs the drc windows took
most of the run, and a whole run of the top does not fit one session
with the work before it. The hand-off views were not made again.

The flat FF hold miss moved to the fabric write registers
(u_fabric_wr.head_data[222], -29.2 ps), which run 16's shift pads had
also delayed; sign-off's func hold at FF passes there, and the cause of
the difference is not traced. The slew misses, router markers, flat
setup on the partitions' scan_in wires, core_clk insertion and the read
and write goals stand in signoff/pending.
