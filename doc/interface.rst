.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

########################################
Geelbek-DMC Interface Specification
########################################

1 Conventions
=============

All ports are active high unless the name ends in ``_n``. A valid/ready
port transfers a beat at a rising edge of its clock where both are 1. Once
valid is 1 it stays 1, with its payload unchanged, until the transfer. A
ready never depends combinationally on the valid of the same port.
Reserved register bits read as zero and ignore writes. Cycles are core_clk
cycles, which equal DFI cycles.

2 Top-Level Ports
=================

2.1 Clocks, resets and test
---------------------------

.. table:: Clock, reset and test ports

   ================  =====  ======  =======================================================
   Port              Dir    Width   Function
   ================  =====  ======  =======================================================
   core_clk          in     1       core clock, 952 ps
   dfi_clk0 - 7      in     1       DFI clock of channel c from its PHY, 952 ps
   apb_clk           in     1       APB clock, 10 ns, asynchronous
   scan_clk          in     1       scan shift clock, 10 ns
   core_rst_n        in     1       core reset, asynchronous assertion, active low
   apb_rst_n         in     1       APB reset, asynchronous assertion, active low
   test_mode         in     1       1 selects scan_clk at every clock root
   scan_en           in     1       1 shifts the scan chains
   scan_in           in     48      scan chain inputs (7:0 top, 8+4c+3:8+4c partition c,
                                    40+c DFI boundary registers of channel c)
   scan_out          out    48      scan chain outputs, in the same order
   ================  =====  ======  =======================================================

2.2 Fabric write port
---------------------

The write port takes frames and reports one completion for each.

.. table:: Fabric write ports (core_clk)

   ================  =====  ======  =======================================================
   Port              Dir    Width   Function
   ================  =====  ======  =======================================================
   fw_valid          in     1       beat valid
   fw_ready          out    1       beat accepted
   fw_data           in     512     frame bytes, byte i in bits 8i+7:8i
   fw_id             in     12      frame ID, read with the first beat
   fw_last           in     1       last beat of the frame
   fw_bytes          in     7       bytes in the beat, 64 except on the last (1 to 64)
   fw_cpl_valid      out    1       one-cycle completion, never held
   fw_cpl_id         out    12      frame ID of the completion
   fw_cpl_status     out    2       0 OK, 1 CRC_ERROR, 2 LENGTH_ERROR
   ================  =====  ======  =======================================================

A beat other than the last with fw_bytes other than 64 makes the frame a
length error. A frame of over 128 beats is a length error, reported at its
last beat. A frame that is a length error and also fails its CRC completes
with LENGTH_ERROR. Completions of stored frames (status OK) come in the order in
which their last beats were taken, each when the frame's last burst has
been issued to its DRAM. An error completion comes one to four cycles
after the frame's last beat and may overtake OK completions of earlier
frames.

2.3 Fabric read port
--------------------

.. table:: Fabric read ports (core_clk)

   ================  =====  ======  =======================================================
   Port              Dir    Width   Function
   ================  =====  ======  =======================================================
   fr_req_valid      in     1       request valid
   fr_req_ready      out    1       request accepted
   fr_req_id         in     12      frame ID
   fr_req_release    in     1       release the frame after this read
   fr_rsp_valid      out    1       response beat valid
   fr_rsp_ready      in     1       response beat accepted
   fr_rsp_data       out    512     frame bytes, byte i in bits 8i+7:8i
   fr_rsp_id         out    12      frame ID, the same on every beat of a frame
   fr_rsp_last       out    1       last beat of the frame
   fr_rsp_bytes      out    7       bytes in the beat (64 except on the last, 0 for NOT_FOUND)
   fr_rsp_status     out    2       on the last beat: 0 OK, 1 CRC_ERROR, 2 UNCORRECTABLE,
                                    3 NOT_FOUND; 0 on other beats
   ================  =====  ======  =======================================================

fr_req_ready is low in the cycle after each acceptance, so the port takes
at most one request every two cycles, one in each lookup cycle of the
descriptor table. It is also low while 16 reads are in flight, while the
descriptor table is cleared after a core reset, and for up to 23 cycles
while a release waits for room in the descriptor table's update queue
(Geelbek-DMC Specification, section 7.1).

Every accepted request is answered by exactly one response frame. A frame
that is not stored, or whose write has not completed, is answered with one
beat of status NOT_FOUND and zero data. Responses of different requests do
not interleave. Their order is free: the controller returns each frame
once all its bursts have been read, which is often not the order of the
requests, so a user must match responses by ID.

2.4 DFI of channel c (c = 0 to 7)
---------------------------------

Every DFI port of channel c is timed against dfi_clkc, and each is driven
or sampled by a register on dfi_clkc in the top's east strip. Section 4 of
the specification gives the command encoding and data timing, and its
section 4.6 the initialization handshake after a core reset. The PHY must
answer ``init_start`` by dropping ``init_complete`` and raise it again
when it has initialized.

.. table:: DFI ports of channel c

   ============================  =====  ======  ============================================
   Port                          Dir    Width   Function
   ============================  =====  ======  ============================================
   dfi<c>_address_p0, _p1        out    14      CA bus, phases 0 and 1
   dfi<c>_cs_p0, _p1             out    1       chip select, active low, phases 0 and 1
   dfi<c>_wrdata_en_p0, _p1      out    1       write data enable
   dfi<c>_wrdata_p0, _p1         out    80      two 40-bit beats each
   dfi<c>_rddata_en_p0, _p1      out    1       read data enable
   dfi<c>_rddata_w0, _w1         in     80      two 40-bit beats each
   dfi<c>_rddata_valid_w0, _w1   in     1       read data valid
   dfi<c>_init_start             out    1       PHY initialization request
   dfi<c>_init_complete          in     1       PHY initialized
   ============================  =====  ======  ============================================

2.5 APB
-------

.. table:: APB ports (apb_clk)

   ================  =====  ======  =======================================================
   Port              Dir    Width   Function
   ================  =====  ======  =======================================================
   apb_psel          in     1       select
   apb_penable       in     1       access phase
   apb_pwrite        in     1       write
   apb_paddr         in     8       byte address, bits 1:0 ignored
   apb_pwdata        in     32      write data
   apb_prdata        out    32      read data, valid with apb_pready
   apb_pready        out    1       transfer done
   apb_pslverr       out    1       transfer failed, valid with apb_pready
   ================  =====  ======  =======================================================

A transfer waits in its access phase while the request crosses to core_clk
and back. With the 10 ns apb_clk the access phase takes 5 or 6 apb_clk
cycles, counted from its first cycle to its PREADY cycle, both included,
except just after an APB reset. PSLVERR is returned for an unmapped
address, a rejected REGION write, and any access cut short by a reset of
either side. A write refused for its address or by the REGION rules has
no effect. A write cut short by a core reset has taken effect when it
reached the core side (section 4). That includes a write that starts while
core_rst_n is low, before the APB side takes the core side as in reset.

An access that the APB side takes as during a core reset does not cross and
ends with PSLVERR after 2 apb_clk cycles, the second being its PREADY
cycle. The APB side takes the core side as in reset from two apb_clk edges
after the core side's registers have seen the reset. After core_rst_n is
released, the core side stays in reset at the first three core_clk edges
that sample it high (two synchronizer stages and the local reset register)
and is ready from the fourth, and the APB side sees it ready two apb_clk
edges later. Accesses that start before then end in the same way.

An APB reset must hold apb_rst_n low at two or more rising edges of
apb_clk. The APB side stays in reset at the first two apb_clk edges after
apb_rst_n rises, because the reset passes two synchronizer stages, and it
raises a request only once the acknowledge of an access cut short by the
reset has fallen. An access whose setup phase is in the first apb_clk cycle
after the rise therefore takes up to 7 access cycles, and one whose setup
phase is in the second cycle up to 6. After a reset that is low at one edge
only, an access that starts in the first cycle after the rise can end after
a single access cycle with the response of the access that the reset cut
short.

3 Registers
===========

The register set below is on core_clk. A core reset clears the counters.
The other registers take their reset values at a core_clk edge at which
both resets are seen low, the core reset through its two synchronizer
stages and its local register, and the APB reset through two synchronizer
stages on core_clk. They therefore take them when core_rst_n and
apb_rst_n are low together, with core_clk and apb_clk running, for at
least four core_clk cycles. They keep their values when the two resets do
not overlap, provided that an APB reset starts more than one core_clk
cycle after a core reset ends. A shorter overlap may do either. An APB
reset whose release is first sampled 2 or 3 core_clk edges after the edge
that first samples core_rst_n low also resets them, and one released at
the next edge keeps them. A power-up must assert both resets together for
at least four core_clk cycles.

.. table:: Register map

   =======  ==============  ====  =============================================================
   Address  Name            Type  Fields
   =======  ==============  ====  =============================================================
   0x00     CTRL            RW    0 ENABLE (reset 0): accept new frames
   0x04     REGION          RW    15:0 ROW_BASE (reset 0), 19:16 ROW_BITS r (reset 8),
                                  22:20 COL_BITS c (reset 6)
   0x08     LIVE_LIMIT      RW    22:0 live bursts above which new frames wait (reset 0x200000)
   0x0C     STATUS          RO    0 READY, 1 EMPTY, 2 CLEARING
   0x10     LIVE_BURSTS     RO    22:0 bursts of stored frames not yet released
   0x14     FRAMES_STORED   RO    frames completed with status OK
   0x18     FRAMES_READ     RO    response frames with status OK
   0x1C     WRITE_ERRORS    RO    write completions with CRC_ERROR or LENGTH_ERROR
   0x20     READ_CRC_ERR    RO    response frames with CRC_ERROR
   0x24     ECC_CORRECTED   RO    bursts read with at least one corrected beat, relocation
                                  reads included
   0x28     ECC_UNCORR      RO    bursts read with an uncorrectable beat, relocation reads
                                  included
   0x2C     RELOCATIONS     RO    descriptor switches to a copy
   0x30     PASSOVERS       RO    obstacles passed over by the commit point
   =======  ==============  ====  =============================================================

Counters are 32 bits and wrap. Writes to read-only registers are ignored
and complete without error.

REGION is written only when CTRL.ENABLE is 0, STATUS.EMPTY is 1,
ROW_BITS is at most 8, COL_BITS at most 6, ROW_BITS + COL_BITS at least 7
and ROW_BASE + 2^ROW_BITS at most 65,536. Otherwise the write returns
PSLVERR and has no effect. The smallest region is therefore 2^15 global
slots, the size that the relocation scan window needs.

A REGION write that is taken also sets LIVE_LIMIT to half the new region,
2^(7 + ROW_BITS + COL_BITS) bursts, when LIVE_LIMIT is larger, and leaves
it as it is otherwise. LIVE_LIMIT must not be written above half the
region in use, because relocation cannot move more live bursts in a lap.
Below that bound the write port keeps its rate while relocation keeps up
with the frames that stay stored for a lap or more, and slows where it
does not. Apart from holds for admission and for full descriptor update
queues, ``fw_ready`` then stays low for at most 2 x LIVE_LIMIT + 23,000
core_clk cycles while the stored frames ahead of the commit point lie in
one run of at most LIVE_LIMIT + 3,072 slots, and for at most 27,000
cycles where relocation clears room for the waiting frame at its first
try. A frame whose last beat was taken completes at most 2,048 cycles
later than that. Gaps between stored frames that are shorter than the
waiting frame's length plus 21 slots count as part of the run. Where stored frames
leave such gaps over more of the region, relocation clears a stretch of
144 slots for the waiting frame in tries of up to 27,000 cycles, and the
number of tries is bounded only where a stretch's frames can be moved
before the commit point gets there (Geelbek-DMC Specification, section
6.4).

STATUS.READY is 1 when the core is out of reset, the descriptor table is
cleared and every channel has started its slots. STATUS.EMPTY is 1 when no
frame is stored, being written, read or moved. STATUS.CLEARING is 1 while
the descriptor table is cleared after a core reset.

4 Requests that Meet
====================

The table lists the outcome wherever requests can meet on one frame ID,
slot or resource.

.. table:: Outcomes of meeting requests

   =====================================================  ================================================================
   Case                                                   Outcome
   =====================================================  ================================================================
   read of an ID whose write has not completed            NOT_FOUND, or the older stored frame of that ID if there is one
   read of an ID while a new write of it completes        the old frame or the new one, each whole; never a mix
   two reads of one ID, the first with release            the first returns the frame; the second returns it if its lookup
                                                          came first, else NOT_FOUND
   read with release while the frame is moving            the frame is returned whole and released; the move is dropped,
                                                          or the copy is released if its switch came after the lookup
   read while the frame is moving                         the frame is returned whole from the old or the new copy
   new write of an ID while the frame is moving           the move is dropped; reads see the old frame until the new one
                                                          completes
   write of an ID and read of another ID on one bank      each is served in its own slot; the read waits for its bank
   read of a frame whose slots the walk is approaching    the slots are passed over until the read's last beat has left
   responses of several requests                          whole frames, each with its ID; order free
   completions of several frames                          OK completions in write order; error completions may overtake
   APB access the APB side takes as during a core reset   PSLVERR, no effect
   APB reset during an access                             the access ends; the core side completes or drops it, never twice
   core reset during an access                            completes normally if the core side's answer reached the
                                                          APB side before the reset, a read with the value from
                                                          before the reset. Any other ends with PSLVERR. A write
                                                          that reached the core side has taken effect, any other
                                                          has not.
   =====================================================  ================================================================

A read of an ID meets a new frame or a release of that ID as the table
below gives. Each figure counts core_clk cycles between the rising edge
that accepts the read on ``fr_req_`` and the rising edge at which
``fw_cpl_valid`` is 1 for the new frame, or the edge that accepts the read
with release.

.. table:: Reads near a completion or a release of their ID

   ====================================================  ================================================
   Read accepted                                         Outcome
   ====================================================  ================================================
   22 or more cycles before the OK completion of a new   the old frame, or NOT_FOUND when none is stored
   frame, when that completion did not wait
   6 to 21 cycles before that completion                 the old frame or the new one
   5 or fewer cycles before that completion, or later    the new frame
   135 or more cycles after a read with release          NOT_FOUND, unless a new frame of the ID has
                                                         completed since
   ====================================================  ================================================

A read returns the new frame when its lookup follows the descriptor write.
A COMMIT is written in cycle 7 of the descriptor table's cycle of eight,
and its OK completion follows 4 cycles later for an even ID and 5 for an
odd one, or later when it waits behind other completions, and the second
row then moves earlier by that wait. A lookup follows its acceptance by 1
to 23 cycles (Geelbek-DMC Specification, section 7.1). A release is
written at most 136 cycles after its acceptance: up to 23 cycles until its
lookup, 23 until it enters the descriptor table's input register behind an
earlier release, 23 there until its SRAM's full update queue takes it, 63
until it is the last of 8 entries to pop in cycle 3, and 4 until its write
in cycle 7. A read accepted in the cycle before that write has its lookup
after it.

A core reset reaches the units through a two-stage synchronizer and a local
register, so for up to three core_clk cycles after the first rising edge that
samples core_rst_n low the outputs are those of the state before the reset
and may carry a completion or a response beat.

5 Partition Ports
=================

The partition ``dmc_channel`` has no parameter override at its instances.
Its sizing parameter is STAGE_DEPTH (1 to 3), set to 1. Every port below is timed on
core_clk, the DFI ports included.

.. table:: Partition ports

   ======================  ======  ======  =========================================================
   Port                    Dir     Width   Function
   ======================  ======  ======  =========================================================
   core_clk                in      1       clock after the top's scan mux
   rst_n                   in      1       synchronous core reset, active low, registered inside
   test_mode, scan_en      in      1       scan control
   scan_in, scan_out       in/out  4       chains 0 to 3, all on core_clk
   cfg_channel             in      3       channel number, static
   cfg_row_base            in      16      REGION.ROW_BASE
   cfg_row_bits            in      4       REGION.ROW_BITS
   cfg_col_bits            in      3       REGION.COL_BITS
   st_ready                out     1       reset exit done, slots running
   st_next_slot            out     19      next write slot not yet decided
   st_ecc_corrected        out     1       one-cycle pulse per burst with a corrected beat
   st_ecc_uncorr           out     1       one-cycle pulse per uncorrectable burst
   wq_run_valid            in      1       one-cycle run of committed bursts
   wq_run_slot             in      19      first channel slot of the run
   wq_run_count            in      5       bursts in the run, 1 to 16
   wq_run_reloc            in      1       the run is in the relocation FIFO
   wq_pull                 out     1       one-cycle request for the next burst of a FIFO
   wq_pull_reloc           out     1       the pull is for the relocation FIFO
   wq_data_valid           in      1       beat of a pulled burst
   wq_data                 in      128     bytes 16n to 16n+15 of the burst in beat n
   wq_data_poison          in      1       the burst is poisoned, with every beat
   rq_valid, rq_ready      in/out  1       read job handshake
   rq_slot                 in      19      first channel slot of the job
   rq_count                in      5       bursts of the job, 1 to 16
   rq_tag                  in      4       tag of the job's read
   rq_done_valid           out     1       pulse: every burst of a job is in the return entries
   rq_done_tag             out     4       tag of that job
   lk_valid, lk_ready      in/out  1       relocation job handshake
   lk_start                in      22      global start slot of the frame
   lk_bursts               in      8       bursts of the frame, 1 to 128
   lk_credit               in      1       one-cycle pulse: one relocation FIFO burst freed
   rr_send_valid           in      1       pulse: send a job on rr\_ after those named before
   rr_send_tag             in      4       tag of that job
   rr_valid, rr_ready      out/in  1       fabric read return beat handshake
   rr_data                 out     128     bytes 16n to 16n+15 of the burst in beat n
   rr_last                 out     1       beat 3 of a burst
   rr_poison               out     1       the burst is uncorrectable, with every beat
   rr_reloc_valid          out     1       relocation return beat, never held
   rr_reloc_data           out     128     as rr_data
   rr_reloc_last           out     1       beat 3 of a burst
   rr_reloc_poison         out     1       uncorrectable burst, from its first uncorrectable beat on
   dfi_*                   both    -       the DFI ports of section 2.4 without the channel prefix,
                                           one boundary register from the pins
   ======================  ======  ======  =========================================================

rst_n passes a register inside the partition, so the outputs enter and
leave their reset values one cycle after the edge that samples rst_n.

Runs on ``wq_run_`` come in increasing slot order over both FIFOs
together, wrapping at the end of the region. A pulled burst's four beats
arrive on wq_data in the cycles 3 to 6 after the pull. Pulls of one FIFO are served in FIFO order, one pull at most
every four cycles. The partition holds at most 16 fabric jobs, one for
each read in flight, and reports each of them once on ``rq_done_``. A job
is named on ``rr_send_`` only after its report, and fabric bursts leave on
``rr_`` in the order in which their jobs were named and, within a job, of
their slots. Relocation bursts leave on ``rr_reloc_`` in the order of the
relocation jobs and, within a job, of their slots, and the last beat of a
burst carries its poison. A relocation burst's four beats are consecutive
transfers. A fabric burst's four beats leave in order, and rr_ready may
hold them apart. The partition issues a relocation read only against a
credit; it starts with 16 after reset.

The partition's DFI outputs come straight from its launch registers, and
its DFI inputs go straight to its capture registers. Between them and the
DFI pins of channel c stands the top unit ``u_dfi<c>`` (dmc_dfi_boundary),
in which every bit passes one register on dfi_clkc without reset. A DFI pin
therefore shows the partition's port one dfi_clk cycle later, and a
partition input shows the DFI pin one dfi_clk cycle later, as section 4 of
the specification counts. ``wrdata_en_p0`` and ``wrdata_en_p1`` come from
one launch register, as do ``rddata_en_p0`` and ``rddata_en_p1``, so each
pair is always equal. A partition's ``scan_out`` reaches the top port
through an AND with ``scan_en`` and reads 0 in func mode.
