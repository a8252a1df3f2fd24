.. ===========================================================================
.. run22_note_map.rst : the top with the relocation note map
.. ===========================================================================

######################################
Run 22: Relocation Note Map at the Top
######################################

1 What was run
==============

The top on the RTL of commit 06b00d7, whose relocation unit marks each
scan's notes in a map of rows and clears a stretch for a new frame that
finds no room (specification sections 5.2 and 6.1 to 6.5), with the
layout files of commit 8589243, from synthesis to GDS on 8 threads, then
sign-off's checks of a routed layout at the top (placement, macros, grid
and slack) and at the partition (placement, grid, slack, routing, sdc,
constrained and exceptions). The partition is that of run 19, unchanged,
built again from a clean build folder, and its figures came out as
before (setup +19.1 ps, hold +7.6 ps).

.. image:: img/run22_top_final.png

2 Causes and fixes
==================

Relocation
   The note map replaces the note queue of run 21, and the stretch cleared
   for a waiting frame adds a compare of the candidate in the distributor
   and one of each scanned frame in the relocation unit. Synthesis counts
   98,668 cells, 1,619 more than run 21 (sign-off's size check: 98,530 of
   99,000), and 36,944 registers. The floorplan of run 21 placed and
   routed the top without a change: the flow's setup at SS after routing
   was +6.0 ps and the router left no marker.

Fabric input hold at FF
   On the first routed layout sign-off read -1.2 ps of func hold at FF at
   fw_data[149] and -0.6 ps at fw_data[140], both into the fabric write
   unit's head registers, where the fast ECO session had kept its 15 ps.
   Sign-off counted the ports' budget from slice 6's assembly registers
   (431.4 ps at FF), 64 ps before the head registers' clock, and the
   session, on its own extraction, from another register. A margin of 25
   ps for every end took 24,218 cells and was not kept. Padding every
   register pin fed by an input port to 25 ps, with a delay cell a round
   where the pin keeps 60 ps of func setup slack at SS, took 1,542 cells
   and passed sign-off's slack check, but took the hold cells to 7.10% of
   the cell area, over the clock plan's 7%. The fast session now pads only
   the pins fed by the fabric ports (fw_* and fr_*) that way, 411 cells,
   since the DFI and APB inputs passed with the session's own margin.

3 Trials
========

The trials share run 22's layout up to the typical ECO session.

.. table:: Trials of run 22

   ======================================  ==========================  ==================================
   Trial                                   Cells added at FF           Sign-off hold at FF
   ======================================  ==========================  ==================================
   fast session margin 15 ps               300                         -1.2 ps, fw_data[149], 2 ends
   fast session margin 25 ps               24,218                      not judged, not kept
   margin 15 ps, input-fed pins to 25 ps   300 and 1,542               +3.9 ps; hold cells 7.10%
   margin 15 ps, fabric-fed pins to 25 ps  300 and 411                 +4.0 ps (run 22); hold cells 6.89%
   ======================================  ==========================  ==================================

4 Results
=========

Sign-off's routed checks of the top pass placement, macros, grid and
slack with all 36 items::

   item                      run 21                    run 22
   setup func SS             +17.3 ps                  +16.0 ps
   hold func FF              +9.4 ps                   +4.0 ps
   hold shift FF             +6.7 ps                   +4.0 ps
   hold func SS, TT          +40.0, +11.8 ps           +37.6, +12.5 ps

The flow's final report reads setup +5.9 ps at SS and hold -1.0 ps at FF
in its session of both corners, whose port references differ from
sign-off's, 188,953 cells and 28,971 um2 of standard cells, global
routing ends with 684 tracks of overflow, and the router left no marker.
The die is 394.7 x 499.5 um (197,146 um2).

The routed netlists of both levels are equivalent to their RTL, and the
own checks with sign-off's parasitics give: scan shift through all 48
chains of the top and 4 of the partition, no unknown control output after
reset, hold-fix cells 6.89% of the top's cell area and 0.98% of the
partition's, SLVT 7.5% and 0.6%, and TT hold in func mode +10.8 ps. Flat
timing over both levels gives core_clk insertion 734.3 ps at most and
644.5 ps mean, dfi_clk skew 25.4 ps at most and insertion 578.1 ps at
most.

Misses of the own checks::

   check                 run 21                         run 22
   TT hold, shift        -4.9 ps, dfi0_wrdata_p0[61]    -22.3 ps, dfi0_address_p0[12]
   flat setup, SS        -430.9 ps, scan_in path        -711.5 ps, scan_in path
   flat hold, FF         -26.9 ps, head_data[247]       -56.1 ps, head_data[250]
   flat hold, shift      -24.0 ps                       -45.5 ps, distributor scan
                                                        input
   core_clk skew         88.5 ps (passed)               140.9 ps against 120
   core_clk insertion    707.0 ps                       734.3 ps

The top's tree is longer on this RTL: its flip-flops lie at 628.0 to 727.6
ps and the SRAM clock pins at 680.8 to 734.3 ps at SS, while the
partitions' flip-flops start at 593.4 ps, so the skew over both levels
fails again. Its cause in the tree builder was not traced.

At the partition, sign-off's routed checks pass placement, grid, slack
(30 of 30, setup +19.1 ps, hold +7.6 ps), routing (5 of 5), sdc,
constrained and exceptions.

5 Not checked
=============

Sign-off's electrical check alone fails on slew in both modes: 1,234 pins
over 0.32 ns at SS (851 at TT, 728 at FF), up to 0.682 ns, at the slice
registers that the partitions' rr_data outputs drive (run 21: 1,480, up
to 0.691 ns). Sign-off's drc check alone passes: 258 rules on 400 of the
die's 2,000 windows with no violation, and the GDS holds every wire, via,
pin and cell of the database (78 minutes with four jobs). Its clocks check
alone had not reported after an hour when the layout was handed in. The
top's other sign-off checks (routing, constraints, exceptions, levels,
goals, faults and the rest of a whole run) were not run on this layout.

CI's command (``.ci/run``, with an empty HOME) on a clean clone of commit
8589243 built both levels again and gave the same figures (top setup
+16.0 ps, hold +4.0 ps; partition +19.1 and +7.6 ps), and every step of
both lanes passed in 41 minutes.
