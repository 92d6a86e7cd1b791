// Configuration transfer and status return

module vpf_cfg_cdc #(
    parameter int SEGMENTS = 16
) (
    input  logic                      scan_en,

    // fabric side
    input  logic                      hclk,
    input  logic                      hresetn,
    input  logic                      commit,
    input  vpf_pkg::config_t          staging_config,
    input  logic [SEGMENTS-1:1][15:0] staging_quantile,
    output logic                      commit_busy,
    output logic [15:0]               commit_count,
    output logic                      core_in_reset,
    output logic                      core_enabled_sync,
    output logic                      event_fabric_error,
    output logic                      event_underrun0,
    output logic                      event_underrun1,
    output logic                      event_curve_late,
    output logic                      event_core_reset,
    output logic                      event_commit_done,
    output logic                      event_frame_start,

    // core side
    input  logic                      clk,
    input  logic                      rst_n,
    output vpf_pkg::config_t          committed_config,
    output logic [SEGMENTS-1:1][15:0] committed_quantile,
    output logic                      commit_applied,
    input  logic                      fabric_error,
    input  logic                      underrun0,
    input  logic                      underrun1,
    input  logic                      curve_late,
    input  logic                      frame_start,
    input  logic                      core_enabled
);

    localparam int EVENTS = 5;

    // BT.2020 limited-range YCbCr to full-range R'G'B'
    localparam logic [8:0][15:0] CSC_COEF_RESET = {
        16'd0, 16'd8798, 16'd4783,
        -16'sd2672, -16'sd770, 16'd4783,
        16'd6896, 16'd0, 16'd4783
    };
    localparam logic [2:0][10:0] CSC_IN_OFFSET_RESET = {-11'sd512, -11'sd512, -11'sd64};

    logic request;
    logic acknowledge;
    logic acknowledge_sync;
    logic request_sync;

    // core reset seen from hclk
    logic core_reset_n_sync;
    logic core_in_reset_last;

    vpf_sync u_core_reset_sync (
        .clk      (hclk),
        .rst_n    (1'b1),
        .async_in (rst_n),
        .sync_out (core_reset_n_sync)
    );

    assign core_in_reset = !core_reset_n_sync;

    always_ff @(posedge hclk) begin
        core_in_reset_last <= core_in_reset;
    end

    assign event_core_reset = core_in_reset && !core_in_reset_last && hresetn;

    // The request and its count see hresetn only at power-up, when the core reset is seen as
    // well, so that a transfer in flight finishes through a fabric reset and is counted.
    logic power_up;
    logic request_done;

    assign power_up = !hresetn && core_in_reset;
    assign request_done = request && acknowledge_sync;
    assign commit_busy = request || acknowledge_sync;
    assign event_commit_done = request_done;

    always_ff @(posedge hclk) begin
        if (power_up) begin
            request <= 1'b0;
            commit_count <= 16'd0;
        end else if (request_done) begin
            request <= 1'b0;
            commit_count <= commit_count + 16'd1;
        end else if (commit && !commit_busy) begin
            request <= 1'b1;
        end
    end

    // held data
    logic hold_clk;
    logic hold_load;

    vpf_pkg::config_t          held_config;
    logic [SEGMENTS-1:1][15:0] held_quantile;

    assign hold_load = commit && !commit_busy && !power_up;

    vpf_clock_gate u_hold_gate (
        .clk         (hclk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        held_config <= staging_config;
        held_quantile <= staging_quantile;
    end

    vpf_sync u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (1'b1),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // core side of the handshake
    logic load;

    vpf_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    assign load = request_sync && !acknowledge;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            commit_applied <= 1'b0;
        end else begin
            acknowledge <= request_sync;
            commit_applied <= load;
        end
    end

    // committed set
    logic committed_clk;

    vpf_clock_gate u_committed_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (committed_clk)
    );

    always_ff @(posedge committed_clk) begin
        if (!rst_n) begin
            committed_config.enable <= 1'b0;
            committed_config.pipe_enable <= 2'b00;
            committed_config.axi_cache <= 4'd3;
            committed_config.axi_prot <= 3'd0;
            committed_config.axi_qos <= 4'd0;
            committed_config.plane_width <= 13'd3840;
            committed_config.plane_height <= 13'd2160;
            committed_config.stride <= 20'd30720;
            committed_config.luma_base <= 40'd0;
            committed_config.chroma_base <= 40'd0;
            committed_config.window_x <= '0;
            committed_config.window_width <= {13'd3840, 13'd3840};
            committed_config.csc_coef <= CSC_COEF_RESET;
            committed_config.csc_in_offset <= CSC_IN_OFFSET_RESET;
            committed_config.csc_out_offset <= '0;
            for (int k = 0; k < 9; k++) begin
                committed_config.anchor[k] <= (k == 8) ? 10'd1023 : 10'(128 * k);
            end
            committed_config.blend <= 9'd128;
            committed_config.brighten_step <= 10'd16;
            committed_config.darken_step <= 10'd16;
            for (int i = 1; i < SEGMENTS; i++) begin
                committed_quantile[i] <= 16'((65536 * i) / SEGMENTS);
            end
        end else begin
            committed_config <= held_config;
            committed_quantile <= held_quantile;
        end
    end

    // event toggles
    logic [EVENTS-1:0] core_events;
    logic [EVENTS-1:0] event_toggle;
    logic [EVENTS-1:0] event_toggle_sync;
    logic [EVENTS-1:0] event_toggle_last;
    logic [EVENTS-1:0] event_toggle_older;
    logic [EVENTS-1:0] hclk_events;

    assign core_events = {frame_start, curve_late, underrun1, underrun0, fabric_error};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_toggle <= '0;
        end else begin
            event_toggle <= event_toggle ^ core_events;
        end
    end

    vpf_sync #(
        .WIDTH (EVENTS)
    ) u_event_sync (
        .clk      (hclk),
        .rst_n    (1'b1),
        .async_in (event_toggle),
        .sync_out (event_toggle_sync)
    );

    // A core reset clears the toggles, which can reach hclk one edge ahead of the reset itself.
    // Compare one stage late and mask while the core is seen in reset to drop that false event.
    always_ff @(posedge hclk) begin
        event_toggle_last <= event_toggle_sync;
        event_toggle_older <= event_toggle_last;
    end

    assign hclk_events = (event_toggle_last ^ event_toggle_older) & {EVENTS{!core_in_reset}};
    assign event_fabric_error = hclk_events[0];
    assign event_underrun0 = hclk_events[1];
    assign event_underrun1 = hclk_events[2];
    assign event_curve_late = hclk_events[3];
    assign event_frame_start = hclk_events[4];

    // core enable level
    vpf_sync u_enabled_sync (
        .clk      (hclk),
        .rst_n    (1'b1),
        .async_in (core_enabled),
        .sync_out (core_enabled_sync)
    );

endmodule
