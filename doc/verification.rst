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

Each case folder holds the register sets that the run programs (configs.hex), the plane memory as fabric beats (memory.hex), the expected pixels (pixels.hex), a table of the displayed frames (frames.hex), the read requests that each AXI stream must issue (fetch.hex) and, for the register run, the register map (registers.hex). The generator also checks that each case can find the fault that it is written for, and stops with an error where it cannot. For example, it requires that one count more or less in any histogram bin up to the top probe bin changes the pixels of the next frame.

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
     - AXI4 read slave over the plane memory. Per-burst latency with occasional long bursts, random ARREADY, beats of different IDs interleaved at random and returned in order per ID. The runs can hold all returns, stall one ID, return an SLVERR beat or misplace RLAST.
   * - tb/vpf_tb_axi_checker.sv
     - AXI4 protocol checker on the port for the whole run, described below
   * - tests/gen_cases.py
     - Case generator built on the reference model

The fabric model draws its random numbers from its own generator with a fixed seed, so a run repeats exactly at gate level.

The AXI checker requires:

- ARVALID and RREADY low in every cycle after an edge that sampled `rst_n` low, and RREADY high in every other cycle after the first reset,
- a pending request held stable until ARREADY, unless a core reset withdrew it,
- 2-beat INCR bursts of 16-byte beats at 32-byte aligned addresses, at most 128 beats outstanding per ID,
- after each core reset, no request until 2,048 cycles have passed without a beat and after the reset,
- in the runs that list them, every request address and ARCACHE, ARPROT and ARQOS in the order of the specification's fetch, per stream.

Pixel checks
------------

The frame-timing driver records the edge n at which each `ft_line_start` is sampled for a line that the block must display. Pixel p of the pipe's window must then leave at edge n + 30 + p with `pixN_valid` high and the model's value. A valid pixel in any other cycle is an error, and so is a missing pixel unless the run allows underrun in that frame and pipe.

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
     - Lines that alternate two bins of one word, ramps over neighbouring bins, pixels whose word matches the pixel two ahead but not the one ahead, runs of one bin. The matrix is the identity, so each pixel's bin is known. The quantiles are designed from the model so that a single miscount in any bin up to the top probe bin moves a breakpoint, and the next frame holds every code, so every miscount changes a pixel. Two generator runs are checked through frames 1 and 2. A third run counts a frame with half of its pixels in bin 100, so that several breakpoints coincide and segments have no width, and is checked through frame 3.
     - review 1
   * - `test=reset_core`
     - `rst_n` alone in mid-line of frame 1, with fabric returns held until every stream has 50 beats or more outstanding and ARREADY held low so that a request is pending. ARVALID and RREADY low in reset, `CORE_IN_RESET` during it, `ft_frame_start` in the first cycle after it (`FRAME_START` set), `CORE_RESET` set, the drain of the held beats, no old beat owed when the fetch restarts. Line starts before a set is loaded and before its first frame start are ignored. After the recommit, frame 2 is checked with the identity curve and frame 3 with the curve from frame 2, which the counts left in the histograms by frame 1 would change.
     - review 3, 4, 6, 16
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
     - Two frames with 2,600 cycles of vertical blanking, then 120 cycles twice in a row (`CURVE_LATE` set, the old curve kept), then 2,600 again. A search then finds, to within 4 cycles, the shortest blanking in which the generator finishes and checks it against the specification's 300 + 120 x SEGMENTS cycles. Five more runs are cut off 2 to 22 cycles before they would finish, while the shadow is written. Every frame is checked against the curve given by the number of swaps so far, so a partly written shadow that is swapped in matches no allowed frame.
     - review 17
   * - `test=underrun`
     - One SLVERR beat in frame 0 and a burst with RLAST on its first beat in frame 2 (`FABRIC_ERROR` each time, pixels still correct). In mid-line 3 of each of frames 1 to 4, one stream stalls (900 cycles for chroma, 1,700 for luma, in the order pipe 0 chroma, pipe 1 luma, pipe 0 luma, pipe 1 chroma): some invalid pixels on the stalled pipe and none on the other, every valid pixel correct, only the stalled pipe's underrun flag set. Frame 5 is fully valid and correct, with no flag.
     - review 14
   * - `test=commit_timing`
     - A change between windows 64 and 32 pixels wide committed in the last line of frame 0, in the blanking after frame 2 and 60 cycles before frame 5. A write to `WINDOW0` during the first transfer must not reach the core. Each frame shows one set whole.
     - review 13
   * - `test=enable_midframe`
     - Enable committed in mid-frame while the frame timing runs: the rest of that frame is not displayed. Three line starts after the last line are ignored. Disable committed in frame 1: the next frame is not displayed and no stream fetches it. A set with pipe 1 left out, enabled in mid-frame, shows pipe 0 only, with no request on streams 2 and 3. A frame with neither pipe follows, whose empty histogram must leave the curve in place for the next frame with both pipes.
     - review 16
   * - `test=registers`
     - Reset value of every register and of unmapped addresses, every field written with ones, zeros and a pattern, read-only and W1C registers unchanged by writes. A two-cycle ERROR for every HSIZE other than 2, with no effect. IDLE and unselected transfers ignored. `irq` against `IRQ_ENABLE`. A W1C clear at the same edge as a `FRAME_START` event leaves the flag set, a clear one edge later clears it. Two back-to-back commits (`COMMIT_HELD`, both counted, `COMMIT_DONE`), `CORE_ENABLED`. `rst_n` alone (`CORE_IN_RESET`, `CORE_RESET`, staging kept). `hresetn` alone with a write during it (staging and flags back to reset values, `COMMIT_COUNT` kept).
     - interface registers

The same-edge W1C check first measures, from `irq`, the edge at which a `FRAME_START` event sets the flag and the edge at which a W1C write clears it. Both clocks are then returned to the same phase, so the synchronizer latency repeats, and the clear is placed one edge before, on and after the set.

Results
-------

All eleven runs passed in the bench check of `signoff run signoff/earwig_vpf.toml --only design,bench` on a clean checkout of commit 8771de5, with these figures and processor times.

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
     - 0.74
   * - `test=histogram`
     - pass
     - 27 cycles
     - 0.34
   * - `test=reset_core`
     - pass
     - 27 cycles
     - 0.46
   * - `test=reset_fabric`
     - pass
     - 27 cycles
     - 0.43
   * - `test=split`
     - pass
     - 27 cycles
     - 0.37
   * - `test=scene_cut`
     - pass
     - 27 cycles
     - 0.29
   * - `test=late_curve`
     - pass
     - 27 cycles
     - 1.19
   * - `test=underrun`
     - pass
     - 27 cycles
     - 0.82
   * - `test=commit_timing`
     - pass
     - 27 cycles
     - 0.64
   * - `test=enable_midframe`
     - pass
     - 27 cycles
     - 1.12
   * - `test=registers`
     - pass
     -
     - 0.15

The cycle figure is `pixel_latency_cycles`, against the specification's limit of 34. In that run `test=late_curve` found that the generator finishes in 1,605 cycles of vertical blanking (counted from the end of the last line period) and not in 1,601. `test=reset_core` saw 64 and 128 beats outstanding on the luma and chroma streams when the reset came, and the first request 2,052 cycles after the last drained beat.

The `mutants` check of the same checkout caught 28 of the 30 mutants drawn over all modules and 15 of the 20 drawn in control logic, against bars of 26 and 14. Two of the survivors change the macros' enables only in scan mode or while the buffer is idle. The others sit in the detile read issue at the last chroma tile, in the fetch's lower chroma row at the last tile column, in the `busy` terms of a pipe and of the curve generator, and in the generator's `level_previous`. No run has shown these at the ports.

Limits of the bench
-------------------

- In the RTL simulation the macro model's storage starts at zero, so the histogram's first frame does not show random power-up contents. Gate-level simulation by `signoff` runs every run from three random starts and from all ones, which covers that case. A core reset in mid-frame leaves real counts in the histogram macros, and `test=reset_core` checks that they do not leak.
- A count of 16,588,800 pixels into one bin is too long for a simulation. The 24-bit bin and 25-bit merged width rest on the derivation in the specification.
- A pipe left out by `PIPE1_ENABLE` is checked for no valid pixel and no fetch. Whether it raises `UNDERRUN1` is not stated in the specification and is not checked.
- The shortest vertical blanking found by `test=late_curve` applies to the histogram of that run.
