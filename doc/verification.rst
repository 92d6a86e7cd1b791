Verification
============

The block is verified by one self-checking top-level testbench, `earwig_vpf_tb` in tb/, written from the specification and the interface specification and not from the RTL. It drives the block only through its ports: an AXI4 fabric model with its own latency and interleaving, an AHB-Lite master, and the frame-timing inputs. Every pixel that leaves either pipe is compared with the reference model (model/vpf_model.py) in the cycle where the interface specification places it.

Running the bench
-----------------

The bench runs under `signoff`, which builds it with Verilator together with the RTL and runs it once for each entry of the bench's plusargs in design.json:

.. code-block:: sh

   signoff run signoff/earwig_vpf.toml --only design,bench

Each run is selected by `+test=<name>` and reads its inputs from tests/cases/<name>/. A run passes when it prints `BENCH PASS` last. Every check that fails prints an `ERROR` line with the clock edge, and the run then ends with `BENCH FAIL`. A watchdog ends a run that hangs.

The inputs are generated from the reference model, and you regenerate them after any change to the model or to a case:

.. code-block:: sh

   python3 tests/gen_cases.py            # every case
   python3 tests/gen_cases.py histogram  # one case

The generator takes the segment count from the `SEGMENTS` parameter of rtl/earwig_vpf.sv, so you regenerate the cases after you change it. Each case folder holds the register sets that the run programs (configs.hex), the plane memory as fabric beats (memory.hex), the expected pixels (pixels.hex), a table of the displayed frames with the point at which each flushed frame is flushed (frames.hex), the read requests that each AXI stream must issue (fetch.hex), the segment count (parameters.hex) and, for the register run, the register map (registers.hex). The bench reads the segment count from the case, because it cannot read a parameter of the block. The generator also checks that each case can find the fault that it is written for, and stops with an error where it cannot. For example, it requires that one count more or less in any histogram bin up to the top probe bin changes the pixels of the next frame, and that every pixel that a flush drops would change the pixels of the frame after the next generator run if it were counted.

Bench components
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - tb/earwig_vpf_tb.sv
     - Clocks (`clk` from `+period_ns`, `hclk` at 2.5 ns), the AHB-Lite master, the frame-timing driver, the pixel monitor, the figures and the runs
   * - tb/vpf_tb_fabric.sv
     - AXI4 read slave over the plane memory. Per-burst latency with occasional long bursts, random ARREADY, beats of different IDs interleaved at random and returned in order per ID. The runs can hold all returns, stall one ID, return an SLVERR beat or misplace RLAST. They can also hold a burst of a given ID and address until a given cycle, and the fabric then returns its two beats on consecutive cycles ahead of every other beat.
   * - tb/vpf_tb_axi_checker.sv
     - AXI4 protocol checker on the port for the whole run, described below
   * - tests/gen_cases.py
     - Case generator built on the reference model

The fabric model draws its random numbers from its own generator with a fixed seed, so a run repeats exactly at gate level.

The AXI checker requires:

- ARVALID and RREADY low in every cycle after an edge that sampled `rst_n` low, and RREADY high in every other cycle after the first reset,
- a pending request held stable until ARREADY, unless a core reset withdrew it (a handshake on the edge that samples `rst_n` low still hands the request over, and its beats are owed),
- 2-beat INCR bursts of 16-byte beats at 32-byte aligned addresses, at most 128 beats outstanding per ID,
- after each core reset, no request until 2,048 cycles have passed without a beat and after the reset,
- in the runs that list them, every request address and ARCACHE, ARPROT and ARQOS in the order of the specification's fetch, per stream.

Pixel checks
------------

The frame-timing driver records the edge n at which each `ft_line_start` is sampled for a line that the block must display. Pixel p of the pipe's window must then leave at edge n + 30 + p with `pixN_valid` high and the model's value. A valid pixel in any other cycle is an error, and so is a missing pixel unless the run allows underrun in that frame and pipe.

A frame start that flushes an incomplete frame ends every line of that frame. The bench stops expecting pixels at the second edge after the edge that samples `ft_frame_start`, so from that edge on a valid pixel is an error until the next frame's lines start, and every pixel that leaves before it must be valid and the model's. For a line whose `ft_line_start` is sampled at edge n and a frame start sampled at schedule cycle c of that line (edge n + 2 + c), pixels 0 to c - 27 leave and the others are dropped. A line that started earlier loses its pixels from the same edge on.

Where the specification allows more than one outcome, the case lists every allowed frame, and the frame must match one of them in every pixel. This covers a commit that may reach the fetch before or after a snapshot, and a curve run that may or may not finish. The status then decides which frame is allowed: `CURVE_LATE` at the frame start, or the rise of `COMMIT_COUNT` after a fabric reset. A frame that mixes two sets or two curves matches none of them.

Figures
-------

`FIGURE pixel_latency_cycles` is printed by every run that outputs a line. For each pixel it takes the output edge less the edge of the earliest RRB read that fed the pixel, and prints the largest. The read edges come from the specification's read schedule: the luma read of pixel p is at schedule cycle p + 4, and for each chroma line and word parity the pixel uses the latest read in cycles p + 1 to p + 4. The chroma words that a pixel needs follow from its filter taps with the specification's clamping at the plane edges. Schedule cycle c is edge n + 2 + c. The bench also checks that the read it picks holds the word that the pixel needs, so a gap in the schedule fails the run.

`FIGURE pixels_per_cycle` is printed by the workload run. It is the lower of the two pipes' correct pixels over the requested active-line cycles (lines times window width).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Run
     - What it checks
     - Covers
   * - `test=workload`
     - Both pipes at full rate on a 256 x 16 plane split between the pipes, five displayed frames with a new base address, new anchors and new AXI attributes each frame, `ft_frame_start` one horizontal blanking (40 cycles) before line 0. Fabric latency of 40 to 160 cycles with 3% of bursts at 400 to 460 cycles, ARREADY high 70% of the time, interleaved beats. Every pixel, the address order of all four streams, no underrun or late curve. Prints both figures and gives the activity for power.
     - review 2, 7, requirement 2
   * - `test=histogram`
     - Lines that alternate two bins of one word, ramps over neighbouring bins, pixels whose word matches the pixel two ahead but not the one ahead, runs of one bin. The matrix is the identity, so each pixel's bin is known. The quantiles are designed from the model so that a single miscount in any bin up to the top probe bin moves a breakpoint, and the next frame holds every code, so every miscount changes a pixel. Two generator runs are checked through frames 1 and 2. A third run counts a frame with half of its pixels in bin 100, so that several breakpoints coincide and segments have no width, and is checked through frame 3. Frame 4 is flushed by a frame start as pixel 48 of line 4 leaves, while the last pixels of that line, all in bin 0, are counted. Frame 5 follows from that frame start and begins with bins 0 and 1, and with 0, 2, 0, as the first pixels of each pipe, then again once word 0 is written. Its last pixel in each pipe is in word 0, which the generator reads first. Its generator run is checked through frame 6 with every miscount up to bin 220 visible. Frames 6 to 16 are flushed at six more points of a line's reads (see the flush table below). Each odd frame from 5 to 17 is the whole frame that a flushing frame start displays, and its curve is checked through the frame after it, in which every code leaves before any flush. Frame 19 is flushed in the middle of line 8 after a set with `ENABLE` clear has been committed in its first lines. No pixel may be valid from the second edge after that frame start, four more line starts must show nothing, and no stream may issue a request in the 2,000 cycles after it.
     - review 1, protocol models, specification (Frame sequencing)
   * - `test=reset_core`
     - `rst_n` alone in mid-line of frame 1, with fabric returns held until every stream has 50 beats or more outstanding and ARREADY held low so that a request is pending. ARVALID and RREADY low in reset, `CORE_IN_RESET` during it, `ft_frame_start` in the first cycle after it (`FRAME_START` set), `CORE_RESET` set, the drain of the held beats, no old beat owed when the fetch restarts. Line starts before a set is loaded and before its first frame start are ignored. After the recommit, frame 2 is checked with the identity curve and frame 3 with the curve from frame 2, which the counts left in the histograms by frame 1 would change. In frame 4 `rst_n` is asserted on the edge of a request handshake, and the fabric returns that burst with its second beat 2,047 cycles after the first edge that samples `rst_n` high, the last cycle within the fabric bound of the integration notes. Frame 5 must be whole and correct from line 0.
     - review 3, 4, 6, 16, protocol models
   * - `test=reset_fabric`
     - `hresetn` one, two, three and four hclk cycles after a `COMMIT` write, one per frame. HREADYOUT high, OKAY and `irq` low during the reset. An AHB write and read (or a read of `ID` and a write) in the first cycle after it. The next frame shows the new set if `COMMIT_COUNT` rose and the previous set if it did not, never a mix or the reset values.
     - review 5, 6
   * - `test=split`
     - A 128 x 20 plane split at x = 64 with a chroma step at the split, then windows 16 to 63 and 64 to 111, so that both inner and outer edges occur. The last chroma tile row is half filled. The generator checks each pipe's window against a full-width pipe of the model, and the bench checks the extension fetches through the address order.
     - review 9
   * - `test=scene_cut`
     - New anchors committed in frame 0 and again in frame 1, on a 128 x 12 plane whose last chroma tile row is half filled. The generator requires that the old anchors would give other pixels, and the bench checks frames 1 and 2.
     - review 8
   * - `test=late_curve`
     - The frame start after frame 0 comes Ww + 13 cycles after its last line start and loads another matrix (see the drain checks below). Then two frames with 2,600 cycles of vertical blanking, then 120 cycles twice in a row (`CURVE_LATE` set, the old curve kept), then 2,600 again. A search then finds, to within 4 cycles, the shortest blanking in which the generator finishes and checks it against the specification's 300 + 120 x SEGMENTS cycles plus the 30-cycle drain (1,770 cycles at 12 segments). Five more runs are cut off 2 to 22 cycles before they would finish, while the shadow is written. Every frame is checked against the curve given by the number of swaps so far, so a partly written shadow that is swapped in matches no allowed frame. Four frame starts are then sampled while the last line of a complete frame leaves the pipes (see the drain checks below).
     - review 17, specification (Frame sequencing)
   * - `test=drain_matrix`
     - Four frame starts sampled while the last line of a complete frame leaves the pipes, at D = 107, 108, 106 and 30 cycles after its line start with Ww = 96, each loading a set with another matrix and other offsets. The input offsets of the two sets are [0, -512, -512] (full-range luma) and [-80, 40, -524], so every pair of channels has offsets of opposite sign in one set. Every pixel of the last line must leave with the finished frame's matrix and the next frame with the new one (see the drain checks below). No underrun or `FABRIC_ERROR`.
     - specification (Frame sequencing)
   * - `test=underrun`
     - One SLVERR beat in frame 0 and a burst with RLAST on its first beat in frame 2 (`FABRIC_ERROR` each time, pixels still correct). In mid-line 3 of each of frames 1 to 4, one stream stalls (pipe 0 chroma 900 cycles, pipe 1 luma and pipe 0 luma 1,700, pipe 1 chroma 2,000): some invalid pixels on the stalled pipe and none on the other, every valid pixel correct, only the stalled pipe's underrun flag set. The last stall leaves the schedule more than 256 beats past the arrived count, so every late beat must be discarded. Frame 5 is fully valid and correct, with no flag. Frame 6 is flushed at schedule cycle 138 of its line 4, seven cycles after the last read of its 128-pixel windows, with ARREADY held back beforehand so that requests are handed over on the edges around the frame start. Every pixel before the flush must be valid, pixels 112 to 127 of line 4 must not be, and frame 7 must show no data of frame 6. Frame 8 swaps the windows, so that pipe 1 starts at the left plane edge and reads the first chroma beat of every line. In each line one luma burst of each pipe is presented from 10 cycles before to 5 cycles after the first scheduled read of its first beat. The pixel of that read must be valid for the early beats and invalid from one offset on, with valid pixels correct.
     - review 14, protocol models, specification (Frame sequencing)
   * - `test=commit_timing`
     - A change between windows 64 and 32 pixels wide committed in the last line of frame 0, in the blanking after frame 2 and 60 cycles before frame 5. A write to `WINDOW0` during the first transfer must not reach the core. Each frame shows one set whole.
     - review 13
   * - `test=enable_midframe`
     - Enable committed in mid-frame while the frame timing runs: the rest of that frame is not displayed. Three line starts after the last line are ignored. Disable committed in frame 1: the next frame is not displayed and no stream fetches it. A set with pipe 1 left out, enabled in mid-frame, shows pipe 0 only, with no request on streams 2 and 3, and a set with pipe 0 left out follows. The generator case requires that each of these frames' last lines changes the curve shown next, so a generator that starts before the enabled pipe's last line has left shows. A frame with neither pipe follows, whose empty histogram must leave the curve in place for the next frame with both pipes. No `FABRIC_ERROR`, `UNDERRUN0`, `UNDERRUN1` or `CURVE_LATE` flag may be set in the whole run, which holds frame starts with no curve run after a finished one, and last lines after which nothing is fetched.
     - review 16
   * - `test=registers`
     - The matrix registers after a power-up with both resets against the BT.2020 values that the bench computes (see the reset matrix below). Reset value of every register and of unmapped addresses, every field written with ones, zeros and a pattern, read-only and W1C registers unchanged by writes. A two-cycle ERROR for every HSIZE other than 2, with no effect. IDLE and unselected transfers ignored. `irq` against `IRQ_ENABLE`. A W1C clear at the same edge as a `FRAME_START` event leaves the flag set, a clear one edge later clears it. Two back-to-back commits (`COMMIT_HELD`, both counted, `COMMIT_DONE`), `CORE_ENABLED`. `rst_n` alone (`CORE_IN_RESET`, `CORE_RESET`, staging kept). `hresetn` alone with a write during it (staging and flags back to reset values, `COMMIT_COUNT` kept).
     - interface registers

The flushes of `test=histogram` fall at these points of a 64-pixel line, whose reads are at schedule cycles 0 to 67. The frame start is sampled at edge n + 2 + c. The flushed line starts 104 cycles after the line before it, or 72 cycles (the shortest spacing the specification allows) for the flushes in the first read cycles, so that the last pixels of the line before are still in the pipes and are dropped too.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 28 30

   * - Frame
     - Line
     - Schedule cycle c
     - Point of the line's reads
     - Pixels of each pipe that leave
   * - 4
     - 4
     - 76
     - 9 cycles after the last read
     - 0 to 49 of line 4
   * - 6
     - 14
     - 0
     - first chroma read
     - 0 to 45 of line 13, none of line 14
   * - 8
     - 14
     - 4
     - first luma read
     - 0 to 49 of line 13, none of line 14
   * - 10
     - 13
     - 36
     - middle
     - 0 to 9
   * - 12
     - 14
     - 67
     - last read
     - 0 to 40
   * - 14
     - 13
     - 68
     - 1 cycle after the last read
     - 0 to 41
   * - 16
     - 14
     - 69
     - 2 cycles after the last read
     - 0 to 42
   * - 19
     - 8
     - 36
     - middle, display disabled
     - 0 to 9

For the flushes of frames 4 to 16, the case generator requires that each dropped pixel, the pair of dropped pixels at one position in both pipes, and all dropped pixels together would each change the frame after the next generator run if they were counted in the histogram of the frame that the flush displays.

The same-edge W1C check first measures, from `irq`, the edge at which a `FRAME_START` event sets the flag and the edge at which a W1C write clears it. Both clocks are then returned to the same phase, so the synchronizer latency repeats, and the clear is placed one edge before, on and after the set.

Reset matrix
------------

`test=registers` first reads the nine `CSC_COEF_jk` registers, the three `CSC_IN_OFFSET_k` and the three `CSC_OUT_OFFSET_j` after a power-up with both resets. The bench computes the expected coefficients itself (`reset_coefficient`), so a wrong value in the model or in the interface's list cannot hide a wrong reset value. Each coefficient is the BT.2020 weight of the conversion from limited-range Y'CbCr to full-range R'G'B' (Kr = 0.2627, Kb = 0.0593, Kg = 1 - Kr - Kb), scaled by 1023/876 for Y' and by 1023/896 for Cb and Cr, times 4096 and rounded half up. C21 is 2(1 - Kb) x 1023/896 x 4096 = 8798.50, so it must read 8799, and a value that is truncated instead of rounded fails there. The input offsets must read -64, -512 and -512 (black and chroma zero of 10-bit limited range) and the output offsets 0.

On the RTL of commit dcffa0c, this check failed on C21 (`register 06c reads 0000225e, expected 0000225f`), and the other eight coefficients and the six offsets read as expected. It passes on the RTL of commit bdf362d.

Frame start during the last line
--------------------------------

In `test=late_curve` five frame starts are sampled at edge n + D after the last line start (edge n) of a complete frame, with 32-pixel windows. The first, after frame 0, comes at D = Ww + 13 = 45. It loads a set whose matrix has the rows of R' and B' swapped together with their output offsets (48 and 0), so the pixels trade R and B while the histograms, and with them the curves, stay as they are. Every pixel of the last line of frame 0 must show the old matrix and frame 1 the new one. The case generator requires that the last pixel of each pipe changes under each mix that an earlier frame start gives: the new output offsets' high bits alone, both new output offsets, or the whole new set.

On local copies of the bench with this frame start moved earlier, run on the RTL of commit 75538cc, D = 44 failed on pixel 31 of the last line (pipe 0 gave the codes R 120 and B 123 where 168 and 76 were expected), D = 43, 42 and 41 on pixels 30, 29 and 28, and D = 30 on pixel 17. Each first failing pixel is pixel D - 13. D = 45 passed.

`test=drain_matrix` loads another matrix at frame starts inside the window of the mix, on a 96 x 8 plane with pipe 0's window at X0 = 0, Ww = 96 and pipe 1's at X0 = 32, Ww = 64. Line starts are 104 cycles apart. The two sets differ in every input offset, every output offset and every coefficient that is not zero in both, and the five frames show them in turn (sets 0, 1, 0, 1, 0). In every pair of channels the input offsets have opposite signs in at least one set, and the generator requires that a channel's offset sign-extended with another channel's sign bit changes every line of both pipes in that set. With offsets of one sign in all three channels, such a fault would change no pixel. The frame starts after frames 0 to 3 come at D = Ww + 11, Ww + 12, Ww + 10 and 30 (pixel 0 leaving). The next frame's first line starts 3 cycles after the frame start, or one line period after the last line start where that is later. The set of each frame is committed in the last line of the frame two before it, after the snapshot of the next frame, and the set of frame 1 before frame 0 starts. Every pixel of the last line must leave with the finished frame's matrix, and the next frame must show its own set whole. Both sets keep a flat curve (blend 0), so the curve is the unity gain in every frame and only the matrix decides the pixels. The unity gain maps some neighbouring low codes to one output code, so the plane's luma stays between codes 380 and 700.

The case generator requires that each pixel from D - 13 to D - 11 in either pipe changes under every mix of the finished frame's set with parts of the next one: its input offsets, any of its coefficient rows, and its output offsets whole or only in bits 10 to 4 or 3 to 0. It also requires that the next set changes the last pixel of each pipe's last line.

On the RTL of commit dcffa0c, which loaded the display set's matrix straight into `vpf_csc`, every one of the four frame starts failed, each first on pixel D - 13 of pipe 0 (pixels 94, 95, 93 and 17). A local copy of the run with the four frame starts at D = Ww + 13 or later passed on that RTL. The run passes on the RTL of commit bdf362d, in which each pipe holds the matrix of the line beside `vpf_csc`.

The other four frame starts come at the end of the run and keep the matrix:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Frames
     - D
     - Point of the last line
     - Frame that shows the curve of the next frame's histogram
   * - 22, 23
     - 46
     - pixel 16 leaves, pixels 16 to 31 still in the pipes
     - 24
   * - 24, 25
     - 62
     - one cycle after pixel 31 left
     - 26
   * - 26, 27
     - 45
     - pixel 15 leaves, pixel 31 not yet counted
     - 28
   * - 28, 29
     - 30
     - pixel 0 leaves, pixels 16 to 31 not yet counted
     - 30

Every pixel of the last line must leave valid at its usual edge with the frame's curve, so a flush or an early curve swap fails. The next frame must be displayed whole with the same curve, and `CURVE_LATE` must be read as set at its start. That frame then gets 2,600 cycles of vertical blanking, and the frame after it must show the curve of the next frame's histogram alone. The case generator requires that the last pixel of each pipe, the second half of the last line or the whole line, if counted in the next frame's histogram, would change the frame after it at any swap count. It also requires that the model's frame sequence with a drained frame (model/vpf_model.py, `Frame.drained`) gives the same frames as the swap count.

On the RTL of commit 62ed091, which cleared the histogram's record at the frame start while the pipe still fed it the last line, D = 45 and D = 30 each failed. In local runs of this test on that RTL, with either frame start as the third one, frame 26 (frame 28 since the matrix check was added) matched no allowed curve (48 errors). The pipe has counted only the lines started after the last frame start since commit 5c9c258, and both pass. To show that the check finds the faults it is written for, `test=late_curve` of commit c842b83 was run on local copies of the RTL with one change each. The changes were never committed.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - `test=late_curve`
   * - `vpf_frame_ctrl` takes a frame whose generator still waits for the last line as incomplete, so the frame start flushes
     - fail, 64 errors (pixel 18 of the last line not valid in frame 20)
   * - histogram's entry register not masked at a frame start
     - fail, 32 errors (frames 22 and 23 match no curve)

Protocol model counterexamples
------------------------------

Each counterexample of the protocol models (doc/models.rst) is a directed test in one of the runs.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Rule
     - Directed test
     - Run
   * - The sequence counters span more than twice the schedule's lead over arrived.
     - Pipe 1 chroma stalled until its schedule is more than 256 beats past the arrived count, then every late beat discarded and the next frame whole.
     - `test=underrun`, frames 4 and 5
   * - The drain after `rst_n` outlasts the fabric bound.
     - `rst_n` asserted on the edge of a request handshake, that burst returned in the last cycle of the bound, line 0 of the next frame checked.
     - `test=reset_core`, frames 4 and 5
   * - A flush counts a read granted on its own edge in the abandoned frame.
     - Frame start of an incomplete frame with requests handed over on the edges around it, and no data of the old frame in the new one.
     - `test=underrun`, frames 6 and 7
   * - Forwarding compares word addresses.
     - Bins 0 and 1 alternating from the first pixel of a frame, before and after word 0 is written, and pairs of other words in frames 0 and 1.
     - `test=histogram`, frames 0, 1 and 5
   * - Forwarding reaches two pixels back.
     - Bins 0, 2, 0 as the first pixels of a frame and again after word 0 is written, and the skip patterns of frames 0 and 1.
     - `test=histogram`, frames 0, 1 and 5
   * - A forwarded word takes priority over the record bit.
     - Four pixels of one bin as the first of each pipe in a frame.
     - `test=histogram`, frames 2 and 3
   * - A frame start drops the updates in flight.
     - Frame start while the last pixels of a line of bin 0 are counted, followed by pixels of word 0, with the new frame's histogram checked through the next frame, then six more flushes during a line's reads.
     - `test=histogram`, frames 4 to 18
   * - The generator reads no word before the last update has completed.
     - The last pixel of each pipe in word 0, which the generator reads first.
     - `test=histogram`, frames 5 and 6

Results
-------

All eleven runs passed in the bench check of `signoff run signoff/earwig_vpf.toml --only design,bench,coverage,mutants -j 4` at commit 9e135e4 (the RTL of commit 75538cc, the bench and cases of commit 9e135e4, which the case generator reproduces unchanged), in a clean clone and with `SEGMENTS` at 12, with these figures and processor times.

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - Run
     - Result
     - Figures
     - CPU time (s)
   * - `test=workload`
     - pass
     - 1.0000 pixels per cycle, 27 cycles
     - 0.54
   * - `test=histogram`
     - pass
     - 27 cycles
     - 1.36
   * - `test=reset_core`
     - pass
     - 27 cycles
     - 0.74
   * - `test=reset_fabric`
     - pass
     - 27 cycles
     - 0.52
   * - `test=split`
     - pass
     - 27 cycles
     - 0.26
   * - `test=scene_cut`
     - pass
     - 27 cycles
     - 0.22
   * - `test=late_curve`
     - pass
     - 27 cycles
     - 1.00
   * - `test=underrun`
     - pass
     - 27 cycles
     - 0.96
   * - `test=commit_timing`
     - pass
     - 27 cycles
     - 0.52
   * - `test=enable_midframe`
     - pass
     - 27 cycles
     - 1.08
   * - `test=registers`
     - pass
     -
     - 0.11

The runs took 7.3 s of processor time together, on a machine shared with other jobs (4.9 s at commit 46fc390, before the matrix check, on a quieter machine). The cycle figure is `pixel_latency_cycles`, against the specification's limit of 34. In that run `test=late_curve` found that the generator finishes in 1,301 and not in 1,297 cycles of vertical blanking (counted from the end of the last line period), against the specification's 1,770. `test=reset_core` saw 64, 128, 64 and 128 beats outstanding on the four streams when the first reset came, and the first request 2,051 cycles after the last drained beat. After the second reset the held burst ended 2,047 cycles after the reset, and the first request came 2,052 cycles after it. In `test=underrun` the last stall left the schedule at least 305 beats past the arrived count, and in frame 8 the first beat to underrun its first read was presented 2 cycles before that read in both pipes. Around the flushing frame start of frame 6 requests were handed over at every edge from 4 before to 2 after it and at 4 after it, and 624 pixels of each pipe left before the flush (four lines and pixels 0 to 111 of line 4). In `test=histogram` the flushed frames 4 to 16 and 19 showed 306, 878, 882, 842, 937, 874, 939 and 522 pixels in each pipe, the counts that the flush table gives. In `test=late_curve` frame 0 showed the first set and frame 1 the swapped matrix, both with the identity curve, and frames 22 to 30 showed the curves after 9, 9, 10, 10, 11, 11, 12, 12 and 13 swaps, with all 256 pixels of each pipe valid and correct.

The `coverage` check of the same run reached 100% of the RTL's lines (1,389 of 1,389) and 99.6% of its branches (513 of 515), against bars of 90%. The two branches not taken are a `BLEND` value above 256 reaching the generator and a division overflow in the gain of knot 1. The disabling flush of frame 19 in `test=histogram` is the only run that reaches the fetch's abandon without a new frame.

To show that the flush checks find the faults they are written for, `test=histogram` and `test=underrun` of the bench of commit a260525 were run on local copies of the RTL of commit c499a2a with one change each. The changes were never committed.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Change
     - `test=histogram`
     - `test=underrun`
   * - rtl/vpf_pipe.sv and rtl/vpf_detile.sv as at commit 5e160ef, before the flush dropped the pixels of the flushed line
     - fail, 291 errors
     - fail, 32 errors
   * - `pix_valid` not cleared at a flush
     - fail, 14 errors
     - fail, 2 errors
   * - valid stages of the pipe not cleared at a flush
     - fail, 261 errors
     - fail, 30 errors
   * - reads and unpacked pixel in `vpf_detile` not cleared at a flush
     - fail, 20 errors
     - pass
   * - pipe's histogram input not masked at a flush
     - pass
     - pass
   * - histogram's entry register not masked at a frame start
     - pass
     - not run
   * - both histogram masks removed
     - fail, 13 errors
     - not run

With both histogram masks removed, frames 6 to 18 failed on the pixels of the curve, so a dropped pixel that is counted is found through the next generator run. Either mask alone was enough, so the pipe's mask was removed from the RTL after these runs, and the histogram's mask at the frame start is the one that keeps a dropped pixel out. Its removal now is the last row of the table. The `vpf_detile` change shows only in the flushes at schedule cycles 4, 36 and 67, where reads are in flight.

To show that `test=drain_matrix` finds a sign bit taken from the wrong channel, all twelve runs of the bench and cases of the commit that added the mixed-sign offsets were run on local copies of the RTL of commit bdf362d, each with one line of `vpf_csc` changed so that input offset k is sign-extended with bit 10 of offset j. The changes were never committed. In each copy `test=drain_matrix` failed and the other eleven runs passed, as they do on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Offset k sign-extended with bit 10 of offset j
     - `test=drain_matrix`
   * - k = 0 (Y), j = 1
     - fail, 5 errors
   * - k = 0, j = 2
     - fail, 3 errors
   * - k = 1 (Cb), j = 0
     - fail, 5 errors
   * - k = 1, j = 2
     - fail, 2 errors
   * - k = 2 (Cr), j = 0
     - fail, 3 errors
   * - k = 2, j = 1
     - fail, 2 errors

With the unchanged RTL, `signoff run signoff/earwig_vpf.toml --only design,bench` passed 16 of 16 bench items with those cases, and `--only mutants,coverage -j 3` caught 30 of 30 mutants over all modules and 16 of 20 in control logic (the four survivors below) and reached 100% of lines (1,400 of 1,400) and 99.6% of branches (517 of 519). `test=drain_matrix` took 0.22 s.

With the bench and cases of commit 7a8c946 and the RTL of commit bdf362d, all twelve runs, `test=drain_matrix` included, passed in the bench check of `signoff run signoff/earwig_vpf.toml --only design,bench -j 3`. Every run that outputs a line gave 27 cycles, `test=workload` gave 1.0000 pixels per cycle, and the runs took 6.8 s of processor time together (0.17 s for `test=drain_matrix`). Coverage, mutants and gate-level simulation were not run for that combination.

Mutants
-------

The `mutants` check of `signoff run signoff/earwig_vpf.toml --only design,bench,mutants,coverage -j 3` on commit f47b2be (RTL of commit bdf362d) caught 30 of the 30 mutants drawn over all modules and 16 of the 20 drawn in control logic, against bars of 85% and 70%, in 709 s. One more mutant was proved equivalent by the check and replaced. Three survivors are those of commits a8275de and d0cfeb0, in modules that the RTL change did not touch, and the fourth is in the matrix registers that commit bdf362d added. The four survivors change nothing at the ports under any legal input:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Why no port shows it
   * - rtl/vpf_fetch.sv, `lower_row` of pipe 0, bit 1 of its next value inverted at every chroma line end
     - `lower_row` is read only at the end of an even line, where it chooses between the next row and the next tile row of the lower chroma line. Between two such reads come exactly two line ends, so the two inversions cancel, and every frame start clears `lower_row`. The addresses do not change.
   * - rtl/vpf_histogram.sv, the histogram write enable of pipe 1 no longer held low by `scan_mode`
     - `scan_mode` is high only in scan test, and the read enable stays held low, so no captured value changes. Functional operation starts with a reset, which clears the record of written words, and a word that is not marked is taken as zero, so nothing written during scan test ever counts.
   * - rtl/vpf_curve_gen.sv, the total pass's end-of-run test for an empty histogram applied in every state
     - It clears `busy` only when the pass has ended and the count is zero. Outside the total pass the count holds the total or the cumulative count of the quantile pass, and a run leaves the total pass only with a total above zero. The quantile pass ends only once its cumulative count has reached that total, so the condition never holds while `busy` is set.
   * - rtl/vpf_pipe.sv, the matrix registers of pipe 0 no longer loaded while `rst_n` is low
     - Every line loads the matrix registers at edge n + 11 of its line start, unless a frame start came under the line. The first line after a reset is the first line of a frame, and a frame start under it flushes it, because a frame has at least 8 lines. So no pixel computed with a matrix from before the first load leaves with `pix0_valid` high.

Two mutants of this draw touch the flush (the restart decision in `vpf_frame_ctrl` and the end of the reads in `vpf_detile`), and both were caught. The checks of the pipes' flush masks were shown to fail by the local changes under Results.

The earlier survivors were answered by checks in `test=underrun` (a beat that arrives on the edge of its first read, a full chroma buffer of pipe 1 at the left plane edge) and in `test=enable_midframe` (frames with one pipe left out, and no flag set in the whole run).

Limits of the bench
-------------------

- The core's committed set has reset values of its own, but the core uses a set only after a commit, which overwrites every field of it. No port shows those values, so the bench checks only the staging registers' reset matrix.
- In the RTL simulation the macro model's storage starts at zero, so the histogram's first frame does not show random power-up contents. Gate-level simulation by `signoff` runs every run from three random starts and from all ones, which covers that case. A core reset in mid-frame leaves real counts in the histogram macros, and `test=reset_core` checks that they do not leak.
- A count of 16,588,800 pixels into one bin is too long for a simulation. The 24-bit bin and 25-bit merged width rest on the derivation in the specification.
- The shortest vertical blanking found by `test=late_curve` applies to the histogram of that run.
- At a flush the histogram masks its entry register at the frame start that comes with every flush of a displayed frame, and that keeps the dropped pixel out of the new frame's histogram. A flush to a disabled set (frame 19 of `test=histogram`) comes without that frame start, and the pixel then counts in a histogram that is never read, because every displayed frame starts with a frame start that clears the record of written words.
