.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

########
Run Log
########

Each run below is one build of both levels from a clean build folder, on the
files of the commit named. Std cells count every placed standard cell,
taps and repair buffers included, fill aside. Slack is setup slack at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty. At placement the clocks are ideal, hold is before any clock
tree, and overflow is the count of global-route cells over capacity in
the placer's trial route. After routing, slack and hold (fast corner) come
from the flow's final report on extracted wires, overflow is the tracks
over capacity at the end of global routing, and DRC is the router's count
of violations.

.. table:: Runs

   ===  ========  ===========  =========  ========  ==========  ========  ========  =======  ==========  ==============
   Run  Commit    Level        Stage      WNS (ps)  TNS (ns)    Hold      Overflow  DRC      Std cells   Std area (um2)
   ===  ========  ===========  =========  ========  ==========  ========  ========  =======  ==========  ==============
   1    35517b1   dmc_channel  placement  +67.2     0           -33.0     593       not run  26,833      5,543
   1    35517b1   geelbek_dmc  placement  -534.3    -99.2       +32.0     21        not run  175,740     28,483
   2    39cdf68   dmc_channel  placement  +49.6     0           -33.0     756       not run  26,974      5,553
   2    39cdf68   geelbek_dmc  placement  -420.1    -36.6       -8.4      3,064     not run  142,617     23,386
   3    cbf35d6   dmc_channel  placement  +47.1     0           -33.1     576       not run  not kept    not kept
   3    cbf35d6   geelbek_dmc  placement  -504.9    -23.0       -8.4      1,367     not run  152,152     25,586
   4    f985fa5   dmc_channel  routed     +55.4     0           +2.3      0         0        33,083      6,063
   4    f985fa5   geelbek_dmc  routed     -189.8    -25.5       -20.0     13,063    0        216,983     30,801
   5    05cc095   dmc_channel  routed     +38.3     0           +6.8      0         0        29,559      5,837
   5    05cc095   geelbek_dmc  routed     -301.3    -73.6       +8.4      13,375    0        199,947     29,621
   6    d7fb4e9   dmc_channel  routed     +96.2     0           +4.7      0         0        29,284      not kept
   6    d7fb4e9   geelbek_dmc  routed     -388.1    -203.8      -3.5      1,421     0        183,173     28,506
   7    e380547   dmc_channel  routed     +34.3     0           +6.0      0         0        44,964      not kept
   7    e380547   geelbek_dmc  stopped    not kept  not kept    not kept  not kept  not run  not kept    not kept
   8    1279623   dmc_channel  routed     +12.8     0           +7.1      0         0        44,014      9,196
   8    1279623   geelbek_dmc  global     not kept  not kept    not kept  1,447     not run  not kept    not kept
   9    d414c65   geelbek_dmc  global     not kept  not kept    not kept  8,216     not run  not kept    not kept
   10   eaf0619   dmc_channel  routed     +30.3     0           +5.8      0         0        43,713      9,154
   10   eaf0619   geelbek_dmc  routed     -262.1    -82.1       -15.9     1,133     0        182,424     29,171
   11   81ded2c   dmc_channel  routed     +30.4     0           +7.6      1,876     0        44,034      9,167
   11   81ded2c   geelbek_dmc  routed     -255.5    -212.2      +5.5      1,509     0        178,293     28,973
   12   ad1e978   geelbek_dmc  routed     -298.2    -210.7      +11.9     not kept  0        150,768     23,540
   13   d8b6cb6   dmc_channel  routed     +31.2     0           +11.0     2,321     0        42,606      8,950
   13   d8b6cb6   geelbek_dmc  routed     -26.9     -0.2        +12.1     2,574     4        175,900     27,286
   14   ac52b6f   geelbek_dmc  routed     -34.9     -0.1        +12.2     not kept  3        175,844     27,282
   15   be6ca19   geelbek_dmc  routed     -0.0      -0.0        +10.6     2,351     4        170,588     26,659
   16   aa0b549   geelbek_dmc  routed     -5.6      -0.0        +9.8      2,304     4        172,801     26,880
   17   91af1c5   geelbek_dmc  routed     -5.6      -0.0        +8.0      2,304     4        171,107     26,707
   18   461f248   geelbek_dmc  routed     -1.0      -0.0        +6.8      2,306     3        170,894     26,698
   19   2c72a72   dmc_channel  routed     +19.1     0           +7.6      1,912     0        41,997      not kept
   19   2c72a72   geelbek_dmc  routed     -4.1      -0.0        -30.6     9,061     0        174,309     27,765
   20   6d06b2c   geelbek_dmc  routed     +4.6      0           -30.4     9,061     0        174,193     27,759
   21   35460b8   geelbek_dmc  routed     -9.1      -0.0        +10.5     832       0        185,351     28,254
   22   8589243   geelbek_dmc  routed     +5.9      0           -1.0      684       0        188,953     28,971
   23   cdb052c   dmc_channel  routed     +24.6     0           +8.0      3,303     0        42,074      8,935
   23   cdb052c   geelbek_dmc  routed     +8.8      0           +7.2      1,274     0        183,020     28,356
   ===  ========  ===========  =========  ========  ==========  ========  ========  =======  ==========  ==============

Run 4 ran the flow of commit f985fa5 on the RTL of commit 6ffa6a1. Run 6
took the top floorplan scripts of commit 5719f10 and the reset unit of
commit ff0b6f9 before they were committed; its record names the files.

Run 7's top was stopped in global routing, where repair ran away (its
record). Run 8's top stopped with an error in global routing, and run 9
repeated the top's placement and global route on run 8's partition. From
run 8 on, overflow counts the tracks over the router's adjusted capacity,
where gcell edges may still have free tracks; run 8 had 133 edges short
of tracks and the others none.

Run 23 built the partition once and the top five times on the way to the
files of commit cdb052c (its record), and the table gives the last build.
The partition's files of that commit gave the same layout as those it was
built from.

Runs 12, 14, 15, 16 and 17 built the top alone, on the partitions of
runs 11, 13, 13, 13 and 13. Run 17 started from run 16's func ECO, whose
inputs did not change. Run 15 started from run 14's placement, whose inputs did not
change, on 6 threads; its record gives five trials on the way.
The top DRC of runs 13 to 17 counts the router's markers, and their func
ECO left four more (in run 15 the same four; in runs 16 and 17 the ECO sessions
end with 8). The WNS of runs 16 and 17 is the flow's own report at SS with the FF
window of the PHY latency; sign-off's func setup at SS is +3.9 ps.

Run 18 built both levels of run 17's files from synthesis, as CI does,
and its row gives the top.

Run 19's partition row gives sign-off's func setup and hold at FF, since
the partition's final report was not made; its top row gives the flow's
report, whose port budgets differ from sign-off's (run 19 record). The
top's ECO sessions counted no marker.

Run 20 built the top alone on run 19's partition and RTL, with new
routed ECO sessions; its hold is the flow's combined report, and
sign-off's func setup at SS is +10.8 ps and hold at FF -8.6 ps (run 20
record).

Run 21 built the top alone on run 19's partition, with the relocation
unit's note queue (RTL of commit ef66461) and a spine 20 um wider; its WNS
is the flow's report, whose port budget at u_fabric_wr differs from
sign-off's, where func setup at SS is +17.3 ps and every slack item
passes (run 21 record).

Run 22 built the top alone on run 19's partition, with the relocation
unit's note map and cleared stretch (RTL of commit 06b00d7) on run 21's
floorplan; its hold is the flow's combined report, and sign-off's func
setup at SS is +16.0 ps and hold at FF +4.0 ps, with every slack item
passing (run 22 record).

Each run has a record in this folder under its number.
