.. ===========================================================================
.. run16_shift_hold.rst : the top's shift-mode hold, padded within func
.. setup, and the APB branch balanced to the bridge
.. ===========================================================================

###################################################
Run 16: Top Shift Hold by Pads Bounded in Func Mode
###################################################

1 What was run
==============

The top from the clock tree to GDS on the files of commit aa0b549, on the
partition of run 13 and the top placement of run 14 (both unchanged):
the clock tree and routing on 7 threads, the routed ECO again on 8. Then
the sign-off command's slack check (CI's routed checks on the top run
placement, macros, grid and slack; only slack ran here), the top's
equivalence and the own checks on that layout. Two builds on the way
(section 3) were judged by the slack check as well. The partition's whole
sign-off run was made again on run 13's layout: SIGNOFF PASS, 28 checks
passed, 6 not applicable, in 40 minutes with four jobs. The top's whole
run was not made.

.. image:: img/run16_top_final.png

2 Causes and Fixes
==================

2.1 Shift hold at input-fed registers
-------------------------------------

In run 15, 1,752 register data pins missed hold in shift mode at FF (a
timing session of the project's own on sign-off's parasitics and
constraints): 1,107 strip registers behind the DFI read-data inputs, 543
fabric write registers behind the ``fw_`` inputs, about 90 APB bridge
registers, and a few scan inputs. For each of them the same session of
func mode at SS gave the pin's setup slack: every one kept at least 78.7
ps (the strip registers 77 to 116 ps, the fabric ones 126 to 171, the
APB bridge's 183 and more). So the pins can take delay that a general
hold repair in shift mode would not bound (run 15's first trial: func
setup at SS -295.6 ps).

Fix: a shift session in the routed ECO at the top, after a session that
writes the func setup slack at SS of every register data pin
(flow/scripts/eco_func_room.tcl). The shift session
(flow/scripts/eco_shift_pads.tcl) puts delay cells before each data pin
that misses the margin, one a round, measures what each adds at SS as
the rise of the pin's late arrival with the slow corner loaded, and takes
a cell out again when the pin would keep under 12 ps of its func slack.

2.2 The APB bridge in shift mode
--------------------------------

The APB branch was held back to the mean scan_clk arrival, which left
the APB registers 74 ps (FF) before the core registers of the bridge:
the request and its fields into the core side missed by up to 98 ps,
more than pads could mend within the func slack of those pins (first
build: -34.0 ps left at u_apb_regs.cfg_live_limit). Fix: the branch is
held back until the APB registers clock with the bridge's 364 core
registers (15 delay cells: 764.7 ps against 760.1 ps at FF); the APB
inputs and the crossings back to APB registers get pads from the APB
clock's slack.

2.3 Pad cells and margin
------------------------

At the strip registers the func slack at SS binds: a delay cell costs
about 2.05 times its FF delay at SS in RVT and 1.68 times in SLVT, so the
pads are SLVT HB4 and HB3 cells. A margin of 8 ps left misses at TT,
which the session does not load; 15 ps leaves fewer.

3 Builds
========

.. table:: Builds of run 16

   ================================================  ==============  ==============  ==============
   Build                                             shift hold SS   shift hold TT   shift hold FF
   ================================================  ==============  ==============  ==============
   Run 15                                            -85.5 (843)     -90.6 (1,174)   -95.9 (1,765)
   a: pads (RVT first, 15 ps kept, margin 8)         -9.5 (7)        -5.3 (32)       -31.8 (521)
   b: APB branch to the bridge, SLVT pads, 12 ps     -6.7 (3)        -11.5 (9)       -20.2 (708)
   c (kept): as b, margin 15 ps                      -3.2 (1)        -12.7 (8)       -21.3 (441)
   ================================================  ==============  ==============  ==============

Figures in ps with the endpoints that miss, from the sign-off command's
slack check on each build. Func setup at SS was +4.2 ps in a and +3.9 ps
in b and c; func hold passed at every corner in all three. In build c the
pad session kept 2,219 cells on 2,114 pins and took 975 out again; 487
pins reached their func limit.

4 Results
=========

.. table:: Before and after

   ========================================  ================  ================
   Figure                                    Run 15            Run 16
   ========================================  ================  ================
   Top placed cells                          170,588           172,801
   Top setup, func, SS (sign-off)            +4.2 ps           +3.9 ps
   Top hold, func, SS / TT / FF              pass              pass
   Top hold, shift, SS                       -85.5 ps (843)    -3.2 ps (1)
   Top hold, shift, TT                       -90.6 ps (1,174)  -12.7 ps (8)
   Top hold, shift, FF                       -95.9 ps (1,765)  -21.3 ps (441)
   Hold-fix cells, top                       4.35%             5.15%
   SLVT share, top                           9.3%              10.5%
   TT hold, top, func / shift (own)          +9.9 / -93.3      +8.6 / -64.6
   Flat setup, SS                            -484.1 ps         -487.3 ps
   Flat hold, SS / FF / shift                +24.8 / -29.9 /   +33.9 / -13.9 /
                                             -98.2 ps          -55.5 ps
   core_clk insertion max / mean, skew       723.3 / 675.0,    726.1 / 676.0,
                                             109.5 ps          111.7 ps
   dfi_clk skew, insertion                   17.2, 521.4 ps    17.7, 521.4 ps
   Router markers (flow, ECO)                4, 4              4, 8
   Scan shift, top chains                    48 of 48          48 of 48
   Equivalence, top                          pass              pass
   ========================================  ================  ================

Lines of the sign-off command's slack check on run 16:

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 674 s
   fail hold/shift/SS: -0.003196 ns (at least 0), dfi2_rddata_w1[65] to u_dfi2.part_rddata_w1[65]$_DFF_P_/D; 1 of 76128 endpoints miss
   fail hold/shift/TT: -0.012681 ns (at least 0), dfi2_rddata_w1[65] to u_dfi2.part_rddata_w1[65]$_DFF_P_/D; 8 of 76128 endpoints miss
   fail hold/shift/FF: -0.021251 ns (at least 0), dfi2_rddata_w1[65] to u_dfi2.part_rddata_w1[65]$_DFF_P_/D; 441 of 76128 endpoints miss
   figures: period_ns=0.952 setup_slack_ns=0.003883 hold_slack_ns=-0.021251

In a timing session of build b on sign-off's parasitics and constraints
the misses at FF were 859 strip registers behind the DFI read-data
inputs (down to -23.1 ps) and 27 others (fabric write and read
registers, one scan input).

The own TT check now names a DFI output of channel 0 in shift mode
(-64.6 ps at dfi0_address_p0[4]), which the sign-off command's output
items pass at TT; the cause of the difference is not traced.

5 Not Checked or Open
=====================

The electrical, routing, clocks, sdc, constrained, exceptions and drc
checks did not run on run 16's layout; they last ran on run 15's fourth
trial. IR drop and power were not measured again after run 14. The top's
whole sign-off run was not made. The strip registers' shift hold is left
by the pads at their func limit: the DFI inputs count their shift
budgets from the mean scan_clk arrival, and the delay that FF needs costs
about 1.7 times as much at SS; a fix belongs in the clock paths of the
strip in shift mode or in those budgets, and neither was tried. The
flat misses, slew misses, router markers and core_clk insertion stand in
signoff/pending.
