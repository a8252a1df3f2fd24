.. ===========================================================================
.. run20_gate_and_fifo_hold.rst : the top's last setup and hold misses
.. ===========================================================================

#########################################
Run 20: Clock Gate Enable and FIFO Hold
#########################################

1 What was run
==============

The top on run 19's RTL and partition, with the flow files of commit
6d06b2c, from synthesis to GDS on 8 threads, then sign-off's checks of a
routed layout at the top (placement, macros, grid and slack). Its ECO
sessions up to the typical one were made with the files of commit
e9c84c4, which differ from 6d06b2c's only in the FF session. The
partition is run 19's, unchanged, and its whole sign-off run on it was
made again with ``--record``. A build of the same files from a clean
folder gave run 19's top exactly up to the routed ECO, so the trials below
changed only the ECO sessions, except the first.

.. image:: img/run20_top_final.png

2 Causes and fixes
==================

Two misses were left in run 19, both traced on its routed database with
sign-off's parasitics read into the flow's own timing sessions.

Clock gate enable
   fr_rsp_ready reached the read unit's output clock gate 8.6 ps late at
   SS. The gate takes its clock 240 ps before the reference register of
   the port budget, and the enable's last gate sat 52 um west of the clock
   gate, beside its other inputs, so the enable's wire gave a slew of 79 ps
   and the clock gate a setup time of 78 ps. Every other path into that
   gate had 324 ps or more to spare. The func ECO session now places a
   clock gate whose enable misses setup beside the enable's last cell
   (flow/scripts/eco_gate_pull.tcl): the output gate moved 59.6 um and the
   distributor's frame gate 24.9 um, and the later hold sessions see the
   new clock. The end passes with room, and func setup at SS is +10.8 ps
   in sign-off.

FIFO SRAM hold
   Run 19's record put the hold misses at FIFO SRAM data pins down to the
   FF session not timing the SRAMs. That was wrong: the session reads the
   SRAM view at FF, and after it the pin of run 19 kept 24.8 ps. The slow
   session then routed a neighbouring wire again, the pin's driving net
   fell from 15.5 fF to 8.8 fF, and 4.9 ps were left, which sign-off's
   minimum RC made -2.6 ps. On slice 1 the assembly registers take their
   clock behind their own gate, 138 ps before the FIFO SRAMs' clock pins
   at FF, and the SRAMs' hold check is 50 ps, so the path from the
   assembly register needs about 170 ps at FF. The same pins take the
   distributor's write data through one mux, and that path binds setup
   at SS, so pads after the mux serve one check at the cost of the other.

3 Trials
========

Each trial was judged by sign-off's slack check or by the flow's own
timing of its final layout, as the table says. All but the first
share run 19's layout up to the routed ECO.

.. table:: Trials of run 20

   ======================================  ==========================  ==========================
   Trial                                   Setup at SS                 Hold at FF
   ======================================  ==========================  ==========================
   one clock gate per 64 bits of the       not judged: overflow        not judged
   output register (RTL, nine gates)       24,709 against 9,061, 41
                                           router markers left
   the enable's last three cells placed    -54.4 ps at the gate,       not judged
   at the gate, SRAM checks widened by     -101 ps at FIFO data pins
   half in the FF session                  (flow's timing)
   the gate placed at the enable's last    +11.6 ps (sign-off)         -3.1 ps on 2 ends
   cell, SRAM checks widened by a fifth                                (sign-off)
   the gate placed at the enable's last    +10.8 ps (sign-off)         -8.6 ps on 4 ends
   cell (run 20)                                                       (sign-off)
   run 20 and a last FF session that       -32.2 ps, TNS -216.7 ps     not judged
   pads the launching branch of SRAM       (flow's report)
   inputs below 20 ps (161 pads)
   ======================================  ==========================  ==========================

The RTL trial built a different placement, so it is not comparable: its
congestion moved to the north-west corner of the partition column, and
it was stopped at its first routed ECO. Moving the enable's cells to the
gate made the end worse, because they drive other loads where they were.
Widening the SRAMs' setup and hold checks in the FF session padded the
FIFO data pins (2,515 more hold cells by half, 1,113 by a fifth), the
padding broke setup at SS by up to 84 ps, and the slow session, which
does not time FF, sized the pads down again: slice 1's pin
``wdata_in[57]`` kept 49.3 ps after the FF session and -3.1 ps in
sign-off once two pads had been made smaller. Run 20 keeps the gate
placement alone. The last trial padded, after the slow session, the
first net of each SRAM input's worst hold path, so that the pads would
sit off the distributor's setup path. Some of those first nets lie on
paths that bind setup at SS as well, and the FF session does not time
SS, so it was not adopted; the pads need each branch's setup room at SS,
as the shift session's pads have, before they can be placed.

4 Results
=========

Sign-off's routed checks of the top pass placement, macros and grid, and
slack with 34 of 36 items::

   item               run 19                      run 20
   setup func SS      -8.6 ps, fr_rsp_ready to    +10.8 ps, distributor run mask
                      the output clock gate       to wr_idle
   hold func/shift FF -2.6 ps, 2 ends             -8.6 ps, 4 ends, slice 1 FIFO
                                                  SRAM data pins
   hold func SS, TT   +33.3, +12.6 ps             +34.9, +12.1 ps

The four hold ends are the data pins of slice 1's FIFO SRAMs, and the
worst reads::

   g_spine[1].u_slice.assembly_data[17]/QN to
   g_spine[1].u_slice.u_fifo_low.u_ram/wdata_in[17]      -8.6 ps (VIOLATED)
   setup at SS on the same pin, from u_distributor.dw_channel[1]
   through two hold pads after the mux                   +69.6 ps

In the FF session that pin kept 25.5 ps, with 45.6 ps of delay on the wire
from its last buffer to the SRAM. The slow session routed that wire
again, and the final extraction gives it 16.1 ps, so the flow's own
timing reads -2.8 ps at FF and sign-off, at minimum RC, -8.6 ps.

The flow's final report reads setup +4.6 ps at SS with no TNS, 174,193
cells and 27,759 um2 of standard cells (run 19: -4.1 ps, 174,309 cells).
The routed ECO sessions added 409 cells at FF and 92 at SS (run 19: 445
and 8), and the router left no marker. The routed netlists of both levels
are equivalent to their RTL, and the own checks on this layout with
sign-off's parasitics give: scan shift through all 48 chains, no unknown
control output after reset, hold-fix cells 6.09% of the top's cell area
and 0.98% of the partition's, SLVT 7.6% and 0.6%, and TT hold in func
mode +9.4 ps. They miss TT hold in shift mode (-95.1 ps at a DFI output
of channel 0, where sign-off's output item passes) and flat timing:
setup -822.4 ps at SS at a partition chain's scan input, hold -15.9 ps
at FF and -56.1 ps in shift mode, core_clk skew 156.3 ps and insertion
785.0 ps at most (mean 712.8 ps) over the flip-flops and SRAM clock pins.

CI's command (``.ci/run``, with an empty HOME) on a clean clone of commit
c5af7ca, whose layout files are those of run 20, built both levels again
and gave the same figures (setup +10.8 ps, hold -8.6 ps, 174,193 placed
cells), and every step of both lanes passed in 43 minutes.

The partition's whole sign-off run on run 19's layout, made again with
``--record`` and four jobs in 46 minutes, gives SIGNOFF PASS with 27
checks, and its 19 figures now stand in runs/signoff.csv (setup +19.1
ps, hold +7.6 ps, 11,363 um2, 8.80 mW).

5 Not checked
=============

The top's whole sign-off run was not made on this layout, so its
electrical, routing, drc, exceptions, power, IR, levels and record checks
stand as on run 17. Branch pads guarded by their setup room at SS were
not built.
