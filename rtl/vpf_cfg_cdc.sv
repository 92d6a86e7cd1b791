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

    // committed set at reset, equal to the staging registers at reset
    function automatic vpf_pkg::config_t config_reset();
        vpf_pkg::config_t value;
        value = '0;
        value.axi_cache = 4'd3;
        value.plane_width = 13'd3840;
        value.plane_height = 13'd2160;
        value.stride = 20'd30720;
        value.window_width = {13'd3840, 13'd3840};
        value.csc_coef = {
            16'd0, 16'd8799, 16'd4783,
            -16'sd2672, -16'sd770, 16'd4783,
            16'd6896, 16'd0, 16'd4783
        };
        value.csc_in_offset = {-11'sd512, -11'sd512, -11'sd64};
        value.anchor = {10'd1023, 10'd896, 10'd768, 10'd640, 10'd512, 10'd384, 10'd256, 10'd128, 10'd0};
        value.blend = 9'd128;
        value.brighten_step = 10'd16;
        value.darken_step = 10'd16;
        return value;
    endfunction

    function automatic logic [SEGMENTS-1:1][15:0] quantile_reset();
        logic [SEGMENTS-1:1][15:0] value;
        for (int i = 1; i < SEGMENTS; i++) begin
            value[i] = 16'((65536 * i) / SEGMENTS);
        end
        return value;
    endfunction

    localparam logic [$bits(vpf_pkg::config_t)-1:0] CONFIG_RESET = config_reset();
    localparam logic [16*(SEGMENTS-1)-1:0] QUANTILE_RESET = quantile_reset();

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
            committed_config <= CONFIG_RESET;
            committed_quantile <= QUANTILE_RESET;
        end else begin
            committed_config <= held_config;
            committed_quantile <= held_quantile;
        end
    end

    // Return events by a four-phase handshake each. Events that meet an open handshake wait in
    // a pending bit and are merged, which the sticky flags allow, and a core reset drops only
    // the request, which the fabric side never takes as an event.
    logic [EVENTS-1:0] core_events;
    logic [EVENTS-1:0] event_pending;
    logic [EVENTS-1:0] event_request;
    logic [EVENTS-1:0] event_request_sync;
    logic [EVENTS-1:0] event_acknowledge;
    logic [EVENTS-1:0] event_acknowledge_sync;
    logic [EVENTS-1:0] event_open;

    assign core_events = {frame_start, curve_late, underrun1, underrun0, fabric_error};
    assign event_open = ~event_request & ~event_acknowledge_sync & (event_pending | core_events);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_pending <= '0;
            event_request <= '0;
        end else begin
            event_pending <= (event_pending | core_events) & ~event_open;
            event_request <= (event_request & ~event_acknowledge_sync) | event_open;
        end
    end

    vpf_sync #(
        .WIDTH (EVENTS)
    ) u_event_request_sync (
        .clk      (hclk),
        .rst_n    (1'b1),
        .async_in (event_request),
        .sync_out (event_request_sync)
    );

    always_ff @(posedge hclk) begin
        event_acknowledge <= event_request_sync;
    end

    vpf_sync #(
        .WIDTH (EVENTS)
    ) u_event_acknowledge_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (event_acknowledge),
        .sync_out (event_acknowledge_sync)
    );

    assign event_fabric_error = event_request_sync[0] && !event_acknowledge[0];
    assign event_underrun0 = event_request_sync[1] && !event_acknowledge[1];
    assign event_underrun1 = event_request_sync[2] && !event_acknowledge[2];
    assign event_curve_late = event_request_sync[3] && !event_acknowledge[3];
    assign event_frame_start = event_request_sync[4] && !event_acknowledge[4];

    // core enable level
    vpf_sync u_enabled_sync (
        .clk      (hclk),
        .rst_n    (1'b1),
        .async_in (core_enabled),
        .sync_out (core_enabled_sync)
    );

endmodule
