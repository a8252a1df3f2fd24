.. ===========================================================================
.. run18_build_from_synthesis.rst : run 17's files built from synthesis
.. ===========================================================================

#############################################
Run 18: Run 17's Files Built From Synthesis
#############################################

1 What was run
==============

Both levels from synthesis to GDS on the files of commit 461f248, whose
design, constraints and flow are those of run 17, on 8 threads and an
empty build folder, as CI builds them. Then sign-off's checks of a routed
layout at both levels (placement, macros, grid and slack, and routing at
the partition) with two jobs, and the flat timing check at SS on the
parasitics that they extracted, with core_clk judged over the flip-flops
and the SRAM clock pins together. The partition and the top's other checks
were not run on this layout.

.. image:: img/run18_top_final.png

2 Results
=========

Run 17 was built from run 16's func ECO database, so its clock tree and
routing differ from a build of the same files from synthesis. This run
gives the figures that CI makes. CI's run of commit 461f248 reported the
same setup slack and worst hold slack. The table compares them with run 17.

.. table:: Sign-off slack of the top, run 17 and run 18 (ps)

   ==========================  =======  =======
   Item                        Run 17   Run 18
   ==========================  =======  =======
   func setup, SS              +3.9     +6.5
   func hold, SS               +34.7    +33.5
   func hold, TT               +10.9    +12.5
   func hold, FF               +1.8     +2.1
   shift hold, SS              +9.4     +4.4
   shift hold, TT              +19.2    +16.6
   shift hold, FF              +1.3     +4.3
   ==========================  =======  =======

The slack check passed all 36 items and the partition's routed checks
passed (slack 30 of 30, routing 5 of 5). The flat check at SS gives::

   core_clk top flops          32132 pins  min  608.9  mean  674.6  max  721.4 ps
   core_clk partition flops   132632 pins  min  638.9  mean  672.5  max  711.1 ps
   core_clk SRAM clock pins       34 pins  min  670.3  mean  696.6  max  717.0 ps
   PASS core_clk_skew: 112.5 ps over the flops and SRAMs of both levels, at most 120
   FAIL core_clk_insertion: 721.4 ps at most over the flops and SRAMs, 650 allowed
   FAIL setup_slack: worst -483.7 ps flat at slow, at least 0
   PASS hold_slack: worst 22.4 ps flat at slow, at least 0

The SRAM clock pins lie inside the flip-flops' range, so counting them
leaves the skew at the flip-flops' 112.5 ps. The bad case that clocks one
descriptor SRAM straight from the core_clk pin fails core_clk_skew, as it
must.

3 Not checked
=============

The flat check at FF and in shift mode, the other own checks and the
whole sign-off run were not run on this layout.
