.. ===========================================================================
.. design_review.rst : Geelbek-DMC design review record
.. ===========================================================================

###########################
Geelbek-DMC Design Review
###########################

1 Review Record
===============

The plan of Geelbek-DMC was reviewed before design work started and a
second time later, and the specification (Geelbek-DMC Specification) was
reviewed as it stands. The changes made at RTL freeze were reviewed once
more before they were built (section 5). Each finding below gives a failing case worked
through the documents, its severity, the fix in the specification or the
reason for none, and the test or run that covers it. A finding is serious
when its case loses or corrupts data, breaks a device timing, deadlocks or
misses a target of the block. Other findings are minor.

Bench runs are named by their ``+test`` name and were run at seed 1 on the
RTL and testbench that stand with this record. The Murphi models run with
``make model`` and are described in Geelbek-DMC Descriptor Table Models. A
run that does not exist or has not produced a result is marked not yet
run.

2 Review of the Plan
====================

2.1 Ordinary operation
----------------------

The findings on ordinary operation are listed below.

.. list-table:: Ordinary operation
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - One write and one read in every 32-clock frame of a single rank. A
       read must follow a write by CWL + BL/2 + tWTR_L (64 clocks), so no
       read offset fits in the frame.
     - Groups of 8 write slots and 8 read slots every 128 cycles (section
       4.3). The last WR and the first RD are 64 clocks apart, the last RD
       and the next WR 24 clocks against a tRTW of 14.
     - Rank model of the bench in every run. No timing error in the 11 runs.
   * - O2
     - serious
     - A 64-byte frame is read about 30 slots after its write. The read
       activates a bank that the walk opens two slots later, 48 clocks
       after the read's activate against a tRC of 102.
     - Bank rule per read slot and 32 bank timers (section 4.4). The rule
       was derived again from the offsets of 4.3 and holds.
     - Rank model in every run. read_latency reads 29 to 31 channel slots
       after the write and passes.
   * - O3
     - serious
     - Frames of 1,536 bytes at random ages, returned in frame order with 3
       return entries, stall all channels behind one frame whose bank is
       barred, at about 195 Gb/s.
     - Per-burst scheduling with the head-job rule and 8 + STAGE_DEPTH
       return entries (section 7.2). Frames still return in request order
       (7.1), and the read rate is still short, see S7 and S8.
     - workload gives read_gbps 149.8 against the 260 Gb/s target.
   * - O4
     - serious
     - A request for channel 7 reaches the read queue 10 to 13 cycles after
       acceptance, and the choice and the DFI registers add 3 more.
     - The bound is defined at the DFI pins, lookups have reserved SRAM
       cycles, and the 10 cycles are counted edge by edge for channel 7
       (sections 6.6 and 7.3).
     - read_latency passes with no miss. workload counts 12 misses, see S8.
   * - O5
     - serious
     - An 8 KB frame relocated late is committed across its own old start,
       and for about 160 cycles the descriptor points to slots that new
       bursts already overwrite.
     - The old frame is an obstacle from its entry until 16 cycles after
       the switch, the copy switches only when complete, and a late frame is
       passed over (sections 6.2 and 6.3).
     - relocation passes (9 relocations, 8 pass-overs). Protocol model
       passes.
   * - O6
     - minor
     - 64-byte frames with mostly even IDs need 1.52 G descriptor accesses a
       second from one SRAM that makes 1.05 G.
     - Section 6.6 gives the access plan and the shortest frame that keeps
       line rate. Its figures are off by a factor of two, see S9.
     - A run of short frames with even IDs is not yet run.
   * - O7
     - minor
     - JESD79-5 has no DDR5-4200 speed bin.
     - DDR5-4400 parts at tCK 0.476 ns, timings rounded up to clocks
       (section 3.1). Every entry of the table was recomputed and matches.
     - Rank model in every run.

2.2 Limits, errors and mode changes
-----------------------------------

The findings on limits, errors and mode changes are listed below.

.. list-table:: Limits, errors and mode changes
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - The same fault as O1, found from the rank turnaround.
     - As O1.
     - As O1.
   * - L2
     - serious
     - A read of frame 5 while it moves returns bursts of another frame. A
       release of 5 and a new frame 5 at the same start during the move
       make the switch point ID 5 at the old data, and the new frame is
       lost.
     - Moving mark in the descriptor. Release and commit clear it, and the
       switch needs valid, moving and the old start in one read-modify-write
       (sections 6.2, 6.6 and 10). The obstacle of the moving frame also
       keeps its old start from reuse until the switch.
     - Protocol model and pipeline model pass. relocation passes with reads,
       releases and new writes of moving frames.
   * - L3
     - serious
     - A region full of live frames gives relocation every read slot, so
       reads and releases starve. Two 8 KB frames back to back need 17
       relocation FIFO entries a channel when new frames are committed 32
       bursts ahead.
     - Just-in-time commitment (4.5), copies first (5.2), a window measured
       from the commit point (6.1), admission (5.4), at most 4 relocation
       reads a group (7.2), credits and pass-over (6.2, 6.3). The credit
       rule bounds the relocation FIFO by construction (a frame has at most
       16 bursts a channel), so the models do not count FIFO entries.
     - full_buffer passes (admission held at 541 live bursts). relocation
       passes. See S14 for a region change.
   * - L4
     - serious
     - A core reset between an activate and its column command leaves banks
       open, and stale read data shifts later reads after the reset.
     - Reset exit sequence of section 4.6, with read data dropped until the
       first group.
     - core_reset passes (6 group offsets, an access in the first cycle
       after each reset). See S16.
   * - L5
     - serious
     - A short core reset while an APB write waits in the bridge. The core
       side performs the write after the reset though the APB side answered
       PSLVERR, and the late acknowledge completes the next transfer.
     - The bridge carries each side's reset in its handshake (8.3). The
       interface specification states the outcome of a core reset during an
       access (section 4).
     - apb_reset passes since the ports are gated by the synchronized
       reset. Before that fix it failed: after two-cycle core resets 2 and 5
       APB cycles into a write, transfers were taken one cycle into the
       reset and completions were lost or reordered.
   * - L6
     - minor
     - A double-bit error in a relocation read is written again with fresh
       check bits and later shows only as a CRC error.
     - Poison travels with the burst and is written with check bits 0 and 1
       of every beat inverted, and both error kinds are counted (3.4).
     - relocation passes (double error in a relocation read read back as
       UNCORRECTABLE). ecc_errors passes.

2.3 Budgets
-----------

The findings on area, pins and timing budgets are listed below.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - serious
     - The 166.6 um descriptor SRAMs do not fit the 84 um north band, and
       upright beside the spine they leave about 6 um for slice logic and
       buses.
     - The descriptor SRAMs stand upright in their own column west of the
       spine at its north end (9.2). The die is 337 x 452 um.
     - Floorplan check passes. Placement runs 1 and 2.
   * - B2
     - serious
     - The same fault as O4, found from the budgets.
     - As O4.
     - As O4.
   * - B3
     - serious
     - In shift mode the dfi_clk registers lead core_clk by the whole tree
       offset. At FF this leaves about 100 ps of hold to fix on 163
       read-direction crossings and takes the partition's hold fix to about
       7%.
     - scan_clk reaches each dfi_clk root through a delay equal to the
       offset (8.2). See S17 for where that root stands.
     - Run 10 (sign-off in shift mode and the hold-fix area check). The
       partition's hold-fix cells are 2.12% of its cell area, and its
       read-direction crossings pass hold in both modes. The DFI outputs
       miss shift-mode hold by 7.5 ps at FF, which stays open.
   * - B4
     - serious
     - Top registers clocked at about 300 ps and partition registers at
       about 450 ps give 150 ps of skew and about 7,000 hold cells on the
       top-to-partition inputs, 12% of the top's cell area.
     - core_clk arrives at about 450 ps at every register of both levels,
       with 120 ps of skew over both, and SRAM clock pins up to 80 ps early
       (9.3).
     - Run 10 (flat timing and hold-fix area checks). core_clk skew over
       both levels is 115.4 ps at SS, the top's hold-fix cells are 3.55%
       of its cell area, and hold passes flat at SS. The tree's insertion
       is 777.1 ps at most against 650, and hold misses by 32.7 ps flat at
       FF, both open.
   * - B5
     - minor
     - 359 DFI pins on a 29 um partition edge fill M4 at two-track spacing.
     - Pins on M4 and M6 (9.1). The partition is 35.6 um tall.
     - Floorplan check passes (358 of 358 east pins on M4 and M6).
   * - B6
     - minor
     - Partitions flush with the east core edge leave no rows for the port
       buffers that sign-off needs at every switching port.
     - A 5 um strip of top rows east of the partitions (9.2).
     - Floorplan check passes (5.03 um). Run 10: the DFI port buffers are
       fenced into the strip, and every port has its buffer in the
       top's electrical sign-off.

3 Second Review of the Plan
===========================

The second review of the plan found the cases below. Each is given with its
outcome against the specification as it stands.

.. list-table:: Second review of the plan
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - P1
     - serious
     - A read whose lookup takes the cycle before a switch is written gets
       the old start. The old slots are free after the switch, the commit
       point fills them, and the read, still waiting for its bursts, returns
       another frame's data. A read with release fails the same way once its
       own release frees the frame.
     - Handled. A read in flight is an obstacle from its lookup until its
       last beat leaves, and a switched entry stays an obstacle 16 cycles
       (6.3).
     - Pipeline model passes, and fails with a tail of 1 cycle. Protocol
       model passes. relocation passes.
   * - P2
     - serious
     - Relocation bursts share the fabric read return, so a stalled
       fr_rsp_ready stops relocation, the walk reaches live frames and
       overwrites them.
     - Handled. Relocation bursts leave on their own port, which is never
       held, and late frames are passed over (7.2, 6.3).
     - relocation passes (response port held off 1,500 cycles while moved
       frames are read). backpressure passes.
   * - P3
     - serious
     - Channels that serve frames in different orders fill their return
       entries with bursts the other channels wait for, and the read return
       deadlocks.
     - Handled. The head job always has entries reserved (7.2).
     - backpressure and workload pass without a hang. No directed run of
       the five-frame case with a channel busy with relocation reads
       exists yet, so the case itself is still open.
   * - P4
     - serious
     - Placing a whole frame in one read group limits reads to about
       202 Gb/s and cannot place an 8 KB frame, which has 16 bursts in a
       channel.
     - Handled. Bursts are scheduled one by one (7.2).
     - anylength passes with frames up to 8,192 bytes (read rate see S7).
   * - P5
     - serious
     - The relocation FIFO (16 bursts) is smaller than the plan's bound, and
       relocation falls behind.
     - Handled. Relocation reads need credits and a frame has at most 16
       bursts a channel, which fit the FIFO. Pass-over keeps a late frame.
     - relocation and full_buffer pass. No directed run of a long line of
       adjacent 8,192-byte frames exists yet, so the case itself is still
       open.
   * - P6
     - serious
     - The reset exit precharges while a write cut by the reset is still in
       write recovery, 53 cycles after its WR.
     - Handled. The sequence waits 56 cycles before PREab (4.6).
     - core_reset passes. The rank model checks tWR before the PREab.

4 Review of the Specification
=============================

4.1 Relocation and horizon
--------------------------

The findings on the scan, the horizon and relocation are listed below. C is
the commit point and W the write pointer.

.. list-table:: Relocation and horizon
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Frames written at 260 Gb/s with nothing to relocate. The horizon set
       at the end of a scan is C0 + 6,144, where C0 is C at the start of that
       scan, and it holds for the whole next scan. C is already about
       C0 + 4,100 when it is set and needs about C0 + 8,300 by the next one,
       so C meets the horizon about 4,000 cycles into every scan and nothing
       is committed until the scan ends. The write rate falls to about half.
     - Fixed. D_WIN is 9,216 slots, above two scan advances plus the
       just-in-time distance at both ends and a longest frame
       (2 x 4,096 + 2 x 192 + 128 = 8,704), see 6.5. Both D_WIN and the
       farthest that C lies past a new horizon, 14,656 slots when
       pass-overs are counted, must stay below R / 2, so the smallest
       region is 2^15 slots (r + c >= 7) and REGION rejects smaller ones
       (8.4). Every region that is accepted keeps the full window. The scan
       cannot run faster, because every cycle of the access plan (6.6) is
       taken.
     - workload with ``+warmup=12500`` gives write_gbps 260.0 with fw_ready
       never low (139.8 before, low in 5,921 of 8,000 cycles), and with
       ``+warmup=30000 +window=24000`` 260.0 (134.9 before, low in 17,978 of
       24,000 cycles), in the reset region of 2^22 slots. A probe run of the
       workload in a region of 2^15 slots (r = 4, c = 3) with
       ``+warmup=30000 +window=24000`` gives write_gbps 260.0 and read_gbps
       261.7 with fw_ready never low. The RTL that still took a region of
       2^14 slots gave 136.4 there (low in 17,914 of 24,000 cycles). The
       bench does not hold a run in a region of 2^15 slots yet, and its
       apb_regs and relocation runs still write regions of 2^14 slots,
       which REGION now refuses.
   * - S2
     - serious
     - W passes the horizon (S1, or a frame noted for a full table holds C
       while the walk goes on). C is kept at the first just-in-time slot,
       past the horizon. Taken as (H - C) mod R, the horizon then looks
       almost a region ahead, and C commits over stored frames that the
       table does not hold.
     - Fixed. The horizon compare is signed, ``(H - C' - B) mod R`` below
       R / 2 (3.2, 5.2, 6.4), as the distributor already had it, and a
       horizon once passed stays passed until it changes, because C can run
       two scans past it. A frame that starts behind C and reaches past it
       is in the window, and a note of it starts at C (6.1, 6.4). No
       stored frame is overwritten. The passed mark refuses the table's
       copies as well as new frames until the next scan ends. Each scan
       marks the rows that its notes touch in a map of 768 rows that
       covers C until the next scan ends, and C passes over marked rows,
       so H is the map's end or C0 + D_WIN. Frames that the floor passes
       before the scan ends are not noted, which the scan's end checks. A
       new frame that fails its check hands the next check to a waiting
       copy. A new frame that finds no room for 1,024 cycles has
       relocation clear a stretch of 144 slots, 12,288 slots ahead of C,
       which copies stay out of. The write port's stop is bounded where
       room lies n slots ahead (2 x (n + 192) + 8,600 cycles), where the
       stored frames ahead of C lie in one run (2 x LIVE_LIMIT + 23,000)
       and where a stretch is cleared at its first try (27,000), and a
       frame's completion at most 2,048 cycles later (6.4). Where every
       stretch holds more frames than the scan can enter, or frames whose
       copies find no room, the number of tries is not bounded.
     - protocol_horizon passes (region 14, window 3, one slot a scan, no
       reads). In ``make model-faults`` protocol_horizon_unsigned (both
       rules as they stood) and protocol_horizon_no_tail (signed compare
       alone) end in a write over a stored frame. horizon_walk, with more
       than 8 candidates when W passes the horizon, its variants with
       6,992 and 15,184 bursts kept in one run, and horizon_gaps, whose
       kept frames leave every gap shorter than its 8 KB frames along the
       whole region, pass within their limits at seeds 1 to 4
       (Geelbek-DMC Top-Level Testbench, sections 3.3 and 3.4). The models
       keep the horizon at the nearest note and leave out the note map,
       the cleared stretch and the scan's end check.
   * - S3
     - serious
     - The passed-over entry must clear its moving mark (6.3), but the ops of
       section 10 have no plain mark clear. A frame left moving is skipped
       by the scan, which takes only frames not moving, is never noted, and
       is overwritten once the horizon moves past it.
     - Fixed without a new op. A passed-over entry keeps its job, and its
       copy is committed and switched like any other, so every entry ends
       with its mark clear (6.3). The relocation unit already worked this
       way, and the text now says so.
     - protocol passes with passed-over entries that keep their copy (the
       cover of a passed-over copy commit is hit). protocol_passover_drop,
       where a passed-over entry gives up its copy and nothing clears its
       mark, ends in a failed invariant (a moving frame without its entry).
       relocation passes (8 relocations, 2 pass-overs). No run yet reads a
       passed-over frame back a lap later.
   * - S4
     - minor
     - 6.1 enters and marks a frame in one step. If the entry became an
       obstacle only when SET_MOVING is done, a frame noted in the previous
       scan and entered near the end of this one is neither noted nor an
       obstacle when the horizon moves past it, and C, waiting at its start,
       commits over it while the mark is still in the queue.
     - Open. The entry is an obstacle from the scan read that decides to
       enter it.
     - Protocol model (entry from the scan read) passes.
   * - S5
     - minor
     - 6.5 gives at most 4 groups to relocate the largest frame. The 16
       bursts of one channel at channel slots 32n to 32n + 15, handed over
       in a group with m = 2 mod 4, take 5 groups under the bank rule of 4.4,
       because only one of them can be read in the fourth group.
     - Open. The figure is 5 groups. The lead of 29 groups still covers it.
     - relocation passes.
   * - S6
     - minor
     - The 16-cycle tail covers lookups in the pipeline only if a read's
       obstacle reaches the commit point within that time, and the
       specification gives no figure for that path.
     - Open. State the bound. With the obstacle at the distributor three
       edges after the SRAM read (7.3 and one register), a tail of 2 cycles
       is enough and 16 leaves 14 cycles.
     - Pipeline model passes, and fails with a tail of 1 cycle.
   * - S19
     - serious
     - A read with release of a moving frame can be lost. In the relocation
       run ended at cycle 72,000 in a region of 2^15 slots, ID 16 was read
       with release at cycle 68,063 while its copy was being written. The
       switch to the copy's start was written between the read's lookup
       and the release, so the release's start check failed, the
       descriptor stayed valid and LIVE_BURSTS ended 16 above the bench's
       count. The interface's outcome for a read with release of a moving
       frame is broken. The same bench run fails on the RTL before the
       change of the smallest region.
     - Fixed. Bit 37 of the descriptor holds a generation that each COMMIT
       inverts, and bit 38 marks a copy, set by a SWITCH, which keeps the
       generation. The read unit sends the generation that its lookup read
       with the RELEASE, and the release clears the descriptor when it
       holds the start read or a copy of that generation (3.3, 7.1). A
       frame committed under the ID after the lookup has another start and
       no copy bit and stays stored.
     - release_switch passes: its frames are read with release 0 to 12
       cycles after the last write of their copy, and every released
       frame reads NOT_FOUND afterwards. release_burst, relocation and
       workload pass.

4.2 Read path
-------------

The findings on the read path are listed below.

.. list-table:: Read path
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S7
     - serious
     - The workload's frames average 12.5 bursts, and 260 Gb/s is 0.484
       bursts a cycle, so 8 reads in flight (7.1) need a mean time in flight
       of at most 207 cycles. The wait for a read slot whose group admits
       the frame's banks, the read path and the frame's beats take longer.
       A sketch of the slot schedule and the bank rule, with frames in
       request order and no other limit, gives 0.33 bursts a cycle with 8
       reads in flight, 0.45 with 16 and 0.49 with 32.
     - Open. Part of the fix is in the design. Frames leave in the order
       in which they are read whole, 16 reads are in flight (7.1), and
       each partition shows the sequencer the oldest job of each bank
       (7.2). The cause of the rest is now measured (7.4). The workload
       keeps one frame in 20 stored, and at seed 1 relocation takes 4.4%
       of the read slots and 4.8% of the write slots, more than the 3.3%
       that 260 Gb/s leaves, so no read path reaches 260 Gb/s in it
       (257.0 Gb/s of reads and 256.0 of writes with no slot unused). The
       bank rule of 4.4 leaves a further 2.2% of the read slots unused
       while every job of the channel waits for a barred bank. A trial
       build with 32 reads in flight, a view of 16 jobs and 40 return
       entries filled the read slots (read_gbps 257.5, 254.1 and 256.2 at
       seeds 1 to 3, no miss), but it grew the partition from 36,509 to
       64,551 cells, past its outline limit, and the top by about 7,800
       cells, to about 97,700 with the east strip and about 104,900 with
       the note queue that 6.4 then gave (the top's limit is 109,500). It
       is not adopted, since the partition exceeds its outline. Smaller trial builds missed the read
       latency bound. A read path of that size changes the architecture
       and needs the design review before it is built.
     - workload gives read_gbps 251.4 and write_gbps 251.1 against 260,
       with read_bound_misses 1 (BENCH PASS). When the part fix went in,
       workload gave read_gbps 240.7 (149.8 before) and anylength 208.7
       (97.4 before), on the RTL of STAGE_DEPTH 1 and the bench of that
       time. The slot counts of 7.4 come from a probe in the simulator
       that is not part of the testbench.
   * - S8
     - serious
     - A head frame waits for its bank while other channels fill their read
       returns with later frames' bursts until 3 entries are free. The next
       read's first burst then finds its slot unused and its bank allowed,
       but no entries (7.2), and 7.3 counts it as a miss though the response
       port was never held off.
     - Fixed. Frames leave in any order, so the entries of a frame drain
       once it is read whole. The read return has 24 entries, and a burst
       waits for one only behind the bursts still to read of older jobs
       (7.2).
     - workload gave read_bound_misses 0 (18 before) in the workload of
       that time. The steady-state workload of finding S1 gives 1 at seed
       1 (4 and 11 at seeds 2 and 3), whose cause is not traced.
       read_latency passes.

4.3 Descriptor table
--------------------

The findings on the descriptor table are listed below.

.. list-table:: Descriptor table
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S9
     - minor
     - One read-modify-write every 8 cycles per SRAM (read in cycle 3,
       write in cycle 7) completes a frame every 16 cycles. 256-byte frames
       with even IDs need a commit and a release every 8.3 cycles, twice what
       the SRAM serves, though 6.6 names 256 bytes as line rate for that case.
     - Open. The shortest line-rate frame is 512 bytes with all IDs in one
       SRAM and 256 bytes spread evenly, before the two updates of each
       relocation.
     - A run of short frames with even IDs is not yet run.
   * - S10
     - minor
     - Eight reads with release of even IDs accepted within 16 cycles, and
       two even-ID frames completing meanwhile, put 10 updates in front of a
       queue of 8 that serves one every 8 cycles. Only new frames are held
       (fw_ready), so the specification says nothing of where the other
       updates wait.
     - Fixed. Each requester, the distributor, the relocation unit and the
       read unit, has one update input register in the descriptor table and
       holds its update until that register takes it; the register waits
       for a place in the queue of its SRAM, which the requesters share in
       round robin (6.6). A frame completes only when the distributor's
       register is free, a new frame's first beat waits while either
       queue is full (5.1, 6.6), and the read port holds a lookup while a
       release lookup is in its second stage or a release waits for the
       register, up to 23 cycles (7.1). No update is dropped.
     - release_burst passes: 16 rounds of 16 reads with release of even
       IDs requested back to back, each round with 16 new frames of even
       IDs, and every released frame reads NOT_FOUND afterwards. Both
       models assume holding requesters and pass.
   * - S11
     - minor
     - fw_ready falls while the update queue of the frame's SRAM is full
       (6.6), but that SRAM follows from fw_id of the same beat, and 5.1
       lets fw_ready depend only on registered state.
     - Open. Hold the first beat while either queue lacks room.
     - backpressure passes. A case with one queue full is not yet run.
   * - S12
     - serious
     - A release written in the lookup's own slot pair, as an earlier text
       of 7.1 had it, can land between the read and the write of an update.
       The update then writes back what it read, so a released frame
       returns or a replaced frame is freed twice.
     - Fixed. 7.1 sends the release through the update queue.
     - Pipeline model passes.
   * - S13
     - minor
     - An earlier text of 6.1 read one descriptor of each SRAM every eight
       cycles, which takes 16,384 cycles a scan and leaves the window shorter
       than the scan's advance.
     - Fixed. Two descriptors of each SRAM every eight cycles.
     - Specification text.

4.4 Region change and resets
----------------------------

The findings on a region change and on resets are listed below.

.. list-table:: Region change and resets
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S14
     - minor
     - After a REGION write to 2^14 slots, LIVE_LIMIT keeps its reset value
       of 2^21, above the whole region, so admission never holds. The region
       fills, copies find no room, every frame met is passed over, and C
       stops at the horizon with fw_ready low.
     - Fixed. 5.4 gives the largest useful LIVE_LIMIT as R / 2 =
       2^(7+r+c) bursts (8,192 at r + c = 6), and a REGION write lowers
       LIVE_LIMIT to it.
     - full_buffer (LIVE_LIMIT 600) and apb_regs pass. A probe run changed
       REGION to r + c = 6 with the reset LIVE_LIMIT and offered frames of 4
       to 8 KB, never released, for 80,000 cycles. LIVE_LIMIT read 8,192,
       admission held at 8,238 live bursts, and every frame completed and
       read back. Without the change LIVE_LIMIT stayed at 2^21, 11,433
       bursts were admitted, and two frames waited over 20,000 cycles for
       their completion. The bench does not hold such a run yet.
   * - S15
     - minor
     - 4.5 takes the just-in-time distance modulo 2^19, while 3.2 wraps the
       write pointer at the region size. In a region of 2^15 slots the write
       pointer wraps after 4,096 channel slots while the slot counters run
       on, and the distance modulo 2^19 falls within 3 to 23 again only
       after 128 laps.
     - Fixed. 4.5 takes the distance modulo R / 8. The RTL already did so
       (the partition's write pointer runs free and the distributor compares
       slots modulo the region), so only the text changed.
     - relocation (r + c = 6, 52,782 cycles, more than one lap) passed while
       that region was allowed. The same run with the distributor's window
       taken modulo 2^19 channel slots stopped committing after the first
       lap and ended at its watchdog. A probe of the relocation run in a
       region of 2^15 slots (r = 4, c = 3, ``+end_at=80000``, 1.2 laps)
       passes, and with the window taken modulo 2^19 it completes no frame
       written after the first lap. With ``+end_at=72000`` the same probe
       fails on another fault: ID 16 was read with release as its copy was
       completed, and it stayed stored at the copy, so LIVE_BURSTS ends 16
       above the bench's count.
   * - S16
     - minor
     - A core reset alone leaves the PHY initialized with init_complete at
       1. Step 1 of 4.6 sees it at once and drops init_start before the PHY
       has reacted, so the PREab can come while the PHY is still
       initializing.
     - Fixed. Step 1 of 4.6 waits for init_complete to fall after
       init_start and to rise again, and the PHY must drop it in answer to
       init_start.
     - core_reset and apb_reset pass. Both were also run with a rank model
       that keeps init_complete at 1 through each core reset and drops it 4
       cycles after init_start. They pass, and the earlier sequence fails
       them (init_start dropped at once, PREab before init_complete in
       every channel). The bench does not hold such a run yet.

4.5 Clocks and scan
-------------------

The findings on clocks and scan shift are listed below.

.. list-table:: Clocks and scan
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S17
     - serious
     - The unit list puts the scan clock muxes in dmc_clock_reset, and 9.2
       puts scan and reset logic at the north edge. Channel 7's dfi_clk
       enters about 330 um south of the band, so through its mux it runs
       about 650 um north and back before its tree. That removes the 200 ps
       lead of dfi_clk at the crossings (8.1) by a different amount in each
       channel.
     - Open. Each dfi_clk mux and its shift delay stand at that clock's root
       beside its pins.
     - Sign-off timing of the crossings at SS and FF and the flat timing
       script, not yet run (no clock tree yet).
   * - S18
     - minor
     - 8.2 says every register runs on scan_clk in shift mode, but not that
       every clock gate passes each edge. A register bank behind a gate
       whose enable is 0 holds its value, and its chain shifts nothing
       through it.
     - Open. The test enable of every clock gate is scan_en.
     - Scan shift simulation through every chain, not yet run. The shift
       constraints already assume it.

5 Review of the Changes at RTL Freeze
=====================================

At RTL freeze the DFI boundary registers moved from the partition into a
top unit per channel in the east strip, the partition became a
single-clock block, the partitions' scan_out paths were cut in func mode,
every clock root took scan_clk beside its own pin in shift mode, and the
top's M9 stripes became its supply pins over their whole length. One
review worked these changes through the requirements, the plan and the
specification by hand. Its figures below are estimates from that work,
not results of a run. Every finding was accepted.

.. list-table:: Changes at RTL freeze
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Shift mode has no PHY latency. With the clock roots only balanced to
       each other, the strip registers clock about 200 ps (SS) and 96 ps
       (FF) ahead of the partition's east-end registers. The partition's
       view keeps the hold arcs of its 163 read capture registers in shift
       mode, so about 1,304 read data pins miss hold by about 133 ps at SS
       and 64 ps at FF, and the DFI outputs by about 110 ps. The repair
       takes 5,700 to 7,000 hold cells in the east strip and puts the top's
       hold-fix area at 7.6 to 8%, over the 7% target.
     - scan_clk reaches the ten muxes through a branch of its own, built
       after the func trees and balanced against the trees behind each mux,
       so that each dfi_clk root takes scan_clk with its func offset and
       the APB root waits for the core_clk tree (specification 8.2).
     - Run 13: the shift edge reaches the core mux at 155 ps and the APB and
       dfi_clk muxes at 450 to 505 ps (FF), and the APB and core misses of
       run 12 in shift mode are gone. Still open: the DFI inputs into the
       strip miss shift-mode hold by up to 431.8 ps against the mean
       scan_clk arrival, which the top's ECO does not pad, and the hold-fix
       cells take 7.14% of the top's cell area. The flat timing script's
       shift-mode run shows scan_clk at the strip registers at 716 to 759
       ps and at the partitions' DFI registers at 503 to 538 ps (FF), so the
       branch delays each dfi_clk mux about 230 ps more than its func
       offset, and flat shift-mode hold misses by 234.0 ps. Run 14 holds
       the core and APB branches back by 179 ps, the two ends of each
       crossing then clock within about 60 ps in flat shift timing, and
       the worst shift-mode misses are the APB and DFI inputs (-148.1 ps
       at SS against the mean scan_clk arrival).
   * - R2
     - minor
     - The strip adds 2,864 registers (358 a channel) to the top, which
       synthesized to 108,219 cells before its size work (specification
       11.2). That is over the sign-off size bar of 90,000 that the plan
       then set, and past the
       size at which one whole sign-off run of this kit fits the machine's
       memory.
     - The top's size reduction absorbs the strip registers before the move
       lands (specification 11).
     - Synthesis of both levels and the sign-off size check, of commit
       8a575e2. The top has 89,327 cells and 35,069 registers, and the
       size check counts 89,213 logic cells against the 90,000 of then
       and passes. A
       whole sign-off run of the top with the strip is still to come.
   * - R3
     - minor
     - The middle of the PHY window scales by 0.60 from SS to FF and the
       clock buffers by about 0.49. A dfi_clk tree balanced at SS therefore
       leaves one direction of the crossings 20 to 70 ps short of hold at
       FF.
     - Each dfi_clk tree is balanced against the partition's east-end
       core_clk registers at FF, where hold binds. SS takes the difference
       as skew on paths with over 300 ps of setup slack (specification
       8.1).
     - Run 13: each dfi_clk tree is held back by four or five delay cells
       until its crossings have equal hold slack at FF, and sign-off's
       func hold at FF passes. At SS and TT, where the PHY window is wider
       and later, the write crossings miss by 73.3 and 76.6 ps (TT hold
       script: -71.9 ps).
   * - R4
     - minor
     - The partition's locked limits name dfi_clk. After the move the
       partition has no such clock, and a limits entry that matches nothing
       fails.
     - The entry is optional until the move lands and is removed from the
       locked limits afterwards.
     - The lock and design checks of the partition pass with the entry
       optional and no dfi_clk port (bench run of commit 54511fc). Its
       removal from the locked limits is still to be made, and the
       partition's timing checks need a layout run to come.
   * - R5
     - minor
     - test_mode and scan_clk must reach the muxes beside eight dfi_clk
       pins along 400 um of the east edge. The func constraints hold both
       constant, so the flow's tree and repair steps build and buffer
       neither net. Run 10 already had 1,134 pins over the slew limit
       behind test_mode.
     - Both nets get their own built and buffered branches to the east
       edge muxes, checked in shift mode (specification 8.2).
     - Run 13 buffers both nets after the tree and builds the scan_clk
       branch. The sign-off electrical check has not run on that layout.

The review found the rest of the changes sound. A read request still
reaches the DFI pins 10 cycles after it is accepted, because the command
register stays at edge 8 and the boundary register, now in the strip, at
edge 9. The DFI command and data offsets are unchanged, the func
crossings close at SS, FF and TT by the review's figures, the 48 scan
ports are right, and supply pins along the whole M9 stripes suit the IR
check. The bench agrees on the pipeline. On commit 54511fc all eleven
runs pass at both levels with the figures of before the move (workload
251.1 Gb/s written and 251.4 Gb/s read with 1 read-bound miss, 88,548
cycles), and the DFI model of every run checks each command's timing at
the pins.
