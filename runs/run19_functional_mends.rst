.. ===========================================================================
.. run19_functional_mends.rst : both levels after the functional mends
.. ===========================================================================

######################################
Run 19: Both Levels After the Mends
######################################

1 What was run
==============

Both levels from synthesis to GDS on 8 threads, on the RTL that counts each
channel's write pointer from the reset, holds a lookup behind a waiting
release and gives the descriptor a generation and a copy bit (commits
51ec906, 952a6a3 and eefc650), with the flow files of commit 2c72a72. The
build was made in stages. Each stage was made again when its inputs
changed, and the figures below are those of the last build, in which the
partition is that of the first. Then sign-off's checks of a routed layout
at the top (placement, macros, grid and slack) and the partition's whole
sign-off run with four jobs.

.. image:: img/run19_top_final.png

The picture shows the read assembly of each slice held in a fence beside
its partition's west edge.

2 Causes and fixes
==================

The sequencer change grew the partition by 242 synthesized cells, so its
outline grew by 0.97 um and the top's partitions moved 1.02 um east. Three
problems followed, each traced in the layout before the next build.

M7 over the east edge
   The router left 197 markers (80 shorts on M6) along every partition's
   east edge, 80 to 110 nm past it, between the vias of neighbouring DFI
   pins. The top's M7 stripes are laid at a fixed pitch from the core's
   west edge, and a VSS pair now covered the edge, so the DFI pins had only
   M4 to M6 to leave by. In run 18 the same pair lay 0.7 um east of the
   edge. Moving the partition's outline back to run 18's phase on the M5
   grid left 140 markers, which ruled the track grid out. The top's grid
   now sets the M7 pairs half a pitch from the partitions' east edge,
   computed from the placed partitions (flow/scripts/pdn_top.tcl), and the
   router ends with no marker.

Read assembly in the band
   Sign-off's func setup at SS read -69.3 ps with 632 ends missing, all
   but a few from the partitions' rr_data to the slices' assembly
   segments. The placement fence that should hold those registers beside
   the partition matched the read return stage, a unit that no longer
   exists, so the assembly followed the read chain into the fabric band,
   up to 420 um from the return pins, and the partition's return mux, now
   placed further from its pins, took 626 ps to the pin. The fence now
   holds the segments, their count and rr_ready
   (flow/scripts/macro_place_top.tcl). A trial that gave the partition's
   return outputs 60% of the period outside instead was stopped when the
   fence's build, run beside it, had already cleared those ends.

Fabric inputs and one FIFO pin
   Sign-off then read -47.1 ps on 16 fabric input ends (fr_rsp_ready,
   fw_valid and fw_data to the read and write units) and -0.7 ps of hold
   at FF on one relocation FIFO SRAM data pin fed by partition 7. A port
   budget takes its reference register from the clock arrivals that the
   constraints find when they are read, and the ECO sessions read their
   constraints before the parasitics, so they took other registers than
   sign-off's sessions and saw the inputs up to 45 ps better. Three steps
   followed, each built and judged by sign-off's slack check: a last ECO
   session of the slow corner alone that sizes the ends missing setup
   (-35.2 ps on 15 ends left, since it too read the constraints first);
   every top session reading the parasitics first (-8.6 ps on 3 ends,
   which sizes alone did not clear, and -0.4 ps of hold at the FIFO pin,
   whose long wire sign-off extracts at minimum RC at FF); and the slow
   session allowed to buffer, with 15 ps of hold kept at FF instead of 5.
   The partition's sessions keep the earlier order, under which its whole
   run passes.

The flow's final report reads its constraints before the parasitics and
loads SS and FF together, so its port budgets count from other reference
registers than sign-off's, and its figures differ from sign-off's in
section 3.

.. table:: Flow's final report of the top

   ==================  =======  =========  =========
   Item                Run 18   First      Run 19
                                fence
   ==================  =======  =========  =========
   setup WNS, SS (ps)  -1.0     -66.7      -4.1
   setup TNS (ps)      -1.0     -68.3      -15.7
   hold, fast (ps)     +6.8     -0.0       -30.6
   router markers      3        0          0
   ECO markers         8        0          0
   cells               170,894  174,918    174,309
   std area (um2)      26,698   27,835     27,765
   ==================  =======  =========  =========

The top's global route ends with 9,061 tracks over capacity (run 18:
2,306), most of them beside the new fences, and the router clears them.
The partition's ends with 1,912.

3 Results
=========

Sign-off's slack check of the top (placement, macros and grid pass)
gives, at each step of section 2::

   step                       func setup SS          hold FF (func, shift)
   read assembly fenced       -47.1 ps, 16 ends      -0.73 ps, 1 end
   + slow corner session      -35.2 ps, 15 ends      -0.91 ps, 1 end
   + parasitics first         -8.6 ps, 3 ends        -0.42 ps, 1 end
   + buffers, 15 ps at FF     -8.6 ps, 2 ends        -2.64 ps, 2 ends

The last row is run 19 (commit 2c72a72): 33 of 36 items pass, func hold
+33.3 ps at SS and +12.6 ps at TT. The setup miss is fr_rsp_ready to the
read unit's output clock gate, whose enable logic the slow session could
not speed up. The hold misses are FIFO SRAM data pins (slice 1's write
FIFO from its assembly register, slice 7's relocation FIFO from partition
7). The FF session met their hold with room, and the slow session's
rerouting and sign-off's minimum RC took it below zero (run 20 record).
A build that keeps 15 ps of
hold in the typical session, where the SRAM view is loaded, was started
after this record and is not judged here.

The partition's whole run on this layout passed 27 checks with four jobs
(slack 30 of 30: func setup +19.1 ps at SS, hold +7.6 ps at FF in both
modes; bench, coverage, mutants, gate-level simulation, LVS, DRC, IR
0.16%, power 8.8 mW). Its record check failed, because the layout and the
bench moved the figures recorded from run 13: bench_write_gbps 256.7
against 251.1, bench_read_bound_misses 3 against 1, power 8.80 mW against
9.08 and wire length 378,050 um against 356,740. The record is renewed
by a whole run with ``--record``.

The flat timing check was not run on this layout, since the top was
built again before its parasitics could be read, so core_clk skew and
insertion over the flip-flops and SRAM clock pins stand at run 18's
figures.

4 Not checked
=============

The top's whole sign-off run was not made on this layout, so its
electrical, routing, drc, exceptions, power, IR, levels and record checks
stand as on run 17. The flat timing checks and the own checks were not
run on this layout. The
partition's record was not renewed.
