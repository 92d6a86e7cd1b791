// Tone-curve generator

module vpf_curve_gen #(
    parameter int SEGMENTS = 16
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // frame control
    input  logic                      start,
    input  logic                      abort,
    input  logic                      swap,
    output logic                      busy,
    output logic                      finished,

    // committed set
    input  vpf_pkg::config_t          committed_config,
    input  logic [SEGMENTS-1:1][15:0] committed_quantile,

    // histogram read port of both pipes
    output logic                      hist_read_enable,
    output logic [6:0]                hist_read_address,
    input  logic [47:0]               hist_read_data0,
    input  logic [47:0]               hist_read_data1,

    // shadow curve bus
    output vpf_pkg::knot_bus_t        knot_bus
);

    localparam int TARGETS = SEGMENTS - 1;
    localparam int KNOT_WIDTH = $clog2(SEGMENTS + 1);
    localparam int EOTF_STAGES = 5;

    typedef enum logic [3:0] {
        IDLE,
        TOTAL,
        TARGET,
        QUANTILE,
        KNOT,
        LEVEL,
        EOTF,
        GAIN,
        SLOPE,
        SEND,
        FINISH
    } state_t;

    function automatic logic [9:0] identity_level(int i);
        return (i == SEGMENTS) ? 10'd1023 : 10'(4 * ((512 * i + SEGMENTS) / (2 * SEGMENTS)));
    endfunction

    state_t                state;
    logic [4:0]            step;
    logic [KNOT_WIDTH-1:0] knot;
    logic [4:0]            target_count;

    // histogram stream
    logic [7:0]  request_count;
    logic        request_phase;
    logic        request_now;
    logic [2:0]  read_delay;
    logic        capture_valid;
    logic        sum_valid;
    logic        second_half;
    logic        cum_valid;
    logic        stream_done;
    logic [47:0] data0;
    logic [47:0] data1;
    logic [24:0] low_sum;
    logic [24:0] high_sum;
    logic [25:0] count;
    logic [7:0]  bin_count;
    logic [7:0]  compare_bin;

    // per-run working set
    logic [25:0] target [1:TARGETS];
    logic [9:0]  equalizing [1:TARGETS];
    logic [7:0]  breakpoint [1:TARGETS];
    logic [8:0][9:0] anchor;
    logic [8:0]  alpha;
    logic [9:0]  brighten_step;
    logic [9:0]  darken_step;

    // target multiplier
    logic [25:0] multiply_accumulator;
    logic [15:0] multiply_quantile;
    logic [26:0] multiply_sum;

    // knot levels
    logic [10:0]        x_current;
    logic [10:0]        x_previous;
    logic [9:0]         equalizing_current;
    logic [9:0]         level_previous;
    logic [9:0]         level_base;
    logic [9:0]         anchored;
    logic [9:0]         level;
    logic signed [10:0] multiplier_a;
    logic [8:0]         multiplier_b;
    logic signed [19:0] product;
    logic [9:0]         new_level [0:SEGMENTS];
    logic [9:0]         active_level [0:SEGMENTS];

    // gains and slopes
    logic [9:0]  eotf_code;
    logic [17:0] eotf_linear;
    logic [17:0] denominator;
    logic [17:0] numerator;
    logic [15:0] gain_current;
    logic [15:0] gain_previous;
    logic [24:0] slope;
    logic        slope_negative;
    logic [19:0] divide_remainder;
    logic [23:0] divide_work;
    logic [19:0] divide_divisor;
    logic        divide_overflow;

    // clock gates
    logic run_clk;
    logic snapshot_clk;
    logic target_clk;
    logic equalizing_clk;
    logic new_level_clk;
    logic level_clk;
    logic last_target;
    logic shift_targets;
    logic equalizing_load;
    logic new_level_load;
    logic level_load;

    assign last_target = state == TARGET && step == 5'd16 && target_count == 5'(TARGETS);
    assign shift_targets = state == KNOT && knot != '0 && knot != KNOT_WIDTH'(SEGMENTS);
    assign equalizing_load = (state == TARGET && step == 5'd0) || shift_targets;
    assign new_level_load = state == LEVEL && step == 5'd4;
    assign level_load = swap && finished;

    vpf_clock_gate u_run_gate (
        .clk         (clk),
        .enable      (start || busy),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    vpf_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    vpf_clock_gate u_target_gate (
        .clk         (clk),
        .enable      (start || (state == TARGET && step == 5'd16)),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
    );

    vpf_clock_gate u_equalizing_gate (
        .clk         (clk),
        .enable      (equalizing_load),
        .test_enable (scan_en),
        .gated_clk   (equalizing_clk)
    );

    vpf_clock_gate u_new_level_gate (
        .clk         (clk),
        .enable      (new_level_load),
        .test_enable (scan_en),
        .gated_clk   (new_level_clk)
    );

    vpf_clock_gate u_level_gate (
        .clk         (clk),
        .enable      (level_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (level_clk)
    );

    // sequence
    assign stream_done = request_count[7]
        && !hist_read_enable
        && read_delay == 3'd0
        && !capture_valid
        && !sum_valid
        && !second_half
        && !cum_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            busy <= 1'b0;
            finished <= 1'b0;
        end else if (start) begin
            state <= TOTAL;
            busy <= 1'b1;
            finished <= 1'b0;
        end else if (abort) begin
            state <= IDLE;
            busy <= 1'b0;
            finished <= 1'b0;
        end else begin
            if (swap) begin
                finished <= 1'b0;
            end
            case (state)
                TOTAL: begin
                    if (stream_done && count == 26'd0) begin
                        state <= IDLE;
                        busy <= 1'b0;
                    end else if (stream_done) begin
                        state <= TARGET;
                    end
                end
                TARGET: begin
                    if (last_target) begin
                        state <= QUANTILE;
                    end
                end
                QUANTILE: begin
                    if (stream_done) begin
                        state <= KNOT;
                    end
                end
                KNOT: begin
                    state <= LEVEL;
                end
                LEVEL: begin
                    if (step == 5'd4 && knot == '0) begin
                        state <= KNOT;
                    end else if (step == 5'd4) begin
                        state <= EOTF;
                    end
                end
                EOTF: begin
                    if (step == 5'(EOTF_STAGES + 2)) begin
                        state <= GAIN;
                    end
                end
                GAIN: begin
                    if (step == 5'd17 || (step == 5'd0 && denominator == 18'd0)) begin
                        state <= SLOPE;
                    end
                end
                SLOPE: begin
                    if (step == 5'd25 || (step == 5'd0 && x_current == x_previous)) begin
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (knot == KNOT_WIDTH'(SEGMENTS)) begin
                        state <= FINISH;
                    end else begin
                        state <= KNOT;
                    end
                end
                FINISH: begin
                    if (step == 5'd1) begin
                        state <= IDLE;
                        busy <= 1'b0;
                        finished <= 1'b1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // step, knot and target counters
    always_ff @(posedge run_clk) begin
        if (start) begin
            knot <= '0;
            target_count <= 5'd1;
            step <= 5'd0;
        end else begin
            case (state)
                TARGET: begin
                    if (step == 5'd16) begin
                        step <= 5'd0;
                        target_count <= target_count + 5'd1;
                    end else begin
                        step <= step + 5'd1;
                    end
                end
                LEVEL: begin
                    if (step == 5'd4) begin
                        step <= 5'd0;
                    end else begin
                        step <= step + 5'd1;
                    end
                    if (step == 5'd4 && knot == '0) begin
                        knot <= knot + 1'b1;
                    end
                end
                EOTF: begin
                    if (step == 5'(EOTF_STAGES + 2)) begin
                        step <= 5'd0;
                    end else begin
                        step <= step + 5'd1;
                    end
                end
                GAIN: begin
                    if (step == 5'd17 || (step == 5'd0 && denominator == 18'd0)) begin
                        step <= 5'd0;
                    end else begin
                        step <= step + 5'd1;
                    end
                end
                SLOPE: begin
                    if (step == 5'd25 || (step == 5'd0 && x_current == x_previous)) begin
                        step <= 5'd0;
                    end else begin
                        step <= step + 5'd1;
                    end
                end
                SEND: begin
                    knot <= knot + 1'b1;
                end
                FINISH: begin
                    step <= step + 5'd1;
                end
                default: begin
                    step <= 5'd0;
                end
            endcase
        end
    end

    // histogram requests, every cycle in the total pass and every other cycle in the quantile pass
    assign request_now = !request_count[7]
        && (state == TOTAL || (state == QUANTILE && !request_phase));

    always_ff @(posedge clk) begin
        if (!rst_n || abort || start) begin
            hist_read_enable <= 1'b0;
        end else begin
            hist_read_enable <= request_now;
        end
    end

    always_ff @(posedge clk) begin
        if (request_now) begin
            hist_read_address <= request_count[6:0];
        end
    end

    always_ff @(posedge run_clk) begin
        if (start || last_target) begin
            request_count <= 8'd0;
            request_phase <= 1'b0;
        end else begin
            if (request_now) begin
                request_count <= request_count + 8'd1;
            end
            request_phase <= !request_phase;
        end
    end

    // The pipes sample a request at the next edge and register its data two edges later, so the
    // data is taken four edges after the request register is loaded.
    always_ff @(posedge clk) begin
        if (!rst_n || abort || start) begin
            read_delay <= 3'd0;
            capture_valid <= 1'b0;
            sum_valid <= 1'b0;
            second_half <= 1'b0;
            cum_valid <= 1'b0;
        end else begin
            read_delay <= {read_delay[1:0], hist_read_enable};
            capture_valid <= read_delay[2];
            sum_valid <= capture_valid;
            second_half <= sum_valid && state == QUANTILE;
            cum_valid <= state == QUANTILE && (sum_valid || second_half);
        end
    end

    // Merge both pipes in every cycle of a run. The valid bits mark the cycles that count, and a
    // word stays on the read port until the next request's data replaces it.
    always_ff @(posedge run_clk) begin
        data0 <= hist_read_data0;
        data1 <= hist_read_data1;
        low_sum <= 25'(data0[23:0]) + 25'(data1[23:0]);
        high_sum <= 25'(data0[47:24]) + 25'(data1[47:24]);
    end

    // total count, then the cumulative count one bin a cycle
    always_ff @(posedge run_clk) begin
        if (start || last_target) begin
            count <= 26'd0;
            bin_count <= 8'd0;
        end else if (state == TOTAL && sum_valid) begin
            count <= count + 26'(low_sum) + 26'(high_sum);
        end else if (state == QUANTILE && (sum_valid || second_half)) begin
            count <= count + 26'(sum_valid ? low_sum : high_sum);
            compare_bin <= bin_count;
            bin_count <= bin_count + 8'd1;
        end
    end

    // snapshot of the committed curve settings
    always_ff @(posedge snapshot_clk) begin
        anchor <= committed_config.anchor;
        alpha <= (committed_config.blend > 9'd256) ? 9'd256 : committed_config.blend;
        brighten_step <= committed_config.brighten_step;
        darken_step <= committed_config.darken_step;
    end

    // targets, rounded from Q_i * N serially, least significant quantile bit first
    assign multiply_sum = 27'(multiply_accumulator)
        + (multiply_quantile[0] ? 27'(count) : 27'd0)
        + 27'(step == 5'd16);

    always_ff @(posedge run_clk) begin
        if (state == TARGET && step == 5'd0) begin
            multiply_accumulator <= 26'd0;
            multiply_quantile <= target[1][15:0];
        end else begin
            multiply_accumulator <= multiply_sum[26:1];
            multiply_quantile <= multiply_quantile >> 1;
        end
    end

    always_ff @(posedge target_clk) begin
        if (start) begin
            for (int i = 1; i <= TARGETS; i++) begin
                target[i] <= 26'(committed_quantile[i]);
            end
        end else begin
            for (int i = 1; i < TARGETS; i++) begin
                target[i] <= target[i + 1];
            end
            target[TARGETS] <= multiply_sum[26:1];
        end
    end

    // equalizing levels, taken from each quantile as it enters the multiplier
    logic [10:0] equalizing_rounded;

    assign equalizing_rounded = 11'((17'(target[1][15:0]) + 17'd32) >> 6);

    always_ff @(posedge equalizing_clk) begin
        for (int i = 1; i < TARGETS; i++) begin
            equalizing[i] <= equalizing[i + 1];
        end
        equalizing[TARGETS] <= equalizing_rounded[10] ? 10'd1023 : equalizing_rounded[9:0];
    end

    // breakpoints, counted as the bins whose cumulative count is below the target
    always_ff @(posedge run_clk) begin
        if (last_target) begin
            for (int i = 1; i <= TARGETS; i++) begin
                breakpoint[i] <= 8'd0;
            end
        end else if (cum_valid) begin
            for (int i = 1; i <= TARGETS; i++) begin
                if (count < target[i] && compare_bin != 8'd255) begin
                    breakpoint[i] <= compare_bin + 8'd1;
                end
            end
        end
    end

    // Select the next knot's breakpoint a cycle ahead, so that the knot step starts from a register and not from
    // the breakpoint multiplexer, whose select fans out from the knot counter.
    logic [KNOT_WIDTH-1:0] next_knot;
    logic [8:0]            next_start;
    logic [10:0]           x_candidate;

    assign next_knot = knot + 1'b1;

    always_ff @(posedge run_clk) begin
        next_start <= 9'(breakpoint[next_knot]) + 9'd1;
    end

    // knot start and the level it is limited against
    assign x_candidate = {next_start, 2'b00};

    always_ff @(posedge run_clk) begin
        if (state == KNOT) begin
            if (knot == '0) begin
                x_current <= 11'd0;
                equalizing_current <= 10'd0;
            end else if (knot == KNOT_WIDTH'(SEGMENTS)) begin
                x_current <= 11'd1024;
                equalizing_current <= 10'd1023;
            end else begin
                x_current <= (x_candidate > x_previous) ? x_candidate : x_previous;
                equalizing_current <= equalizing[1];
            end
            level_previous <= active_level[knot];
        end
    end

    // anchor interpolation and blend, sharing one multiplier
    logic [2:0]         anchor_index;
    logic [8:0]         anchor_offset;
    logic signed [11:0] anchor_rounded;
    logic signed [11:0] blend_rounded;
    logic [9:0]         anchored_next;
    logic signed [11:0] blended;
    logic signed [11:0] lower_limit;
    logic signed [11:0] upper_limit;

    assign anchor_index = x_current[10] ? 3'd7 : x_current[9:7];
    assign anchor_offset = 9'(x_current - {1'b0, anchor_index, 7'd0});
    assign anchor_rounded = 12'((21'(product) + 21'sd64) >>> 7);
    assign anchored_next = 10'(12'(level_base) + anchor_rounded);
    assign blend_rounded = 12'((21'(product) + 21'sd128) >>> 8);
    assign blended = 12'(anchored) + blend_rounded;
    assign lower_limit = 12'(level_previous) - 12'(darken_step);
    assign upper_limit = 12'(level_previous) + 12'(brighten_step);

    // The limits stay within 0 to 1023 wherever they bind, so the final clamp is implied.
    logic [9:0] level_next;

    always_comb begin
        if (blended < lower_limit) begin
            level_next = 10'(lower_limit);
        end else if (blended > upper_limit) begin
            level_next = 10'(upper_limit);
        end else begin
            level_next = 10'(blended);
        end
    end

    always_ff @(posedge run_clk) begin
        product <= multiplier_a * $signed({1'b0, multiplier_b});
        if (state == LEVEL && step == 5'd0) begin
            level_base <= anchor[anchor_index];
            multiplier_a <= 11'(anchor[4'(anchor_index) + 4'd1]) - 11'(anchor[anchor_index]);
            multiplier_b <= anchor_offset;
        end
        if (state == LEVEL && step == 5'd2) begin
            anchored <= anchored_next;
            multiplier_a <= 11'(equalizing_current) - 11'(anchored_next);
            multiplier_b <= alpha;
        end
        if (new_level_load) begin
            level <= level_next;
        end
    end

    // new levels, in knot order
    always_ff @(posedge new_level_clk) begin
        new_level[SEGMENTS] <= level_next;
        for (int i = 0; i < SEGMENTS; i++) begin
            new_level[i] <= new_level[i + 1];
        end
    end

    // active levels, the limit reference
    always_ff @(posedge level_clk) begin
        for (int i = 0; i <= SEGMENTS; i++) begin
            if (!rst_n) begin
                active_level[i] <= identity_level(i);
            end else begin
                active_level[i] <= new_level[i];
            end
        end
    end

    // linear light of the knot start and of its level
    vpf_pq_eotf u_pq_eotf (
        .clk    (run_clk),
        .code   (eotf_code),
        .linear (eotf_linear)
    );

    always_ff @(posedge run_clk) begin
        if (state == EOTF) begin
            if (step == 5'd0) begin
                eotf_code <= x_current[10] ? 10'd1023 : x_current[9:0];
            end
            if (step == 5'd1) begin
                eotf_code <= level;
            end
            if (step == 5'(EOTF_STAGES + 1)) begin
                denominator <= eotf_linear;
            end
            if (step == 5'(EOTF_STAGES + 2)) begin
                numerator <= eotf_linear;
            end
        end
    end

    // serial divider, restoring, one quotient bit a cycle
    logic [31:0] gain_dividend;
    logic signed [16:0] gain_difference;
    logic signed [29:0] slope_dividend;
    logic [29:0] slope_magnitude;
    logic [10:0] knot_width;
    logic [20:0] remainder_shifted;
    logic        quotient_bit;

    assign gain_dividend = {1'b0, numerator, 13'd0} + 32'(denominator);
    assign gain_difference = 17'(gain_current) - 17'(gain_previous);
    assign knot_width = x_current - x_previous;
    assign slope_dividend = (30'(gain_difference) <<< 11) + 30'(knot_width);
    assign slope_magnitude = slope_dividend[29] ? ~slope_dividend : slope_dividend;
    assign remainder_shifted = {divide_remainder, divide_work[23]};
    assign quotient_bit = remainder_shifted >= {1'b0, divide_divisor};

    always_ff @(posedge run_clk) begin
        if ((state == GAIN || state == SLOPE) && step != 5'd0) begin
            divide_remainder <= quotient_bit ? 20'(remainder_shifted - {1'b0, divide_divisor}) : remainder_shifted[19:0];
            divide_work <= {divide_work[22:0], quotient_bit};
        end else if (state == GAIN) begin
            divide_remainder <= 20'(gain_dividend[31:16]);
            divide_work <= {gain_dividend[15:0], 8'd0};
            divide_divisor <= {1'b0, denominator, 1'b0};
            divide_overflow <= 20'(gain_dividend[31:16]) >= {1'b0, denominator, 1'b0};
        end else if (state == SLOPE) begin
            divide_remainder <= 20'(slope_magnitude[29:24]);
            divide_work <= slope_magnitude[23:0];
            divide_divisor <= {8'd0, knot_width, 1'b0};
            slope_negative <= slope_dividend[29];
        end
    end

    // gain of the knot, with G_0 taken from G_1
    always_ff @(posedge run_clk) begin
        if (state == GAIN && step == 5'd0 && denominator == 18'd0) begin
            gain_current <= 16'(vpf_pkg::GAIN_ONE);
            if (knot == KNOT_WIDTH'(1)) begin
                gain_previous <= 16'(vpf_pkg::GAIN_ONE);
            end
        end else if (state == GAIN && step == 5'd17) begin
            gain_current <= divide_overflow ? 16'hFFFF : divide_work[15:0];
            if (knot == KNOT_WIDTH'(1)) begin
                gain_previous <= divide_overflow ? 16'hFFFF : divide_work[15:0];
            end
        end else if (state == SEND) begin
            gain_previous <= gain_current;
        end
    end

    // slope of the segment that ends at this knot, floor division on the magnitude's complement
    always_ff @(posedge run_clk) begin
        if (state == SLOPE && step == 5'd0) begin
            slope <= 25'd0;
        end else if (state == SLOPE && step == 5'd25) begin
            slope <= slope_negative ? ~{1'b0, divide_work} : {1'b0, divide_work};
        end
    end

    always_ff @(posedge run_clk) begin
        if (state == LEVEL && step == 5'd4 && knot == '0) begin
            x_previous <= 11'd0;
        end else if (state == SEND) begin
            x_previous <= x_current;
        end
    end

    // shadow curve bus, finished word last
    always_ff @(posedge clk) begin
        if (!rst_n || abort || start) begin
            knot_bus.write <= 1'b0;
            knot_bus.finished <= 1'b0;
        end else begin
            knot_bus.write <= state == SEND;
            knot_bus.finished <= state == FINISH && step == 5'd0;
        end
        if (state == SEND) begin
            knot_bus.index <= 5'(knot - 1'b1);
            knot_bus.x <= x_previous;
            knot_bus.gain <= gain_previous;
            knot_bus.slope <= slope;
        end
    end

    // A swap is sent only for a finished curve, never while a run writes the shadow.
    always_ff @(posedge clk) begin
        if (rst_n && swap) begin
            assert (finished) else $error("curve swap without a finished curve");
        end
    end

endmodule
