// Earwig-VPF top level

module earwig_vpf #(
    parameter int SEGMENTS = 12
) (
    // core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // fabric clock and reset
    input  logic         hclk,
    input  logic         hresetn,

    // scan
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // AXI4 read master
    output logic [1:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic [3:0]   m_axi_arcache,
    output logic [2:0]   m_axi_arprot,
    output logic [3:0]   m_axi_arqos,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [1:0]   m_axi_rid,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,

    // frame timing
    input  logic         ft_frame_start,
    input  logic         ft_line_start,

    // pixel outputs, pipe 0
    output logic         pix0_valid,
    output logic [9:0]   pix0_r,
    output logic [9:0]   pix0_g,
    output logic [9:0]   pix0_b,

    // pixel outputs, pipe 1
    output logic         pix1_valid,
    output logic [9:0]   pix1_r,
    output logic [9:0]   pix1_g,
    output logic [9:0]   pix1_b,

    // AHB-Lite slave
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    output logic         irq
);

    import vpf_pkg::*;

    // frame timing port registers
    logic ft_frame_start_port;
    logic ft_line_start_port;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ft_frame_start_port <= 1'b0;
            ft_line_start_port <= 1'b0;
        end else begin
            ft_frame_start_port <= ft_frame_start;
            ft_line_start_port <= ft_line_start;
        end
    end

    // the flow stitches the scan chains
    assign scan_out = '0;

    // configuration transfer
    config_t                  staging_config;
    logic [SEGMENTS-1:1][15:0] staging_quantile;
    logic                     commit;
    logic                     commit_busy;
    logic [15:0]              commit_count;
    logic                     core_in_reset;
    logic                     core_enabled_sync;
    logic                     status_fabric_error;
    logic                     status_underrun0;
    logic                     status_underrun1;
    logic                     status_curve_late;
    logic                     status_core_reset;
    logic                     status_commit_done;
    logic                     status_frame_start;
    config_t                  committed_config;
    logic [SEGMENTS-1:1][15:0] committed_quantile;

    // core events
    logic                     fabric_error;
    logic                     event_underrun0;
    logic                     event_underrun1;
    logic                     event_curve_late;
    logic                     event_frame_start;

    // fetch and AXI
    config_t                  fetch_config;
    logic                     frame_begin;
    logic                     abandon;
    logic [1:0]               fetch_done;
    logic [3:0]               request_valid;
    logic [3:0][39:0]         request_address;
    logic [3:0]               request_grant;
    logic [1:0][SEQ_WIDTH-1:0] luma_reserved;
    logic [1:0][SEQ_WIDTH-1:0] chroma_reserved;
    logic [1:0][SEQ_WIDTH-1:0] luma_released;
    logic [1:0][SEQ_WIDTH-1:0] chroma_released;
    logic [1:0]               luma_beat_valid;
    logic [1:0]               chroma_beat_valid;
    logic [127:0]             beat_data;

    // display and curve
    config_t                  display_config;
    logic [1:0]               line_start;
    logic                     line_odd;
    logic                     frame_start;
    logic                     flush;
    logic                     curve_swap;
    logic [1:0]               pipe_busy;
    logic [1:0]               pipe_underrun;
    logic                     generator_start;
    logic                     generator_abort;
    logic                     generator_busy;
    logic                     generator_finished;
    logic                     hist_read_enable;
    logic [6:0]               hist_read_address;
    logic [1:0][47:0]         hist_read_data;
    knot_bus_t                knot_bus;

    vpf_regs #(
        .SEGMENTS (SEGMENTS)
    ) u_regs (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .irq                (irq),
        .staging_config     (staging_config),
        .staging_quantile   (staging_quantile),
        .commit             (commit),
        .commit_busy        (commit_busy),
        .commit_count       (commit_count),
        .core_in_reset      (core_in_reset),
        .core_enabled       (core_enabled_sync),
        .event_fabric_error (status_fabric_error),
        .event_underrun0    (status_underrun0),
        .event_underrun1    (status_underrun1),
        .event_curve_late   (status_curve_late),
        .event_core_reset   (status_core_reset),
        .event_commit_done  (status_commit_done),
        .event_frame_start  (status_frame_start)
    );

    vpf_cfg_cdc #(
        .SEGMENTS (SEGMENTS)
    ) u_cfg_cdc (
        .scan_en            (scan_en),
        .hclk               (hclk),
        .hresetn            (hresetn),
        .commit             (commit),
        .staging_config     (staging_config),
        .staging_quantile   (staging_quantile),
        .commit_busy        (commit_busy),
        .commit_count       (commit_count),
        .core_in_reset      (core_in_reset),
        .core_enabled_sync  (core_enabled_sync),
        .event_fabric_error (status_fabric_error),
        .event_underrun0    (status_underrun0),
        .event_underrun1    (status_underrun1),
        .event_curve_late   (status_curve_late),
        .event_core_reset   (status_core_reset),
        .event_commit_done  (status_commit_done),
        .event_frame_start  (status_frame_start),
        .clk                (clk),
        .rst_n              (rst_n),
        .committed_config   (committed_config),
        .committed_quantile (committed_quantile),
        /* verilator lint_off PINCONNECTEMPTY */
        .commit_applied     (),
        /* verilator lint_on PINCONNECTEMPTY */
        .fabric_error       (fabric_error),
        .underrun0          (event_underrun0),
        .underrun1          (event_underrun1),
        .curve_late         (event_curve_late),
        .frame_start        (event_frame_start),
        .core_enabled       (committed_config.enable)
    );

    vpf_frame_ctrl u_frame_ctrl (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .committed_config   (committed_config),
        .ft_frame_start     (ft_frame_start_port),
        .ft_line_start      (ft_line_start_port),
        .fetch_config       (fetch_config),
        .frame_begin        (frame_begin),
        .abandon            (abandon),
        .fetch_done         (fetch_done),
        .display_config     (display_config),
        .line_start         (line_start),
        .line_odd           (line_odd),
        .frame_start        (frame_start),
        .flush              (flush),
        .curve_swap         (curve_swap),
        .pipe_busy          (pipe_busy),
        .pipe_underrun      (pipe_underrun),
        .generator_start    (generator_start),
        .generator_abort    (generator_abort),
        .generator_busy     (generator_busy),
        .generator_finished (generator_finished),
        .event_underrun0    (event_underrun0),
        .event_underrun1    (event_underrun1),
        .event_curve_late   (event_curve_late),
        .event_frame_start  (event_frame_start)
    );

    vpf_fetch #(
        .PIPE (0)
    ) u_fetch0 (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .fetch_config           (fetch_config),
        .frame_begin            (frame_begin),
        .abandon                (abandon),
        .frame_done             (fetch_done[0]),
        .luma_released          (luma_released[0]),
        .chroma_released        (chroma_released[0]),
        .luma_reserved          (luma_reserved[0]),
        .chroma_reserved        (chroma_reserved[0]),
        .luma_request_valid     (request_valid[STREAM_LUMA0]),
        .luma_request_address   (request_address[STREAM_LUMA0]),
        .luma_grant             (request_grant[STREAM_LUMA0]),
        .chroma_request_valid   (request_valid[STREAM_CHROMA0]),
        .chroma_request_address (request_address[STREAM_CHROMA0]),
        .chroma_grant           (request_grant[STREAM_CHROMA0])
    );

    vpf_fetch #(
        .PIPE (1)
    ) u_fetch1 (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .fetch_config           (fetch_config),
        .frame_begin            (frame_begin),
        .abandon                (abandon),
        .frame_done             (fetch_done[1]),
        .luma_released          (luma_released[1]),
        .chroma_released        (chroma_released[1]),
        .luma_reserved          (luma_reserved[1]),
        .chroma_reserved        (chroma_reserved[1]),
        .luma_request_valid     (request_valid[STREAM_LUMA1]),
        .luma_request_address   (request_address[STREAM_LUMA1]),
        .luma_grant             (request_grant[STREAM_LUMA1]),
        .chroma_request_valid   (request_valid[STREAM_CHROMA1]),
        .chroma_request_address (request_address[STREAM_CHROMA1]),
        .chroma_grant           (request_grant[STREAM_CHROMA1])
    );

    vpf_axi_read u_axi_read (
        .clk               (clk),
        .rst_n             (rst_n),
        .request_valid     (request_valid),
        .request_address   (request_address),
        .request_grant     (request_grant),
        .axi_cache         (fetch_config.axi_cache),
        .axi_prot          (fetch_config.axi_prot),
        .axi_qos           (fetch_config.axi_qos),
        .m_axi_arid        (m_axi_arid),
        .m_axi_araddr      (m_axi_araddr),
        .m_axi_arlen       (m_axi_arlen),
        .m_axi_arsize      (m_axi_arsize),
        .m_axi_arburst     (m_axi_arburst),
        .m_axi_arcache     (m_axi_arcache),
        .m_axi_arprot      (m_axi_arprot),
        .m_axi_arqos       (m_axi_arqos),
        .m_axi_arvalid     (m_axi_arvalid),
        .m_axi_arready     (m_axi_arready),
        .m_axi_rid         (m_axi_rid),
        .m_axi_rdata       (m_axi_rdata),
        .m_axi_rresp       (m_axi_rresp),
        .m_axi_rlast       (m_axi_rlast),
        .m_axi_rvalid      (m_axi_rvalid),
        .m_axi_rready      (m_axi_rready),
        .luma_beat_valid   (luma_beat_valid),
        .chroma_beat_valid (chroma_beat_valid),
        .beat_data         (beat_data),
        .fabric_error      (fabric_error)
    );

    vpf_pipe #(
        .SEGMENTS (SEGMENTS),
        .PIPE     (0)
    ) u_pipe0 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .display_config    (display_config),
        .line_start        (line_start[0]),
        .line_odd          (line_odd),
        .frame_start       (frame_start),
        .flush             (flush),
        .luma_reserved     (luma_reserved[0]),
        .chroma_reserved   (chroma_reserved[0]),
        .luma_released     (luma_released[0]),
        .chroma_released   (chroma_released[0]),
        .luma_beat_valid   (luma_beat_valid[0]),
        .chroma_beat_valid (chroma_beat_valid[0]),
        .beat_data         (beat_data),
        .hist_read_enable  (hist_read_enable),
        .hist_read_address (hist_read_address),
        .hist_read_data    (hist_read_data[0]),
        .knot_bus          (knot_bus),
        .curve_swap        (curve_swap),
        .pix_valid         (pix0_valid),
        .pix_r             (pix0_r),
        .pix_g             (pix0_g),
        .pix_b             (pix0_b),
        .underrun          (pipe_underrun[0]),
        .busy              (pipe_busy[0])
    );

    vpf_pipe #(
        .SEGMENTS (SEGMENTS),
        .PIPE     (1)
    ) u_pipe1 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .display_config    (display_config),
        .line_start        (line_start[1]),
        .line_odd          (line_odd),
        .frame_start       (frame_start),
        .flush             (flush),
        .luma_reserved     (luma_reserved[1]),
        .chroma_reserved   (chroma_reserved[1]),
        .luma_released     (luma_released[1]),
        .chroma_released   (chroma_released[1]),
        .luma_beat_valid   (luma_beat_valid[1]),
        .chroma_beat_valid (chroma_beat_valid[1]),
        .beat_data         (beat_data),
        .hist_read_enable  (hist_read_enable),
        .hist_read_address (hist_read_address),
        .hist_read_data    (hist_read_data[1]),
        .knot_bus          (knot_bus),
        .curve_swap        (curve_swap),
        .pix_valid         (pix1_valid),
        .pix_r             (pix1_r),
        .pix_g             (pix1_g),
        .pix_b             (pix1_b),
        .underrun          (pipe_underrun[1]),
        .busy              (pipe_busy[1])
    );

    vpf_curve_gen #(
        .SEGMENTS (SEGMENTS)
    ) u_curve_gen (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .start              (generator_start),
        .abort              (generator_abort),
        .swap               (curve_swap),
        .busy               (generator_busy),
        .finished           (generator_finished),
        .committed_config   (committed_config),
        .committed_quantile (committed_quantile),
        .hist_read_enable   (hist_read_enable),
        .hist_read_address  (hist_read_address),
        .hist_read_data0    (hist_read_data[0]),
        .hist_read_data1    (hist_read_data[1]),
        .knot_bus           (knot_bus)
    );

endmodule
