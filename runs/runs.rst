.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

########
Run Log
########

Each run below is one build of both levels from a clean build folder, on the
files of the commit named. Std cells count every placed standard cell,
taps and repair buffers included. Slack is setup slack at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 30 ps setup uncertainty and ideal clocks,
as the placer's timing reports it after placement. Hold is before any clock
tree. Overflow is the count of global-route cells over capacity in the
placer's trial route. No run has reached routing, so no DRC count exists.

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
   ===  ========  ===========  =========  ========  ==========  ========  ========  =======  ==========  ==============

Each run has a record in this folder under its number.
