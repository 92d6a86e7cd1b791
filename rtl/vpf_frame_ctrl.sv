// Frame sequencing

module vpf_frame_ctrl (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // committed set and frame timing port registers
    /* verilator lint_off UNUSEDSIGNAL */
    input  vpf_pkg::config_t  committed_config,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic              ft_frame_start,
    input  logic              ft_line_start,

    // fetch units
    output vpf_pkg::config_t  fetch_config,
    output logic              frame_begin,
    output logic              abandon,
    input  logic [1:0]        fetch_done,

    // pipes
    output vpf_pkg::config_t  display_config,
    output logic [1:0]        line_start,
    output logic              line_odd,
    output logic              frame_start,
    output logic              flush,
    output logic              curve_swap,
    input  logic [1:0]        pipe_busy,
    input  logic [1:0]        pipe_underrun,

    // curve generator
    output logic              generator_start,
    output logic              generator_abort,
    input  logic              generator_busy,
    input  logic              generator_finished,

    // events to the status registers
    output logic              event_underrun0,
    output logic              event_underrun1,
    output logic              event_curve_late,
    output logic              event_frame_start
);

    // fetch set
    logic [1:0]           fetch_pipe_enable;
    logic [3:0]           fetch_axi_cache;
    logic [2:0]           fetch_axi_prot;
    logic [3:0]           fetch_axi_qos;
    logic [12:0]          fetch_plane_width;
    logic [12:0]          fetch_plane_height;
    logic [19:0]          fetch_stride;
    logic [39:0]          fetch_luma_base;
    logic [39:0]          fetch_chroma_base;
    logic [1:0][12:0]     fetch_window_x;
    logic [1:0][12:0]     fetch_window_width;

    // pending display set
    logic [1:0]           pending_pipe_enable;
    logic [12:0]          pending_plane_width;
    logic [12:0]          pending_plane_height;
    logic [1:0][12:0]     pending_window_x;
    logic [1:0][12:0]     pending_window_width;
    logic [2:0][2:0][15:0] pending_csc_coef;
    logic [2:0][10:0]     pending_csc_in_offset;
    logic [2:0][10:0]     pending_csc_out_offset;

    // display set
    logic [1:0]           display_pipe_enable;
    logic [12:0]          display_plane_width;
    logic [12:0]          display_plane_height;
    logic [1:0][12:0]     display_window_x;
    logic [1:0][12:0]     display_window_width;
    logic [2:0][2:0][15:0] display_csc_coef;
    logic [2:0][10:0]     display_csc_in_offset;
    logic [2:0][10:0]     display_csc_out_offset;

    logic                 fetch_clk;
    logic                 pending_clk;
    logic                 display_clk;

    logic                 pending_valid;
    logic                 display_active;
    logic [12:0]          line_count;
    logic                 lines_complete;
    logic                 fetch_finished;
    logic                 frame_incomplete;
    logic                 restart;
    logic                 promote;
    logic                 snapshot;
    logic                 fetch_load;
    logic                 pending_load;
    logic                 display_load;
    logic                 last_line;
    logic                 generator_wait;
    logic [1:0]           settle_count;
    logic                 generator_late;

    // decide at each frame start
    assign lines_complete = line_count == display_plane_height;
    assign fetch_finished = pending_valid || (&fetch_done && !frame_begin);
    assign frame_incomplete = display_active && !(lines_complete && fetch_finished);
    assign restart = ft_frame_start && frame_incomplete;
    assign promote = ft_frame_start && !frame_incomplete && pending_valid;

    // take a snapshot once the display has started the last fetched frame
    assign snapshot = committed_config.enable && &fetch_done && !pending_valid && !frame_begin && !restart;

    assign fetch_load = snapshot || (restart && committed_config.enable);
    assign pending_load = snapshot;
    assign display_load = promote || (restart && committed_config.enable);

    // load the sets from the committed set while in reset, so they return to its reset values
    vpf_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (fetch_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    vpf_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    vpf_clock_gate u_display_gate (
        .clk         (clk),
        .enable      (display_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (display_clk)
    );

    // fetch set
    always_ff @(posedge fetch_clk) begin
        fetch_pipe_enable <= committed_config.pipe_enable;
        fetch_axi_cache <= committed_config.axi_cache;
        fetch_axi_prot <= committed_config.axi_prot;
        fetch_axi_qos <= committed_config.axi_qos;
        fetch_plane_width <= committed_config.plane_width;
        fetch_plane_height <= committed_config.plane_height;
        fetch_stride <= committed_config.stride;
        fetch_luma_base <= committed_config.luma_base;
        fetch_chroma_base <= committed_config.chroma_base;
        fetch_window_x <= committed_config.window_x;
        fetch_window_width <= committed_config.window_width;
    end

    // pending display set
    always_ff @(posedge pending_clk) begin
        pending_pipe_enable <= committed_config.pipe_enable;
        pending_plane_width <= committed_config.plane_width;
        pending_plane_height <= committed_config.plane_height;
        pending_window_x <= committed_config.window_x;
        pending_window_width <= committed_config.window_width;
        pending_csc_coef <= committed_config.csc_coef;
        pending_csc_in_offset <= committed_config.csc_in_offset;
        pending_csc_out_offset <= committed_config.csc_out_offset;
    end

    // display set, straight from the committed set on a restart
    always_ff @(posedge display_clk) begin
        if (promote) begin
            display_pipe_enable <= pending_pipe_enable;
            display_plane_width <= pending_plane_width;
            display_plane_height <= pending_plane_height;
            display_window_x <= pending_window_x;
            display_window_width <= pending_window_width;
            display_csc_coef <= pending_csc_coef;
            display_csc_in_offset <= pending_csc_in_offset;
            display_csc_out_offset <= pending_csc_out_offset;
        end else begin
            display_pipe_enable <= committed_config.pipe_enable;
            display_plane_width <= committed_config.plane_width;
            display_plane_height <= committed_config.plane_height;
            display_window_x <= committed_config.window_x;
            display_window_width <= committed_config.window_width;
            display_csc_coef <= committed_config.csc_coef;
            display_csc_in_offset <= committed_config.csc_in_offset;
            display_csc_out_offset <= committed_config.csc_out_offset;
        end
    end

    // assemble the set views
    always_comb begin
        fetch_config = '0;
        fetch_config.pipe_enable = fetch_pipe_enable;
        fetch_config.axi_cache = fetch_axi_cache;
        fetch_config.axi_prot = fetch_axi_prot;
        fetch_config.axi_qos = fetch_axi_qos;
        fetch_config.plane_width = fetch_plane_width;
        fetch_config.plane_height = fetch_plane_height;
        fetch_config.stride = fetch_stride;
        fetch_config.luma_base = fetch_luma_base;
        fetch_config.chroma_base = fetch_chroma_base;
        fetch_config.window_x = fetch_window_x;
        fetch_config.window_width = fetch_window_width;
    end

    always_comb begin
        display_config = '0;
        display_config.pipe_enable = display_pipe_enable;
        display_config.plane_width = display_plane_width;
        display_config.plane_height = display_plane_height;
        display_config.window_x = display_window_x;
        display_config.window_width = display_window_width;
        display_config.csc_coef = display_csc_coef;
        display_config.csc_in_offset = display_csc_in_offset;
        display_config.csc_out_offset = display_csc_out_offset;
    end

    // frame state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            display_active <= 1'b0;
            frame_begin <= 1'b0;
            abandon <= 1'b0;
            flush <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            frame_begin <= fetch_load;
            abandon <= restart;
            flush <= restart;
            frame_start <= display_load;
            if (snapshot) begin
                pending_valid <= 1'b1;
            end else if (promote || restart) begin
                pending_valid <= 1'b0;
            end
            if (ft_frame_start) begin
                display_active <= display_load;
            end
        end
    end

    // count the lines of the displayed frame, ignoring a line start that meets a frame start
    assign last_line = line_count + 13'd1 == display_plane_height;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_count <= '0;
            line_start <= '0;
            line_odd <= 1'b0;
        end else begin
            line_start <= '0;
            if (ft_frame_start) begin
                line_count <= '0;
            end else if (ft_line_start && display_active && !lines_complete) begin
                line_count <= line_count + 13'd1;
                line_start <= display_pipe_enable;
                line_odd <= line_count[0];
            end
        end
    end

    // Start the generator once the last line has left both pipes. Busy is looked at only three cycles after the
    // last line start, because the pipes raise it a cycle or two after their line start.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            generator_wait <= 1'b0;
            settle_count <= '0;
            generator_start <= 1'b0;
        end else begin
            generator_start <= 1'b0;
            if (ft_frame_start) begin
                generator_wait <= 1'b0;
            end else if (ft_line_start && display_active && !lines_complete && last_line) begin
                generator_wait <= 1'b1;
                settle_count <= 2'd3;
            end else if (generator_wait && settle_count != 2'd0) begin
                settle_count <= settle_count - 2'd1;
            end else if (generator_wait && pipe_busy == 2'b00) begin
                generator_wait <= 1'b0;
                generator_start <= 1'b1;
            end
        end
    end

    // Swap a finished curve at frame start and abort a late one. A run counts from its start request, because
    // the generator raises busy one cycle later.
    assign generator_late = !generator_finished && (generator_busy || generator_start || generator_wait);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            curve_swap <= 1'b0;
            generator_abort <= 1'b0;
            event_curve_late <= 1'b0;
        end else begin
            curve_swap <= ft_frame_start && generator_finished;
            generator_abort <= ft_frame_start && generator_late;
            event_curve_late <= ft_frame_start && generator_late;
        end
    end

    // events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_underrun0 <= 1'b0;
            event_underrun1 <= 1'b0;
            event_frame_start <= 1'b0;
        end else begin
            event_underrun0 <= pipe_underrun[0];
            event_underrun1 <= pipe_underrun[1];
            event_frame_start <= ft_frame_start;
        end
    end

endmodule
