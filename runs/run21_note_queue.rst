.. ===========================================================================
.. run21_note_queue.rst : the top with the relocation note queue
.. ===========================================================================

##########################################
Run 21: Relocation Note Queue at the Top
##########################################

1 What was run
==============

The top on the RTL of commit ef66461, whose relocation unit holds each
scan's 24 nearest notes as obstacles (specification section 6.4), with the
layout files of commit 35460b8, from synthesis to GDS on 8 threads, then
sign-off's checks of a routed layout at the top (placement, macros, grid
and slack), the own checks and the equivalence of both levels on
sign-off's parasitics, and the rest of sign-off's checks of the top
(section 5). The partition is that of run 19, unchanged; its build came
from CI's clean build of commit c5af7ca, which reproduced run 20, and its
whole sign-off run of run 19 stands.

.. image:: img/run21_top_final.png

2 Causes and fixes
==================

Relocation
   The RTL change is described in the specification (sections 5.2 and
   6.1 to 6.5): notes held as a queue that the commit point passes over,
   frames that the floor passes before a scan ends left out and checked
   at its end, and copies and new frames taking turns. Synthesis counts
   97,049 cells, 7,256 more than run 20 (sign-off's size check: 96,925
   of 99,000).

Spine congestion
   With the note queue, global routing failed (GRT-0116) with 38,110
   tracks of overflow, most of it in the spine beside partitions 0 and 1.
   The placer had put the queue's registers in the free rows under the
   descriptor column, so their wires to the scan and to the distributor
   ran up the spine, which the SRAM pins already crowd. The floorplan
   sized the band for those registers, as band units, and not the spine.
   A fence for the queue in the band's west end made the overflow 318,398
   tracks and setup -145 ps after the tree. The spine now gets
   DMC_SPINE_MARGIN more width for its wires: 10 um left 3,512 tracks of
   overflow and 20 um 832 (run 20: 9,176). The die grows to 394.7 x
   497.9 um, 196,510 um2 of the 200,000 allowed.

Shift hold at outputs
   On the first routed layout, sign-off read -4.0 ps of shift hold at FF
   on 16 DFI outputs of channel 1 (dfi1_init_start worst). The shift
   session now pads output ports that miss shift hold at the input of
   their driving cell, within each port's func setup slack at SS, which
   the func room file holds too. With the registers' margin and guard
   (15 and 12 ps), 1,700 ports took pads and the flow's func setup at SS
   fell to -31.3 ps at DFI outputs, as the late arrival that the shift
   session reads at the port's driver gives less than the pads add at SS.
   With a port margin of 5 ps and a guard of 40 ps, 1,546 ports took pads
   and the flow's setup stayed as before.

3 Trials
========

Trials up to global route ran on 4 threads, whose results up to global
route matched those of 8 threads here (832 tracks both). The later ones
share run 21's layout up to the shift session.

.. table:: Trials of run 21

   ======================================  ================================  ==========================
   Trial                                   Global route                      Timing
   ======================================  ================================  ==========================
   floorplan as in run 20                  failed, 38,110 tracks over        +10 ps after the tree
                                                                             (flow)
   fence for the note queue in the band    318,398 tracks over               -145.4 ps after the tree
   spine 10 um wider                       3,512 tracks over                 +5.9 ps after the tree
   spine 20 um wider (run 21)              832 tracks over                   +12.1 ps after the tree
   shift pads at ports, margin 15 ps,      as run 21                         -31.3 ps at SS (flow)
   guard 12 ps
   shift pads at ports, margin 0, guard    as run 21                         -9.0 ps at SS (flow),
   40 ps                                                                     1,524 ports padded
   ======================================  ================================  ==========================

A trial on run 20's placement, made in parallel and not adopted, traced
the skew of run 20 to the shift roots: building the scan_clk branch
resized every cell between the branch and its sinks, the func trees
behind the clock muxes included, so that the distributor's chain gate
went from ICGx1 to ICGx5p33DC and its registers from 745.9 to 626.0 ps.
Holding those cells fixed took run 20's skew from 156.3 to 120.3 ps.
Run 21's floorplan gives 88.5 ps without that change, so the shift roots
stand as they were.

4 Results
=========

Sign-off's routed checks of the top pass placement, macros, grid and
slack with all 36 items::

   item                      run 20                    run 21
   setup func SS             +10.8 ps                  +17.3 ps, cfg_row_bits[3]
   hold func FF              -8.6 ps, 4 ends           +9.4 ps, partition 4 to a
                                                       relocation FIFO SRAM pin
   hold shift FF             -8.6 ps                   +6.7 ps
   output hold shift FF      pass                      +63.8 ps
   hold func SS, TT          +34.9, +12.1 ps           +40.0, +11.8 ps

The flow's final report reads setup -9.1 ps at SS (u_fabric_wr
port_beats[0], where sign-off reads the port budget from another
reference register), hold +10.5 ps at FF, 185,351 cells and 28,254 um2 of
standard cells, and the router left no marker. The die is 394.7 x 497.9
um (196,510 um2).

The routed netlists of both levels are equivalent to their RTL, and the
own checks with sign-off's parasitics give: scan shift through all 48
chains of the top and 4 of the partition, no unknown control output after
reset, hold-fix cells 5.70% of the top's cell area and 0.98% of the
partition's, SLVT 8.2% and 0.6%, and TT hold in func mode +9.2 ps. Flat
timing over both levels gives core_clk skew 88.5 ps over the flip-flops
and the 34 SRAM clock pins (run 20: 156.3 ps) and insertion 707.0 ps at
most, 660.0 ps mean (run 20: 785.0 and 712.8 ps), dfi_clk skew 15.9 ps
at most and insertion 517.6 ps at most.

Misses of the own checks::

   check                 run 20                         run 21
   TT hold, shift        -95.1 ps, dfi0_address_p0[6]   -4.9 ps, dfi0_wrdata_p0[61]
   flat setup, SS        -822.4 ps, scan_in path        -430.9 ps, scan_in path
   flat hold, FF         -15.9 ps                       -26.9 ps, u_fabric_wr
                                                        head_data[247]
   flat hold, shift      -56.1 ps                       -24.0 ps, read unit holding
                                                        entry scan input
   core_clk insertion    785.0 ps                       707.0 ps

CI's command (``.ci/run``, with an empty HOME) on a clean clone of commit
76010fb, whose build files are those of run 21, built both levels again
and gave the same figures (top setup +17.3 ps, hold +6.7 ps; partition
+19.1 and +7.6 ps), and every step of both lanes passed in 61 minutes,
with the top's other sign-off checks running beside it.

5 Not checked
=============

The top's whole sign-off run in one piece was started on this layout
with six jobs and stopped when the disk filled, after its size, design,
structure, placement, bench, equiv, coverage and crossings checks had
passed. The other checks were then run apart from drc, with eight jobs.
RTL, gate-level simulation, parasitics, corners, power (329 mW in the IR
analysis), LVS and IR (1.65% VDD, 1.58% VSS) pass, and electrical fails
on slew: 1,480 pins over 0.32 ns at SS, up to 0.691 ns, at the
partitions' rr_data outputs and the slice's assembly registers they
drive. After two hours the routing check had written one tile (116
markers, 68 on M5) and the clocks, constraint, exceptions, levels, goals
and faults checks had not reported; they were left running when the
layout was handed in. The drc check was not run on this layout.
