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
and all 34 SRAMs. Chip integration places the top as a macro, connects
its supply stripes to the chip grid, drives its clocks and resets, and
times it by its timing views. The partition's views are delivered as
well.

The design is not signed off. Section 10 lists what stays open.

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
low, wide rectangle. The outlines below come from the hand-off LEF of the
CI build of commit 0e8a8c9, whose areas are those of run 12 (top) and run
11 (partition).

.. table:: Outlines

   ============  ===================  ===========  ==============================
   Level         Size (um)            Area (um2)   Routing layers
   ============  ===================  ===========  ==============================
   geelbek_dmc   368.118 x 496.800    182,880      M1 to M7, M8 and M9 for power
   dmc_channel   260.064 x 44.280     11,516       M1 to M6
   ============  ===================  ===========  ==============================

All wide interfaces leave the top on its east edge, on M4 and M6, in the
spine's order from north to south: core_clk, the fabric write port
(``fw_``), the fabric read port (``fr_``), and then for each channel c
from 0 to 7 its ``dfi_clk<c>`` followed by its ``dfi<c>_`` signals. APB,
resets, test and scan pins sit on the north edge on M5. The west and south
edges have no pins.

The order and place of every east pin stand in the file
doc/geelbek_dmc_east_pins.txt, written from the routed top by
``make east-pins``. Each line gives the edge, the distance from the
edge's north end, the pin centre, its layer, direction
and kind, and the clock of the registers that capture or launch it. The
check of section 2 fails when this file no longer matches the layout.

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
the clock pin's minimum and maximum clock tree path. In run 12 core_clk
reached the registers of both levels 705.3 ps after its pin on average
and 760.3 ps at most at SS, with 80.1 ps of skew, and each dfi_clk within
325.9 ps with 8.4 ps of skew. The core_clk insertion is over the
specification's 650 ps (section 10).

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

The partition's DFI ports get the top's 500 ps less the 120 ps of the
east strip's port buffers and wires, so 380 ps against its dfi_clk.

The check of section 2 reads each view as chip integration would, and
counts from the middle of the view's clock tree path, since that is the
insertion that the chip's clock is balanced to. An output's
clock-to-output arc, taken 5% late as the constraints derate cell delays,
less that middle must fit in the period less the budget and the 30 ps of
setup uncertainty (492 ps for the fabric ports, 422 ps for the DFI ports).
An input's setup arc plus that middle taken 5% late must fit likewise,
because the constraints launch an input from the late arrival of the
register they count from. Arcs are read at an ideal edge and at the
constraints' 5 fF load.

``make check-handoff`` on the CI build of commit 0e8a8c9, whose RTL, flow
and constraints are those of run 12 (top) and run 11 (partition), gave
the margins below at SS, where they are smallest. Beside them stands the
worst slack of the same ports from geelbek_dmc_ports_slow.txt of the same
run, which times the routed top with its constraints and the partitions'
views. By the views, TT and FF pass at every port. The partition's DFI
ports pass at SS with +165.9 ps at the outputs and +363.8 ps at the
inputs against their 380 ps budget.

.. table:: Smallest margins at SS, CI build of commit 0e8a8c9

   =====================  ==========  ==========  ==========================================
   Ports                  View (ps)   Timed (ps)  Worst port by the view
   =====================  ==========  ==========  ==========================================
   ``fw_*`` inputs        +50.5       +7.5        fw_valid, setup -271.6 ps
   ``fw_*`` outputs       +12.6       +26.5       fw_ready, clock-to-output 1,158.5 ps
   ``fr_*`` inputs        -31.1       -74.3       fr_rsp_ready, setup -190.0 ps
   ``fr_*`` outputs       -118.9      -72.4       fr_req_ready, clock-to-output 1,290.0 ps
   ``dfi<c>_*`` inputs    +169.8      +413.6      dfi1_init_complete
   ``dfi<c>_*`` outputs   +11.8       -291.5      dfi7_address_p1[8], clock-to-output 713.9 ps
   =====================  ==========  ==========  ==========================================

The two readings differ in four ways. The views hold no OCV, so a setup
arc is read without the derates of its data and clock paths. The
middle of the core_clk tree path is 679.1 ps, against a mean arrival of
699.4 ps at the top's core_clk registers. The timed outputs take credit
for the clock reconvergence pessimism that the common tree removes (65.4
ps at fr_req_ready), which a view cannot give. At the DFI ports the top
holds no register on a dfi_clk, so its own timing counts their budgets
from the clock's edge at the pin and reads each partition's tree as lost. The
views count the partitions' trees into the dfi_clk tree path (233 ps at
channel 0). Their figures come near the flat timing of both levels,
which gives +26.5 ps or more at the DFI outputs that it lists (run 12).

The read port misses its budget at SS. By the view, fr_req_ready misses
by 118.9 ps and 8 of the 15 ``fr_*`` inputs miss, by up to 31.1 ps at
fr_rsp_ready. As the routed top is timed, fr_req_ready misses by 72.4 ps,
driven from the read unit's entry count (``u_fabric_rd.entry_count``),
and all 15 inputs miss, by 27.0 to 74.3 ps. Eleven APB inputs
(``apb_paddr[1:0]``, ``apb_pwdata[31:23]``) reach no register and carry
no arc.

6 Resets
========

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low. Each
passes a two-stage synchronizer in its own domain, and every register
resets synchronously, so the clocks must run while a reset is asserted.
Either may be asserted alone.

A core reset empties the buffer. From the first edge at which the
synchronized reset is low, two core_clk edges after core_rst_n is first
sampled low, no port but APB accepts a transfer, and a transfer taken at
those two edges is lost. After core_rst_n is released, the following
happens in order.

1. The descriptor table is cleared (2,048 cycles), with STATUS.CLEARING
   set.
2. Each partition drives ``dfi<c>_init_start`` high, waits until it has
   seen ``dfi<c>_init_complete`` at 0 and then at 1, and drops
   ``init_start``. A PHY must answer ``init_start`` by dropping
   ``init_complete`` and raise it when initialized. A PHY that never
   drops it holds the channel here.
3. The partition waits 56 cycles, issues PREab, waits tRP (17 cycles) and
   starts its slot groups at the next boundary of its phase (channel c at
   16c modulo 128). Read data that returns meanwhile is dropped.
4. STATUS.READY rises and the ports accept again.

Register values survive a core reset and the counters are cleared. An
APB reset alone leaves the core side, registers included, as it is. An
APB access during a core reset completes with PSLVERR and has no effect.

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
10.8 um, 33 for each net in the CI build of commit 0e8a8c9, and chip
integration joins its grid to them along their length. The grid below them is M5 and M6 at 5.4 um and M7 and M8 at
10.8 um. The partitions take their supply from the top's grid.

The static IR budget is 3% per rail, shared between the levels because
their drops add. The top may drop 2.0% and each partition 1.0%. The
analysis takes 4 mW for each 2048x39 SRAM and 2 mW for each two-port SRAM,
72 mW for the 34 SRAMs together.

.. table:: Static drop

   ============  ========  =========================================  =========
   Level         Budget    Measured                                   Run
   ============  ========  =========================================  =========
   geelbek_dmc   2.0%      2.22% VDD, 2.06% VSS (316.1 mW workload)   run 11
   dmc_channel   1.0%      0.15%                                      run 10
   ============  ========  =========================================  =========

9 Scan
======

Scan is full and is shifted on scan_clk at 100 MHz. In shift mode
``test_mode`` and ``scan_en`` are both 1, every clock root takes scan_clk
through its mux, and the reset synchronizers' outputs are held inactive.
In func mode both are 0. The chains are listed below, with the lengths of
the stitch report of the CI build of commit 0e8a8c9.

.. table:: Scan chains as built

   ======================  ===============  ==========  ===============
   Ports                   Level            Clock       Flops a chain
   ======================  ===============  ==========  ===============
   scan_in[6:0]            top              core_clk    4,589 to 4,592
   scan_in[7]              top              apb_clk     73
   scan_in[8+4c+2:8+4c]    partition c      core_clk    5,526 to 5,527
   scan_in[8+4c+3]         partition c      dfi_clk     358
   ======================  ===============  ==========  ===============

Each scan_out bit carries the end of the chain of the same number. No
chain crosses a clock domain. A full load of the longest chain takes
5,527 scan_clk cycles, 55.3 us.

The DFI boundary registers are to move from the partitions into the top's
east strip. Each partition then keeps four chains, all on core_clk, and
the top gains one chain per dfi_clk, so there will be 48 chains on
``scan_in[47:0]`` and ``scan_out[47:0]``: 8 on the top's core_clk and
apb_clk, 32 in the partitions and 8 on the dfi_clks. The partition then
loses its dfi_clk port.

10 Open Items
=============

The items below stand open in the pending list and the README, beside
the budget miss that the hand-off check found (section 5). Each figure
names the run that gave it.

.. table:: Open items

   =============================================  ==================================  ========
   Item                                           Figure                              Run
   =============================================  ==================================  ========
   top setup, func, SS (read unit's beat issue)   -114.2 ps on 84 endpoints           run 12
   top hold, shift (roots built apart)            -765.1 ps SS, -601.8 ps FF          run 12
   fabric read port against its 430 ps budget     -72.4 ps out, -74.3 ps in (timed)   CI build
                                                                                      0e8a8c9
   flat setup (a scan_in path)                    -629.9 ps at SS                     run 12
   flat hold at a DFI read register               -44.9 ps at FF                      run 12
   core_clk insertion                             760.3 ps against 650 ps             run 12
   slew behind test_mode                          1,134 pins over 0.32 ns             run 10
   top static drop                                2.22% against 2.0%                  run 11
   write and read rate, steady state              251.1 and 251.4 Gb/s against 260    CI of
                                                                                      c971bcf
   read-latency bound misses                      1 against 0                         CI of
                                                                                      c971bcf
   =============================================  ==================================  ========

The top's routing, DRC, LVS, clock and constraint checks have not run on a
routed top since run 10. The timing views hold func mode only, so shift
mode is timed on the netlist and SPEF with the shift constraints. The
top's views were written on the partition views that its layout used,
whose constraints leave scan_en free and drop the setup of the
partition's scan inputs. The top's views therefore give the partitions'
scan_in pins only hold arcs, and keep clock-to-output arcs at their
scan_out pins, which func mode does not have.
