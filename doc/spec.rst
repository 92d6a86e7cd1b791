Earwig-VPF specification
========================

Earwig-VPF fetches a tiled 10-bit 4:2:0 video plane over one AXI4 read port and feeds two identical pixel pipes. Each pipe upsamples the chroma, converts the plane to R'G'B', linearizes it through a fixed PQ table, applies a gain taken from a segmented tone curve and re-encodes the result to 10-bit PQ for the compositor, at one pixel per core cycle. Both pipes count a luminance histogram. In vertical blanking a curve generator merges the two histograms into the next frame's tone curve. The block is one flat hard macro, `earwig_vpf`, on ASAP7 at 1.125 GHz. Ports and registers are given in the interface specification (doc/interface.rst), and the floorplan, clocking and the derivation of the main sizes are at the end of this document.

Each pipe sustains one 3840 x 2160 plane at 120 Hz, and together they show the left and right halves of one 7680 x 4320 plane at 60 Hz. Both pipes read windows (x offset and width) of one plane with one set of base addresses, matrix and tone curve, because the curve is generated from their merged histograms. Two unrelated planes can be shown only if they lie side by side in one tiled layout, and then the chroma filter at the inner edge sees the neighbouring plane.

Units
-----

Every unit is one module in one file. SRAMs, clock gates and synchronizers are placed behind the wrappers `vpf_sram_128x64`, `vpf_clock_gate` and `vpf_sync`.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Unit
     - Count
     - Clock
     - Function
   * - `vpf_axi_read`
     - 1
     - clk
     - AR arbitration over four streams (ARID is the stream), R beat steering by RID, RRESP and RLAST checks, drain after a core reset
   * - `vpf_fetch`
     - 2
     - clk
     - Luma and chroma stream of one pipe. Walks the tile columns of each output line and reserves RRB slots before it issues a burst
   * - `vpf_rrb`
     - 4
     - clk
     - Read-return buffer of 128 beats, two macros paired to 128 bits, with its sequence counters
   * - `vpf_detile`
     - 2
     - clk
     - Reads luma and both chroma lines by the read schedule and unpacks the 16-bit containers
   * - `vpf_chroma_up`
     - 2
     - clk
     - Vertical bilinear (3/4, 1/4), then fixed 4-tap horizontal, to 4:4:4
   * - `vpf_csc`
     - 2
     - clk
     - Programmable 3 x 3 matrix with input and output offsets, clamped to 10-bit R'G'B'
   * - `vpf_pq_eotf`
     - 6
     - clk
     - Fixed interpolated table from 10-bit PQ code to 18-bit linear light
   * - `vpf_curve_lookup`
     - 2
     - clk
     - max(R',G',B'), segment search on the pipe's own active curve, gain interpolation, histogram index
   * - `vpf_gain`
     - 2
     - clk
     - Gain times each linear channel, saturated to 18 bits
   * - `vpf_pq_oetf`
     - 6
     - clk
     - Fixed interpolated table from 18-bit linear light to 10-bit PQ code
   * - `vpf_histogram`
     - 2
     - clk
     - 256 bins of 24 bits, two bins a word, read, increment and masked write with forwarding
   * - `vpf_curve_gen`
     - 1
     - clk
     - Merges both histograms in vertical blanking and writes both pipes' shadow curves
   * - `vpf_frame_ctrl`
     - 1
     - clk
     - Frame snapshot, display set, line sequencing, flush, generator start, curve swap
   * - `vpf_regs`
     - 1
     - hclk
     - AHB-Lite slave with the staging registers, status and interrupt
   * - `vpf_cfg_cdc`
     - 1
     - both
     - Request and acknowledge transfer of a committed register set to clk, event and status return to hclk
   * - `vpf_pipe`
     - 2
     - clk
     - One pipe with its two RRBs, its histogram and every stage from `vpf_detile` to the output registers

The tone-curve segment count `SEGMENTS` is a parameter of the top, 12 to 32. It is set to 12, the value that brings the cell count nearest the planned 52,000 (the first synthesis gave about 106,600 cells at 16 segments). It sizes the quantile registers, the shadow and active banks and the segment comparators. Throughput and latency do not depend on it.

Plane format
------------

Samples are 10 bits in the upper bits of 16-bit little-endian containers (bits 15 to 6, the low six bits are ignored). The luma plane holds one container per pixel. The chroma plane holds Cb and Cr interleaved (Cb first) at half the horizontal and half the vertical resolution, so a chroma line holds as many containers as a luma line. Both planes are tiled in 16 x 4-container tiles of 128 bytes. Inside a tile, line r (0 to 3) starts at byte 32r and container i at byte 2i of its line. Tiles follow each other left to right, and a row of tiles (4 lines) is `STRIDE` bytes long. For plane width Wp and height Hp (both in pixels), the container at column i of line v lies at

    base + (v >> 2) * STRIDE + (i >> 4) * 128 + (v & 3) * 32 + (i & 15) * 2

with base `LUMA_BASE` or `CHROMA_BASE`. Wp is a multiple of 16 from 64 to 7680, Hp a multiple of 4 from 8 to 4320, STRIDE a multiple of 128 of at least 8 * Wp, and both bases are 128-byte aligned. The chroma plane has Hc = Hp / 2 lines.

A chroma site s of chroma line c holds Cb at container 2s and Cr at container 2s + 1. Chroma sites are co-sited with the even luma pixels horizontally (site s with pixel 2s) and lie midway between two luma lines vertically (MPEG-2 siting).

Fetch
-----

Each pipe k has a window of the plane, starting at pixel X0 = `WINDOW_X` and Ww = `WINDOW_WIDTH` pixels wide, both multiples of 16, with Ww at least 32 and X0 + Ww at most Wp. Every output line y (0 to Hp - 1) of a pipe needs one luma line and two chroma lines:

- Luma line y, tile columns X0/16 to (X0 + Ww)/16 - 1.
- Chroma lines A (upper) and B (lower). For even y, A = max(y/2 - 1, 0) and B = y/2. For odd y, A = (y - 1)/2 and B = min((y + 1)/2, Hc - 1).
- Chroma tile columns from tl = X0/16 - e_left to tr = (X0 + Ww)/16 - 1 + e_right, where e_left is 1 when X0 > 0 and e_right is 1 when X0 + Ww < Wp. At an inner window edge the fetch therefore reaches one tile column further, so that the horizontal filter sees the true neighbours and a split plane shows no seam.

Every request is a 2-beat INCR burst of 16-byte beats (ARLEN 1, ARSIZE 4) that reads one 32-byte tile row. The luma stream issues one burst per tile column, left to right. The chroma stream issues, for each tile column from tl to tr, the tile row of line A and then that of line B. A luma line therefore has NL = Ww/8 beats and a chroma line pair NC = 4 (tr - tl + 1) beats. Lines follow each other from y = 0 to Hp - 1 without gaps, and a frame follows the previous one.

Beat b of the luma stream of a line holds pixels 8b to 8b + 7 of the window, container 0 in bits 15 to 0. Chroma beat 4j + 2m + h (tile column tl + j, line m = 0 for A and 1 for B, half h) holds the sites 8j + 4h to 8j + 4h + 3 counted from the first site of tile column tl. In the schedule below, chroma words are numbered per line from the window's first site: word w of a line holds sites 4w to 4w + 3 of the window (window site 0 is plane site X0/2), so word -2 and -1 belong to the left extension column and words Ww/8 and Ww/8 + 1 to the right one.

The four streams share the AR channel. ARID is the stream number (0 pipe 0 luma, 1 pipe 0 chroma, 2 pipe 1 luma, 3 pipe 1 chroma). The arbiter issues at most one request a cycle and serves the streams that have a request ready in round-robin order. A stream has a request ready when its pipe is enabled in the fetch set, its frame has requests left, and the RRB has room for two more beats. ARVALID and the request stay stable until ARREADY. ARCACHE, ARPROT and ARQOS come from the `AXI_ATTR` register of the fetch set.

A request counts as issued when the arbiter grants it. A granted request waits in a hold register while AR is occupied, so up to two granted requests (one on AR and one behind it) can still be presented after a snapshot or a flush. With `m_axi_arready` high, a stream that waits for room has its next request on AR at most 6 cycles after the edge at which the consumed or arrived count frees the slot that gives it room. The released count and the credit check are each registered, and up to three other streams can be served first.

Read-return buffers
-------------------

Each stream has its own RRB of 128 beats. The buffer keeps three sequence counters of 24 bits, compared modulo 2^24 (a difference is read as negative when its top bit is set):

- reserved, the sequence number of the next beat the fetch will request,
- arrived, the sequence number of the next beat to arrive,
- consumed, the first beat that the read schedule has not yet finished with.

A beat with sequence number q lives in slot q mod 128. Beats of one ID arrive in request order, so the arriving beat always has sequence number `arrived`, which then increments. A slot is free once its beat has both arrived and been consumed, so released = consumed when consumed is behind arrived and arrived otherwise. The fetch may issue a burst only if reserved + 2 - released is at most 128.

The read schedule never waits for data. A read of a beat q at or beyond `arrived` is an underrun. It sets the underrun flag of the pipe, and every pixel whose luma sample or chroma taps come from that word leaves with `pixN_valid` low. A beat that arrives after the schedule has passed it (q behind consumed) is late. It is discarded, and its slot is released at that moment. Because reads follow positions and not arrival, one late burst costs only the pixels that needed it, and luma and chroma never slip against each other.

Consumption follows the schedule. A word is consumed no later than 8 cycles after its last scheduled read, and all words of a line, including the extension words that the schedule never reads, are consumed when the line's reads end.

Because the schedule never waits, consumption can run ahead of arrival by up to one frame of beats plus 128 during a long fabric stall. The counters are wide enough for the largest frame of one stream (a 7680-pixel window of 4,320 lines has 1,928 chroma beats a line, 8,328,960 in all, below 2^23), so a late beat is never taken for a new one.

A flush sets consumed to reserved on both RRBs of a pipe. Beats still in flight, including those of requests presented after the flush, then arrive late and are discarded. A flush happens when a frame starts while the displayed frame is incomplete (see Frame sequencing).

Read schedule and latency
-------------------------

The pipe reads its RRBs by a fixed schedule relative to the frame-timing input. Let edge n be the clock edge at which the `ft_line_start` port register samples a 1 for an active line of the displayed frame. Schedule cycle c of the line is the clock edge n + 2 + c, for c = 0 to Ww + 3. At that edge the RRB macros capture the read address.

- Luma: at cycle c = p + 4, for every pixel p of the window (0 to Ww - 1), the luma RRB reads word p >> 3 of the line. The luma RRB is read in every cycle of the line even though a word serves eight pixels, because the latency of each pixel counts from the read that fed it.
- Chroma: at every cycle c from 0 to Ww + 3 the chroma RRB reads one word of line A (c even) or line B (c odd). The word is the smallest w with w = (c >> 1) mod 2 (modulo 2) and 8w + 9 >= c - 4. A read whose word lies outside the fetched words (w < -1 with e_left, w < 0 without it, w > Ww/8 with e_right, w > Ww/8 - 1 without it) is not issued.

Each chroma word that the taps of pixel p come from is the latest read of its line and word parity at a cycle from p + 1 to p + 4. Word w is last needed by pixel 8w + 9, so a pixel never uses a chroma word more than three cycles older than its luma read. The pixel passes the output registers at edge n + 30 + p, exactly 24 cycles after its luma read. Counted from the earliest RRB read whose data it uses, every pixel therefore leaves at most 27 cycles after that read (24 to 27, depending on which chroma reads it uses), within the 34 that the display timing generator counts on. An assertion in `vpf_detile` holds the RTL to this schedule.

A line's reads take Ww + 4 cycles. The next `ft_line_start` must come at least Ww + 8 cycles after the previous one.

Pixel arithmetic
----------------

All rounding is round-half-up, written here as floor(v + 1/2) or as an added half before an arithmetic right shift. Every intermediate is wide enough that nothing wraps. The reference model (model/vpf_model.py) computes exactly this.

**Chroma upsampling.** For output line y, the near chroma line is B for even y and A for odd y, and the far line is the other one. Each chroma site is first filtered vertically, per component:

    v = (3 * near + far + 2) >> 2

For pixel x (plane column) and s = x >> 1, an even pixel takes v at site s. An odd pixel takes

    h = clamp((-v[s-1] + 9 v[s] + 9 v[s+1] - v[s+2] + 8) >> 4, 0, 1023)

where a site index below 0 is replaced by 0 and one above Wp/2 - 1 by Wp/2 - 1. Sites beyond the window but inside the plane are the fetched extension sites.

**Matrix.** With input (Y, Cb, Cr), coefficients Cjk (16-bit signed, 12 fractional bits), input offsets Ik and output offsets Oj (11-bit signed):

    d_k   = in_k + I_k
    acc_j = C_j0 d_0 + C_j1 d_1 + C_j2 d_2
    out_j = clamp(((acc_j + 2048) >> 12) + O_j, 0, 1023)

with j = 0, 1, 2 for R', G', B'.

**Linearization.** The EOTF table T holds 65 entries of 18 bits, T[k] = floor(262143 * min(1, E(16k / 1023)) + 1/2), where E is the ST 2084 EOTF normalized to 10,000 cd/m2. A code x maps to

    L(x) = T[k] + (((T[k+1] - T[k]) * f + 8) >> 4),  k = x >> 4, f = x & 15

**Curve lookup.** The index is m = max(R', G', B'), a 10-bit PQ code. The histogram bin is m >> 2. The active curve holds, for each segment i = 0 to SEGMENTS - 1, its start X_i (11 bits, X_0 = 0, non-decreasing), the gain G_i at its start (16 bits, unsigned, 12 fractional bits, so 4096 is unity) and its slope S_i (25 bits, signed, gain units per code with 10 fractional bits). The segment is i = the number of j from 1 to SEGMENTS - 1 with X_j <= m, so a segment of zero width is never selected. The gain is

    g = clamp(G_i + ((S_i * (m - X_i) + 512) >> 10), 0, 65535)

**Gain.** Each linear channel L becomes min((L * g + 2048) >> 12, 262143).

Note that 18-bit linear light resolves about 0.04 cd/m2, so codes below about 24 linearize to 0 or 1 and do not survive the round trip exactly. The identity curve returns such codes up to 23 codes off, and codes above 128 within 3 codes.

**Re-encoding.** The OETF uses a direct table D for linear values 0 to 7 and, above, 15 octaves of 8 interpolated segments. For v >= 8, with e the position of the leading one of v (3 to 17), sh = e - 3, j = 8 sh + ((v >> sh) & 7) and r = v & (2^sh - 1):

    out = P[j] + (((P[j+1] - P[j]) * r + half) >> sh),  half = 2^(sh-1) for sh > 0, else 0

The knots are B_j = (8 + (j & 7)) << (j >> 3) for j = 0 to 119 and B_120 = 262144. P[j] = floor(1023 * O(min(1, B_j / 262143)) + 1/2) and D[v] = floor(1023 * O(v / 262143) + 1/2), where O is the ST 2084 inverse EOTF on values normalized to 10,000 cd/m2. The result is at most 1023.

The tables T, P and D are generated by model/gen_pq_tables.py from the ST 2084 equations (m1 = 2610/16384, m2 = 2523/32, c1 = 3424/4096, c2 = 2413/128, c3 = 2392/128) into rtl/vpf_pq_tables_pkg.sv and the model.

Pixel validity
--------------

A pixel leaves with `pixN_valid` high when it belongs to an active line of a displayed frame and every RRB word that its luma sample and chroma filter taps come from had arrived when read. Otherwise it leaves with valid low, and R, G and B are don't-care. Outside active lines valid is low. A pipe whose enable is clear in the display set fetches nothing, gets no line starts, keeps valid low and raises no underrun flag.

Histogram
---------

Each pipe counts its valid pixels into 256 bins of 24 bits by bin index m >> 2. Bins 2k and 2k + 1 share word k of the histogram macro (bin 2k in bits 23 to 0, bin 2k + 1 in bits 55 to 32, the other bits written as zero). The loop runs at one pixel per cycle without stalls:

1. Cycle 0 registers the bin and the word address (bin bits 7 to 1).
2. Cycle 1 reads the macro.
3. Cycle 2 increments the selected bin and writes the whole word under the write mask of both bins.

A read of a word that is written at the same edge is undefined in the macro, and the read of cycle 1 also misses the write of the pixel ahead. A pixel whose word matches either of the two pixels ahead of it therefore takes that pixel's new word (the nearer one when both match) in place of the macro data, whichever bin it counts. Each bin update is written within three cycles of the pixel entering the loop.

A 128-bit record per pipe marks the words written in the current frame. It is cleared at reset and at every frame start, and updates still in the loop at a frame start are dropped, because they count the old frame. The first update of a word in a frame takes the word as zero, so the histogram never needs a clearing pass and random power-up contents never count. A word that is not marked reads as zero to the curve generator. A bin holds at most 16,588,800 (a 3840 x 4320 half plane), so 24 bits are enough, and the merged bins of both pipes need 25 bits.

Curve generator
---------------

The generator follows the method of the reference document "Tone mapping in video conference systems": a segmented curve with breakpoints at population quantiles (section 4.3), a blend between a histogram-equalizing and a fixed mapping (sections 3.2.2 and 4.2, the blend parameter alpha of Duan and Qiu), and a per-frame limit on each segment's change (section 4.3.2). Here the fixed mapping is the anchor curve from the per-scene dynamic metadata, and the limit has separate brighten and darken steps.

The generator starts when the last line of the displayed frame has left both pipes and the last bin update has completed (at least 4 cycles after the last pixel entered the histogram loop). It uses the latest committed anchors, blend, quantiles and limits, so a new scene's metadata shapes that scene's first frame. It streams both histograms twice and stores no copy:

1. Total pass. N = the sum of all 256 merged bins h[b] = h0[b] + h1[b]. If N is 0 (no valid pixel was counted), the run ends here without writing the shadow or setting finished, so the active curve stays and no late flag is raised.
2. Quantile pass. For i = 1 to SEGMENTS - 1, the target is T_i = (Q_i * N + 32768) >> 16 with the 16-bit quantile register Q_i. The breakpoint is X_i = max(4 (b_i + 1), X_(i-1)), where b_i is the first bin whose cumulative count (through b_i) is at least T_i. X_0 = 0 and X_SEGMENTS = 1024.

It then computes, for i = 0 to SEGMENTS:

- The equalizing level H_i = min((Q_i + 32) >> 6, 1023), with H_0 = 0 and H_SEGMENTS = 1023.
- The anchor level A(X_i), by linear interpolation of the nine anchors a_k at codes 128k: k = min(X_i >> 7, 7), A = a_k + (((a_(k+1) - a_k) * (X_i - 128k) + 64) >> 7).
- The blend Y'_i = A + ((alpha * (H_i - A) + 128) >> 8), with alpha from 0 (anchors only) to 256 (equalization only).
- The limited level Y_i = clamp(Y'_i, P_i - darken, P_i + brighten), then clamped to 0 to 1023, where P_i is the level of knot i of the active curve (the curve in use, never a discarded one).
- The gain G_i = L(Y_i) / L(min(X_i, 1023)) with 12 fractional bits, computed as (2 * 4096 * L(Y_i) + den) / (2 * den) with den = L(min(X_i, 1023)) and clamped to 65535. If den is 0 the gain is 4096, because codes below about 24 are black in 18-bit linear light and a gain there would only amplify the next knot's error. G_0 is then set equal to G_1, because the gain at black has no meaning.
- The slope S_i = floor((2 * 1024 * (G_(i+1) - G_i) + W_i) / (2 * W_i)) for W_i = X_(i+1) - X_i > 0, and 0 for W_i = 0, for i = 0 to SEGMENTS - 1. The division is a floor division, also for negative values.

It sends the SEGMENTS knots (X_i, G_i, S_i) over a registered bus to the shadow bank of both pipes, then a finished word. The whole run must end before the next `ft_frame_start`. It takes at most 300 + 120 * SEGMENTS cycles (1,740 cycles at 12 segments), which sets the minimum vertical blanking with the last line's 30-cycle drain.

After reset the active curve, the shadow and the generator's levels hold the identity: X_i = 4 * floor((256 i + SEGMENTS/2) / SEGMENTS), G_i = 4096 and S_i = 0 for i = 0 to SEGMENTS - 1, and P_i = min(X_i, 1023) for i = 0 to SEGMENTS (with X_SEGMENTS = 1024).

Frame sequencing
----------------

The core holds three register sets: the committed set (the latest one transferred from the AHB side), the fetch set and the display set.

- **Fetch snapshot.** The fetch starts a frame only with a fresh snapshot. When both fetch units have issued every request of their frame (or are idle after reset), the committed set has `ENABLE` set, and the display has started the frame that was fetched last, the frame controller copies the committed set into the fetch set and into a pending display set, and all four streams start the new frame at line 0 with it. A commit that arrives after the snapshot waits for the next frame. The fetch is therefore at most one frame ahead of the display, and it prefetches the next frame's first lines in vertical blanking.
- **Frame start.** At each `ft_frame_start`, if a pending display set exists and the displayed frame is complete (or nothing is displayed), the pending set becomes the display set and the display frame starts: the next Hp `ft_line_start` pulses are its lines 0 to Hp - 1, and further pulses are ignored. If no pending set exists, nothing is displayed this frame. If the displayed frame is incomplete (fewer than Hp lines, or the fetch is still in an earlier frame), both pipes flush, the fetch abandons its frame, a new snapshot is taken at once and displayed from this frame start, and its first lines may underrun. A flush drops every pixel still in a pipe, which includes the tail of the line before when lines are closer than Ww + 30 cycles. `pix_valid` is low from the second clock edge after the edge that samples the `ft_frame_start` pulse until the new frame's first pixel, and none of the dropped pixels counts in a histogram. A read that underran before the flush still sets the underrun flag, although the flush drops its pixel.
- **Frame start during the last line.** A frame start sampled after the last `ft_line_start` of a complete frame but before that line's last pixel has left (before edge n + 30 + Ww for a line start sampled at edge n) breaks the minimum vertical blanking of the integration notes. The frame still counts as complete, so no pipe flushes and the fetch of the next frame goes on. The remaining pixels of the line leave at their usual edges with `pix_valid` high and with the finished frame's matrix and curve, and the pending set is displayed from this frame start. The finished frame's generator run is aborted, or never starts, so `CURVE_LATE` is set and the new frame keeps the active curve. Each pipe stops counting pixels at the frame start and resumes with its next line start, so the pixels of the line that had not reached the histogram count in no histogram.
- **Line starts.** Until the first `ft_frame_start` after a set has been loaded (after reset or after enabling), `ft_line_start` is ignored.
- **Curve swap.** At each `ft_frame_start`, if the generator has finished, both pipes copy their shadow curves into their active banks and the generator's levels P_i take the new levels. If the generator is still running, it is aborted, the bus data still in flight is discarded, the old curve stays, and the sticky `CURVE_LATE` flag is set. The finished flag is cleared at every swap, abort and generator start, so a partly written shadow is never swapped in.
- **Disable.** When the committed set has `ENABLE` clear, no snapshot is taken. A pending set, snapshotted before that commit arrived, is still displayed from the next frame start unless that frame start flushes, and the display goes idle at the frame start after it. Without a pending set, or after a flush, the display goes idle at the next frame start.

Each pipe keeps the coefficients and offsets that `vpf_csc` uses in 210 registers of its own beside it. For a line start sampled at edge n, they are loaded from the display set at edge n + 11, as the line's first pixel leaves the chroma upsampler and after the line before has left `vpf_csc`, so the whole matrix changes between two lines. A frame start sampled from edge n + 1 to n + 9 has already loaded the next display set, so the load is skipped and the line keeps the matrix of the line before. That line belongs to the same frame, because such a frame start either ends a complete frame of at least 8 lines or flushes the line.

Configuration transfer
----------------------

Software writes the staging registers over AHB-Lite and then writes `COMMIT`. The hclk half of `vpf_cfg_cdc` copies the staging registers into its held data and raises a request. The core synchronizes the request, copies the held data into the committed set, and acknowledges. The hclk side drops the request when it sees the acknowledge, counts the commit and accepts the next one. The held data never changes while the request is up. A `COMMIT` write while a transfer is in progress is held and sent, with the staging registers as they are then, as soon as the transfer ends. Register writes during a transfer change only the staging registers.

Core status returns to hclk through two-flop synchronizers (levels) and a request and acknowledge pair for each event, so AHB reads of status never wait on the core. Events that come while the previous one is still crossing are merged into one further crossing, sent when that one ends, so a flag cleared in between can be set again by an event that came before the clear. A toggle synchronizer was not used because two events about two core cycles apart would cancel within one hclk period.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - clk
     - `clk`
     - 0.8888 ns
     - 10 ns
     - everything but the AHB side
   * - hclk
     - `hclk`
     - 2.5 ns
     - 10 ns
     - `vpf_regs` and the hclk half of `vpf_cfg_cdc`

The clocks are asynchronous. Every crossing goes through `vpf_cfg_cdc` (held data qualified by a synchronized request, and the acknowledge back) or a two-flop `vpf_sync`.

Each domain has its own synchronous active-low reset (`rst_n`, `hresetn`). Both arrive synchronized to their clocks from the SoC's reset controller and are timed as inputs, so the block adds no reset synchronizer and every register of a domain leaves reset on the same edge. An access or a frame-timing pulse in the first cycle after a reset ends is therefore taken normally.

- **Core reset alone.** While `rst_n` is asserted, `m_axi_arvalid` and `m_axi_rready` are low, a pending AR is withdrawn, and the pixel outputs are invalid. The committed, fetch and display sets return to their reset values (disabled), the RRB counters and histogram records clear, and the curve returns to the identity. After the reset the master holds `m_axi_rready` high and discards every beat until it has seen no beat for 2,048 cycles, and only then fetches again. This relies on the fabric returning every beat within 2,048 cycles (see the integration notes). Beats discarded in the drain set no `FABRIC_ERROR`, and status events of the last cycles before the reset can be lost. The hclk side sets the sticky `CORE_RESET` flag. A commit in progress when the core reset starts is either lost with the applied set or stays pending (`COMMIT_BUSY` reads 1) and is applied when the reset ends. Which of the two happens is free, and `COMMIT_COUNT` can still count a lost commit up to 4 `hclk` cycles after the reset starts. A `COMMIT` written during the reset stays pending and is applied when the reset ends. A set applied before the reset is lost, so you commit again unless a `STATUS` read after `CORE_IN_RESET` has fallen shows `COMMIT_BUSY` at 1.
- **Fabric reset alone.** While `hresetn` is asserted, the AHB slave accepts no transfer and drives `ahb_hreadyout` high, the staging registers and interrupt state return to their reset values, and the core keeps its committed set and keeps running. The held data and request of `vpf_cfg_cdc` stay as they are through `hresetn` until the acknowledge returns, so a commit is applied whole or not at all, and the commit count shows which. A `COMMIT` held behind the transfer in flight (`COMMIT_HELD`) is dropped.
- **Length of a core reset.** A core reset alone must last at least 3 hclk cycles, or the hclk side may miss it (`CORE_IN_RESET` and `CORE_RESET`).
- **Power-up.** Both resets must be asserted together for at least 4 hclk and 4 clk cycles. While `hresetn` is asserted and the core reset (synchronized to hclk) is also seen, the request of `vpf_cfg_cdc` is cleared, so the block starts idle however the request flop powered up.

The modes are `func` and `shift`. Every flop is a scan flop on one of 16 chains (`scan_in[15:0]`, `scan_out[15:0]`). Chains 0 to 14 hold clk flops and chain 15 the hclk flops, so no chain crosses a domain, and no chain ends on a synchronizer's first stage. The RTL declares the scan ports with the outputs tied low, and the flow swaps and stitches the flops. `scan_en` drives the test enable of every clock gate. `scan_mode` holds the read and write enables of the ten macros low, so that shifting never disturbs their contents.

Clock gates gate each pipe's pixel stages while no line is in flight, the shadow and active curve banks between writes, and the committed, fetch and display sets between loads. No register that samples a data or control input port, or that drives an output port, is gated. The synchronized reset is the exception, because it clears gated registers (the committed set, the curve banks and the generator's levels) as well, so these count as port registers of `rst_n` too.

Memories
--------

All ten macros are `fakeregfile_128x64` (128 words of 64 bits, one read and one write port, both clocked by clk, 64-bit write mask). The project's behavioural model (sim/fakeregfile_128x64.sv) has the LEF's pins and returns X for a word read at the edge that writes it. Its Liberty is typical only, so every timing figure through a macro is an estimate with a 10% derate.

.. list-table::
   :header-rows: 1

   * - Instance
     - Use
     - Width
   * - `u_pipe0.u_rrb_luma`, `u_pipe0.u_rrb_chroma`, and the same in `u_pipe1`
     - read-return buffers, 128 beats each
     - two macros, 128 bits
   * - `u_pipe0.u_histogram`, `u_pipe1.u_histogram`
     - histogram, bins 2k and 2k + 1 in word k
     - one macro

A read-return buffer holds 128 beats. The luma stream uses one beat per 8 pixels and the chroma stream two (both chroma lines), so at full rate the luma buffer covers 1,024 cycles and the chroma buffer 512 cycles of fabric latency, less the words in use. Both pipes together need 0.75 beats per pixel cycle during active lines, or 0.69 beats a cycle averaged over a 3840-pixel line of 4,166 cycles.

Floorplan
---------

The block is one flat macro of 406.35 x 81.27 um (5:1), with the long edges north and south. You get the outline from the synthesized netlist. `flow/scripts/die_area.tcl` adds the standard-cell area as it stands after the scan swap (each DFFHQN counted as its SDFH twin) to the macro area, divides by the starting utilization of 53%, and solves for a 5:1 die with a 1.08 um core margin, rounded to whole 0.27 um rows. The frozen netlist gives 14,186.0 um2 of cells and 2,809.0 um2 of macros, so the core is 404.19 x 79.11 um and the starting utilization 53.2%.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - AXI4 read master (`m_axi_*`), over the middle third
     - M5
   * - south
     - `pix0_*` at the west end and `pix1_*` at the east end, each over 8% of the width
     - M5
   * - west
     - AHB-Lite and `irq`, `hclk`, `hresetn`, `clk`, `rst_n`, frame timing, scan, from north to south
     - M4
   * - east
     - none
     -

The ten register files form one row against the core's south edge, centred on the die, in the order histogram, luma pair and chroma pair of pipe 0, then the same mirrored for pipe 1. Each 128-bit pair shares one pin channel between its two pin edges (left macro MY, right macro R0), and each histogram faces its own pipe. A channel is 16.2 um wide, which leaves 14 um of rows between the 1.08 um row halos, so that the hold buffers at the macro pins fit. Global placement fills a channel to at most half. The row's bottom edge is lifted by less than one track so that the macro pins sit on M4 tracks.

Each pipe's registers from the matrix through re-encoding are placed by `flow/scripts/slices.tcl` before global placement, as one column per register stage and bits in order along y. Pipe 0's 19 stages run from 2 um inside the west core edge toward the centre over about 66 um, and pipe 1's are mirrored at the east end, so that each pipe ends at its pixel pins. The 3,046 slice registers are fixed at their sites through the tree and every repair. The curve banks sit one stage ahead of the comparators that they feed, and the rest of the logic is placed around the columns.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um, 0.54 um
   * - M5
     - core straps
     - 0.12 um, 5.4 um
   * - M5 over each register file
     - straps to the macro's M4 supply pins, with one pair on the macro's centre line
     - 0.12 um, 1.08 um
   * - M6
     - core straps
     - 0.288 um, 5.4 um
   * - M7
     - core straps that join M6 to M8
     - 0.544 um, 21.6 um
   * - M7 over each register file
     - straps that carry the macro's current from M6 to M8, with one pair at the macro's centre line
     - 0.544 um, 2.16 um
   * - M8
     - block supply pins (VDD, VSS) over the whole die
     - 1.6 um, 5.4 um
   * - M9
     - block supply pins (VDD, VSS) over the whole die
     - 1.6 um, 21.6 um

The static IR drop limit is 2% per rail, which is 14 mV at 0.7 V. The sign-off analysis counts each register file's Liberty power plus 2 mW, 8.2 mW in all or 11.7 mA per rail, and feeds it in along the macro's vertical centre line. Ten register files in one row draw 82 of the block's 102.5 mW, so the grid over the row is sized for them. The M4 pins carry the current to the M5 straps, which reach M6 every 5.4 um. The M6 straps are narrow (1.3 ohm per um), so the M7 straps over each macro stand within 1.1 um of every M5 strap there, and the current runs no further than that along M6. These M7 straps stop at the macro's edge. M8 therefore stands every 5.4 um, so that each M6 strap over a macro is at most 3.8 um from an M8 strap of its own net. M8 and M9 carry no signals. With only the core's M7 straps, the current ran up to 10 um along M6, and M6 alone gave 10 to 11 mV of a drop of 18 to 20 mV (run ir_01_register_file_grid).

Signal routing on M2 to M7 gives up the tracks under the straps. A pair of core M7 straps takes 20 of the 338 M7 tracks in its 21.6 um pitch (6%). Over a register file the macro's own M7 straps replace the core straps and take 60 to 69 of its 130 M7 tracks (46 to 53%). Over the whole row, from the first macro's halo to the last (150.6 um), they take 719 of 2,353 M7 tracks (31%), where the core straps alone took 140 (6%). The M5 and M6 straps take 599 of 3,137 M5 tracks and 84 of 561 M6 tracks over the row.

The M6 to M7 and M8 to M9 cuts use pitches of 0.078 um and 0.114 um, because the vias that the grid generator picks by default break the deck's spacing rules.

Clock tree
----------

The clock tree is built by `flow/scripts/cts_pre.tcl` as a fixed structure, and the tree builder only makes the local trees below its taps. This keeps the wire and the buffer stages from the root to every tap equal on the 5:1 die, where the stock tree builder split the long axis only twice and hung the east ends on a 133 um branch.

The core clock `clk` enters at the west edge and runs on a trunk of BUFx24 repeaters, no more than 102 um apart, to the root at the die centre (203.2, 40.6 um). From the root a binary tree runs along the long axis to eight columns, 50.5 um apart, with a BUFx24 at each branch point. Its levels are 101 um, 50.5 um and 25.3 um long, so every column sits behind the same three stages and the same 177 um of wire from the root. Each column net feeds two taps, one in each half of the core height (y = 20.9 and 60.4 um), and a tap inside the register-file row moves sideways into the nearest channel. These top-level nets are routed at twice the default spacing and the default width. At twice the width as well, the detailed router left non-rectangular shapes where the wide wires met vias and pins (run full_03_third_pass).

.. list-table::
   :header-rows: 1

   * - Level
     - Length
     - Buffer
   * - trunk, port to root
     - 218 um in three segments
     - BUFx24
   * - root to first branch
     - 101 um
     - BUFx24
   * - second and third branch
     - 50.5 um and 25.3 um
     - BUFx24
   * - column to tap
     - 20 um
     - BUFx12 (local root)

A tap has two kinds of load. A BUFx12 at the tap drives every ungated register of the tap's region (the register tree), and the tree builder makes a local tree below it. Each clock gate is copied once for each tap that holds at least 16 of its registers, with the copy fed straight from the column net and placed at the centre of those registers, and the tree builder makes a local tree below each copy. Registers of a gate in a tap with fewer than 16 go to the copy nearest to them. The copies share the gate's enable and test enable, so the gated clocks are unchanged. The balance is made at the slow corner. A clock gate speeds up more than a buffer from the slow to the fast corner, so gated trees arrive a little early at the fast corner, and the gated registers that `rst_n` clears are held to the port skew there as well.

The local trees differ in size, so they arrive at different times. `flow/scripts/clock_balance.tcl` times every local tree at the slow corner with placement parasitics and puts BUFx4 delay buffers ahead of each early tree until its mean register arrival meets the latest tree of its clock, then adds one more buffer to a tree whose earliest register still leads by more than a buffer delay. A delay buffer adds about 26 ps at the slow corner.

Whole trees moved by a BUFx4 leave each tree's registers up to a step apart from the rest. `flow/scripts/clock_window.tcl` therefore moves them once more, in steps of a BUFx2 (about 21 ps), so that each clock's register arrivals fit the narrowest window. It measures as the project's physical check does, without derates and after the new buffers are legalized. A register that still lies more than 15 ps below its clock's median gets a BUFx2 at its own clock pin. From then on the clock buffers and inverters are dont_touch while timing is repaired, because setup repair would otherwise swap trunk buffers to a faster threshold voltage and shift whole halves of the tree.

The register files' clock pins are taken off the clock before the tree is built, because the tree builder would give them a tree of their own, clocked well before the registers. After the tree each register file gets a BUFx12 of its own, fed from the net above the register leaf nearest its pins, so that its clock arrives with the registers around it.

The fabric clock `hclk` has the same structure at its own size. Its trunk runs to a root over the middle of its registers in the northwest, and a two-level tree feeds four taps 45.6 um apart in one row. Its one clock gate is copied in the same way.

After the tree, `flow/scripts/scan_reorder.tcl` orders each scan chain by clock leaf, so that the chain keeps its path out and back along the die but passes from one leaf to the next only once. The constraints are then read again, so that the port budgets count from the mean register arrival, and setup and hold are repaired at the slow and fast corners together.

The port registers must arrive within 5% of the period (44.4 ps) of the mean register arrival for the port budgets to hold, and the project holds every register of a clock to the same 44.4 ps at the slow corner.

