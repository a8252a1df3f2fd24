.. ===========================================================================
.. run04_first_full_pass.rst : first clock tree, routing and GDS
.. ===========================================================================

##########################################
Run 4: First Clock Tree, Routing and GDS
##########################################

1 What was run
==============

The flow of commit f985fa5 on the RTL of commit 6ffa6a1, both levels from
synthesis to GDS on 8 threads: clock tree with the constraints read again
on the built tree, repair at the slow and fast corners together, global
and detailed routing, fill, final report and GDS merge. The top was built
on the routed partition's LEF and its slow and fast views. The partition
took 4 minutes and the top 20.

.. image:: img/run04_chan_final.png

.. image:: img/run04_top_final.png

2 Result
========

The table gives the final report of each level (extracted wires, both
corners loaded, the flow's constraints).

.. table:: Routed levels of run 4

   =====================================  ===============  ===============
   Figure                                 dmc_channel      geelbek_dmc
   =====================================  ===============  ===============
   standard cells (fill and taps aside)   33,083           216,983
   of which buffers                       7,552            121,277
   hold buffers (clock tree, global       4,427 + 829      34,453 + 9,123
   route)
   utilization                            87.4%            45.4%
   setup WNS, slow                        +55.4 ps         -189.8 ps
   setup WNS, slow, core_clk only         +55.4 ps         -95.3 ps
   hold WNS, fast                         +2.3 ps          -20.0 ps
   global-route overflow (tracks)         0                13,063
   router violations                      0                0
   =====================================  ===============  ===============

The partition's tree has 235 to 255 ps of insertion on core_clk and 128 ps
on dfi_clk, with 21 ps and 2 ps of skew. Its hold cells are almost all on
shift paths, which the flow times because it leaves scan_en free.

3 Diagnosis
===========

The top is routed but far from clean. Three causes stand out in its
reports:

* Hold on shift paths between clock branches. Most flops of a chain hop
  sit behind different clock gates, whose subtrees the tree builder
  balances only coarsely. One hop from a gather segment in slice 0 to a
  hold slot of the read unit had its capture clock 88 ps after its launch:

  ::

     426.68 ^ g_spine[0].u_slice.g_gather[1].segment[118]$_DFF_P_/CLK
     514.56 ^ u_fabric_rd.g_hold[1].g_slot[0].slot_data[364]$_DFF_P_/CLK
     -30.93   slack (VIOLATED)   (fast corner, before repair)

  The repair found 19,851 hold endpoints failing. Of the 4,304 worst that
  a report before repair lists, 2,407 were SI pins and 1,304 DFI inputs.

* DFI inputs at the partition pins. The top has no register on a
  dfi_clk, so the port budgets count from the clock's edge, and the
  partition's timing view adds its whole internal tree to the hold it
  asks for (up to 190 ps, on 1,304 DFI input endpoints).

* The DFI outputs miss setup by up to 190 ps for the same reason: the
  partition's clock-to-output includes its tree, while the budget counts
  from the port's edge. The core_clk paths (-95.3 ps) are the distributor
  and slice return paths that the RTL changes after run 3 address.

The 43,576 hold buffers took the top's global route to 13,063 tracks of
overflow, which the router still cleared.

4 Next run
==========

The scan stitch orders each chain by clock branch before place, so hops
between gated branches are few. The flow leaves the DFI inputs' hold to
the partitions, whose own constraints hold them against their registers.
The DFI port budgets at the top stay open in sign-off until a flat timing
run times them against the partitions' registers.
