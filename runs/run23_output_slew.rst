.. ===========================================================================
.. run23_output_slew.rst : partition output slew and gated scan inputs
.. ===========================================================================

###################################################
Run 23: Partition Output Slew and Gated Scan Inputs
###################################################

1 What was run
==============

Both levels on the files of commit cdb052c, from synthesis to GDS on 8
threads (the top) and 4 (the partition). The RTL is that of run 22 with
one change at the top: the partitions' scan_in pins pass through an AND
with scan_en, as their scan_out pins already did (commit c783d37). The
partition's constraints give every output a transition limit of 150 ps
(commit 987737f). The partition had sign-off's whole run with
``--record``. The top had a whole run on the layout of its fourth build
(commit 85b8bec), which differs from the last only by the 24 pads of the
last ECO session, and sign-off's routed checks and the own checks on the
last.

.. image:: img/run23_top_final.png

.. image:: img/run23_chan_final.png

2 Causes and fixes
==================

Slew at the partitions' rr_data outputs
   Run 22's top failed sign-off's electrical check on 1,234 pins, the
   slice registers that the partitions' rr_data outputs drive. In the
   partition, timing repair had replaced the port buffer of rr_data[23]
   with a buffer 193 um east of the pin, beside its register, so that one
   BUFx4 drove 47.9 fF of wire to the west edge and the pin saw 554 ps of
   transition at SS. The partition's own checks do not judge a port's
   slew, so only the top saw it, through the slow view. With a limit of
   150 ps on the outputs in the partition's constraints, the repairs put
   the drivers beside the pins: the worst output transition at SS fell
   from 554 ps (38 outputs over 320 ps) to 99 ps, for 77 more cells, and
   the partition's setup at SS rose from +11.6 to +24.6 ps in the flow.

Partition scan inputs in func mode
   Flat timing of run 22 read -711.5 ps of setup at SS from the north
   edge's scan_in pins to a partition chain's first flop, a wire that
   func mode timed because nothing gated it. The RTL now gates each
   partition's four scan_in bits with scan_en at the top.

scan_clk branch
   The first top build of run 23 failed sign-off's shift hold by up to
   45.0 ps, at channel 0's DFI registers. Global placement had buffered
   the scan_clk net, which func mode holds constant, as a long data wire:
   a chain of 24 buffers that passed the muxes one after another, so the
   tree that the shift session builds on the branch was built on several
   nets and the dfi_clk muxes got scan_clk at 301 to 556 ps at FF. The
   shift session now takes those buffers off before it builds the branch
   (commit 4b97d11), and the muxes got it at 415 to 447 ps.

SRAM data pin hold at FF
   The second build passed shift hold and setup (+6.2 ps), and failed
   func hold at FF by 1.3 ps at one write FIFO data pin of slice 1, fed
   by the slice's assembly register, where the fast ECO session had kept
   its 15 ps margin. That session now pads SRAM input pins to 20 ps, a
   delay cell beside the pin where the pin keeps 60 ps of func setup
   slack at SS, as it pads the fabric-fed registers (commit 85b8bec).

3 Trials
========

The trials below are the top's five builds of run 23.

.. table:: Top builds of run 23

   ==============================  ===========================  ====================================
   Build                           Flow at SS and FF            Sign-off's slack check
   ==============================  ===========================  ====================================
   gated scan_in, new partition    setup -44.2 ps, hold -5.7    fails: shift hold -45.0 ps (channel
                                                                0 DFI), func hold FF -9.5 ps
   scan_clk repair buffers off     setup +8.6 ps, hold +1.1     fails: func and shift hold FF -1.3
                                                                ps at one FIFO data pin
   SRAM pins padded to 25 ps       setup -303.9 ps, hold -0.9   not run: pads placed at the SRAM's
                                                                origin, 1,364 pads in all
   SRAM pins padded to 20 ps,      setup +8.8 ps, hold +0.1     whole run: fails func and shift
   pads beside the pin                                          hold FF -2.5 ps at the same pin
   last FF session after the SS    setup +8.8 ps, hold +7.2     passes 36 of 36 (run 23)
   session (commit cdb052c)
   ==============================  ===========================  ====================================

The third build placed each SRAM pad at the corner of its SRAM, as the
register pads are placed at their register, and the wire from there to
the pin cost the descriptor SRAM's address pins up to 304 ps. The pads
now go beside the pin itself.

The fourth build padded 189 SRAM pins, but not the one that had missed,
which kept more than 20 ps at FF in the fast session. The SS session
after it repaired setup on a path that shares that pin's last buffers and
took its hold at FF to +0.1 ps in the flow's extraction, which sign-off
read as -2.5 ps (the flow's timer on sign-off's extraction read -2.6 ps).
The pin's SRAM is clocked 116 ps after the assembly register at FF and
needs 50 ps of hold. A last session of the fast corner alone now follows
the SS session and pads every end under 10 ps of FF hold within the
setup slack at SS that the SS session leaves (24 pads; 9 SRAM pins of
slice 0 kept too little setup slack to take one).

4 Results
=========

The partition's whole sign-off run gives SIGNOFF PASS with 27 checks
(setup +42.6 ps at SS, hold +6.9 ps at FF; run 19: +19.1 and +7.6 ps),
and its electrical check now judges the outputs at the 150 ps of the
constraints: the worst is dfi_address_p1[7] at 101 ps at SS.

Sign-off's routed checks of the top's last build pass placement, macros,
grid and slack with all 36 items::

   item                      run 22                    run 23
   setup func SS             +16.0 ps                  +6.1 ps
   hold func FF              +4.0 ps                   +8.5 ps
   hold shift FF             +4.0 ps                   +5.7 ps
   hold func SS, TT          +37.6, +12.5 ps           +39.2, +10.6 ps

The flow's final report reads setup +8.8 ps at SS and hold +7.2 ps at FF,
183,020 cells and 28,356 um2 of standard cells; global routing ends with
1,274 tracks of overflow, and the router left no marker. Synthesis counts
98,512 cells and 36,944 registers (size check: 98,346 of 109,500).

The top's whole run, on the layout of the fourth build, passed 22 checks:
size, structure, placement, design, grid, equivalence, RTL, crossings,
bench, coverage, power (400 mW at TT), parasitics, corners, IR (1.73% on
VDD, 1.62% on VSS), gate-level simulation, macros, mutants (29 of 30),
constrained, sdc, LVS, drc (258 rules on 400 of 2,000 windows) and the
lock. The routing, exceptions and levels checks passed all their items
and failed only on their rows in signoff/pending, which are removed.
It failed these::

   check        result
   slack        hold -2.5 ps at FF, one FIFO data pin (the last build pads it)
   clocks       port skew of core_clk at SS 53.9 ps against 47.6,
                534 of 1,121 port registers
   electrical   slew: 5 pins over 0.32 ns, the partitions' test_mode
                pins, up to 0.474 ns at SS (run 22: 1,234 pins, 0.682 ns)
   goals        256.9 and 256.3 Gb/s against 260, 2 read-bound misses

The own checks on sign-off's parasitics of the last build: scan shift
through all 48 chains of the top and 4 of the partition, no unknown
control output after reset, TT hold +8.2 ps in func mode and +11.6 ps in
shift mode (run 22: -22.3 ps in shift mode), hold-fix cells 5.54% of the
top's cell area and 0.83% of the partition's, and SLVT 8.0% and 0.5%. The
routed netlists of both levels are equivalent to their RTL.

Flat timing over both levels::

   check                 run 22                         run 23
   setup, SS             -711.5 ps, scan_in path        -37.9 ps, fr_req_ready
   hold, SS              +31.4 ps                       +35.5 ps
   hold, FF              -56.1 ps, head_data[250]       -16.9 ps, head_data[140]
   hold, shift           -45.5 ps                       -14.3 ps, slice 3 scan input
   core_clk skew         140.9 ps                       144.8 ps against 120
   core_clk insertion    734.3 ps                       763.1 ps against 650
   dfi_clk skew          25.4 ps                        13.9 ps

5 Not checked
=============

A trial after the last build aimed at the slew at the test_mode pins:
the SS session ran the design repair on the extracted wires with
test_mode's case analysis lifted and 25% of the slew limit in hand. It
found 258 slew violations and 1,870 long wires, inserted 2,883 buffers and
resized 1,926 cells, so that 17,775 nets were routed again, and the
router's violations then went up and down between 97 and 209 for two
rounds of rerouting at the markers. The trial was stopped and not kept.
The flow's timer had put the worst test_mode pin at 0.404 ns, where
sign-off read 0.474 ns.

Sign-off's checks other than the routed ones were not run again on the
last build, which adds 24 pads to the layout of the whole run. The causes
of the flat misses, of the port skew and of the slew at the test_mode
pins were not traced. CI's command (``.ci/run``, with an empty HOME) on
a clean clone of commit cdb052c built both levels again and gave the same
figures (top setup +6.1 ps, hold +5.7 ps; partition +42.6 and +6.9 ps),
and every step of both lanes passed in 49 minutes.
