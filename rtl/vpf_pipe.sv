// Pixel pipe

module vpf_pipe #(
    parameter int SEGMENTS = 16,
    parameter int PIPE = 0
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,
    input  logic                          scan_mode,

    // display set and line sequencing, of which the pipe uses its window, the plane width and the matrix
    /* verilator lint_off UNUSEDSIGNAL */
    input  vpf_pkg::config_t              display_config,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                          line_start,
    input  logic                          line_odd,
    input  logic                          frame_start,
    input  logic                          flush,

    // fetch credits
    input  logic [vpf_pkg::SEQ_WIDTH-1:0] luma_reserved,
    input  logic [vpf_pkg::SEQ_WIDTH-1:0] chroma_reserved,
    output logic [vpf_pkg::SEQ_WIDTH-1:0] luma_released,
    output logic [vpf_pkg::SEQ_WIDTH-1:0] chroma_released,

    // returned beats
    input  logic                          luma_beat_valid,
    input  logic                          chroma_beat_valid,
    input  logic [127:0]                  beat_data,

    // curve generator
    input  logic                          hist_read_enable,
    input  logic [6:0]                    hist_read_address,
    output logic [47:0]                   hist_read_data,
    // the finished flag on the curve bus is for the frame controller
    /* verilator lint_off UNUSEDSIGNAL */
    input  vpf_pkg::knot_bus_t            knot_bus,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                          curve_swap,

    // pixel output
    output logic                          pix_valid,
    output logic [9:0]                    pix_r,
    output logic [9:0]                    pix_g,
    output logic [9:0]                    pix_b,

    // status
    output logic                          underrun,
    output logic                          busy
);

    import vpf_pkg::*;

    // stage counts from the unpack register to the re-encoded pixel
    localparam int CHROMA_STAGES = 3;
    localparam int MATRIX_STAGES = 4;
    localparam int LINEARIZE_STAGES = 5;
    localparam int GAIN_STAGES = 3;
    localparam int REENCODE_STAGES = 6;
    localparam int PIXEL_STAGES = CHROMA_STAGES + MATRIX_STAGES + LINEARIZE_STAGES + GAIN_STAGES + REENCODE_STAGES;
    localparam int BIN_STAGE = CHROMA_STAGES + MATRIX_STAGES + 1;

    // The last pixel is unpacked one edge after the schedule ends and then needs every datapath edge.
    localparam int DRAIN_CYCLES = 1 + PIXEL_STAGES;

    // The first pixel is read at the edge that ends slot 4, unpacked two edges later and upsampled in three more.
    localparam int MATRIX_SLOT = LUMA_READ_OFFSET + 2 + CHROMA_STAGES;

    function automatic logic [KNOT_X_WIDTH-1:0] identity_x(int segment);
        return KNOT_X_WIDTH'(4 * ((512 * segment + SEGMENTS) / (2 * SEGMENTS)));
    endfunction

    logic pixel_clk;
    logic shadow_clk;
    logic active_clk;

    // read schedule
    logic                 reading;
    logic [12:0]          slot;
    logic                 luma_read_enable;
    logic [SEQ_WIDTH-1:0] luma_read_sequence;
    logic [127:0]         luma_read_data;
    logic                 luma_read_underrun;
    logic [3:0]           luma_consume_count;
    logic [SEQ_WIDTH-1:0] luma_consumed;
    logic                 chroma_read_enable;
    logic [SEQ_WIDTH-1:0] chroma_read_sequence;
    logic [127:0]         chroma_read_data;
    logic                 chroma_read_underrun;
    logic [3:0]           chroma_consume_count;
    logic [SEQ_WIDTH-1:0] chroma_consumed;

    // pixel stages
    logic               pixel_valid;
    logic               pixel_odd;
    logic [9:0]         pixel_y;
    logic [3:0][9:0]    near_cb;
    logic [3:0][9:0]    near_cr;
    logic [3:0][9:0]    far_cb;
    logic [3:0][9:0]    far_cr;
    logic [9:0]         upsampled_y;
    logic [9:0]         upsampled_cb;
    logic [9:0]         upsampled_cr;
    logic [9:0]         encoded_r;
    logic [9:0]         encoded_g;
    logic [9:0]         encoded_b;
    logic [17:0]        linear_r;
    logic [17:0]        linear_g;
    logic [17:0]        linear_b;
    logic [7:0]         bin;
    logic [GAIN_WIDTH-1:0] gain;
    logic [17:0]        scaled_r;
    logic [17:0]        scaled_g;
    logic [17:0]        scaled_b;
    logic [9:0]         output_r;
    logic [9:0]         output_g;
    logic [9:0]         output_b;
    logic [PIXEL_STAGES:1] valid_stage;
    logic               drained_line;
    logic [BIN_STAGE:1] counted_stage;
    logic [4:0]         drain;
    logic               pixel_clock_enable;
    logic               histogram_busy;

    // matrix of the line in the matrix stages
    logic                  matrix_clk;
    logic                  matrix_load;
    logic                  matrix_held;
    logic [2:0][2:0][15:0] matrix_coef;
    logic [2:0][10:0]      matrix_in_offset;
    logic [2:0][10:0]      matrix_out_offset;

    // curve banks
    logic                                   knot_write;
    logic [4:0]                             knot_index;
    logic [KNOT_X_WIDTH-1:0]                knot_x;
    logic [GAIN_WIDTH-1:0]                  knot_gain;
    logic [SLOPE_WIDTH-1:0]                 knot_slope;
    logic [SEGMENTS-1:0][KNOT_X_WIDTH-1:0]  shadow_x;
    logic [SEGMENTS-1:0][GAIN_WIDTH-1:0]    shadow_gain;
    logic [SEGMENTS-1:0][SLOPE_WIDTH-1:0]   shadow_slope;
    logic [SEGMENTS-1:0][KNOT_X_WIDTH-1:0]  active_x;
    logic [SEGMENTS-1:0][GAIN_WIDTH-1:0]    active_gain;
    logic [SEGMENTS-1:0][SLOPE_WIDTH-1:0]   active_slope;

    // gate the pixel stages while no line is in flight
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain <= '0;
        end else if (reading) begin
            drain <= 5'(DRAIN_CYCLES);
        end else if (drain != 5'd0) begin
            drain <= drain - 5'd1;
        end
    end

    assign pixel_clock_enable = line_start || reading || (drain != 5'd0);

    vpf_clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (pixel_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    // read-return buffers
    vpf_rrb u_rrb_luma (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .beat_valid    (luma_beat_valid),
        .beat_data     (beat_data),
        .read_enable   (luma_read_enable),
        .read_sequence (luma_read_sequence),
        .read_data     (luma_read_data),
        .read_underrun (luma_read_underrun),
        .consume_count (luma_consume_count),
        .flush         (flush),
        .reserved      (luma_reserved),
        .consumed      (luma_consumed),
        .released      (luma_released)
    );

    vpf_rrb u_rrb_chroma (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .beat_valid    (chroma_beat_valid),
        .beat_data     (beat_data),
        .read_enable   (chroma_read_enable),
        .read_sequence (chroma_read_sequence),
        .read_data     (chroma_read_data),
        .read_underrun (chroma_read_underrun),
        .consume_count (chroma_consume_count),
        .flush         (flush),
        .reserved      (chroma_reserved),
        .consumed      (chroma_consumed),
        .released      (chroma_released)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            underrun <= 1'b0;
        end else begin
            underrun <= luma_read_underrun || chroma_read_underrun;
        end
    end

    // read schedule and unpack
    vpf_detile u_detile (
        .clk                  (clk),
        .pixel_clk            (pixel_clk),
        .rst_n                (rst_n),
        .plane_width          (display_config.plane_width),
        .window_x             (display_config.window_x[PIPE]),
        .window_width         (display_config.window_width[PIPE]),
        .line_start           (line_start),
        .line_odd             (line_odd),
        .flush                (flush),
        .reading              (reading),
        .slot                 (slot),
        .luma_consumed        (luma_consumed),
        .luma_read_enable     (luma_read_enable),
        .luma_read_sequence   (luma_read_sequence),
        .luma_read_data       (luma_read_data),
        .luma_read_underrun   (luma_read_underrun),
        .luma_consume_count   (luma_consume_count),
        .chroma_consumed      (chroma_consumed),
        .chroma_read_enable   (chroma_read_enable),
        .chroma_read_sequence (chroma_read_sequence),
        .chroma_read_data     (chroma_read_data),
        .chroma_read_underrun (chroma_read_underrun),
        .chroma_consume_count (chroma_consume_count),
        .pixel_valid          (pixel_valid),
        .pixel_odd            (pixel_odd),
        .pixel_y              (pixel_y),
        .near_cb              (near_cb),
        .near_cr              (near_cr),
        .far_cb               (far_cb),
        .far_cr               (far_cr)
    );

    // chroma upsampling and matrix
    vpf_chroma_up u_chroma_up (
        .clk     (pixel_clk),
        .odd     (pixel_odd),
        .y_in    (pixel_y),
        .near_cb (near_cb),
        .near_cr (near_cr),
        .far_cb  (far_cb),
        .far_cr  (far_cr),
        .y       (upsampled_y),
        .cb      (upsampled_cb),
        .cr      (upsampled_cr)
    );

    // load the line's matrix as its first pixel leaves the upsampler
    // The line before has already left vpf_csc, because a line is accepted only after the reads of the one before
    // have ended, so the whole matrix can change at one edge. A frame start between the line start and this edge
    // has already loaded the next display set, so the load is skipped and the line keeps the matrix of the line
    // before. That line belongs to the same frame, because such a frame start either ends a complete frame of at
    // least eight lines or flushes the line.
    assign matrix_load = reading && (slot == 13'(MATRIX_SLOT)) && !matrix_held && !frame_start;

    // note a frame start under the line
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            matrix_held <= 1'b0;
        end else if (line_start && !reading) begin
            matrix_held <= 1'b0;
        end else if (frame_start) begin
            matrix_held <= 1'b1;
        end
    end

    // hold the matrix beside vpf_csc, loaded from the display set while in reset
    vpf_clock_gate u_matrix_gate (
        .clk         (clk),
        .enable      (matrix_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (matrix_clk)
    );

    always_ff @(posedge matrix_clk) begin
        matrix_coef <= display_config.csc_coef;
        matrix_in_offset <= display_config.csc_in_offset;
        matrix_out_offset <= display_config.csc_out_offset;
    end

    vpf_csc u_csc (
        .clk            (pixel_clk),
        .y              (upsampled_y),
        .cb             (upsampled_cb),
        .cr             (upsampled_cr),
        .csc_coef       (matrix_coef),
        .csc_in_offset  (matrix_in_offset),
        .csc_out_offset (matrix_out_offset),
        .r              (encoded_r),
        .g              (encoded_g),
        .b              (encoded_b)
    );

    // linearize each channel while the curve gives the gain
    vpf_pq_eotf u_pq_eotf_r (
        .clk    (pixel_clk),
        .code   (encoded_r),
        .linear (linear_r)
    );

    vpf_pq_eotf u_pq_eotf_g (
        .clk    (pixel_clk),
        .code   (encoded_g),
        .linear (linear_g)
    );

    vpf_pq_eotf u_pq_eotf_b (
        .clk    (pixel_clk),
        .code   (encoded_b),
        .linear (linear_b)
    );

    vpf_curve_lookup #(
        .SEGMENTS (SEGMENTS)
    ) u_curve_lookup (
        .clk        (pixel_clk),
        .r          (encoded_r),
        .g          (encoded_g),
        .b          (encoded_b),
        .knot_x     (active_x),
        .knot_gain  (active_gain),
        .knot_slope (active_slope),
        .bin        (bin),
        .gain       (gain)
    );

    // apply the gain and re-encode
    vpf_gain u_gain (
        .clk      (pixel_clk),
        .linear_r (linear_r),
        .linear_g (linear_g),
        .linear_b (linear_b),
        .gain     (gain),
        .scaled_r (scaled_r),
        .scaled_g (scaled_g),
        .scaled_b (scaled_b)
    );

    vpf_pq_oetf u_pq_oetf_r (
        .clk    (pixel_clk),
        .linear (scaled_r),
        .code   (output_r)
    );

    vpf_pq_oetf u_pq_oetf_g (
        .clk    (pixel_clk),
        .linear (scaled_g),
        .code   (output_g)
    );

    vpf_pq_oetf u_pq_oetf_b (
        .clk    (pixel_clk),
        .linear (scaled_b),
        .code   (output_b)
    );

    // carry the valid bit beside the pixel; a flush drops every pixel of the flushed line still in the stages
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            valid_stage <= '0;
        end else begin
            valid_stage <= {valid_stage[PIXEL_STAGES-1:1], pixel_valid};
        end
    end

    // drive the output registers, never gated
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
        end else begin
            pix_valid <= valid_stage[PIXEL_STAGES] && !flush;
        end
    end

    always_ff @(posedge clk) begin
        pix_r <= output_r;
        pix_g <= output_g;
        pix_b <= output_b;
    end

    // keep the last line out of the histogram after a frame start
    // A frame start can come while the last line of a frame still enters the histogram, whose record then
    // already belongs to the new frame. The rest of that line leaves valid but is counted nowhere, and counting
    // resumes with the next line start.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drained_line <= 1'b0;
        end else if (frame_start) begin
            drained_line <= 1'b1;
        end else if (line_start) begin
            drained_line <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || frame_start) begin
            counted_stage <= '0;
        end else begin
            counted_stage <= {counted_stage[BIN_STAGE-1:1], pixel_valid && !drained_line};
        end
    end

    // count the bins of valid pixels
    vpf_histogram u_histogram (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .frame_start  (frame_start),
        .bin_valid    (counted_stage[BIN_STAGE]),
        .bin          (bin),
        .read_enable  (hist_read_enable),
        .read_address (hist_read_address),
        .read_data    (hist_read_data),
        .busy         (histogram_busy)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= line_start || reading || (drain != 5'd0) || histogram_busy;
        end
    end

    // register the curve bus on entry
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            knot_write <= 1'b0;
        end else begin
            knot_write <= knot_bus.write;
        end
    end

    always_ff @(posedge clk) begin
        if (knot_bus.write) begin
            knot_index <= knot_bus.index;
            knot_x <= knot_bus.x;
            knot_gain <= knot_bus.gain;
            knot_slope <= knot_bus.slope;
        end
    end

    // write the shadow bank from the bus
    vpf_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (knot_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            if (!rst_n) begin
                shadow_x[segment] <= identity_x(segment);
                shadow_gain[segment] <= GAIN_WIDTH'(GAIN_ONE);
                shadow_slope[segment] <= '0;
            end else if (knot_write && (32'(knot_index) == segment)) begin
                shadow_x[segment] <= knot_x;
                shadow_gain[segment] <= knot_gain;
                shadow_slope[segment] <= knot_slope;
            end
        end
    end

    // copy the shadow into the active bank at a swap
    vpf_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (curve_swap || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            if (!rst_n) begin
                active_x[segment] <= identity_x(segment);
                active_gain[segment] <= GAIN_WIDTH'(GAIN_ONE);
                active_slope[segment] <= '0;
            end else begin
                active_x[segment] <= shadow_x[segment];
                active_gain[segment] <= shadow_gain[segment];
                active_slope[segment] <= shadow_slope[segment];
            end
        end
    end

endmodule
