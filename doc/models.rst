Protocol models
===============

Two Murphi models check the ordering rules of the block. The first covers the AXI read return path, from the fetch's credit check through the fabric to the read-return buffers (RRB) and the read schedule, including frame flushes and the drain after a core reset. The second covers the histogram update loop cycle by cycle, with its forwarding, its record of written words and the curve generator's reads. Each model is at the smallest size at which requests collide, and each must finish within five minutes on two threads.

Running the models
------------------

Run ``make model`` from the top of the repository. It calls ``make -C model/murphi`` and needs the Debian package ``rumur``. The models do not run in CI. For every run the script ``model/murphi/run_models.sh`` translates the model with ``rumur --threads 2``, compiles the checker with ``cc -std=c11 -O2 -mcx16`` and runs it with a limit of 300 s. You can choose the build folder and the thread count with ``make -C model/murphi BUILD=folder THREADS=n``. Logs and counterexample traces stay in the build folder (``build/model`` by default).

Each model runs once as planned, and the checker must then report no error, every cover must be hit and every liveness property must be proved. Each model then runs once for every hazard that the plan avoids, with one constant changed, and such a run passes only if the checker reports the named error. A run that does not build, exceeds the limit or ends in any other way fails. The script prints one line per run and closes with the count of passed and failed runs.

.. list-table:: One run of ``make model`` with two threads on the project machine
   :header-rows: 1

   * - Run
     - Change
     - Result
     - States
     - Time
   * - ``axi_return``
     - none
     - no error
     - 93,195
     - 2 s
   * - ``axi_return_short_counters``
     - ``SEQUENCE_MODULUS`` 16
     - late beat written
     - 2,632
     - below 1 s
   * - ``axi_return_slow_fabric``
     - ``LATENCY`` 3
     - beat without an outstanding read
     - 932
     - below 1 s
   * - ``axi_return_flush_before_read``
     - ``FLUSH_AFTER_READ`` false
     - schedule and fetch disagree on the frame start
     - 56
     - below 1 s
   * - ``histogram_loop``
     - none
     - no error
     - 1,343,000
     - 35 s
   * - ``histogram_loop_forward_by_bin``
     - ``FORWARD_BY_WORD`` false
     - bin count wrong
     - 205,994
     - 2 s
   * - ``histogram_loop_forward_one``
     - ``FORWARD_DEPTH`` 1
     - bin count wrong
     - 262,350
     - 5 s
   * - ``histogram_loop_record_first``
     - ``FORWARD_BEFORE_RECORD`` false
     - bin count wrong
     - 211,043
     - 2 s
   * - ``histogram_loop_keep_in_flight``
     - ``FRAME_START_CANCELS`` false
     - bin count wrong
     - 200,180
     - below 1 s
   * - ``histogram_loop_early_generator``
     - ``GENERATOR_GAP`` 3
     - generator read a stale word
     - 71,653
     - below 1 s

A hazard run stops at its first error, so its state count depends on the search order and can differ from run to run.

AXI read return model
---------------------

The model holds two streams. Each has its own ID, a fetch that reserves two beats per read, an RRB of 4 slots with the counters reserved, arrived and consumed, and a read schedule that never waits for data. Two streams are the smallest size at which reads collide on the AR channel and beats of different IDs interleave. A frame holds 4 beats (two reads) per stream, so that the fetch can prefetch the next frame and a flush can fall between the reads of one frame. The fabric accepts one pending read at a time, returns the beats of one ID in request order and interleaves IDs at beat granularity. Frame sequencing follows the specification. The fetch takes a snapshot once every stream has issued its frame and the display has started that frame, and a frame start promotes the pending frame, flushes an incomplete frame or leaves the display idle. A core reset can come in any state, up to twice on one path.

The model keeps every counter as an offset from released, and the slot of released separately. The RTL compares counters only through their difference modulo the counter range and picks a slot by the sequence number modulo the depth, so this form checks the same behaviour while the state space stays free of absolute counter values. The modulus is 32. A beat carries its stream and sequence number as a tag, and a slot keeps the tag from the write until the beat is consumed.

.. list-table:: Checks of the return path model
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A beat is written only into a free slot, and a slot is free only once its beat has been consumed or passed by a flush.
   * - Data
     - Every beat is written under its own sequence number. Every read that the RRB reports as arrived returns the beat with that sequence number of that stream, and a beat that has arrived is never reported as an underrun.
   * - Order
     - At every point of a displayed frame, the schedule and the fetch agree on the sequence number of the frame's first beat.
   * - Unexpected messages
     - A beat that arrives with no read outstanding is an error, as is a late beat that is written or a beat from before a reset that is written after the drain.
   * - Credit
     - At most 4 beats are reserved and not released.
   * - Deadlock
     - From every state, every stream can again issue a read and read a valid beat without a further reset.

Three covers make sure that the model reaches beats of both streams in flight at once, a schedule that has passed the buffer with beats still in flight, and a drain with beats from before the reset.

The following choices were made in writing the model.

- The counters are compared as in the RTL, so a is before b when (b - a) modulo the counter range is between 1 and half the range less one.
- The schedule consumes the beats of a frame in order and may read any beat of the frame that it has not yet consumed, at any time and any rate. Lines are not modelled.
- A read granted on the edge of a flush belongs to the abandoned frame, so the flush sets consumed to reserved after that grant. The RTL holds grants back in the cycle of an abandon, which has the same effect.
- A read of a slot on the edge that writes its beat takes effect first, so it is an underrun and the macro's undefined data is never used.
- A read that is pending when `rst_n` is asserted may or may not have been taken by the fabric on the last edge, and both cases are checked.
- Time advances only while the master drains or while beats from before a reset are in flight. The fabric must return those beats within ``LATENCY`` ticks after the reset ends, and the drain ends after ``QUIET`` ticks without a beat. At other times the fabric latency is unbounded, which only widens the check.

The model leaves out RRESP and RLAST, addresses and beat data (the tags stand for them), the other two IDs, line structure, the AHB side and `hresetn`. With three streams the same model found no error in one run on two threads, but it took 366 s for 4,697,847 states, beyond the limit, so ``make model`` runs two.

Histogram loop model
--------------------

The model holds one pipe's loop with 4 bins in 2 words (bins 2k and 2k + 1 in word k) and 2-bit counts that wrap. A real bin cannot overflow, because a bin counts at most 16,588,800 pixels in a frame, below 2^24. Every clock edge takes either no valid pixel or a pixel of any bin, with or without a frame start, and a core reset can come on any edge. The macro starts with any contents, including undefined words. A read of a word on the edge that writes it returns UNDEF, a distinct value that must never reach a written bin.

.. list-table:: Loop timing in the model, for a pixel whose bin is registered at edge n
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 0
     - index
     - The word address goes to the macro, which captures it at edge n + 1 together with the record bit of the word.
   * - 1
     - read
     - The macro output is registered at edge n + 2.
   * - 2
     - update
     - The bin is incremented in the forwarded word, the read word or zero, and the whole word is written at edge n + 3, which also sets the record bit.

A pixel one cycle behind another of the same word reads before that pixel's write, and a pixel two cycles behind reads on the edge of the write. The update stage therefore takes the word written at the previous edge if its address matches, else the word written one edge earlier if its address matches, else the read word if its record bit was set, and zero otherwise. A forwarded word takes priority over the record bit, because the record bit was sampled before the forwarded write set it.

A frame start clears the record and the reference counts and drops the pixels in the index and read stages, which would otherwise write in the new frame. The write of the update stage still lands on the frame start edge, but the record bit stays clear, so the word reads as zero in the new frame. The pixel that enters on the frame start edge counts in the new frame. A core reset acts on the loop in the same way.

The curve generator reads a word only through a free read port (no pixel in the index stage) and only if its address is captured at the fourth edge or later after the edge that registered the last valid pixel. It takes a word whose record bit is clear as zero.

.. list-table:: Checks of the histogram model
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - UNDEF is never written to a bin.
   * - Ownership and order
     - After every edge, each word marked as written holds the number of valid pixels of each of its bins that entered since the frame start and whose update has completed, and each unmarked word has no such pixel.
   * - Generator reads
     - Every generator read returns the number of valid pixels of each bin since the frame start, including those still in the loop.
   * - Deadlock
     - The clock edge is always enabled, so the model has no deadlock.

Two covers make sure that the model reaches a read on the edge that writes its word and three pixels of one word in the loop at once. The model leaves out the second pipe, which is identical and independent, the merged 25-bit sums, the generator's passes and `scan_mode`.

Findings
--------

With the rules below, both models find no error. The hazard runs show what each rule prevents, and each counterexample is a directed test case.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Rule
     - Counterexample without it
     - Directed test
   * - The sequence counters span more than twice the largest lead of the schedule over arrived, which is the beats of one frame plus the depth.
     - After a flush, 4 beats are in flight and the schedule consumes the 4 beats of the next frame as underruns, so consumed leads arrived by 8, half the modulus of 16. The first late beat then arrives, is taken as not late and is written.
     - Hold every beat of one stream in the fabric until its schedule is 256 beats past arrived, then return them. Every returned beat must be discarded.
   * - The drain after `rst_n` lasts longer than the fabric takes to return a read accepted before the reset, both counted from the end of the reset.
     - A read is taken by the fabric on the edge where `rst_n` is asserted. The drain ends after 3 quiet ticks, and the fabric, allowed 3 ticks, returns a beat after that, which the master takes for a beat of a new read.
     - Assert `rst_n` in the cycle of an AR handshake and return that burst's beats in the last cycle that the integration notes allow. No beat may be written and line 0 of the next frame must be correct.
   * - A flush sets consumed to reserved after any read granted on the same edge.
     - A frame start flushes an incomplete frame on the edge where a stream is granted its first read of that frame. With the earlier reserved, the schedule takes the old frame's two beats as the first beats of the new frame.
     - Make a frame incomplete and time `ft_frame_start` to the cycle in which the fetch would be granted a read. The new frame must show no data of the old one.
   * - Forwarding compares word addresses, not bins.
     - Bins 0 and 1 (word 0) enter on consecutive edges as the first pixels of a frame. The second pixel reads word 0 before the first write and, its record bit clear, counts from zero, so bin 0 is lost.
     - Pixels alternating between bins 2k and 2k + 1 from the first pixel of a frame, once with the word already written in the frame and once without.
   * - Forwarding reaches two pixels back.
     - Bins 0, 2 and 0 enter on consecutive edges. The third pixel reads word 0 on the edge of the first pixel's write and gets UNDEF, or zero where the record bit was still clear.
     - Bins a, b, a on consecutive cycles with a and b in different words, both before and after word a has been written in the frame.
   * - A forwarded word takes priority over the record bit.
     - Pixels of bin 0 enter on consecutive edges at the start of a frame. The second takes zero from its clear record bit in place of the first pixel's word, so bin 0 holds 1 after two updates.
     - A run of one bin from the first pixel of a frame.
   * - A frame start drops the updates in flight.
     - Two pixels of bin 0 enter just before a frame start. The older one completes after the frame start, sets the record bit and counts in the new frame.
     - `ft_frame_start` one and two cycles after valid pixels, followed by pixels of the same word, with every bin of the new frame checked.
   * - The generator's first read address is captured no earlier than the fourth edge after the last valid pixel entered.
     - A single pixel of bin 0 enters as the first of the frame. A read captured at the second or third edge after it (the third is the edge of its write) returns zero, because the record bit is set only by the write. Where the word had been written earlier in the frame, the third edge returns UNDEF and the second the old count.
     - Start the generator's first read as early as the rule allows, with the last pixel of the frame in the word that is read first.

Open points for the specification
---------------------------------

- The specification first gave the RRB counters 9 bits. Within a frame the schedule can lead arrived by up to one frame's beats of the stream plus 128, so 9 bits fail once the lead reaches 256. The counters need a range above twice the largest lead, which for a 3840 x 4320 window with both chroma extension columns is 23 bits (2 x (968 x 4320 + 128) = 8,363,776, below 2^23). The specification now gives 24-bit counters, which also cover the largest window the registers allow (7,680 pixels, 1,928 chroma beats a line).
- The RTL clears only the record at a frame start and lets the pixels in flight complete. Such pixels take the old frame's count from a forwarded word or from a read made before the frame start and carry it into the new frame. Either a frame start drops the two updates behind the one that writes on its edge, as in the model, or the specification forbids a frame start within three cycles after a valid pixel enters the loop. A flush of an incomplete frame can come in mid-line, so the first is the safer rule.
- The interface specification lists an RRB read and write of one slot in one cycle as impossible. They can meet when a beat arrives on the edge of its first scheduled read. The outcome is still correct, because that read is an underrun, and the entry should say so.
- The fabric bound of the integration notes should be counted from the cycle in which `rst_n` rises, not from the AR handshake, and must be shorter than the drain.
