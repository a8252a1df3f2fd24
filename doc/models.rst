.. ===========================================================================
.. models.rst : Murphi models of the descriptor table
.. ===========================================================================

###################################
Geelbek-DMC Descriptor Table Models
###################################

1 Models
========

Two Murphi models check the descriptor and relocation protocol of the
Geelbek-DMC Specification (sections 5, 6, 7.1 and 10). ``desc_protocol.m``
models the protocol as messages between the units, and ``desc_pipeline.m``
models one descriptor SRAM cycle by cycle. Both are checked exhaustively by
Rumur at the smallest size at which the requests collide. ``make model``
builds one verifier for each run in build/model/ and passes only when every
run ends with no error found. The files are listed below.

.. table:: Files

   ============================  =============================================
   File                          Contents
   ============================  =============================================
   model/murphi/desc_protocol.m  scan, moving mark, relocation, copy commit,
                                 switch, commits, lookups, reads, releases,
                                 obstacles and pass-over, as messages
   model/murphi/desc_pipeline.m  access plan of one descriptor SRAM, update
                                 queue and read-modify-write, read unit
                                 pipeline, switch tail and horizon, per cycle
   mk/model.mk                   targets ``model`` and ``model-faults``
   ============================  =============================================

2 Protocol Model
================

2.1 Contents
------------

The model holds one frame ID, a region of five global slots in one channel,
frames of one or two bursts, one relocation entry, one read in flight, one
new frame at a time and an update queue of two. Slot numbers are kept
relative to the write pointer, so all rotations of the region are one
state. Every written frame carries a tag, and each slot holds a tag and a
burst index. The units exchange the messages below.

.. table:: Messages of the protocol model

   ==========================  ========================  =========================================
   Message                     From, to                  Model
   ==========================  ========================  =========================================
   good verdict                write port, distributor   new frame waits for the commit point
   commit                      distributor               at C, copies first, past obstacles, within
                                                         the just-in-time window and the horizon
   slot decision               partition                 lands a committed burst, or keeps the slot
   completion                  distributor               in commit order, queues COMMIT or SWITCH
   scan read                   table, relocation unit    enters a frame within D_WIN of C and
                                                         queues SET_MOVING
   relocation read             partition                 copies one old burst into the FIFO
   copy ready, copy start      relocation unit,          copy committed ahead of new frames
                               distributor
   mark clear                  relocation unit, table    after a pass-over
   lookup                      read unit, table          descriptor at the lookup
   obstacle                    read unit, distributor    from registration to the last beat
   RELEASE                     read unit, table          after the lookup, clears the descriptor
                                                         only when it holds the start read
   update result               table, requester          SET_MOVING, SWITCH and mark clear results
   ==========================  ========================  =========================================

An update result that the relocation unit does not expect in its present
state is an error, and so is a result for an op that it never sends.

2.2 Checks
----------

The model checks the properties below in every reachable state or at every
step named.

.. table:: Checks of the protocol model

   ==============================================================  ===========================
   Check                                                           Kind
   ==============================================================  ===========================
   a stored frame holds its own data in its slots                  invariant
   stored frames do not share slots                                invariant
   a moving frame has its relocation entry                         invariant
   no committed write lands on a stored frame, on a slot that a    assertion at every landing
   read in flight still needs, or on a relocation source
   a read returns its own frame's data, burst by burst             assertion at every burst
   a lookup finds the last completed frame of the ID, or           assertion at every lookup
   NOT_FOUND after a release
   a release, moving mark, switch or mark clear never acts on      assertion at every update
   another frame of the ID
   no update result arrives that the relocation unit does not      assertion at every result
   expect
   every read finishes, every entry ends, every commit completes   liveness, progress run
   and every update is applied
   seven collision cases are reached                               cover
   ==============================================================  ===========================

The covers are a read of the old copy after its switch, a read of a moving
frame, a switch queued behind a release, a switch queued behind a commit, a
moving mark queued behind a commit, a mark clear after a pass-over, and a
copy committed while the frame is read.

2.3 Decisions
-------------

The specification leaves the points below open. The model takes them as
stated here, and the design review record lists those that need a change to
the specification.

1. A passed-over entry clears its mark with an update that needs the
   descriptor valid, moving and at the entry's start. Section 10 lists no
   such op.
2. An entry passed over before its copy is committed gives up the copy. Its
   job drains from the relocation FIFOs and the mark is then cleared. An
   entry whose copy was committed goes on to its switch.
3. A relocation entry is an obstacle from the scan read that enters it.
4. A requester holds its update while the queue is full, and a read's last
   beat waits until its release is queued.
5. The horizon is replaced by the guarantee that it is meant to give, that
   a commit never overlaps a stored frame, a frame whose COMMIT is queued or
   a copy being written. The horizon itself is checked in a configuration of
   its own (section 2.4).
6. A read registers its obstacle before any commit that follows its lookup,
   and at most one update is written between a lookup and the registration.
   An update, a completion or a switch tail never waits across two decided
   slots. These follow from the pipeline of section 7.3 and the access plan
   of 6.6, and the pipeline model checks the first two cycle by cycle.
7. The commit point searches for a slot within the just-in-time window only
   (the next two slots), which keeps it within a few slots of the walk as in
   a region of 2^14 slots or more.
8. A slot that no stored frame, read, entry or pending commit needs is
   turned into garbage, and a tag is reused only when nothing refers to it.

2.4 Horizon configuration
-------------------------

With ``HORIZON_CHECK`` true the scan notes C0 and the nearest start it could
not enter, and the horizon bounds the commit point as sections 6.4 and 3.2
state it, without the note map and the scan's end check, with distances
taken modulo the region. The run
``protocol_horizon`` uses a region of 8 slots, a window of 3 and a walk of 2
slots a scan, the proportions of section 6.5. It ends in a counterexample
(section 4.2). The configuration is not to scale. The scan reads the ID
once in each scan but not at a fixed point of it, and the commit point's
lead over the walk is as large as the window, so a fix of the horizon cannot
be proved at this size. The constants ``HORIZON_FROM_BASE`` and
``WINDOW_COVERS_TAIL`` hold the changes proposed in the review record for
that purpose, and both are false as the specification stands.

2.5 Left out
------------

The protocol model leaves out the items below.

* Two frame IDs and two reads in flight. A run with two reads explored 59
  million states in 15 minutes without ending.
* Striping over channels, the start channel rule and the just-in-time rule
  per channel.
* CRC and length errors, admission and the live count, poison, the bank
  rule and the read slots, credits and the contents of the relocation FIFO.
* More than one relocation entry. The table is full whenever its one entry
  is busy.
* The note map, the stretch cleared for a new frame and the scan's end
  check (section 6.4 of the specification). The horizon stays at the
  nearest note.
* The release of the copy that a switch put in place of the frame read,
  which the design finds by the generation and copy bits of the descriptor
  (sections 3.3 and 7.1 of the specification).

3 Pipeline Model
================

3.1 Contents
------------

The model holds one frame ID of one descriptor SRAM, three frame locations,
two reads, one relocation entry and an update queue of two. Each rule is one
core_clk cycle, and its parameters are the inputs of that cycle: a lookup
with or without release, a completed new frame, a completed copy, a scan
read of this ID, and a read whose last beat leaves. The timing below is
taken from the specification.

.. table:: Timing of the pipeline model

   ===============================  ========================  ================================
   Item                             Value                     Source
   ===============================  ========================  ================================
   lookup cycles                    0, 2, 4 and 6             6.6
   scan read cycles                 1 and 5                   6.6
   update read and write            cycle 3 and cycle 7       6.6
   lookup transfer                  the cycle before a        section 10 (look_desc two
                                    lookup cycle              cycles after the transfer)
   obstacle at the distributor      3 edges after the SRAM    7.3 edges 1 to 3 and one
                                    read                      register
   release queued                   with look_desc            7.1
   switch tail                      16 cycles from the write  6.3
   horizon after a change           2 cycles after the next   model assumption
                                    scan read of the ID
   completions and copies           even cycles only          model reduction
   ===============================  ========================  ================================

A location is in use while the descriptor names it, a relocation entry or a
read holds it, a queued commit or switch names it, or the horizon still
covers it after the descriptor left it. A location left by a moving frame
is covered by its entry, and one left by a frame not in the table by the
horizon.

3.2 Checks
----------

The model checks the properties below.

.. table:: Checks of the pipeline model

   ==============================================================  ===========================
   Check                                                           Kind
   ==============================================================  ===========================
   no descriptor write between the read and the write of an        assertion at every update
   update
   no lookup in the pipeline loses its location to the commit      assertion every cycle
   point before its obstacle is registered
   a released frame stays released until the next commit           invariant
   a moving frame has its relocation entry                         invariant
   no update result that the relocation unit does not expect       assertion at every result
   the update queue drains                                         liveness, progress run
   five timing cases are reached                                   cover
   ==============================================================  ===========================

The covers are a lookup of the old start in the cycle before a switch is
written, a switch that reads a released descriptor, a switch that reads a
replaced descriptor, a released location under a read while the horizon
still covers it, and a switch tail with a read of the old location. Every
update writes the whole 39-bit word in one cycle, so a torn descriptor
cannot be read, and a lookup that reads before a write sees the old
descriptor, which the tail is there to cover.

3.3 Left out
------------

The pipeline model leaves out the second SRAM, the mark clear, the table
clear after a core reset, the hold of fw_ready, more than one relocation
entry, the other IDs that the scan reads and the release of a switched copy
by the generation and copy bits. Its release, like the protocol model's,
clears the descriptor only when it holds the start read.

4 Results
=========

4.1 Runs
--------

The runs of ``make model`` and ``make model-faults`` gave the results
below, with two threads each. Building a verifier takes 6 to 15 seconds,
and ``make model`` took 4 minutes 19 seconds from clean. A run that ends in
a counterexample stops after a number of states that varies with the
threads, and so can its trace.

.. table:: Model runs

   ==================  ===============================  ==========  ===========  ======  ================
   Run                 Configuration                    States      Rules fired  Time    Result
   ==================  ===============================  ==========  ===========  ======  ================
   protocol            1 ID, 1 read, region 5, 4 tags   4,696,922   20,871,755   78 s    no error, covers
                                                                                         hit
   protocol_progress   as protocol, 3 tags, liveness    2,948,396   12,419,718   83 s    no error
   pipeline            2 reads                          1,688,734   9,153,273    52 s    no error, covers
                                                                                         hit
   pipeline_progress   1 read, liveness                 253,354     608,482      13 s    no error
   protocol_horizon    region 8, window 3, horizon      129,108     378,237      2 s     counterexample
   ==================  ===============================  ==========  ===========  ======  ================

4.2 Counterexamples
-------------------

Each counterexample below is given in short form, with the test that it
becomes. Slot numbers count from the write pointer.

Horizon compare (``protocol_horizon``, specification as it stands):

1. Frame A (1 burst) is committed at slot 1, written and completed.
2. A scan read of the ID finds A 3 slots ahead of C, just outside the
   window.
3. The next read of the ID comes only after the walk has moved A by 4
   slots, to the commit point, so A is never entered.
4. The horizon set at the last scan end lies behind C, which the walk keeps
   at the first just-in-time slot.
5. Frame B (1 burst) is committed at slot 1, A's slot, because the horizon
   taken as (H - C) mod R lies 7 slots ahead.
6. The walk lands B on A ("committed write lands on a stored frame").

At full size the same overwrite needs a frame that the table could not
take, past a horizon that the walk has passed. The test is a full_buffer
case with more than 8 relocation candidates when the write pointer passes
the horizon, with every stored frame read back afterwards.

Switch tail of one cycle (``desc_pipeline.m`` with ``SWITCH_TAIL`` 1):

1. Cycle 3 reads the descriptor (valid, moving, location 0) for a SWITCH
   to location 1.
2. A lookup is taken in cycle 5 and reads location 0 in cycle 6.
3. The SWITCH is written in cycle 7, and the entry ends after one cycle of
   tail.
4. Location 0 is free to the commit point in cycle 8, and the read's
   obstacle reaches the distributor only in cycle 9 ("a lookup in the
   pipeline has lost its slots to the commit point").

A tail of 2 cycles or more ends in no error, so the 16 cycles of 6.3 leave
14. The test is a read whose lookup takes the cycle before a SWITCH write
while the commit point stands at the old start, with the response checked.

Release in the lookup's slot pair (an earlier text of 7.1, no longer in the
model):

1. A COMMIT of frame B reads the descriptor (frame A valid) in cycle 3.
2. A lookup with release of A reads in cycle 4 and writes the release in
   cycle 6.
3. The COMMIT writes in cycle 7 from what it read, so A is freed twice
   ("descriptor written between the read and the write of an update").

The specification now sends the release through the update queue. The test
is a read with release whose lookup falls inside the read-modify-write of a
commit or switch of the same ID, with LIVE_BURSTS checked.

4.3 Checks seen to fail
-----------------------

Each check was seen to fail on a changed model, as listed below. The last
two changes leave every check passing, for the reasons given.

.. table:: Changed models

   =====================================  ===========================================  ==========
   Change                                 Result                                       States
   =====================================  ===========================================  ==========
   reads in flight are no obstacle        committed write lands on a slot that a read  4,240
                                          in flight needs
   RELEASE ignores the start              RELEASE frees another frame of the ID        3,409
   switch tail of 1 cycle (pipeline)      a lookup in the pipeline has lost its slots  22,048
                                          to the commit point
   SWITCH without the moving condition    no error                                     4,696,922
   no switch tail (protocol model)        no error                                     4,636,869
   =====================================  ===========================================  ==========

A switch without the moving condition passes because the entry is an
obstacle from the scan until the switch, so no other frame of the ID can be
committed at the old start, and the start compare alone keeps the switch off
a new frame. The mark is still needed to keep the scan from entering a
moving frame twice. The protocol model passes without a tail because it
takes the lookup-to-obstacle timing as given, and the pipeline model is the
one that checks the tail. A switch that fails needs no tail either, because
the update that cleared the mark was written at least 8 cycles before it.

5 Running
=========

``make model`` runs protocol, protocol_progress, pipeline and
pipeline_progress and fails on any run that does not end with no error
found, including a time-out after 300 seconds. ``make model-faults`` runs
protocol_horizon, which is expected to end in a counterexample until the
horizon of the specification changes. Each run's generated model, C source,
verifier and log are in build/model/. The checker is Rumur 2025.02.02 from
Debian's rumur package, and its C is compiled with ``-O2 -mcx16``.
