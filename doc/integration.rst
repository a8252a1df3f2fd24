.. ===========================================================================
.. integration.rst : placing, clocking and timing the block in the chip
.. ===========================================================================

################################
Geelbek-DMC Integration Notes
################################

1 Design
========

Geelbek-DMC is delivered as one hardened block, ``geelbek_dmc``, in ASAP7
at a 952 ps core clock. It holds eight copies ``u_chan0`` to ``u_chan7``
of the hardened partition ``dmc_channel``, one for each DDR5 subchannel,
and all 34 SRAMs. Each channel's DFI boundary registers stand in a unit of
their own at the top (``u_dfi0`` to ``u_dfi7``, module
``dmc_dfi_boundary``), in the east strip beside that channel's pins. Chip
integration places the top as a macro, connects its supply stripes to the
chip grid, drives its clocks and resets, and times it by its timing views.
The partition's views are delivered as well.

The design is not signed off. The whole sign-off run of the partition
passed on the layout of run 23, and section 10 lists what stays open at
the top after run 23.

2 Views
=======

``make handoff`` writes the views of both levels into
``build/handoff/<level>/`` from the routed database of each level. Every
corner is written in a session of its own with the constraints as
sign-off reads them, so scan_en is held at 0 and no driving cell enters
the arcs. The views are listed below.

.. table:: Hand-off views of each level

   ============================  ==============================================================
   File                          Contents
   ============================  ==============================================================
   <level>.gds                   layout, with the partitions' layouts merged at the top
   <level>.lef                   abstract: outline, pins, obstructions
   <level>_<corner>.lib          timing view of func mode at slow (SS), typical (TT), fast (FF)
   <level>.v                     routed netlist
   <level>_<corner>.spef         extracted wires, one file a corner
   <level>_func_<corner>.sdc     func constraints as read in that corner's session
   <level>_shift.sdc             shift constraints
   <level>_pins.txt              every signal pin by edge with its layer, place and clock
   <level>_ports_<corner>.txt    setup slack of every timed port as the level is timed
   ============================  ==============================================================

The SRAM cells are empty in the top's GDS, because the kit's SRAMs have
no layout, so chip integration merges their layouts where it has them.
The kit's extraction rules hold one RC model, so the three SPEF files
carry the same wires. The func constraints differ by corner in the PHY
window of section 4 and in the registers that their port delays name.
Each port delay counts from the register whose clock arrival is nearest
the mean of its clock in that corner, as the specification's budgets
count from that arrival.

``make check-handoff`` reads the views again in a new session and fails
unless all of them are present and agree with the routed DEF and netlist
(ports, directions, clocks, pin order and places, supply shapes) and
every port of section 5 meets its budget in every corner.
``make east-pins`` writes the committed east-edge pin order of section 3
again.

3 Outline and Pins
==================

The top is a rectangle with its east side the longer, and the partition a
low, wide rectangle. The outlines below come from the hand-off LEF of
run 13, the files of commit d8b6cb6.

.. table:: Outlines

   ============  ===================  ===========  ==============================
   Level         Size (um)            Area (um2)   Routing layers
   ============  ===================  ===========  ==============================
   geelbek_dmc   373.788 x 495.720    185,290      M1 to M7, M8 and M9 for power
   dmc_channel   258.822 x 43.740     11,321       M1 to M6
   ============  ===================  ===========  ==============================

All wide interfaces leave the top on its east edge, on M4 and M6, in the
spine's order from north to south: core_clk, the fabric write port
(``fw_``), the fabric read port (``fr_``), and then for each channel c
from 0 to 7 its ``dfi_clk<c>`` followed by its ``dfi<c>_`` signals. APB,
resets, test and scan pins sit on the north edge on M5. The west and south
edges have no pins.

The order and place of every east pin stand in the file
doc/geelbek_dmc_east_pins.txt, written from the routed top of run 13 by
``make east-pins``, and holds its 3,973 east pins. Each line gives the
edge, the distance from the edge's north end, the pin centre, its layer,
direction and kind, and the clock of the registers that capture or launch
it. The check of section 2 fails when this file no longer matches the
layout.

4 Clocks
========

The clocks enter as listed below. Every clock is a port, and its SDC name
is the port's name.

.. table:: Clocks

   ===============  ==========  ========  =====================  ==============================
   Clock            Edge        Period    Source                 Relation
   ===============  ==========  ========  =====================  ==============================
   core_clk         east        952 ps    chip PLL, via spine    reference
   dfi_clk0 to 7    east        952 ps    PHY of channel c       synchronous to core_clk
   apb_clk          north       10 ns     system bus             asynchronous
   scan_clk         north       10 ns     tester                 shift mode only
   ===============  ==========  ========  =====================  ==============================

Each dfi_clk reaches the block with the PHY's latency, which is fixed but
known only within a window for each corner. The constraints take the
window's middle as source latency and add its half-width to the
uncertainty of the crossings between core_clk and that dfi_clk.

.. table:: PHY latency assumed on each dfi_clk

   ========  ==============  ==============  ==========================
   Corner    Earliest (ps)   Latest (ps)     Source latency taken (ps)
   ========  ==============  ==============  ==========================
   SS        120             280             200
   FF        70              170             120
   TT        70              280             175
   ========  ==============  ==============  ==========================

The block's own trees start at its clock pins, so chip integration
balances its clock spine to the insertion that each timing view gives as
the clock pin's minimum and maximum clock tree path. Each dfi_clk tree
ends at its strip registers, and delay cells behind its root mux hold it
back until the crossings with the partition's core_clk registers have
equal hold slack at FF. The flat timing of both levels on the layouts of
run 13 gave the insertions below, counted from each clock's pin.

.. table:: Clock insertion, flat timing of run 13

   ===============  ======  ================  ==========  ===============
   Clock            Corner  Mean (ps)         Max (ps)    Skew (ps)
   ===============  ======  ================  ==========  ===============
   core_clk         SS      674.5             721.2       105.0
   core_clk         FF      415.9             482.3       99.1
   dfi_clk0 to 7    SS      512.2 to 601.1    606.1       18.1 at most
   dfi_clk0 to 7    FF      267.3 to 311.4    318.4       14.6 at most
   ===============  ======  ================  ==========  ===============

The core_clk rows of run 13 cover the flip-flops of both levels, and each
dfi_clk row gives the range of the eight clocks' means. On the layout of
run 23 at SS the flip-flops and the 34 SRAM clock pins of both levels
together give a mean of 682.0 ps, at most 763.1 ps and a skew of 144.8
ps against 120 ps, with the SRAM clock pins at 691.9 to 763.1 ps and the
top's flip-flops at 618.3 to 757.9 ps. The core_clk insertion and skew
are over the specification's 650 ps and 120 ps (section 10).

5 Port Budgets
==============

The outside world takes the share of the cycle given below at each port,
as input and output delay against the named clock. A budget counts from
the mean arrival of that clock at the block's port registers.

.. table:: Port budgets

   =========================  =============  ====================  ============  ==========
   Interface                  Ports          Clock                 Budget        Mode
   =========================  =============  ====================  ============  ==========
   fabric write, completion   ``fw_*``       core_clk              430 ps        func
   fabric read                ``fr_*``       core_clk              430 ps        func
   DFI of channel c           ``dfi<c>_*``   dfi_clk<c>            500 ps        func
   APB                        ``apb_p*``     apb_clk               4 ns          func
   scan data                  ``scan_*``     scan_clk              4 ns          shift
   =========================  =============  ====================  ============  ==========

In shift mode the tester drives only ``scan_in`` and must hold every other
data input at 0, while every output may be sampled against scan_clk
within 4 ns.

The top's DFI budgets count from the strip registers on each dfi_clk. The
partition runs on core_clk alone, so its DFI ports are timed against
core_clk, with 380 ps left outside the partition for the crossing to the
strip registers.

The check of section 2 reads each view as chip integration would, and
counts from the middle of the view's clock tree path, since that is the
insertion that the chip's clock is balanced to. An output's
clock-to-output arc, taken 5% late as the constraints derate cell delays,
less that middle must fit in the period less the budget and the 30 ps of
setup uncertainty (492 ps for the fabric ports, 422 ps for the top's DFI
ports, 542 ps for the partition's). An input's setup arc plus that middle
taken 5% late must fit likewise, because the constraints launch an input
from the late arrival of the register they count from. Arcs are read at
an ideal edge and at the constraints' 5 fF load.

``make check-handoff`` on the views of run 13 passed all 130 items at the
top and all 36 at the partition. The margins below are those at SS, where
they are smallest. They are estimates, because the top's timing at SS
takes the SRAMs' only view, the typical one, with a 10% derate. Beside
them stands the worst slack of the same ports from
geelbek_dmc_ports_slow.txt of the same run, which times the routed top
with its constraints and the partitions' views. The partition's DFI
ports pass at SS with +160.4 ps at the outputs and +281.1 ps at the
inputs against their 380 ps budget.

.. table:: Estimated smallest margins at SS, run 13

   =====================  ==========  ==========  ==========================================
   Ports                  View (ps)   Timed (ps)  Worst port by the view
   =====================  ==========  ==========  ==========================================
   ``fw_*`` inputs        +41.2       +19.3       fw_last, setup -211.6 ps
   ``fw_*`` outputs       +50.5       +81.0       fw_ready, clock-to-output 1,072.3 ps
   ``fr_*`` inputs        +59.3       +37.4       fr_rsp_ready, setup -229.7 ps
   ``fr_*`` outputs       +39.5       +63.1       fr_req_ready, clock-to-output 1,083.4 ps
   ``dfi<c>_*`` inputs    +44.2       +24.3       dfi3_rddata_w1[20], setup -219.1 ps
   ``dfi<c>_*`` outputs   +88.1       +123.0      dfi7_wrdata_p1[71], clock-to-output 907.2 ps
   =====================  ==========  ==========  ==========================================

The two readings differ in three ways. The views hold no OCV, so a setup
arc is read without the derates of its data and clock paths. The middle
of the core_clk tree path is 630.9 ps, against a mean arrival of 675.8 ps
at the top's core_clk registers in the flat timing. The timed outputs
take credit for the clock reconvergence pessimism that the common tree
removes, which a view cannot give. At the DFI ports both readings count
from the strip registers on each dfi_clk.

Eleven APB inputs (``apb_paddr[1:0]``, ``apb_pwdata[31:23]``) reach no
register and carry no arc.

6 Resets
========

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low. Each
passes a two-stage synchronizer in its own domain, and every register
resets synchronously, so the clocks must run while a reset is asserted.
Either may be asserted alone.

A core reset empties the buffer. From the first edge at which the
synchronized reset is low, two core_clk edges after core_rst_n is first
sampled low, no port but APB accepts a transfer, and a transfer taken at
those two edges is lost. When core_rst_n is released, the descriptor
table clear and the reset exit of every partition start together and run
side by side. The clear takes 2,048 cycles, with STATUS.CLEARING set. The
reset exit of a partition takes the steps below in order.

1. The partition drives ``dfi<c>_init_start`` high, waits until it has
   seen ``dfi<c>_init_complete`` at 0 and then at 1, and drops
   ``init_start``. A PHY must answer ``init_start`` by dropping
   ``init_complete`` and raise it when initialized. A PHY that never
   drops it holds the channel here.
2. The partition waits 56 cycles, issues PREab and starts its slot groups
   at the first boundary of its phase (channel c at 16c modulo 128) at
   least 19 cycles after the PREab, which covers tRP (17 cycles). Read
   data that returns meanwhile is dropped. The write pointer then stands
   at the count of the write slots of the phase since the first boundary
   after the reset, so channel slot k of channel c is decided 16c cycles
   after that of channel 0 whatever order the PHYs finish in.

When the clear and the reset exits of all partitions are done, STATUS.READY
rises. The read port accepts again once the clear is done, and the write
port once STATUS.READY is 1.

A core reset clears the counters. CTRL, REGION and LIVE_LIMIT take their
reset values when core_rst_n and apb_rst_n are low together, with
core_clk and apb_clk running, for at least four core_clk cycles, which
covers the two synchronizer stages of each reset, the local register of
the core reset and the registers' own edge. They keep their values when
the two resets do not overlap, provided that an APB reset starts more
than one core_clk cycle after a core reset ends. A shorter overlap may do
either (section 3 of the interface specification). A power-up must assert
both resets together for at least four core_clk cycles. An APB reset
alone leaves the core side, registers included, as it is. An APB access
that the APB side takes as during a core reset completes with PSLVERR and
has no effect.

7 DFI and DRAM
==============

Each channel drives one DDR5 rank of five x8 devices of 16 Gb (four for
data, one for the SEC-DED check bits), with 32 banks, 65,536 rows and a
1 KB page. The devices are DDR5-4400 parts run at tCK = 0.476 ns (4200
MT/s) with DFI at 1:2, so one DFI cycle is one core_clk cycle. The
controller issues ACT, WR and RD with auto-precharge, PREpb and PREab,
and never REF, because the write stream opens every row of the configured
region within 8 ms, half the devices' 16 ms refresh window above 85 C.
The PHY and the devices must match the timings below, which are the
JESD79-5 DDR5-4400 values rounded up to clocks. Section 3.1 of the
specification gives them all.

.. table:: Timings that the PHY and the devices must match

   ==========================================  ===========================
   Item                                        Value
   ==========================================  ===========================
   CL, CWL                                     36 nCK, 34 nCK
   tRCD, tRP, tRAS, tRC                        34, 34, 68, 102 nCK
   write data after WR in DFI cycle t          cycles t + 16 to t + 19
   rddata_en after RD in DFI cycle t           cycles t + 17 to t + 20
   read data valid after the first rddata_en   1 to 16 cycles, fixed per PHY run
   burst                                       BL16, 64 data bytes
   ==========================================  ===========================

8 Power
=======

The top's supply pins, VDD and VSS, are its M9 stripes over their whole
length. They run north to south over the die, 1.6 um wide at a pitch of
5.4 um, 68 for each net in run 13, and chip integration joins its grid to
them along their length. The grid below them is M5, M6 and M8 at 5.4 um
and M7 at 10.8 um. The partitions take their supply from the top's grid.

The static IR budget is 3% per rail, shared between the levels because
their drops add. The top may drop 2.0% and each partition 1.0%. The
analysis takes 4 mW for each 2048x39 SRAM and 2 mW for each two-port SRAM,
72 mW for the 34 SRAMs together. The drops below were measured by the
sign-off's IR check in each level's whole sign-off run.

.. table:: Static drop

   ============  ========  =========================================  =========
   Level         Budget    Measured                                   Run
   ============  ========  =========================================  =========
   geelbek_dmc   2.0%      1.83% VDD, 1.67% VSS (399 mW workload)     run 17
   dmc_channel   1.0%      0.15% VDD, 0.15% VSS (9.1 mW workload)     run 13
   ============  ========  =========================================  =========

9 Scan
======

Scan is full and is shifted on scan_clk at 100 MHz. In shift mode
``test_mode`` and ``scan_en`` are both 1, every clock root takes scan_clk
through its mux, and the reset synchronizers' outputs are held inactive.
In func mode both are 0. The 48 chains are listed below, with the lengths
of the stitch reports of run 13.

.. table:: Scan chains as built

   ======================  ========================  ==========  ===============
   Ports                   Level                     Clock       Flops a chain
   ======================  ========================  ==========  ===============
   scan_in[6:0]            top                       core_clk    4,589 to 4,593
   scan_in[7]              top                       apb_clk     73
   scan_in[8+4c+3:8+4c]    partition c               core_clk    4,144 to 4,145
   scan_in[40+c]           top, strip of channel c   dfi_clk<c>  358
   ======================  ========================  ==========  ===============

Each scan_out bit carries the end of the chain of the same number. No
chain crosses a clock domain. A full load of the longest chain takes
4,593 scan_clk cycles, 45.9 us. The scan shift check passes all 48 chains
on the layouts of runs 13 and 17. While the chains shift, the tester
drives only ``scan_in`` and holds every other data input at 0.

The top's own chains start behind an AND with scan_en at their scan_in
pins and end behind another at their scan_out pins, and each partition's
scan_in and scan_out pass an AND with scan_en at the top. In func mode
these pins therefore have no path to or from the registers.

10 Open Items
=============

The items below stand open in the sign-off's pending list. Each figure
names the run that gave it.

.. table:: Open items

   ==============================================  ====================================  ========
   Item                                            Figure                                Run
   ==============================================  ====================================  ========
   slew over 0.32 ns at SS                         5 pins, the partitions' test_mode     run 23
                                                   pins, up to 0.474 ns
   port skew of core_clk at SS                     53.9 ps against 47.6 ps               run 23
   flat setup                                      -37.9 ps at SS at fr_req_ready        run 23
   flat hold, func                                 -16.9 ps at FF                        run 23
   flat hold, shift                                -14.3 ps at FF at a slice register    run 23
   core_clk insertion, flip-flops and SRAMs        763.1 ps against 650 ps               run 23
   core_clk skew, both levels                      144.8 ps against 120 ps               run 23
   write and read rate, steady state               256.9 and 256.3 Gb/s against 260      bench,
                                                                                         seed 1
   read-latency bound misses                       2 against 0                           bench,
                                                                                         seed 1
   ==============================================  ====================================  ========

In sign-off's timing of run 23 the top meets setup and hold in both
modes at SS, TT and FF. The partition's constraints hold every output to
150 ps of transition, so that its drivers stand beside the pins and the
top's wires keep the slew limit; sign-off reads at most 101 ps there. The
hand-off views and their check of section 2 were last made on run 13.

The top's views were written on the partition views that its layout used,
whose constraints leave scan_en free and drop the setup of the
partition's scan inputs. The scan_in and scan_out pins carry no arc in
func mode, because every chain starts and ends behind a gate on scan_en,
which is held closed there.
