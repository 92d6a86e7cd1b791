Earwig-VPF interface
====================

This is what the block shows at its ports and registers, in enough detail to verify it. The function behind it is in the specification (doc/spec.rst).

Ports
-----

All ports except the clocks are synchronous to the clock named in the table, and every output is driven from a register. Inputs are sampled at the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Clock
     - Function
   * - `clk`
     - in
     -
     - core clock, 1.125 GHz
   * - `rst_n`
     - in
     - clk
     - core reset, active low, synchronous, arrives synchronized
   * - `hclk`
     - in
     -
     - fabric clock, 400 MHz, asynchronous to clk
   * - `hresetn`
     - in
     - hclk
     - fabric reset, active low, synchronous, arrives synchronized
   * - `scan_en`
     - in
     - both
     - scan shift enable, also the test enable of every clock gate
   * - `scan_mode`
     - in
     - both
     - scan test mode, holds the macros' read and write enables low
   * - `scan_in[15:0]`, `scan_out[15:0]`
     - in, out
     - both
     - scan chains 0 to 14 on clk, chain 15 on hclk (outputs tied low in the RTL)
   * - `m_axi_ar*`
     - out
     - clk
     - AXI4 read address: `arid[1:0]`, `araddr[39:0]`, `arlen[7:0]` (always 1), `arsize[2:0]` (always 4), `arburst[1:0]` (always INCR), `arcache[3:0]`, `arprot[2:0]`, `arqos[3:0]`, `arvalid`, and `arready` (in)
   * - `m_axi_r*`
     - in
     - clk
     - AXI4 read data: `rid[1:0]`, `rdata[127:0]`, `rresp[1:0]`, `rlast`, `rvalid`, and `rready` (out)
   * - `ft_frame_start`
     - in
     - clk
     - one-cycle pulse at the start of each frame's vertical blanking end, before line 0
   * - `ft_line_start`
     - in
     - clk
     - one-cycle pulse for each active line
   * - `pix0_valid`, `pix0_r[9:0]`, `pix0_g[9:0]`, `pix0_b[9:0]`
     - out
     - clk
     - pipe 0 pixel, 10-bit PQ R'G'B'
   * - `pix1_valid`, `pix1_r[9:0]`, `pix1_g[9:0]`, `pix1_b[9:0]`
     - out
     - clk
     - pipe 1 pixel
   * - `ahb_hsel`, `ahb_haddr[11:0]`, `ahb_htrans[1:0]`, `ahb_hwrite`, `ahb_hsize[2:0]`, `ahb_hwdata[31:0]`, `ahb_hready`
     - in
     - hclk
     - AHB-Lite slave inputs
   * - `ahb_hreadyout`, `ahb_hrdata[31:0]`, `ahb_hresp`
     - out
     - hclk
     - AHB-Lite slave outputs
   * - `irq`
     - out
     - hclk
     - interrupt, high while any enabled status flag is set

Pixel timing
------------

If `ft_line_start` is sampled high at edge n for an active line of a displayed frame, pixel p of the pipe's window is driven on `pixN_*` by the output registers at edge n + 30 + p, for p = 0 to Ww - 1, and `pixN_valid` is high unless the pixel underran. In every other cycle `pixN_valid` is low. There is no backpressure. Both pipes use the same frame-timing inputs, so with equal window widths their pixels leave in the same cycles.

AXI4 read master
----------------

Every burst is 2 beats of 16 bytes at a 32-byte aligned address, so no burst crosses a 4 KB boundary. ARID is the stream (0 pipe 0 luma, 1 pipe 0 chroma, 2 pipe 1 luma, 3 pipe 1 chroma). The master may have up to 64 bursts outstanding per stream and accepts beats of different IDs interleaved in any order. Beats of one ID must return in request order, as AXI requires. `m_axi_rready` is high in every cycle outside reset. A beat with RRESP other than OKAY, or with RLAST not on the second beat of its burst, sets the sticky `FABRIC_ERROR` flag, and its data is used as it is.

AHB-Lite slave
--------------

Only 32-bit accesses at word-aligned addresses are supported. A transfer (`ahb_hsel`, `ahb_htrans` NONSEQ or SEQ, `ahb_hready` high) with `ahb_hsize` other than 2 gets a two-cycle ERROR response and has no effect. Every other transfer completes with zero wait states and OKAY. Unmapped addresses read as zero and ignore writes. Fields not listed read as zero.

Registers
---------

The staging registers (types RW) hold what the next commit will transfer. The core uses a set only after a commit (see the specification, Frame sequencing). Reset values apply at `hresetn`.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x000
     - `ID`
     - RO
     - 0x5646_01nn
     - [31:16] 0x5646, [15:8] version 1, [7:0] SEGMENTS
   * - 0x004
     - `CTRL`
     - RW
     - 0
     - [0] ENABLE, [1] PIPE0_ENABLE, [2] PIPE1_ENABLE
   * - 0x008
     - `COMMIT`
     - WO
     - 0
     - [0] write 1 to commit the staging registers, reads as zero
   * - 0x00C
     - `STATUS`
     - RO
     - 0
     - [0] COMMIT_BUSY, [1] COMMIT_HELD, [2] CORE_IN_RESET, [3] CORE_ENABLED, [31:16] COMMIT_COUNT
   * - 0x010
     - `IRQ_STATUS`
     - W1C
     - 0
     - [0] FABRIC_ERROR, [1] UNDERRUN0, [2] UNDERRUN1, [3] CURVE_LATE, [4] CORE_RESET, [5] COMMIT_DONE, [6] FRAME_START
   * - 0x014
     - `IRQ_ENABLE`
     - RW
     - 0
     - same bits as `IRQ_STATUS`
   * - 0x018
     - `AXI_ATTR`
     - RW
     - 0x0000_0003
     - [3:0] ARCACHE, [6:4] ARPROT, [11:8] ARQOS
   * - 0x020
     - `PLANE_SIZE`
     - RW
     - 0x0870_0F00
     - [12:0] width Wp, [28:16] height Hp (3840 x 2160)
   * - 0x024
     - `STRIDE`
     - RW
     - 0x0000_7800
     - [19:0] bytes per tile row (30,720)
   * - 0x028
     - `LUMA_BASE_LO`
     - RW
     - 0
     - [31:0] luma base address, bits 31 to 0
   * - 0x02C
     - `LUMA_BASE_HI`
     - RW
     - 0
     - [7:0] luma base address, bits 39 to 32
   * - 0x030
     - `CHROMA_BASE_LO`
     - RW
     - 0
     - [31:0] chroma base address, bits 31 to 0
   * - 0x034
     - `CHROMA_BASE_HI`
     - RW
     - 0
     - [7:0] chroma base address, bits 39 to 32
   * - 0x040
     - `WINDOW0`
     - RW
     - 0x0F00_0000
     - [12:0] X0, [28:16] Ww of pipe 0
   * - 0x044
     - `WINDOW1`
     - RW
     - 0x0F00_0000
     - [12:0] X0, [28:16] Ww of pipe 1
   * - 0x050 + 4(3j + k)
     - `CSC_COEF_jk`
     - RW
     - see below
     - [15:0] coefficient Cjk, signed, 12 fractional bits (j output R', G', B'; k input Y, Cb, Cr)
   * - 0x074 + 4k
     - `CSC_IN_OFFSET_k`
     - RW
     - -64, -512, -512
     - [10:0] input offset Ik, signed
   * - 0x080 + 4j
     - `CSC_OUT_OFFSET_j`
     - RW
     - 0
     - [10:0] output offset Oj, signed
   * - 0x090 + 4k
     - `ANCHOR_k`
     - RW
     - min(128k, 1023)
     - [9:0] anchor level at code 128k, k = 0 to 8
   * - 0x0B4
     - `BLEND`
     - RW
     - 128
     - [8:0] alpha, 0 to 256 (values above 256 act as 256)
   * - 0x0B8
     - `LIMITS`
     - RW
     - 0x0010_0010
     - [9:0] brighten step, [25:16] darken step, in codes per frame
   * - 0x100 + 4(i - 1)
     - `QUANTILE_i`
     - RW
     - floor(65536 i / SEGMENTS)
     - [15:0] population quantile of breakpoint i, i = 1 to SEGMENTS - 1

The matrix resets to BT.2020 limited-range YCbCr to full-range R'G'B': C00 = 4783, C01 = 0, C02 = 6896, C10 = 4783, C11 = -770, C12 = -2672, C20 = 4783, C21 = 8799, C22 = 0.

`IRQ_STATUS` flags are set by events and cleared by writing 1. If a set event and a clear meet in one cycle, the flag stays set. `irq` is the OR of `IRQ_STATUS & IRQ_ENABLE`, registered. `COMMIT_COUNT` counts the commits applied by the core since power-up, modulo 65536. It is cleared only while both resets are asserted, so an `hresetn` alone keeps it. `COMMIT_BUSY` is 1 from the `COMMIT` write until the transfer's handshake has ended, a few hclk cycles after `COMMIT_COUNT` rises (see Latencies), and it stays high through `hresetn` while a transfer is in flight. A `COMMIT` written meanwhile is held (`COMMIT_HELD`). `CORE_ENABLED` is `ENABLE` of the committed set. `CORE_IN_RESET` and `CORE_ENABLED` are synchronized levels and may lag the core by three hclk cycles. `CORE_RESET` is set when `CORE_IN_RESET` rises outside `hresetn`, so a power-up with both resets asserted together does not set it.

Collisions and ordering
-----------------------

Where two requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Register write during a commit transfer
     - Changes the staging register only. The transfer carries the set as it was at the `COMMIT` write.
   * - `COMMIT` written during a transfer
     - Held (`COMMIT_HELD` is 1) and sent with the staging registers as they are when the transfer ends. Further `COMMIT` writes while one is held are merged into it.
   * - Commit reaching the core while a frame is fetched
     - The committed set changes at once. The fetch and the pipes use it from the next fetch snapshot, so a frame is never split between two sets.
   * - Curve swap while the generator writes the shadow
     - The swap does not happen. The run is aborted, the old curve stays, and `CURVE_LATE` is set.
   * - Generator histogram reads against the last bin updates
     - Cannot meet. The generator starts at least 4 cycles after the last pixel entered the loop, after its write.
   * - Histogram updates of one word in consecutive cycles
     - Forwarded. Every update counts, in pixel order.
   * - RRB read and write of one slot in one cycle
     - A beat accepted on R at edge e is written at edge e + 1 and serves reads from edge e + 2. A read at e + 1 underruns, and the write completes. A slot is written only while it is reserved and not consumed.
   * - Frame start while the displayed frame is incomplete
     - Both pipes flush and drop the pixels of the flushed line still in flight, so none of them leaves or is counted. A new snapshot is taken and displayed from this frame start.
   * - Frame start while the last line of a complete frame leaves the pipes
     - No flush. The remaining pixels leave valid with the finished frame's matrix and curve, the pending set is displayed from this frame start, and the finished frame's curve run is aborted with `CURVE_LATE` set.
   * - Set event and W1C clear of one flag
     - The flag stays set.
   * - AHB read in the cycle after a write of the same register
     - Returns the written value (for `IRQ_STATUS`, the value after the clear).
   * - Beats of different IDs in one burst's time
     - Accepted in any interleaving. Order matters only within one ID.

Latencies
---------

The steps below decide the races of the table above (commit against snapshot or generator start, event against clear, generator start against frame start). Each is given as an upper bound in periods of each clock, with one cycle of synchronizer uncertainty counted for every crossing. Which of two events inside these windows comes first is free.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - From
     - To
     - At most
   * - Edge that ends the data phase of a `COMMIT` write, with no transfer in progress
     - Committed set loaded in the core
     - 1 hclk + 4 clk
   * - Committed set loaded
     - `COMMIT_COUNT` rises, `COMMIT_DONE` set
     - 4 hclk
   * - `COMMIT_COUNT` rises
     - `COMMIT_BUSY` falls (no `COMMIT` held)
     - 4 clk + 3 hclk
   * - Edge that samples `ft_frame_start`
     - `FRAME_START` set, and `CURVE_LATE` when that frame start aborts a run
     - 2 clk + 4 hclk
   * - Edge that accepts an R beat with an error
     - `FABRIC_ERROR` set
     - 2 clk + 4 hclk
   * - RRB read that underruns
     - `UNDERRUN0` or `UNDERRUN1` set
     - 3 clk + 4 hclk
   * - Event whose flag is still crossing from an earlier event
     - Extra wait before the figures above
     - 8 clk + 8 hclk
   * - Committed set loaded with `ENABLE`, or last request of the fetched frame granted, whichever is last
     - Snapshot
     - 1 clk
   * - Edge that samples the `ft_frame_start` that displays the pending set
     - Snapshot, if the fetched frame is issued and `ENABLE` committed
     - 2 clk
   * - Edge at which the last pixel of a frame leaves
     - Generator start, which takes the committed anchors, blend, quantiles and limits
     - 2 clk

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - During `rst_n` alone
     - During `hresetn` alone
   * - `m_axi_arvalid`, `m_axi_rready`
     - low
     - unaffected
   * - `pixN_valid`
     - low
     - unaffected
   * - `ahb_hreadyout`, `ahb_hresp`
     - unaffected, status reads show CORE_IN_RESET
     - high, OKAY, no transfer accepted
   * - `irq`
     - unaffected (CORE_RESET is set)
     - low
   * - committed set, curve
     - reset to disabled and identity
     - kept, core keeps running
   * - commit transfer
     - a commit in progress is lost or applied when the reset ends (free), and one written during the reset is applied when it ends. `COMMIT_BUSY` read after `CORE_IN_RESET` falls tells which
     - a transfer in flight is applied whole or not at all, and a held `COMMIT` (`COMMIT_HELD`) is dropped

In the first cycle after either reset ends, every port works normally: an AHB address phase at the first edge after `hresetn` rises is taken, and an `ft_frame_start` at the first edge after `rst_n` rises sets `FRAME_START`. After `rst_n` the AXI master first drains for 2,048 quiet cycles. A set applied before `rst_n` is lost, so you commit again unless a `STATUS` read after `CORE_IN_RESET` has fallen shows `COMMIT_BUSY` at 1.
