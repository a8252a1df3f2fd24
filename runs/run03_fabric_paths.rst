.. ===========================================================================
.. run03_fabric_paths.rst : placement after the fabric path fixes
.. ===========================================================================

##############################################
Run 3: Placement after the Fabric Path Fixes
##############################################

1 What was run
==============

The flow of run 2 on the RTL of commit cbf35d6 (before a later rename of
one signal in the write port) with the constraints of commit 6923ed7, in
which the scan ports had no budget yet. The read unit keeps two holding
entries per channel again (commit 8479e6a), so the top synthesizes to
93,895 standard cells and 37,412 flip-flops.

.. image:: img/run03_top_place.png

2 Result
========

.. table:: Run 2 against run 3

   =====================================  =============  =============
   Figure                                 Run 2          Run 3
   =====================================  =============  =============
   top worst slack, all groups            -420.1 ps      -504.9 ps
   top worst slack, core_clk data paths   -420.1 ps      -341.6 ps
   fw_cpl_id path                         -317 ps        -106 ps
   top TNS                                -36.6 ns       -23.0 ns
   top congested gcells                   3,064          1,367
   partition setup WNS                    +49.6 ps       +47.1 ps
   =====================================  =============  =============

The worst endpoint of the run is a scan port of a southern partition,
which the constraints of this run time in func mode without a budget.

::

   u_chan6/scan_in[2] (dmc_channel)      820.92 1325.77 -504.85 (VIOLATED)

The worst core_clk data paths are the distributor's wb_ready_first to the
fw_ready pin (-341.6 ps, about 400 ps of wire), copy_waiting to
candidate_end (-254.5 ps), the pending queue's read mux (-212.9 ps), the
core reset synchronizer's fan-out (-211.5 ps) and each partition's rr_data
to the slice's return register (-186.6 ps, wire only).

3 Diagnosis and next step
=========================

The CRC verdict, length check and read-port paths are fixed. What remains
is mostly distance: registers of one unit spread across the fabric band,
and the reset fan-out across the die. The next run needs a register for
fw_ready beside its pin, a reset register beside each unit and partition,
and a floorplan that keeps each fabric unit together. The scan-port budgets
of commit 5e99085 take the scan ports out of the worst list.
