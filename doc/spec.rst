.. ===========================================================================
.. spec.rst : Geelbek-DMC specification and implementation plan
.. ===========================================================================

###############################
Geelbek-DMC Specification
###############################

1 Design
========

Geelbek-DMC is the packet buffer of an industrial time-sensitive Ethernet
switch with 16 x 10G and 4 x 25G ports. The switch stores frames of 64 to
8,192 bytes under a 12-bit frame ID and reads them back by ID. The frames
are kept in eight DDR5 subchannels, one rank each, that run a fixed
schedule of write slots and read slots. Each slot is an activate, one BL16
burst and an auto-precharge. Writes walk a configured region in barrel
order, so the write stream opens every row of the region within 8 ms and
no REF command is ever issued. A write slot that has no data still opens
and closes its row.

A frame that is still stored when the write pointer comes round is read
ahead of the pointer and written again behind it (relocation). A frame
that cannot be moved in time is passed over: the write slots that cover
it are left empty, which keeps its data and refreshes its rows.

The block is built in ASAP7 at a 952 ps core clock (1.05 GHz) as one top
level, ``geelbek_dmc``, that holds eight instances ``u_chan0`` to
``u_chan7`` of one hardened partition, ``dmc_channel``. The partition runs
on core_clk alone. The DFI boundary registers of each channel, the only
registers on its dfi_clk, stand at the top level beside that channel's
pins (``u_dfi0`` to ``u_dfi7``). All 34 SRAMs are at the top level. Ports
and registers are specified in the interface document (Geelbek-DMC
Interface Specification), and the review of the plan is in the design
review record (Geelbek-DMC Design Review).

2 Units
=======

The top level holds the units below.

.. table:: Top-level units

   ====================  ======================================================
   Unit                  Function
   ====================  ======================================================
   dmc_fabric_wr         write port, pipelined CRC-32 check, completions
   dmc_distributor       burst striping, commit point, pass-over, admission
   dmc_chan_slice (8)    write and relocation FIFOs, burst supply, read
                         assembly from 128 to 512 bits
   dmc_desc_table        two 2048x39 descriptor SRAMs and their access slots
   dmc_reloc             descriptor scan, moving mark, relocation jobs, copy
                         commit and descriptor switch, note map, horizon
   dmc_fabric_rd         read requests, lookups, read jobs, frame reassembly,
                         CRC-32 check, responses
   dmc_apb_regs          APB slave, reset-aware bridge, registers, counters
   dmc_clock_reset       scan clock muxes, reset synchronizers
   dmc_dfi_boundary (8)  DFI boundary registers of one channel on its dfi_clk,
                         in the east strip
   ====================  ======================================================

The partition holds the units below.

.. table:: Partition units

   ====================  ======================================================
   Unit                  Function
   ====================  ======================================================
   dmc_sequencer         slot groups, next-command choice in one cycle, 32
                         bank timers, reset exit sequence
   dmc_barrel_walk       write pointer, slot to bank, row and column
   dmc_lookahead         relocation jobs to relocation reads of this channel
   dmc_read_queue        fabric read jobs, burst addresses, bank readiness
   dmc_write_stage       STAGE_DEPTH x 512-bit write staging
   dmc_read_return       24 return entries, send order, relocation return
   dmc_secded            (40,32) encode and decode, four beats per cycle
   dmc_dfi_if            DFI launch and capture registers on core_clk
   ====================  ======================================================

SRAMs, clock gates, clock muxes and synchronizers are used only through
the wrappers below.

.. table:: Wrappers

   ==================  ====================  =================================
   Wrapper             Cell                  Use
   ==================  ====================  =================================
   dmc_sram_2048x39    fakeram7_2048x39      descriptor table, 2 instances
   dmc_sram_128x64     fakeregfile_128x64    write FIFOs, 16 instances
   dmc_sram_64x64      fakeregfile_64x64     relocation FIFOs, 16 instances
   dmc_clock_gate      ICGx1_ASAP7_75t_R     register banks with an enable
   dmc_clock_mux       plain mux cells       scan clock selection at roots
   dmc_sync            two flip-flops        single-bit synchronizer
   ==================  ====================  =================================

3 Memory Organization
=====================

3.1 Rank
--------

Each subchannel is one rank of five x8 devices of 16 Gb: four hold data
and one holds the SEC-DED check bits. A device has 32 banks in 8 bank
groups of 4, 65,536 rows and a 1 KB page. One BL16 burst carries 64 data
bytes and 16 check bytes, so a row holds 64 bursts. The devices are
DDR5-4400 parts run at tCK = 0.476 ns (4200 MT/s). The DFI runs at 1:2, so
one DFI cycle (952 ps) is two device clocks and equals one core_clk cycle.

The timings used are the JESD79-5 DDR5-4400 values rounded up to device
clocks (nCK) and to DFI cycles.

.. table:: Device timings

   ==========  ===========================  =====  ==========
   Parameter   Value                        nCK    DFI cycles
   ==========  ===========================  =====  ==========
   CL          36 nCK                       36     18
   CWL         CL - 2                       34     17
   BL/2        burst on the bus             8      4
   tRCD        16 ns                        34     17
   tRP         16 ns                        34     17
   tRAS        32 ns                        68     34
   tRC         tRAS + tRP                   102    51
   tWR         30 ns                        64     32
   tRTP        max(12 nCK, 7.5 ns)          16     8
   tWTR_L      max(16 nCK, 10 ns)           22     11
   tWTR_S      max(4 nCK, 2.5 ns)           6      3
   tCCD_L      max(8 nCK, 5 ns)             11     6
   tCCD_S      8 nCK                        8      4
   tCCD_L_WR   max(32 nCK, 20 ns)           43     22
   tRRD_L      max(8 nCK, 5 ns)             11     6
   tRRD_S      8 nCK                        8      4
   tFAW        max(32 nCK, 13.333 ns)       32     16
   tRTW        CL - CWL + BL/2 + 4          14     7
   ==========  ===========================  =====  ==========

3.2 Slots and the barrel walk
-----------------------------

A global slot g (22 bits) belongs to channel ``g mod 8`` as channel slot
``k = g / 8`` (19 bits). Channel slot k is mapped as follows.

.. table:: Slot mapping

   ============  ==========================================================
   Field         Value
   ============  ==========================================================
   bank          b = k mod 32 (bank group BG = b mod 8, bank BA = b / 8)
   row           ROW_BASE + (k / 32) mod 2^r
   column group  (k / (32 * 2^r)) mod 2^c, column address = 16 x group
   ============  ==========================================================

Here r = REGION.ROW_BITS (0 to 8) and c = REGION.COL_BITS (0 to 6). The
region therefore holds ``R = 2^(8+r+c)`` global slots, a power of two, and
slot numbers are compared modulo R. Slot counters run free at 22 and 19
bits, and every distance between two slots is taken as
``(a - b) mod R``. Where a slot can lie on either side of another, as in
the just-in-time window and the horizon (sections 4.5 and 6.4), the
distance is signed, and it is negative when ``(a - b) mod R`` is R / 2 or
more. The smallest region has r + c = 7 (32,768 global slots), for the
reason given in section 6.5.

The write pointer of a channel advances by one channel slot in each write
slot, empty or not, and wraps at the region size. A lap takes
``2^(9+r+c)`` DFI cycles, at most 2^23 cycles or 7.99 ms, which is within
half the 16 ms refresh window above 85 C. Every row of the region is
opened once in each pass over the rows, 2^c times a lap.

3.3 Descriptor
--------------

A descriptor is one 39-bit word per frame ID. Frame IDs with bit 0 clear
are in SRAM 0 and the others in SRAM 1, at address ``id[11:1]``.

.. table:: Descriptor format

   =======  ==========  =====================================================
   Bits     Field       Meaning
   =======  ==========  =====================================================
   21:0     start       global slot of the first burst
   34:22    length      frame length in bytes less one (63 to 8,191)
   35       valid       the frame is stored and readable
   36       moving      the frame has a relocation in progress
   37       generation  inverted by each new frame of the ID
   38       copy        the start is that of a relocation copy
   =======  ==========  =====================================================

A COMMIT writes valid 1, moving 0, copy 0 and the inverse of the generation
of the word that it replaces. A SWITCH writes the copy's start, clears
moving, sets copy and keeps the generation, so a frame and its copy share
one generation.

A frame of N bytes has ``B = ceil(N / 64)`` bursts in the consecutive
global slots start to start + B - 1, so burst j lies in channel
``(start + j) mod 8``. A frame has at most 128 bursts, 16 per channel.

3.4 Burst format and SEC-DED
----------------------------

Byte i of a 64-byte burst is bits ``[8i+7:8i]`` of its 512-bit word. Device
beat t (0 to 15) carries data bits ``[32t+31:32t]`` on DQ and 8 check bits
on the check device, as one 40-bit word ``{check[7:0], data[31:0]}``.

The code is an extended Hamming code. Data bit i (0 to 31) takes the code
position p(i), the (i+1)-th integer from 3 upwards that is not a power of
two (3, 5, 6, 7, 9, ..., 38). Check bit j (0 to 6) is the XOR of the data
bits whose position has bit j set. Check bit 7 is the XOR of all 32 data
bits and check bits 0 to 6. On a read, the syndrome s (7 bits) is the
recomputed check bits 0 to 6 XOR the received ones, and the parity bit q
is the XOR of all 40 received bits.

.. table:: Decoding

   ===========  ======  ========================================================
   s            q       Outcome
   ===========  ======  ========================================================
   0            0       no error
   any          1       single error: the bit at position s is inverted (s = 0:
                        check bit 7; s a power of two: that check bit, with
                        s = 64 as check bit 6; else the data bit with
                        p(i) = s). Any other s above 38 is uncorrectable.
   not 0        0       double error: uncorrectable
   ===========  ======  ========================================================

A burst is uncorrectable when any of its 16 beats is. An uncorrectable
burst is poisoned. When a poisoned burst is relocated, it is written with
check bits 0 and 1 of every beat inverted, which decodes as a double error
on the next read. Correctable and uncorrectable beats are counted in
ECC_CORRECTED and ECC_UNCORRECTABLE (one count per burst).

4 DFI and the Slot Schedule
===========================

4.1 Commands
------------

A command takes one DFI cycle: its first device clock is phase 0
(``cs_p0`` = 0, ``address_p0``) and its second is phase 1 (``cs_p1`` = 1,
``address_p1``). A single-cycle command drives phase 1 as deselect. When
no command is issued, both chip selects are 1 and both addresses are
zero. The command fields are placed as in the JESD79-5 command truth
table. The table lists CA[13:0] for the commands that the controller
issues.

.. table:: Command encoding

   =======  ======================================================  =========================================
   Command  Phase 0 (cs low)                                        Phase 1 (cs high)
   =======  ======================================================  =========================================
   ACT      CA[1:0] = 00, CA[5:2] = R[3:0], CA[7:6] = BA,           CA[11:0] = R[15:4], CA[13:12] = 00
            CA[10:8] = BG, CA[13:11] = 000
   WR       CA[4:0] = 01101, CA5 = 1, CA[7:6] = BA, CA[10:8] = BG,  CA0 = 1, CA[8:1] = C[10:3], CA9 = 1,
            CA[13:11] = 000                                         CA10 = 0 (auto-precharge), CA11 = 1,
                                                                    CA[13:12] = 11
   RD       CA[4:0] = 11101, CA5 = 1, CA[7:6] = BA, CA[10:8] = BG,  CA[8:0] = C[10:2], CA9 = 1,
            CA[13:11] = 000                                         CA10 = 0 (auto-precharge), CA[13:11] = 111
   PREpb    CA[4:0] = 11011, CA5 = 0, CA[7:6] = BA, CA[10:8] = BG,  deselect, address zero
            CA[13:11] = 000
   PREab    CA[4:0] = 01011, CA[13:5] = 0                           deselect, address zero
   =======  ======================================================  =========================================

A binary field above is written with its highest bit first, so
CA[4:0] = 01101 means CA0 = 1, CA1 = 0, CA2 = 1, CA3 = 1 and CA4 = 0. R is the
row, C the column address (C[3:0] = 0 for BL16), BA the bank and BG the bank
group. The controller issues PREab only in the reset exit sequence.

4.2 Write and read data
-----------------------

Write data for a WR command issued in DFI cycle t is driven in cycles
``t + 16`` to ``t + 19`` with ``wrdata_en_p0`` and ``wrdata_en_p1`` both 1.
Cycle t + 16 + n carries device beats 4n to 4n + 3: beat 4n on
``wrdata_p0[39:0]``, 4n + 1 on ``wrdata_p0[79:40]``, 4n + 2 on
``wrdata_p1[39:0]`` and 4n + 3 on ``wrdata_p1[79:40]``.

For a RD command in cycle t, ``rddata_en_p0`` and ``rddata_en_p1`` are 1 in
cycles ``t + 17`` to ``t + 20``. The PHY returns the burst with
``rddata_valid_w0`` and ``rddata_valid_w1`` both 1 for four cycles, in the
same beat order on ``rddata_w0`` and ``rddata_w1``, starting 1 to 16
cycles after the first cycle of ``rddata_en``. Bursts return in command
order, and the delay is the same for every burst of one run of the PHY.

4.3 Slot groups
---------------

A single rank cannot turn from a write to a read within one 32-clock frame
(CWL + BL/2 + tWTR_L is 64 clocks). Each channel therefore runs groups of
n = 8 write slots followed by 8 read slots every 128 DFI cycles, which
keeps the rate of one write and one read per 16 DFI cycles. Commands sit
at fixed offsets from the group start.

.. table:: Command offsets in a group (DFI cycles, i = 0 to 7)

   ===================  ==========  ===========================
   Command              Offset      Use
   ===================  ==========  ===========================
   ACT of write slot i  6i          every write slot
   WR of write slot i   6i + 17     a write slot with data
   PREpb of slot i      6i + 34     a write slot without data
   ACT of read slot i   74 + 6i     a read slot that is used
   RD of read slot i    91 + 6i     a read slot that is used
   ===================  ==========  ===========================

The offsets of the five commands differ modulo 6, so no two commands
ever meet in one cycle, including the last reads of a group (offsets up to
133) that overlap the next group. The schedule meets the device timings
as follows. The last WR (offset 59) and the first RD (offset 91) are 64
clocks apart, exactly CWL + BL/2 + tWTR_L. The last RD and the next
group's first WR (offset 145) are 24 clocks apart, against tRTW of 14.
Activates are 12 clocks apart (tRRD_L 11), and four of them span at least
36 clocks (tFAW 32). Write slots of one group use eight different bank
groups, so tCCD_L_WR never binds. The PREpb of an empty slot comes tRAS
after its activate.

The groups of channel c run ``16c`` cycles after those of channel 0, so
the global write pointer advances by one slot every two cycles on average.

4.4 Bank rule for reads
-----------------------

Write group m (counted from the start of the lap) writes channel slots
8m to 8m + 7, which are the eight banks with BA = m mod 4. A bank written
with auto-precharge can be activated again 87 cycles after its write
activate, and a bank read with auto-precharge 51 cycles after its read
activate (tRC). A read must also end tRC before the walk opens the same
bank. For read slot i (0 to 7) that follows write group m, these rules reduce to
the following, where BA and BG are the bank and bank group of the burst.

.. table:: Banks allowed in read slot i after write group m

   ==================  ================  =======================================
   BA                  Allowed BG        Reason
   ==================  ================  =======================================
   m mod 4             BG <= i - 3       write recovery of this group's writes
   (m + 1) mod 4       BG >= i           tRC before the next group's writes
   (m + 2), (m + 3)    every BG          no write within reach
   ==================  ================  =======================================

Each bank can also be read at most once in a group. The sequencer keeps 32
bank timers, loaded with 87 on a write activate and 51 on a read activate,
and refuses a bank whose timer has not expired at the read activate. The
bench's model checks every device timing of section 3.1 separately.

4.5 Write slot decisions
------------------------

Two cycles before the WR offset of a write slot, the partition decides
whether the slot is written. It writes the slot when the top has
committed a burst to it (section 6.2). Otherwise the slot is empty and
gets a PREpb. The partition reports the next undecided write slot as
``st_next_slot``. The top commits a burst to channel slot k only when
``k - st_next_slot`` is from 3 to 23 modulo R / 8, the region's size in
channel slots, so every commitment reaches the partition before its
decision and the burst supply stays just in time.

The distance must be taken modulo R / 8 and not modulo 2^19, because
only a counter's value modulo R / 8 selects a slot. Two counters that name
the same slot can differ by a multiple of R / 8, whether they wrap at the
region size or run free at 19 bits. Taken modulo 2^19, a write pointer that
wraps after 4,096 channel slots (R = 2^15) would meet the window of a
free-running commit point again only after 128 laps.

4.6 Reset exit
--------------

A core reset can cut any command sequence short, including a write whose
data has not been sent. The data of that burst is then undefined, which
does not matter because a core reset empties the buffer. After rst_n
rises, each partition runs this sequence before its first slot.

1. Drive ``init_start`` = 1. Wait until ``init_complete`` has been seen at
   0 and after that at 1, then drive ``init_start`` = 0.
2. Wait 56 cycles. This covers the longest of tRAS (34 cycles), a write's
   CWL + BL/2 + tWR (53 cycles) and a read's tRTP to precharge (26
   cycles), all counted from the last command before the reset.
3. Issue PREab.
4. Wait tRP (17 cycles), with all bank timers loaded at 87.
5. Start the slot groups at the first group boundary of the channel's
   phase (channel c at ``16c`` modulo 128) that comes at least 19 cycles
   after the PREab. A boundary 17 or 18 cycles after the PREab is passed
   over, so the first write ACT follows the PREab by 19 to 146 cycles.

Read data that returns during the sequence (``rddata_valid`` from reads
issued before the reset) is dropped. ``st_ready`` rises at the first group.

The write pointer is not reset at the first group. It counts every write
slot of the channel's phase from the first group boundary after rst_n
rises, which channel c passes ``16c`` cycles after the release, whether
the channel runs its groups yet or not. Channel slot k of channel c is
therefore decided ``16c`` cycles after channel slot k of channel 0,
whatever order the PHYs finish their handshakes in. The slots decided
before a channel's first group are empty, because no frame is committed
before every channel is ready.

A PHY that is reset with the core holds ``init_complete`` at 0, and step 1
then waits only for the rise. A core reset alone can leave the PHY
initialized, with ``init_complete`` still at 1. The PHY must answer
``init_start`` by dropping ``init_complete`` and raise it again when it has
initialized. Step 1 waits for that fall, so it never takes the 1 of an
earlier initialization for the end of this one, and it does not depend on
how soon the PHY answers. A PHY that never drops ``init_complete`` holds
the channel in step 1, and STATUS.READY stays 0.

5 Write Path
============

5.1 Fabric write port
---------------------

A frame arrives on ``fw_`` as beats of 64 bytes, the frame ID with the
first beat and ``fw_last`` with the last. Every beat but the last carries
64 bytes. The last carries 1 to 64 bytes in its low bytes (``fw_bytes``).
The frame's last four bytes hold its CRC-32 (the Ethernet FCS: reflected
polynomial 0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF,
least significant byte first). A frame is good when the CRC-32 of its
bytes 0 to N - 5 equals its FCS and N is 64 to 8,192.

Bursts of a frame are written into the write FIFOs as they arrive, starting
at the channel chosen when the first beat is taken (section 5.2). When the
last beat has passed the CRC check, a good frame is committed and a bad
one is removed from the FIFOs and reported with status CRC_ERROR or
LENGTH_ERROR. A frame that passes 128 beats is a length error, and its
remaining beats are taken and dropped.

The port accepts a new frame's first beat only while the controller is
enabled, out of reset, not clearing the descriptor table and below the
admission limit (section 5.4). Every beat also needs a free entry in its
channel's write FIFO. ``fw_ready`` depends only on registered state.

5.2 Commit point
----------------

The distributor keeps the commit point C, the next free global slot. A
frame of B bursts is committed at the first slot ``C' >= C`` that meets all
of these conditions, and C then becomes ``C' + B``.

1. ``C' mod 8`` is the frame's start channel. A new frame's start channel is
   ``C mod 8`` when its first beat is taken. A copy keeps the channel of its
   old start.
2. Every burst is just in time for its channel (section 4.5).
3. ``[C', C' + B)`` overlaps no obstacle (section 6.3). When it does, C
   moves to the end of that obstacle and the search goes on.
4. ``C' + B`` is not past the horizon of section 6.4, as a signed
   distance.
5. For a copy, ``[C', C' + B)`` overlaps no stretch that relocation clears
   for a new frame (section 6.4).

The slots between C and C' stay empty. When no frame is waiting, C is kept
at least at the first just-in-time slot, so it never falls behind the
write pointer. A relocation copy and a new frame that both wait take turns
(section 6.2).

The distributor tests one candidate C' in four cycles. The first forms C'
and ``C' + B``. The checks of conditions 2 to 4 take the next two cycles,
because a 22-bit compare with its fan-out does not fit one cycle: the
first cycle compares the high bits and keeps the borrow of the low bits,
and the second completes the window and horizon compares and reads the
rows of the note map that the candidate touches. In the fourth
cycle the frame is committed, or C moves past the obstacle found or up to
the just-in-time floor. A decision therefore rests on the obstacles,
``st_next_slot`` and the horizon as they stood two cycles earlier. An
obstacle or window that has since moved ahead only delays a commit. The
one that can appear in that time, a read's obstacle after its lookup, is
covered by the tail of section 6.3. The extra cycle also comes out of the
margin that the lowest just-in-time distance of section 4.5 leaves.
Counted for channel 7 from the edge at which its partition moves
``st_next_slot`` on from n, a run that was checked against n sets its slot
flag in the partition 12 cycles later at most, and slot n + 3 reads its
flag no sooner than 17 cycles later, so 5 cycles are left where a
one-cycle check left 6. The split compares need a region of at least
2^12 global slots, which the REGION rule gives. At one commit in four
cycles the engine is not the limit for frames of two bursts or more, and
section 6.6 sets a higher floor on frame length.

A commit sends each channel that holds bursts of the frame one run: its
first channel slot, the burst count and the source FIFO.

5.3 Completion
--------------

A frame is complete when every channel has decided its last slot, that is
when ``st_next_slot`` of each channel has passed the frame's last burst in
that channel. Commits complete in commit order. For a new frame, the
descriptor is then written (valid, not moving) and a completion with
status OK is reported on ``fw_cpl_``. For a copy, the descriptor switch of
section 6.2 follows. A new frame under an ID that is already stored
replaces the stored frame when it completes. Until then reads of that ID
return the old frame.

5.4 Admission
-------------

The distributor counts the live bursts: those of committed frames that are
not yet released or replaced. A new frame is held at its first beat while
``live + 128 > LIVE_LIMIT``.

A burst that stays live for a lap is met once by the commit point and must
be read and written again (section 6). A lap has R / 64 groups in each
channel, and relocation reads take at most 4 of the 8 read slots of a
group, so the eight channels can move at most R / 2 bursts a lap. The
largest useful LIVE_LIMIT is therefore R / 2 = 2^(7+r+c) bursts. Above it,
long-lived frames outgrow what relocation can move and are passed over,
and the region fills until the commit point stops at the horizon with
``fw_ready`` low. At the bound itself, relocation of long-lived frames takes
half of every channel's read slots and half of its write slots. The
relocation table moves 8 frames at a time, each from its entry to its
switch, so with short frames kept densely it moves fewer bursts than that.
The frames that it leaves are passed over as notes of the scan. LIVE_LIMIT
does not keep room for a long frame, because kept frames can leave every
gap shorter than it. Relocation then clears a stretch for the frame, and
the write port slows and stops for the times that section 6.4 gives.

The bound for some region sizes is given below.

.. table:: Largest useful LIVE_LIMIT

   =====  ===================  ==================
   r + c  R (global slots)     LIVE_LIMIT bursts
   =====  ===================  ==================
   7      32,768               16,384
   10     262,144              131,072
   14     4,194,304            2,097,152
   =====  ===================  ==================

A REGION write lowers LIVE_LIMIT to R / 2 of the new region when it is
larger, so a smaller region never keeps the limit of a larger one. A write
to a larger region leaves LIVE_LIMIT as it is. The reset value, 2^21, is
R / 2 of the largest region. LIVE_LIMIT must not be written above R / 2 of
the region in use.

6 Relocation
============

6.1 Scan
--------

The relocation unit reads the descriptor table in ID order, two
descriptors of each SRAM every eight cycles, so a full scan takes 8,192
cycles. During that time the write pointer advances about 4,096 global
slots. A valid frame that is not in the relocation table is in the window
when its start lies less than D_WIN slots ahead of C, or when it starts
behind C and reaches past it. D_WIN is 9,216 slots (section 6.5). A frame
in the window that is not moving is entered in the table (8 entries) and
marked moving. A frame in the window that is moving, or that finds the
table full, is noted (section 6.4), unless the floor will have passed it
when the scan ends. While a stretch is cleared for a new frame (section
6.4), only frames that overlap it are entered, wherever they lie, and the
other frames in the window are noted.

6.2 Move and switch
-------------------

The unit hands each table entry, in the order entered, to all partitions
as a relocation job (start and bursts). Each partition reads its own
bursts of the frame in order, by relocation reads that need a credit: one
free burst in its relocation FIFO (16 bursts), returned by the top when the
burst leaves the FIFO. Relocation reads take at most 4 read slots of a
group. When every channel has returned all its bursts of the job, the copy
is committed at the commit point (section 5.2). When the copy is complete, the descriptor is switched to the copy's start,
provided that the descriptor is still valid, moving and at the old start.
Otherwise the copy is dead and its slots are free. Either way the
relocation FIFOs are emptied of the job in order.

A copy and a new frame that both wait take turns by commit. After a copy
is committed, the new frame is checked first, and after a new frame, the
copy. A new frame whose check fails hands the next check to the copy, so
a copy never waits behind a frame that finds no room. A copy that would
end past the horizon, or that meets a stretch cleared for a new frame,
hands the next check to the new frame. A copy that fails the just-in-time
window or meets an obstacle keeps the turn, because the window moves on
within a group and a large copy would otherwise never find it open after
small frames.

A release or a new commit of the ID during the move clears the mark, so
the switch is dropped. A release whose lookup read the old start and whose
update is written after the switch clears the copy instead (section 7.1).
Reads therefore always find one complete copy.

6.3 Obstacles and pass-over
---------------------------

An obstacle is a slot range that the commit point must not write. There
are three kinds.

1. Every relocation table entry, from its entry until 16 cycles after its
   switch, or until it is dropped. The 16 cycles cover the lookups still
   in the descriptor pipeline when the switch is written. Those need 3
   cycles, because a read's obstacle reaches the distributor three edges
   after its SRAM read and a commit decision rests on obstacles two cycles
   old (section 5.2).
2. Every frame whose read is in flight in the read unit (section 7.1),
   from its lookup until its last response beat has left.
3. The rows of the note map (section 6.4) that a candidate inside the
   just-in-time window touches, from the end of the scan that marked them
   until the next scan ends. C moves past the last marked row that the
   candidate touches.

When the commit point meets an obstacle, it moves past it, and the slots
of the obstacle are left empty. The frame there keeps its data, and the
walk refreshes its rows. This is how a frame whose relocation is late, or
that is being read, keeps its data. Each pass-over is counted in
PASSOVERS.

A relocation entry that is passed over keeps its job. Its bursts are still
read, because the pass-over kept them, its copy is committed at C and
switched as in section 6.2, and its obstacle holds until
then. The copy lands a full lap ahead of the walk, as any copy does. Every
entry therefore ends with its mark clear, by its own switch or by the
release or new commit that made the switch fail, and no other update is
needed to clear a mark. A frame that is passed over while it is read, and
is not in the table, lies behind C afterwards and is found again by the
scan in the next lap.

6.4 Horizon, note map and cleared stretch
-----------------------------------------

The table holds every obstacle of the first kind only if it never
overflowed. The frames in the window that the scan does not enter are
noted in a map of rows, a row being 8 global slots. At the start of each
full scan, the unit notes C as C0 and sets the map base M0 to the row
boundary at or below ``F + 3,823``, where F is the floor seen at ID 0.
For each noted frame it marks every row of the map that holds a slot of
the frame at or after C. The map has 768 rows, so it ends at
``M0 + 6,144``. When the scan ends, the map is handed to the distributor,
which passes over the marked rows (section 6.3) until the next scan ends,
and the horizon H becomes the first of these slots:

1. ``C0 + D_WIN``,
2. the map's end,
3. the first slot at or after C of a noted frame that starts behind M0,
4. the nearest frame left out as passed that the floor did not pass.

Both hold until the next scan ends. The map in use drops its first 32
rows once C lies 32 rows or more past them. Until the first scan after a
reset or a region change ends, the buffer is empty, H is ``C + D_WIN``
and no map is in use.

A frame that ends at least FLOOR_SLACK = 72 slots behind where the floor
will stand when the scan ends is not noted, since C has passed it when the
map is used. The floor advances 64 slots a group, one slot every two
cycles on average, and the scan reads one ID every two cycles, so from an
ID it takes ``4,095 - ID`` slots more. The floor moves in steps and lags
its average by less than a group's advance (64 slots), and a channel's
own just-in-time window starts at most a channel slot (8 slots) below it.
The scan's end checks that every frame left out this way ends two channel
slots or more behind the floor. When one does not, H is at most the
nearest of them.

The same figures place every note inside the map. A noted frame ends
past ``F + 4,095 - 72 - 64`` and spans at most 128 slots, so its first
slot lies at or after ``F + 3,831``, and item 3 is never reached while the
partitions run. C at the next scan's end lies at most the walk's advance
of a scan (4,096 + 64 slots), the just-in-time distance (192) and a frame
and a row (136) past ``F + 4,095``, that is 8,583 slots past F, while the
map ends at least 9,960 slots past F. The map's end therefore stops C
only where pass-overs of reads and table entries (section 6.5) move it on
faster than the walk.

A commit needs ``C' + B`` at or before H as a signed distance, that is
``(H - C' - B) mod R`` below R / 2. When the walk has pushed C past H,
the distance is negative and nothing is committed until a later horizon
lies ahead of C. The distributor marks H as passed once C lies past it and
keeps the mark until H changes. This is needed because the walk and
pass-overs can move C on for a whole scan while H holds, and with the
signed compare alone C would then see H ahead again (section 6.5). A live
frame that is not in the table is therefore never overwritten: it is
marked in the map that C passes over, it lies at or past H, or C has
passed it.

A waiting frame of B bursts is committed once C reaches room for it, a
run of rows that holds no marked row and no obstacle and takes the frame
at its start channel inside the just-in-time window. Between two live
frames that is a gap of at least ``B + 21`` slots, since a marked row can
hold 7 empty slots at each end of the gap and the start channel can be up
to 7 slots further on. Where the stored frames leave no such gap, a new
frame that meets obstacles or marked rows for 1,024 cycles without a new
frame being committed has the unit clear a stretch for it. The stretch is
the 144 slots from the row boundary at or below ``C + 12,288``, which hold
a frame of 128 bursts at any start channel. Until a new frame is
committed, the scan enters only frames that overlap the stretch, wherever
they lie, and notes the others in the window, and no copy is committed
into the stretch (section 5.2). Once C has passed the stretch, the next
one is chosen in the same way.

The stretch is clear when C gets there if the scan that starts after it is
chosen enters each of its frames that is not yet in the table, that is if
an entry is free whenever the scan reads one of them, and if their copies
are complete and no read of them is in flight by then. Eight frames or
fewer are entered once the entries made before the stretch was chosen
have ended. Where no read or table entry is passed over, C
runs at most 328 slots ahead of the floor, so it reaches the stretch no
sooner than 23,700 cycles after the stretch is chosen, when the floor has
advanced 11,953 slots. By then the next full scan has ended, and its map
marks none of the stretch. The waiting frame is then committed once the floor
has come within ``192 - B`` slots of its start. Where a stretch is not
clear, the frame's check meets what is left, C passes over it, and the
next stretch is chosen 12,288 slots past where C then stands. Relocation
has moved the frames of the stretch that it entered.

Apart from holds by admission (section 5.4) and by full descriptor update
queues (section 6.6), the bounds are these.

.. table:: Longest write-port stop and frame wait

   ========================================  ==========================================================
   Item                                      Bound, core_clk cycles
   ========================================  ==========================================================
   fw_ready low, room n slots past C         ``2 x (n + 192) + 8,600``
   fw_ready low, live frames ahead of C in   2 x LIVE_LIMIT + 23,000 (55,768 at LIVE_LIMIT 16,384)
   one run of at most LIVE_LIMIT + 3,072
   slots
   fw_ready low, a stretch cleared at its    27,000, at every region size
   first try
   last beat taken to completion             2,048 more than the stop
   ========================================  ==========================================================

The walk brings C to room n slots ahead within ``2 x (n + 192)`` cycles,
since the walk runs at most 192 slots behind C. The frame may then wait
a scan, where pass-overs of reads and table entries took C past H, and
for the just-in-time window, 8,600 cycles in all. In a run, gaps shorter
than ``B + 21`` slots count as part of the run. Obstacles of frames no
longer live (released table entries and reads) add at most
24 x 128 = 3,072 slots to a run of live bursts, so with
``n <= LIVE_LIMIT + 3,072`` the stop is at most
``2 x LIVE_LIMIT + 15,128`` cycles, within the table's figure. A cleared
stretch ends a stop within the 1,024 cycles before it is chosen, the time
the floor needs to come within ``192 - B`` slots of a start that lies at
most 12,616 slots past it (25,246 cycles, with 128 for its steps) and up
to 400 cycles in which the frame waits at the head before its first check
meets an obstacle, 26,670 cycles, rounded up in the table. A frame waits for the stop that it meets, and then for the commits
of the frames ahead of it in the write FIFOs, at most 256 at one every
four cycles, and for its own completion, at most ``2 x (192 + 128)``
cycles after its commit.

The design gives no bound on the number of tries where every stretch
holds more frames than the scan can enter, or frames whose copies find no
room before C gets there. Each try then takes up to 27,000 cycles and
moves the frames that it entered.

The testbench measures these figures in a region of 2^15 slots with
LIVE_LIMIT 16,384 (Geelbek-DMC Top-Level Testbench, sections 3.3 and
3.4), with the RTL of commit 06b00d7 at seeds 1 to 4.

.. table:: Stops and waits measured

   ==========================================  ==============  ==============
   Input                                       Longest stop    Longest wait
   ==========================================  ==============  ==============
   frames of 64 to 1,536 bytes at full rate,   1,205           3,223
   one in three kept up to 11,000 bursts
   6,992 bursts kept first in frames of 8 to   12,918          13,473
   127 bursts, then frames of 64 to 1,563
   bytes released 300 to 800 cycles after
   completion
   15,184 bursts kept first, then as above     25,314          29,730
   1,882 to 1,914 frames of 64 bytes kept 1    25,721          26,249
   to 146 slots apart along the region, then
   frames of 8,129 to 8,192 bytes for four
   laps
   ==========================================  ==============  ==============

6.5 Window, lead and smallest region
------------------------------------

The horizon set at the end of a scan bounds C until the next scan ends,
so D_WIN must cover two scans of the walk. C can run the just-in-time
distance (192 slots) ahead of the write pointer at both ends of that
time, and a frame of 128 bursts must still fit under H. A steady write
rate therefore needs D_WIN of at least 2 x 4,096 + 2 x 192 + 128 = 8,704
slots, and D_WIN = 9,216 leaves 512 slots to spare. With a shorter window
the horizon stops C for part of every scan, and the write rate falls to
about half.

A frame that enters the window during a scan is found within one full
scan, while C advances at most 4,096 + 192 slots. It is therefore found
at least 4,928 slots, about 9,900 cycles or 77 groups, ahead of C. That
is the relocation lead, and a relocation of the largest frame takes at
most 5 groups when it has its share of read slots. Pass-overs move C
faster than the walk and shorten the lead, and a frame that C reaches
before its copy is complete is passed over (section 6.3).

The window sets the smallest region. A frame is counted as ahead of C
only within D_WIN, and the horizon compare is signed, so both D_WIN and
the farthest that C lies past a new horizon must stay below R / 2. When a
horizon is set, C lies past it by at most its own advance in the scan
before. The walk gives a scan's advance, the just-in-time distance and a
frame, 4,416 slots. Pass-overs add at most the obstacles that stood at the
start or at the end of the scan (16 reads and 8 table entries of up to 128
bursts each, 3,072 slots at each end) and those that came and went within
it, whose bursts were all read in the 4,096 read slots of the scan. C
passes over marked rows only for a candidate inside the just-in-time
window, to the end of a row, so notes add at most a frame and a row past
the window, 136 slots. C therefore lies at most 14,792 slots past a new
horizon, and from then on the passed mark of section 6.4 holds. A stretch
cleared for a new frame ends at most 12,432 slots past C, which is below
R / 2 as well, so C is compared with its end as a signed distance.

Half a region of 2^14 slots is 8,192 slots, below both D_WIN and that
bound, and half a region of 2^15 slots is 16,384, above both. The
smallest region is therefore 2^15 global slots (r + c = 7). Every region
that REGION accepts keeps the full window, so the write rate of 260 Gb/s
holds in each of them.

6.6 Descriptor bandwidth
------------------------

Each descriptor SRAM makes one access a cycle, in a fixed cycle of eight:
lookups in cycles 0, 2, 4 and 6, scan reads in 1 and 5, and one
read-modify-write for an update in 3 and 7. Updates are commits, releases,
moving marks and switches, served in arrival order from a queue of 8 per
SRAM. A stored and released frame needs two updates, so
one SRAM completes a frame every 16 cycles at most. At 260 Gb/s (0.49
bursts a cycle) the shortest frame that keeps line rate is 8 bursts (512
bytes) when all IDs fall in one SRAM, and 4 bursts (256 bytes) when they
are spread evenly. Shorter frames are accepted at a lower rate:
``fw_ready`` falls while the update queue of the frame's SRAM is full.

7 Read Path
===========

7.1 Fabric read port
--------------------

A request on ``fr_req_`` carries a frame ID and a release flag. It waits
in one register, with ``fr_req_ready`` low, until its lookup takes one of
the lookup cycles of the descriptor table (cycles 0, 2, 4 and 6 of
section 6.6), so the port takes at most one request per lookup cycle. The
port takes requests only while the controller is out of reset and not
clearing and fewer than 16 reads are in flight. A lookup also waits while
a release lookup is in its second stage and while a release waits for
the descriptor table's update input register, so that the next release
never overwrites a waiting one.

The longest wait comes from releases. A release enters the input register
once the release before it has left for the update queue of its SRAM.
With that queue full, a place opens once every 8 cycles (a pop in cycle 3
and a push in cycle 4), and the round robin can give the next two places
to the distributor and the relocation unit first. A release that enters
the input register in cycle 6, just after its predecessor's push, stays
there 23 cycles. A request accepted just after the lookup of the release
that waits behind it is held that long, so a lookup follows its
acceptance by 1 to 23 cycles, and ``fr_req_ready`` stays low for up to 23
cycles while fewer than 16 reads are in flight.

Each read holds one of 16 tags from its acceptance until its last response
beat has left. Its lookup returns the descriptor. A frame that is not
valid is answered with one beat of status NOT_FOUND. Otherwise the read
unit sends each channel that holds bursts of the frame one read job (first
channel slot, burst count and tag). With the release flag, a RELEASE
update follows the lookup through the update queue, with the start and the
generation that the lookup read. It clears the descriptor when the
descriptor is valid and either holds that start or holds a copy (copy bit
set) of that generation, which is the copy that a switch put in place of
the frame read. The live count then falls. A frame committed under the ID
after the lookup has another start and no copy bit, so the release leaves
it stored.

The frame is returned whole on ``fr_rsp_``, beat j from channel
``(start + j) mod 8``, with its ID on every beat. Its CRC-32 is checked
again. The last beat carries the status: UNCORRECTABLE when any burst was
poisoned, else CRC_ERROR when the CRC check fails, else OK.

Frames are returned in the order in which they are read whole, which
need not be the order of their requests, and responses never interleave,
so a user must match responses by ID. A channel reports a job read whole when
all its bursts are in the channel's return entries, and a frame is read
whole when every channel that holds bursts of it has reported. The read
unit then names the frame's tag to those channels, one frame a cycle, and
keeps the tags in that order. Each channel sends its jobs to the top in
the order named, and the read unit reassembles the frames in the same
order, so a frame that has started on ``fr_rsp_`` never waits for the
DRAM. A frame that is not found is read whole at its lookup.

7.2 Read scheduling in the partition
------------------------------------

Each partition keeps its read jobs, at most 16, in arrival order, and a
job leaves the queue when its last burst has been chosen. The oldest job
is the head job. Only the oldest job waiting for a bank can be read in a
slot, so the sequencer sees eight jobs: the head job and the next oldest
jobs whose next bursts lie in banks that no older job waits for. In each
read slot, the sequencer chooses in one cycle the first of these that
meets the bank rule of section 4.4 and has a return entry under the rule
below.

1. The next burst of the head job.
2. The next relocation read, while fewer than 4 relocation reads were
   issued in this group and a credit is free.
3. The next burst of the other jobs, oldest first.

Bursts of one job are read in order. The read return has 24 entries for
fabric bursts. A burst holds its entry from its choice until its last beat
is placed on ``rr_``, whether or not that beat has been taken, and the
entry is free from the next cycle on. A burst may be chosen only while the
free entries outnumber the bursts still to read of each older job in the
partition taken alone. Entries held by older jobs come back when their
frames leave, so the
oldest read in flight always finds an entry for each of its bursts in
every channel, and channels that read frames in different orders cannot
deadlock. Relocation bursts need no entry. They leave on their own port,
which is never held, as they are corrected, with the poison flag set from
the first uncorrectable beat on, so a stalled fabric read port cannot stop
relocation.

7.3 Read latency bound
----------------------

The read-latency bound is defined at the ports. A read request accepted
(``fr_req_valid`` and ``fr_req_ready``) at the rising edge of cycle t0 has
its first burst in channel ``c = start mod 8``. Its activate is due in the
first read slot of channel c whose ACT is driven at cycle t0 + 10 or
later, unless that slot is taken by another read, or the bank rule bars
the burst's bank in that slot's group. A read that misses the bound
leaves a read slot of channel c unused, at or after t0 + 10 and before
its own activate, in which its bank was allowed and not yet used in that
group, while the response port had not been held off since t0
(``fr_rsp_valid`` high with ``fr_rsp_ready`` low). The workload counts
such reads as FIGURE read_bound_misses.

The pipeline of a read to channel 7, the farthest on the floorplan, is
counted below in core cycles from the accepting edge.

.. table:: Read request pipeline

   =====  ======================================================================
   Edge   Register
   =====  ======================================================================
   1      descriptor SRAM address taken (one more when the cycle is no lookup
          cycle, and up to 22 more while a release holds the lookup, section
          7.1)
   2      descriptor read data, then channel jobs computed in the same cycle
   3      jobs registered at the read unit
   4      spine register beside the partition
   5      partition input register
   6      read queue, the job already shown to the sequencer
   7      sequencer choice for the slot
   8      command register (core_clk), at the partition's east end
   9      DFI boundary register (dfi_clk) in the east strip, the ACT at the
          pins
   =====  ======================================================================

With one cycle of waiting for a lookup cycle, the ACT is at the pins 10
cycles after acceptance.

7.4 Read and write rate
-----------------------

Each channel has one read slot and one write slot every 16 cycles, so each
direction carries 0.5 bursts a cycle, 268.9 Gb/s over the eight channels.
The target of 260 Gb/s is 0.484 bursts a cycle, 96.7% of the slots, so
relocation and unused slots together may take at most 3.3% of the slots
in each direction.

Relocation takes slots in both directions. A burst that is still stored
when the walk comes round takes a write slot again in that lap, as its
copy or as an empty slot where it is passed over, and a copied burst also
takes a read slot. The relocation share of the slots is therefore the
share of the bursts written one lap earlier that are still stored. It is
set by the traffic and not by the read path. With a relocation share r
and a share u of slots left unused, frames move in one direction at no
more than 268.9 x (1 - r - u) Gb/s.

The slots of the read path as built were counted in the workload on the
RTL of commit 0e8a8c9, over the testbench's measurement window (cycles
59,726 to 76,110, 1,024 read slots and 1,024 write slots a channel). A
probe in the simulator, which is part of neither the testbench nor the
repository, counted them at each read choice and write slot decision of
every partition. At seed 1, with one frame in 20 kept stored as the
workload does by default, the slots of the window were taken as below.

.. table:: Slots in the workload window, seed 1

   =========================  ===============  ===============
   Slots                      Read slots       Write slots
   =========================  ===============  ===============
   fabric reads, new frames   7,649 (93.4%)    7,600 (92.8%)
   relocation                 364 (4.4%)       393 (4.8%)
   unused or empty            179 (2.2%)       199 (2.4%)
   rate of frames             251.4 Gb/s       251.1 Gb/s
   =========================  ===============  ===============

Of the 179 unused read slots, 177 had jobs waiting whose next banks the
rule of section 4.4 barred, and 2 had no job. For 110 of the 177 the
oldest job waited for the write recovery of the group's own banks, for 41
its bank had been read in that group, and for 26 its bank was kept for the
next group's writes. No slot was left for want of a return entry, and none
while a job outside the view had an allowed bank. In 360 of the 364 slots
that relocation took, a fabric job other than the head job also had an
allowed bank, because relocation comes second in the choice of section
7.2. All 16 reads were in flight in 83% of the cycles and a request waited
at the port in 96%. A read took 414 cycles on average from acceptance to
its last beat (943 at most), of which 373 passed until every channel had
read its bursts, 27 until its first beat and 14 for its beats. A channel
held 8 jobs on average. The read rate was therefore set by the read slots.
Relocation took 4.4% of them, and 2.2% stayed unused because every job
that the channel held waited for a barred bank.

The write port held the testbench's beats in 8,064 cycles of the window.
Its readiness for a new frame was low in 10,070 cycles, because six frames
were waiting for their commit (7,910 cycles) or a write FIFO was full
(3,121 cycles). Admission, the horizon and the descriptor update queues
never held it, and nothing was passed over. In 2,657 of its 3,304
decisions the commit engine found its candidate beyond the just-in-time
window, and never behind it, so the write rate was set by the write slots,
with 4.8% taken by relocation copies and 2.4% left empty.

The empty write slots were counted at the commit engine in further runs of
the workload. They are the slots that the commit point skips to reach the
start channel of the next frame (section 5.2, condition 1), whose count
matches the empty slots to within 5 at each seed. None came from a
pass-over or from the just-in-time floor. A copy keeps the channel of its
old start and skipped 3.4 to 4.1 slots on average, and a new frame 0.15 to
0.17. The skipped slots of the window at seeds 1 to 3 are listed below.

.. table:: Write slots skipped for the start channel

   ====  ==========  ==========  ==========  ===========  ===========
   Seed  Empty       Skipped     Copies      Skipped for  New frames
         slots       for copies  committed   new frames   committed
   ====  ==========  ==========  ==========  ===========  ===========
   1     199         100         29          94           618
   2     240         144         38          100          607
   3     232         130         32          102          597
   ====  ==========  ==========  ==========  ===========  ===========

The same probe gave the shares below for the read path as built at seeds
1 to 3, with one frame in 20 kept and with one in 50 (``+long_percent=2``).
The rates and bound misses are the testbench's own figures.

.. table:: Workload on the read path as built

   ====  =======  ==========  =========  =================  ==========  ======  ==========
   Seed  Kept     write_gbps  read_gbps  read_bound_misses  Relocation  Unused  Verdict
                                                            reads       reads
   ====  =======  ==========  =========  =================  ==========  ======  ==========
   1     1 in 20  251.1       251.4      1                  4.4%        2.2%    BENCH PASS
   2     1 in 20  247.4       250.4      4                  5.6%        1.1%    BENCH PASS
   3     1 in 20  248.9       250.7      11                 4.7%        2.0%    BENCH PASS
   1     1 in 50  260.0       255.7      0                  2.4%        2.3%    BENCH PASS
   2     1 in 50  257.9       252.8      6                  3.4%        2.9%    BENCH PASS
   3     1 in 50  260.0       255.2      1                  2.5%        2.7%    BENCH PASS
   ====  =======  ==========  =========  =================  ==========  ======  ==========

The testbench measures its rates at the ports, and these can differ from
the slot shares, because the write FIFOs and the reads in flight hold
bursts at both ends of the window. With one frame in 50 kept, new frames
took 95.7%, 95.2% and 95.1% of the write slots at seeds 1 to 3 (257.3,
256.0 and 255.8 Gb/s), although the testbench gave 260.0 Gb/s at seeds 1
and 3.

In the workload, relocation took 4.4% of the read slots and 4.8% of the
write slots at seed 1. That is more than the 3.3% that 260 Gb/s leaves,
so no read path can reach 260 Gb/s in this workload. With no slot unused,
the limits at seed 1 are 257.0 Gb/s of reads and 256.0 Gb/s of new
frames. Reads reach 260 Gb/s only in traffic in which the bursts still
stored after a lap stay below about 2.5% of the bursts written, and with a
read path that leaves under 1% of the read slots unused. The read path as
built left 1.1% to 2.9% unused in the runs above. Writes reach 260 Gb/s
only with fewer slots skipped for the start channel or with a relocation
share below 0.9%, because 2.4% of the write slots stayed empty at seed 1
while new frames waited, about half of them skipped for copies.

A larger read path was tried to remove the unused read slots, and it is
not adopted. The trial builds were changed copies of the RTL of commit
0e8a8c9 outside the repository. They ran the workload in the simulator
with the probe above. The first trial build had the sizes below.

.. table:: Read path sizes of the trial build

   ======================  =====  =====  =============================================
   Item                    Built  Trial  Reason for the trial size
   ======================  =====  =====  =============================================
   reads in flight         16     32     about 16 jobs a channel instead of 8
   jobs a partition        16     32     one job of every read in flight
   jobs in the view        8      16     no slot unused while a job outside the view
                                         has an allowed bank
   return entries          24     40     bursts held from their choice until their
                                         frame has left, with margin
   ======================  =====  =====  =============================================

The trial build limited the reads in flight by their number alone. Reads
of 32 frames of 128 bursts would put C up to 18,752 slots past a new
horizon, above R / 2 of the smallest region (16,384) of section 6.5, so
a read path of this size also needs the bursts in flight held to 2,048.
The trial build had no such limit, and its cell counts below leave it
out. The workload's frames have at most 24 bursts, so its runs stayed
within the bound. The figures of the trial build are given below, with
the relocation and unused shares of the read slots from the probe. The
read path as built gave the figures of the previous table for the same
seeds.

.. table:: Workload with 32 reads in flight (trial build)

   ====  =======  ==========  =========  =================  ==========  ======  ==========
   Seed  Kept     write_gbps  read_gbps  read_bound_misses  Relocation  Unused  Verdict
                                                            reads       reads
   ====  =======  ==========  =========  =================  ==========  ======  ==========
   1     1 in 20  252.4       257.5      0                  4.3%        0.0%    BENCH PASS
   2     1 in 20  252.5       254.1      0                  5.1%        0.2%    BENCH PASS
   3     1 in 20  251.7       256.2      0                  4.3%        0.0%    BENCH PASS
   1     1 in 50  259.7       261.7      0                  2.5%        0.6%    BENCH PASS
   2     1 in 50  260.0       260.7      0                  1.1%        2.0%    BENCH FAIL
   3     1 in 50  260.0       257.0      0                  2.9%        1.1%    BENCH PASS
   ====  =======  ==========  =========  =================  ==========  ======  ==========

With one frame in 20 kept, the read slots were full and the read rate
stood at the limit that relocation leaves. With one frame in 50 kept,
requests waited at the port in at most 11 cycles of the window, so the
read path was not the limit, and the unused read slots came with 15 to 20
reads in flight on average. The read rate of 257.0 Gb/s at seed 3 is not
explained by the slot counts and was not traced. By the slot counts, new
frames took 96.0%, 97.2% and 95.8% of the write slots at seeds 1 to 3
(258.1, 261.3 and 257.6 Gb/s). The failing run ended with LIVE_BURSTS at 4
after every frame was released, which is the symptom of finding S19 of the
design review record. It was not traced.

Smaller trial builds missed the bound of section 7.3. Each kept 32 reads
in flight and changed the sizes of the trial build as listed below, with
one frame in 20 kept.

.. table:: Smaller trial builds

   ==========================  ====  =========  =================  ==========  ==========
   Change from the trial       Seed  read_gbps  read_bound_misses  Relocation  Verdict
   build                                                           reads
   ==========================  ====  =========  =================  ==========  ==========
   32 return entries           1     257.5      5                  4.3%        BENCH PASS
   32 return entries           3     256.2      21                 4.3%        BENCH PASS
   view of 8 jobs              1     255.8      13                 4.7%        BENCH PASS
   16 jobs, view of 8          1     258.2      9                  3.7%        BENCH PASS
   16 jobs, view of 8          3     259.0      14                 3.0%        BENCH PASS
   16 jobs, view of 16         1     256.8      4                  4.0%        BENCH FAIL
   16 jobs, view of 16         3     254.4      2                  4.7%        BENCH PASS
   ==========================  ====  =========  =================  ==========  ==========

With 32 return entries, the rule of section 7.2 left 3 read slots of the
window unused for want of an entry at seed 3. With a view of 8 jobs, 8
read slots of the window stayed unused while a job outside the view had an
allowed bank. The run with 16 jobs and a view of 16 failed at seed 1 with
LIVE_BURSTS at 7 after every frame was released, and it was not traced. A
further trial build with 32 reads in flight, 24 jobs a partition, a view
of 12 jobs and 32 return entries failed the workload at seeds 1 to 3, with
one frame in 20 and in 50 kept. From about cycle 3,500 on, reads were
answered with CRC_ERROR, and no fabric read slot was used in the window.
Its cause was not traced, and the build gave no rate. The relocation share
at one seed differs between builds, because the frames that are kept
depend on the order in which frames complete, so two builds are compared
by their slot shares as well as by their rates.

The trial build was synthesized with the slow libraries, each changed unit
alone without constraints and the partition whole with its own. The top's
units are counted without the spine's wider tags (one bit a job stage and
a tag register per channel). The cells are listed below.

.. table:: Synthesized cells of the trial build

   ====================  ==========  ==========  ==========
   Unit                  Built       Trial       Added
   ====================  ==========  ==========  ==========
   dmc_read_queue        7,336       20,691      13,355
   dmc_read_return       22,109      35,738      13,629
   dmc_sequencer         2,438       2,805       367
   dmc_channel (whole)   36,509      64,551      28,042
   dmc_fabric_rd         18,363      21,958      3,595
   dmc_distributor       21,429      25,639      4,210
   ====================  ==========  ==========  ==========

Most of the partition's growth is in the 16 added return entries (8,590
registers) and in the view, whose selection grows with the jobs held times
the jobs shown. The partition grows by 77%, far above the plan's estimate
of 33,000 cells, and its cells take 12,204 um2 against 7,169 um2. At the
starting utilization of 66% they would need about 18,500 um2, above the
partition's outline limit of 11,600 um2. The top grows by about 7,800
cells, which with the east strip of section 11.1 and the note queue that
section 6.4 then gave puts it near 104,900 logic cells, which the limit of
109,500 of section 11.1 now allows, so the partition's outline is the bar. The timing of the trial build was not
checked, and its choice among 16 jobs would still have to fit the one
cycle of section 7.2.

The read path therefore stays as sections 7.1 and 7.2 give it, with 16
reads in flight, 16 jobs a partition, a view of 8 jobs and 24 return
entries. The rates of 260 Gb/s each way stay open (finding S7 of the
design review record).

8 Clocks, Modes and Resets
==========================

8.1 Clocks
----------

.. table:: Clocks

   ===================  ==================  ========  =========================
   Clock                Source              Period    Relation
   ===================  ==================  ========  =========================
   core_clk             chip PLL            952 ps    reference
   dfi_clk0 - dfi_clk7  each channel's PHY  952 ps    synchronous to core_clk
   apb_clk              system bus          10 ns     asynchronous
   scan_clk             tester              10 ns     shift mode only
   ===================  ==================  ========  =========================

Each dfi_clk has a source latency from the PHY of 120 to 280 ps at SS and
70 to 170 ps at FF, and the union, 70 to 280 ps, at TT.

The partition runs on core_clk alone. Each channel has 358 crossings
between core_clk and its dfi_clk, each a register-to-register path
without logic. The 195 bits of commands and write data leave a core_clk
launch register at the partition's east end for a boundary register of
``dmc_dfi_boundary`` in the east strip, and the 163 bits of read data,
read valids and ``init_complete`` go from a boundary register back to a
core_clk capture register at the partition's east end. The crossings are
therefore timed at the top against the partition's timing view, with the
PHY window's half-width in their uncertainty.

.. table:: DFI crossing registers of one channel

   ============================  ======  ======================  ======================
   Signals                       Bits    Partition, core_clk     Strip, dfi_clk
   ============================  ======  ======================  ======================
   address_p0, address_p1        28      launch                  boundary, to pins
   cs_p0, cs_p1                  2       launch                  boundary, to pins
   wrdata_en_p0, wrdata_en_p1    2       one launch register     boundary, to pins
   wrdata_p0, wrdata_p1          160     launch                  boundary, to pins
   rddata_en_p0, rddata_en_p1    2       one launch register     boundary, to pins
   init_start                    1       launch                  boundary, to pin
   rddata_w0, rddata_w1          160     capture                 boundary, from pins
   rddata_valid_w0, _w1          2       capture                 boundary, from pins
   init_complete                 1       capture                 boundary, from pin
   ============================  ======  ======================  ======================

The boundary registers carry no reset and follow their launch registers
one cycle later, as they did inside the partition, so the pipeline keeps
its stages and no latency changes. Each dfi_clk tree is local to its strip
region and its pin. The core_clk tree to the partitions is far longer
than a strip's own tree, so delay cells behind each dfi_clk mux hold the
strip tree back until both directions of its crossings have the same hold
slack at FF, with the PHY window at FF in the uncertainty. Hold binds at
FF. SS takes the difference as skew on paths with over 300 ps of setup
slack. Because the window's half-width stands in the uncertainty of both
directions, every crossing still needs a few tens of ps of hold padding
at FF after the balance.

8.2 Modes
---------

In func mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are 1,
and every register runs on scan_clk through the clock muxes at the clock
roots. Each mux stands beside its root's own pin. In a partition's shift
constraints, the clock on its core_clk port is named scan_clk. The func
constraints hold scan_clk and test_mode constant, so the func clock tree
and repair leave both nets alone. After the func trees are built, the
scan_clk net to the ten muxes gets a tree of its own, balanced against the
trees behind each mux, so that in shift mode the registers of every root
clock together. For a dfi_clk root that delays scan_clk by its func
offset, since in func mode the strip registers and the partition's
east-end registers are balanced with the PHY latency included, and the
short APB tree waits for the core tree the same way. The test_mode net is
buffered by design repair after the tree. In shift mode the reset
synchronizers' outputs are held inactive.

While the chains shift, the tester drives the scan inputs and holds every
other data input at 0. Every register takes its scan input in this mode,
so a functional input reaches no register's state, and the shift
constraints time the functional inputs as constants. The outputs are
timed against scan_clk within the scan budget of 4 ns.

The top has 48 scan chains, listed below. No chain crosses a clock domain
or ends on a synchronizer's first stage. The chains are stitched in the
layout, and the RTL leaves the top's own scan_in bits unread and their
scan_out bits low.

.. table:: Scan chains

   ====================  ======  ============================  ===================
   scan_in, scan_out     Chains  Registers                     Clock in func mode
   ====================  ======  ============================  ===================
   7:0                   8       top core and APB registers    core_clk, apb_clk
   8+4c+3 to 8+4c        4 each  partition c                   core_clk
   40+c                  1 each  boundary registers of         dfi_clkc
                                 channel c
   ====================  ======  ============================  ===================

A partition's scan_in and scan_out pass through an AND with scan_en at the
top. The partition's timing view keeps its scan arcs in both modes, so the
gates leave func mode without a path through them. The top's own chains start
and end the same way: each scan_in pin reaches its first flop through an
AND with scan_en, and the last flop reaches scan_out through another, so
that func mode has no path from the north-edge pins to the chains in the
east strip.

8.3 Resets
----------

``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low. Each has a
two-stage synchronizer in its own domain, and every register resets
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
The synchronized core reset gates the fabric ports and resets the read
unit. Every other top-level unit and each partition takes it through a
register of its own, placed beside it, one cycle later, and the partitions
take that copy as a timed signal. The DFI boundary registers have no
reset.

A core reset alone empties the buffer. All ports but APB stop accepting
from the first edge at which the synchronized reset is low, two edges
after core_rst_n is first sampled low, and a transfer taken at those two
edges is lost with the rest of the buffer. When it ends, the descriptor
table clear (2,048 cycles) and the reset exit sequence of every partition
start together and run side by side. STATUS.READY rises when all of them
are done. The read port accepts again once the clear is done, and the
write port once STATUS.READY is 1. The registers keep their values, and
the counters are cleared.

An APB reset alone leaves the core side as it is, registers included. The
APB bridge carries each side's reset in its handshake: a request or an
acknowledge is taken only after the other side has been seen idle, so a
reset of either side ends the transfer in progress and leaves no stale
request or acknowledge, provided that apb_rst_n is low at two or more
apb_clk edges (interface specification, section 2.5). An access that the APB side takes as during a core
reset completes with PSLVERR and has no effect.

8.4 Region change
-----------------

REGION can be written only while CTRL.ENABLE is 0 and STATUS.EMPTY is 1,
and a region of fewer than 2^15 global slots (r + c < 7) is rejected
(section 6.5). The new mapping takes effect in each channel at its next
group start, when the channel loads the row and column of the group, and
because the buffer is empty no data is at risk. The same write lowers
LIVE_LIMIT to half the new region when it is larger (section 5.4).

9 Floorplan and Budgets
=======================

9.1 Partition
-------------

A partition has a low, wide outline in which data runs from west to east:
the top interface at its west end, staging and queues in the middle,
SEC-DED and the DFI launch and capture registers at its east end. Its DFI
pins are on its east edge, on M4 and M6, facing the top's DFI pins. Its
top interface pins are on its west edge, and core_clk, rst_n and the
static inputs on its north edge. It routes M1 to M6 at a starting
utilization of 66%.

9.2 Top
-------

The die is a rectangle with its east side the longer, at most 1.4:1. The
eight partitions stand in a column along the east side, channel 0 at the
north, with channels of at most 12 um between them. A strip of top rows
between the partitions and the east core edge holds each channel's DFI
boundary registers beside that channel's pins, with the port buffers of
the DFI pins and the crossings' hold cells. The strip is 10 um wide, for
the 2,864 boundary scan flip-flops, their port buffers and hold cells. West of the partitions, the spine holds beside each partition that
channel's four FIFO SRAMs with their pins facing east, and its channel
slice. The two descriptor SRAMs stand upright in their own column west of
the spine at its north end, next to the relocation and lookup logic. The
band north of channel 0 holds the fabric units, with their first and last
registers next to the fabric pins. APB, reset and scan logic sit at the
north edge. The top routes M1 to M7, and M8 and M9 carry its power grid.

9.3 Budgets
-----------

.. table:: Timing budgets at SS

   ==========================  =====================================================
   Item                        Budget
   ==========================  =====================================================
   core_clk insertion          about 300 ps to partition pins and 150 ps inside,
                               about 450 ps at every register, at most 650 ps
   dfi_clk insertion           about 250 ps, at most 650 ps
   skew                        core_clk 120 ps flat over both levels, dfi_clk 60 ps
   SRAM clock pins             up to 80 ps early, within the skew target
   SRAM access                 218 ps clock to output, typical view, derated 10%
   fabric and DFI ports        first and last registers within about 420 ps of the pin
   IR drop                     2.0% at the top and 1.0% in each partition
   hold-fix cells              under 7% of cell area at each level
   SLVT cells                  at most 25% of cells
   ==========================  =====================================================

The partition's port budgets follow from the top's. A partition's port
path shares the cycle with the top's spine register beside it, so its
inputs get 40% of the period as input delay and its outputs 40% as output
delay against core_clk. Its DFI ports keep 380 ps, which were derived
while the boundary registers stood inside the partition (the top's 500 ps
less the 120 ps of the east strip's port buffers and wires). These ports
now meet the boundary registers in the east strip, and the crossings are
timed at the top (section 8.1), so the DFI port budget of the partition is
still to be derived again for the move.

10 Top-Level Unit Connections
=============================

The units of the top level meet at the interfaces below. Widths follow
the fields of sections 3 to 7. Every interface is on core_clk.

.. table:: Unit interfaces of the top level

   ===========================  ===============================  =====================================================
   From, to                     Signals                          Meaning
   ===========================  ===============================  =====================================================
   fabric_wr to distributor     wb_valid, wb_ready, wb_first,    beats of a frame as taken from fw\_, before the CRC
                                wb_last, wb_id, wb_data          verdict; wb_ready is registered
   distributor to fabric_wr     wb_ready_first                   a new frame may start (enable, admission, FIFO room,
                                                                 update queue room, not clearing)
   fabric_wr to distributor     fv_valid, fv_good, fv_id,        verdict of the frame whose last beat was taken most
                                fv_bytes_m1                      recently, 1 to 4 cycles after it; length in bytes
                                                                 less one
   fabric_wr to apb_regs        ev_write_error                   one pulse per error completion
   distributor to fabric_wr     cpl_valid, cpl_id                OK completion of a new frame
   distributor to slices        dw_valid, dw_channel, dw_data,   south write chain: one burst for write FIFO
                                dw_mark, dw_rewind, dw_run_*     dw_channel, the frame mark and drop, and one run
                                                                 for partition dw_run_channel; every second slice
                                                                 registers the chain, the others pass it on
   slice c to distributor       fifo_pop[c]                      one burst left write FIFO c
   slice c to partition c       wq_run_*                         the runs of the chain for channel c, after its data
   partition c to distributor   st_next_slot                     just-in-time window and completion
   distributor to desc_table    upd_* with op COMMIT             descriptor write at completion of a new frame
   desc_table to distributor    freed_valid, freed_bursts        a release or replacement freed a stored frame
   distributor to reloc         commit_point, floor_point        C, for the scan window, and the just-in-time floor
   reloc to distributor         obst_valid[8], obst_start[8],    relocation table obstacles
                                obst_bursts[8]
   fabric_rd to distributor     obst_valid[16], obst_start[16],  reads in flight
                                obst_bursts[16]
   reloc to distributor         map_valid, map_base, map_rows    the note map's first 64 rows from map_base,
                                                                 passed over where marked
   distributor to reloc         room_wait                        a new frame has met obstacles or marked rows for
                                                                 1,024 cycles
   reloc to distributor         target_valid, target_base        the stretch cleared for a new frame
   reloc to distributor         horizon                          last slot the commit point may fill, plus one
   reloc to distributor         copy_valid, copy_ready,          copy of a relocated frame ready to commit, all its
                                copy_start, copy_bursts          bursts in the relocation FIFOs; copy_start is the
                                                                 old start
   distributor to reloc         copy_new_start, copy_complete    the copy's new start when committed; a pulse when
                                                                 the copy has completed (commit order)
   distributor to apb_regs      live_bursts, ev_stored,          counts and events
                                ev_passover
   reloc to partitions          lk_*                             relocation jobs, broadcast; taken when every
                                                                 partition's lk_ready is 1
   slice c to reloc             reloc_arrived[c]                 one relocation burst stored in FIFO c
   slice c to partition c       lk_credit, wq_data*              credits and pulled bursts
   reloc to desc_table          upd_* with ops SET_MOVING,       conditional updates
                                SWITCH
   desc_table to reloc          scan_valid, scan_id, scan_desc   one scanned descriptor
   desc_table to requesters     upd_done_valid, upd_done_ok,     result of each conditional update, in order of its
                                upd_done_source                  requester
   fabric_rd to desc_table      look_valid, look_ready, look_id  lookup; look_desc and look_generation follow two
                                                                 cycles after the transfer
   fabric_rd to desc_table      upd_* with op RELEASE            release after a lookup, with the start and
                                                                 generation read
   fabric_rd to partition c     rq_*                             read jobs (interface section 5)
   partition c to fabric_rd     rq_done_valid, rq_done_tag       a job read whole, through a spine register
   fabric_rd to partition c     rr_send_valid, rr_send_tag       the next job to send on ``rr_``, through a spine
                                                                 register
   slices to fabric_rd          rb_valid, rb_channel, rb_data,   north read chain: slice 7 feeds slice 6 and so on
                                rb_poison                        to slice 0, which feeds the read unit; a slice puts
                                                                 its next assembled burst on the chain in a cycle in
                                                                 which the chain from the south is empty and it holds
                                                                 a credit
   fabric_rd to slice c         rb_credit[c]                     one burst of channel c taken from the read unit's
                                                                 holding entry of that channel
   fabric_rd to apb_regs        ev_read_ok, ev_read_crc          response frames with status OK or CRC_ERROR
   desc_table to apb_regs       clearing, ev_relocation          table clear in progress; a switch written
   apb_regs to all              cfg_enable, cfg_row_base,        register values on core_clk
                                cfg_row_bits, cfg_col_bits,
                                cfg_live_limit
   ===========================  ===============================  =====================================================

The descriptor update ops are conditional as follows.

.. table:: Descriptor updates

   ============  ===================================  ==========================================
   Op            Condition                            Write
   ============  ===================================  ==========================================
   COMMIT        none                                 valid, not moving, not a copy, new start
                                                      and length, generation inverted; frees
                                                      the old frame if it was valid
   RELEASE       valid, and start equals upd_start    valid and moving cleared; frees the frame
                 or copy set and generation equals
                 the generation read
   SET_MOVING    valid, not moving, start equals      moving set
                 upd_start
   SWITCH        valid, moving, start equals          start set to upd_new_start, moving cleared,
                 upd_start                            copy set
   ============  ===================================  ==========================================

11 Top Size
===========

11.1 Limit
----------

The top's own logic must stay under 109,500 synthesized logic cells, which
the sign-off size check allows as 1.5 times the 73,000 planned. The
planned count covers the registers that the function needs and the
repairs of relocation at the horizon, the note map of section 6.4 among
them. The die area is at most 210,000 um2. The placed
count matters as well, because one whole sign-off run of this kit fitted
the machine's memory at about 113,000 placed cells and ran out of it at
150,000. The DFI boundary registers in the east strip add 2,864 registers
to the top (358 a channel), and each partition loses the same 358. Every
register of the top is built from a flip-flop with an inverted output, so
a register that drives a port or a macro pin also takes an inverter, and
the strip can add up to about 5,800 cells.

11.2 Cells and registers by unit
--------------------------------

Most of the top's registers hold burst data. Each burst in flight takes
512 bits once it is assembled, and a 128-bit beat where it meets an SRAM
or a partition port. The rates set the widths. Each direction carries up
to one burst a channel every 16 cycles, 256 bits a cycle in all, and the
fabric ports take up to one 512-bit beat a cycle, so the spine's write and
read chains are 512 bits wide. The write FIFOs take 128 bits a cycle, so a
burst that arrives whole is held for three more cycles (384 bits). A
partition returns 128 bits a cycle, so a burst is assembled to 512 bits
before it joins the read chain. Because of their length, the chains are
registered in slices 1, 3 and 5.

The table gives the cells and registers of each unit of the top against
the bits that its function holds. Both columns come from the top's
synthesis with the partition's slow view (``make synth-top``), of the RTL
before this size work (commit 5506b88) and after it (commit adf3cea).
Each logic cell is counted in the unit of the first register that it
feeds, or, where it feeds only ports, of the register that drives it.

.. table:: Synthesized cells and registers by unit

   ====================  ===============================  ======  ==========  ==========  ==========  ==========
   Unit                  Bits held by the function        Bits    Registers   Registers   Cells       Cells
                                                                  before      after       before      after
   ====================  ===============================  ======  ==========  ==========  ==========  ==========
   dmc_chan_slice (8)    per slice a burst's rows 1 to 3  12,200  13,765      12,184      28,044      23,811
                         (384), a read burst in assembly
                         (516), a pulled beat (130),
                         pointers, runs and poison flags
                         (96); write and read chain
                         stages in slices 1, 3 and 5
                         (3,192)
   spine job stages (8)  one read job (29) and one        480     960         480         3,467       1,312
                         relocation job (31) per channel
   read return stages    none, the slice's assembly       0       2,096       0           6,332       0
   (8)                   register stands beside the
                         partition
   dmc_fabric_rd         one holding burst per channel    7,627   12,807      7,627       29,265      18,941
                         (4,112), stage A, partial sums,
                         output and spare beats (1,874),
                         16 reads in flight (1,168),
                         jobs (188), lookups and CRC
                         state (285)
   dmc_fabric_wr         the beat at the pins (533), CRC  915     915         915         5,974       5,493
                         partials and state (224),
                         verdicts and completions (158)
   dmc_distributor       commits waiting to complete      7,287   7,287       7,287       23,412      22,960
                         (3,072), obstacles (1,248), two
                         beat stages before the chain
                         (1,024), commit state
   dmc_desc_table        update queues, read-modify-      1,669   1,669       1,669       4,420       4,395
                         write and clear state
   dmc_reloc             relocation table (8 entries),    1,065   1,065       1,065       4,674       4,640
                         scan and horizon state
   dmc_apb_regs          registers, counters, bridge      435     435         435         1,842       1,858
   spine status and      status and configuration         440     440         440         733         733
   configuration         copies beside each partition
   dmc_clock_reset       synchronizers and local resets   27      27          27          39          39
   dmc_dfi_boundary (8)  per channel the DFI outputs      2,864   -           2,864       -           5,728
                         (195) and inputs (163) on
                         dfi_clk, moved from the
                         partition
   total                                                  32,145  41,466      32,129      108,219     84,200
   ====================  ===============================  ======  ==========  ==========  ==========  ==========

The totals include 17 cells before and 18 after that feed only ports. The
distributor, the descriptor table, the relocation unit and the registers
were not changed here, and their bits are their registers as built. Their
cell counts moved by up to 452 cells between the two runs, which shows how
far a unit's count varies with the logic around it. The sign-off size
check counts 84,089 logic cells after the change (108,055 before),
buffers and tie cells aside.

The row of dmc_dfi_boundary is not in the totals. It comes from a later
synthesis of both levels, of commit 8a575e2, in which the boundary
registers left the partitions for the east strip. Every strip register
drives its port or partition pin through an inverter, so the strip holds
5,728 cells. That run synthesized the partition under its functional
constraints less their dfi_clk lines, with the DFI ports referred to
core_clk, and timed the top by a partition view derived from the earlier
one, its dfi_clk arcs taken on core_clk, because no layout of the
single-clock partition exists yet. The table below gives both
levels before the move (commit 0e8a8c9) and after it.

.. table:: Synthesized cells and registers of the DFI move

   ===================  ==============  ==============  ==================  ==================
   Level                Cells before    Cells after     Registers before    Registers after
   ===================  ==============  ==============  ==================  ==================
   dmc_channel          36,509          35,714          16,937              16,579
   geelbek_dmc          83,763          89,327          32,205              35,069
   ===================  ==============  ==============  ==================  ==================

Each partition lost exactly the 358 registers that the strip gained for
its channel. The sign-off size check of the top after the move counts
89,213 logic cells, buffers and tie cells aside, against the limit of
90,000 that the plan set then, and the partition's counts 35,706.

11.3 Buffering removed
----------------------

A burst on its way to the fabric read port was held in the slice's
assembly register, in a read return stage beside the partition and then
in the read unit's two holding entries of its channel. The changes below
keep one copy at each place where the function needs one. Every port
behaves as the interface specification states, and every run of the
testbench passes.

.. table:: Changes for size

   ==========================================  ============  ===========================================
   Change                                      Registers     Effect on the read path
   ==========================================  ============  ===========================================
   read return stage (two 130-bit entries)     -2,096        none, rr_ready still comes from a register
   removed, beats enter the slice directly
   one holding entry per channel in the read   -4,136        a slice holds one credit instead of two
   unit
   stage B keeps only the CRC partial sums,    -587          a last beat waits one cycle in the output
   stage A passes the beat to the output                     buffer for its status, other beats reach
   buffer                                                    the port a cycle earlier
   one entry in the spine job stages           -480          a job can pass every second cycle, as
                                                             often as lookups make them
   slice's 128-bit return register removed     -1,056        one cycle less from the partition to the
                                                             read chain
   issue table reads start, bursts and found   -253          none
   from the entry table, expected residue
   looked up in stage B
   clock gates on register rows and stages     0             none, the hold multiplexers are gone
   slice 7's read chain stage removed          -517          slice 7's bursts leave a cycle earlier
   one pair of first slots for a read's jobs   -212          none
   ==========================================  ============  ===========================================

The workload's read rate in the simulator for seed 1, the bench's figure,
was 242.6 Gb/s before the changes and 243.2 Gb/s after them. Over seeds 1
to 6 it was 241.6 to 245.4 Gb/s (mean 243.7) before and 243.2 to 248.4
Gb/s (mean 245.2) after, and no seed was lower. The sign-off command's
bench run, which builds the testbench in Verilator, gave 240.7 Gb/s before
and 240.2 Gb/s after. The write rate stayed at 260.0 Gb/s. The any-length
read rate was the same or higher for every seed in the simulator, and
208.7 Gb/s before and 208.6 Gb/s after in the sign-off run. Seed 6 counted
one read-latency bound miss after the changes and none before, and seed 1
counts none.

11.4 Why the top is above its estimate
--------------------------------------

The plan's estimate of 30,000 cells for the top is below what the top
must hold. The registers that the function needs come to about 32,100,
about 16,900 of them burst data in the slices and the read unit. Each
register takes a flip-flop and often an output inverter, and each burst
register a selection at its input, so the top cannot come near 30,000
cells without narrower chains, which the rates above do not allow, or
fewer bursts in flight.
