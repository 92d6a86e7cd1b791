Design review
=============

The plan was reviewed against the requirements before any RTL was written, by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan added cases 13 to 17. Each row gives the failing case, how serious it is, the fix that the specification now carries, and the test or run that covers it. Run names are those of the testbench (doc/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Forwarding on bin equality misses the per-word hazard. Pixels in bins 20 and 21 (word 10) one or two cycles apart: the second reads word 10 at the edge that writes it, gets undefined data and writes undefined + 1 into bin 21.
     - serious
     - Forward on the word address (bin bits 7 to 1), taking the whole word of the nearer of the two pixels ahead.
     - `test=histogram` with the X-on-collision macro model, and the histogram loop model (doc/models.rst)
   * - 2
     - Latency counted only for a line's first pixel. A luma word read once serves pixels 0 to 7, so pixel 7 leaves 7 cycles later than the figure says, and a chroma word serves 13 pixels through the 4-tap window.
     - serious
     - The limit holds per pixel from the earliest read that fed it. Luma is read every cycle, chroma words of both lines in turn so no word is more than 3 cycles older than the luma read. 24 cycles from luma read to output, 27 from the earliest read. An assertion in `vpf_detile` holds the schedule.
     - `FIGURE pixel_latency_cycles` in every run against the goal of 34, cycle-exact pixel timing checks, the schedule assertion
   * - 3
     - `rst_n` alone in mid-line clears the outstanding counts. The next fetch on the same ID first receives the old beats, and every later beat lands late.
     - serious
     - After `rst_n`, ARVALID stays low and RREADY high, and every beat is discarded until none has come for 2,048 cycles. The integration notes state the fabric latency bound.
     - `test=reset_core` with at least 50 beats outstanding per stream and the AXI checker, and the return-path model
   * - 4
     - Nothing clears the histograms at power-up, after a mid-frame `rst_n` or after an aborted generator run, and the merged count of both pipes needs 25 bits.
     - serious
     - A 128-bit record per pipe of words written this frame, cleared at reset and at each frame start. The first update of a word writes it from zero. Merged bins are 25 bits.
     - `test=reset_core` (mid-frame reset, then a checked frame), gate-level runs from random and all-ones starts. The count of 16,588,800 pixels into one bin is too long for a simulation and is covered by the width derivation in the specification only.
   * - 5
     - `hresetn` one hclk cycle after a commit request resets the request and the registers while the core may still sample the data.
     - serious
     - Held data and request stay stable through `hresetn` until the acknowledge. A commit is applied whole or not at all, shown by `COMMIT_COUNT`.
     - `test=reset_fabric`, `hresetn` one to four hclk cycles after a commit
   * - 6
     - With a reset synchronizer, an AHB address phase or `ft_frame_start` in the first cycle after a reset reaches logic that is still in reset, and an AHB write completes OKAY and is lost.
     - serious
     - Resets arrive synchronized and get no synchronizer. Every register of a domain leaves reset on the same edge.
     - `test=reset_fabric` (AHB write and read in the first cycle), `test=reset_core` (`ft_frame_start` in the first cycle)
   * - 7
     - Base addresses taking effect at `ft_frame_start` leave no time to prefetch line 0, so the first pixels underrun in every frame.
     - serious
     - The fetch snapshots the committed set as soon as it has issued the previous frame and prefetches in blanking.
     - `test=workload`, a new base address every frame and `ft_frame_start` one horizontal blanking before line 0
   * - 8
     - The generator ran before a new commit took effect, so a scene cut's anchors first shaped the second frame of the scene.
     - moderate
     - The generator uses the latest committed metadata, quantiles and limits when it starts.
     - `test=scene_cut`
   * - 9
     - In a split plane, pixel 3839 needs chroma sites that only the other pipe fetches, so both pipes repeat an edge sample and every line shows a seam.
     - moderate
     - The chroma fetch reaches one tile column past an inner window edge.
     - `test=split`
   * - 10
     - Pixel output registers behind each pipe's blanking gate sit about 65 ps from the mean arrival, beyond the port-skew bound.
     - moderate
     - Port registers are never gated, and the tree is balanced from a root at the die centre.
     - port skew at both corners on the routed database, sign-off `clocks`
   * - 11
     - Without M7 straps, most M8 straps reach no M6 strap.
     - moderate
     - Narrow M7 straps at the kit's cut pitches join M6 to M8, and their tracks are counted against signal routing.
     - `check_power_grid`, the early sign-off run in CI, then `grid` and `ir`
   * - 12
     - A serial bench, serial mutants and the flow to global placement do not fit a 20-minute CI.
     - moderate
     - A bench of about 10 s, the flow and the mutants as parallel jobs, and a recorded time split.
     - the time split in runs/
   * - 13
     - The four streams take the committed set at different times, so one frame can mix two sets, or the pipes load a set that the fetch did not use.
     - serious
     - One snapshot per frame, taken before any stream starts the frame, used by all four streams and by both pipes at the next frame start.
     - `test=commit_timing` with a width change near the frame end
   * - 14
     - Beats arriving after an underrun have no stated fate, so luma and chroma can stay misaligned for ever.
     - serious
     - Reads follow the schedule whether or not data has arrived. Beats are tracked by sequence number, late ones are discarded, and their slots are released on arrival.
     - `test=underrun` (stall of several hundred cycles, next frame fully checked), the return-path model
   * - 15
     - The CDC request that survives `hresetn` has no defined power-up value, so the core can accept a random set.
     - serious
     - The request is cleared while `hresetn` is asserted and the core reset is also seen. Both resets must overlap for at least 4 cycles of each clock at power-up.
     - gate-level runs from random and all-ones starts, the four-state reset simulation
   * - 16
     - After `rst_n` alone, the fetch restarts with no stated set or frame position, so the picture rolls.
     - serious
     - Software commits again after a core reset. Line starts are ignored until the first frame start after a set is loaded.
     - `test=enable_midframe`, `test=reset_core`
   * - 17
     - A late curve is not cancelled. It completes later, and in the next blanking a half-rewritten shadow is swapped in.
     - serious
     - At a frame start an unfinished run is aborted and its bus data discarded. The finished flag is cleared at every swap, abort and start, and the limit refers to the active curve.
     - `test=late_curve`, late twice in a row

Two points without a full failing case were settled in the specification: the fabric must allow up to 64 two-beat bursts outstanding per stream, and the generator's finished word travels on the bus behind the last knot.
