// AHB-Lite register file

module vpf_regs #(
    parameter int SEGMENTS = 16
) (
    input  logic                      hclk,
    input  logic                      hresetn,

    // AHB-Lite slave
    input  logic                      ahb_hsel,
    input  logic [11:0]               ahb_haddr,
    input  logic [1:0]                ahb_htrans,
    input  logic                      ahb_hwrite,
    input  logic [2:0]                ahb_hsize,
    input  logic [31:0]               ahb_hwdata,
    input  logic                      ahb_hready,
    output logic                      ahb_hreadyout,
    output logic [31:0]               ahb_hrdata,
    output logic                      ahb_hresp,
    output logic                      irq,

    // staging set and commit request
    output vpf_pkg::config_t          staging_config,
    output logic [SEGMENTS-1:1][15:0] staging_quantile,
    output logic                      commit,

    // transfer and core status
    input  logic                      commit_busy,
    input  logic [15:0]               commit_count,
    input  logic                      core_in_reset,
    input  logic                      core_enabled,

    // status events, one hclk cycle each
    input  logic                      event_fabric_error,
    input  logic                      event_underrun0,
    input  logic                      event_underrun1,
    input  logic                      event_curve_late,
    input  logic                      event_core_reset,
    input  logic                      event_commit_done,
    input  logic                      event_frame_start
);

    // word addresses
    localparam logic [9:0] WORD_ID = 10'd0;
    localparam logic [9:0] WORD_CTRL = 10'd1;
    localparam logic [9:0] WORD_COMMIT = 10'd2;
    localparam logic [9:0] WORD_STATUS = 10'd3;
    localparam logic [9:0] WORD_IRQ_STATUS = 10'd4;
    localparam logic [9:0] WORD_IRQ_ENABLE = 10'd5;
    localparam logic [9:0] WORD_AXI_ATTR = 10'd6;
    localparam logic [9:0] WORD_PLANE_SIZE = 10'd8;
    localparam logic [9:0] WORD_STRIDE = 10'd9;
    localparam logic [9:0] WORD_LUMA_BASE_LO = 10'd10;
    localparam logic [9:0] WORD_LUMA_BASE_HI = 10'd11;
    localparam logic [9:0] WORD_CHROMA_BASE_LO = 10'd12;
    localparam logic [9:0] WORD_CHROMA_BASE_HI = 10'd13;
    localparam logic [9:0] WORD_WINDOW = 10'd16;
    localparam logic [9:0] WORD_CSC_COEF = 10'd20;
    localparam logic [9:0] WORD_CSC_IN_OFFSET = 10'd29;
    localparam logic [9:0] WORD_CSC_OUT_OFFSET = 10'd32;
    localparam logic [9:0] WORD_ANCHOR = 10'd36;
    localparam logic [9:0] WORD_BLEND = 10'd45;
    localparam logic [9:0] WORD_LIMITS = 10'd46;
    localparam logic [9:0] WORD_QUANTILE = 10'd64;

    localparam logic [31:0] ID_VALUE = {16'h5646, 8'h01, 8'(SEGMENTS)};

    // BT.2020 limited-range YCbCr to full-range R'G'B'
    localparam logic [143:0] CSC_COEF_RESET = {
        16'd0, 16'd8799, 16'd4783,
        -16'sd2672, -16'sd770, 16'd4783,
        16'd6896, 16'd0, 16'd4783
    };
    localparam logic [32:0] CSC_IN_OFFSET_RESET = {-11'sd512, -11'sd512, -11'sd64};
    localparam logic [89:0] ANCHOR_RESET = {
        10'd1023, 10'd896, 10'd768, 10'd640, 10'd512, 10'd384, 10'd256, 10'd128, 10'd0
    };

    function automatic logic [SEGMENTS-1:1][15:0] quantile_reset();
        logic [SEGMENTS-1:1][15:0] value;
        for (int i = 1; i < SEGMENTS; i++) begin
            value[i] = 16'((65536 * i) / SEGMENTS);
        end
        return value;
    endfunction

    localparam logic [16*(SEGMENTS-1)-1:0] QUANTILE_RESET = quantile_reset();

    // staging registers
    logic                   enable;
    logic [1:0]             pipe_enable;
    logic [3:0]             axi_cache;
    logic [2:0]             axi_prot;
    logic [3:0]             axi_qos;
    logic [12:0]            plane_width;
    logic [12:0]            plane_height;
    logic [19:0]            stride;
    logic [39:0]            luma_base;
    logic [39:0]            chroma_base;
    logic [1:0][12:0]       window_x;
    logic [1:0][12:0]       window_width;
    logic [8:0][15:0]       csc_coef;
    logic [2:0][10:0]       csc_in_offset;
    logic [2:0][10:0]       csc_out_offset;
    logic [8:0][9:0]        anchor;
    logic [8:0]             blend;
    logic [9:0]             brighten_step;
    logic [9:0]             darken_step;
    logic [6:0]             irq_status;
    logic [6:0]             irq_enable;
    logic                   commit_held;

    always_comb begin
        staging_config = '0;
        staging_config.enable = enable;
        staging_config.pipe_enable = pipe_enable;
        staging_config.axi_cache = axi_cache;
        staging_config.axi_prot = axi_prot;
        staging_config.axi_qos = axi_qos;
        staging_config.plane_width = plane_width;
        staging_config.plane_height = plane_height;
        staging_config.stride = stride;
        staging_config.luma_base = luma_base;
        staging_config.chroma_base = chroma_base;
        staging_config.window_x = window_x;
        staging_config.window_width = window_width;
        staging_config.csc_coef = csc_coef;
        staging_config.csc_in_offset = csc_in_offset;
        staging_config.csc_out_offset = csc_out_offset;
        staging_config.anchor = anchor;
        staging_config.blend = blend;
        staging_config.brighten_step = brighten_step;
        staging_config.darken_step = darken_step;
    end

    // address phase
    logic       transfer;
    logic       size_error;
    logic [9:0] address_word;

    assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
    assign size_error = ahb_hsize != 3'd2;
    assign address_word = ahb_haddr[11:2];

    // data phase of a write
    logic       write_pending;
    logic [9:0] write_word;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= transfer && ahb_hwrite && !size_error;
        end
    end

    always_ff @(posedge hclk) begin
        if (transfer) begin
            write_word <= address_word;
        end
    end

    // two-cycle error response
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end else if (transfer && size_error) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
        end else if (!ahb_hreadyout) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b1;
        end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end
    end

    // register writes
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            enable <= 1'b0;
            pipe_enable <= 2'b00;
            axi_cache <= 4'd3;
            axi_prot <= 3'd0;
            axi_qos <= 4'd0;
            plane_width <= 13'd3840;
            plane_height <= 13'd2160;
            stride <= 20'd30720;
            luma_base <= 40'd0;
            chroma_base <= 40'd0;
            window_x <= '0;
            window_width <= {13'd3840, 13'd3840};
            csc_coef <= CSC_COEF_RESET;
            csc_in_offset <= CSC_IN_OFFSET_RESET;
            csc_out_offset <= '0;
            anchor <= ANCHOR_RESET;
            blend <= 9'd128;
            brighten_step <= 10'd16;
            darken_step <= 10'd16;
            staging_quantile <= QUANTILE_RESET;
            irq_enable <= 7'd0;
        end else if (write_pending) begin
            case (write_word)
                WORD_CTRL: begin
                    enable <= ahb_hwdata[0];
                    pipe_enable <= ahb_hwdata[2:1];
                end
                WORD_IRQ_ENABLE: begin
                    irq_enable <= ahb_hwdata[6:0];
                end
                WORD_AXI_ATTR: begin
                    axi_cache <= ahb_hwdata[3:0];
                    axi_prot <= ahb_hwdata[6:4];
                    axi_qos <= ahb_hwdata[11:8];
                end
                WORD_PLANE_SIZE: begin
                    plane_width <= ahb_hwdata[12:0];
                    plane_height <= ahb_hwdata[28:16];
                end
                WORD_STRIDE: begin
                    stride <= ahb_hwdata[19:0];
                end
                WORD_LUMA_BASE_LO: begin
                    luma_base[31:0] <= ahb_hwdata;
                end
                WORD_LUMA_BASE_HI: begin
                    luma_base[39:32] <= ahb_hwdata[7:0];
                end
                WORD_CHROMA_BASE_LO: begin
                    chroma_base[31:0] <= ahb_hwdata;
                end
                WORD_CHROMA_BASE_HI: begin
                    chroma_base[39:32] <= ahb_hwdata[7:0];
                end
                WORD_BLEND: begin
                    blend <= ahb_hwdata[8:0];
                end
                WORD_LIMITS: begin
                    brighten_step <= ahb_hwdata[9:0];
                    darken_step <= ahb_hwdata[25:16];
                end
                default: begin
                end
            endcase
            for (int pipe = 0; pipe < 2; pipe++) begin
                if (write_word == WORD_WINDOW + 10'(pipe)) begin
                    window_x[pipe] <= ahb_hwdata[12:0];
                    window_width[pipe] <= ahb_hwdata[28:16];
                end
            end
            for (int n = 0; n < 9; n++) begin
                if (write_word == WORD_CSC_COEF + 10'(n)) begin
                    csc_coef[n] <= ahb_hwdata[15:0];
                end
            end
            for (int k = 0; k < 3; k++) begin
                if (write_word == WORD_CSC_IN_OFFSET + 10'(k)) begin
                    csc_in_offset[k] <= ahb_hwdata[10:0];
                end
                if (write_word == WORD_CSC_OUT_OFFSET + 10'(k)) begin
                    csc_out_offset[k] <= ahb_hwdata[10:0];
                end
            end
            for (int k = 0; k < 9; k++) begin
                if (write_word == WORD_ANCHOR + 10'(k)) begin
                    anchor[k] <= ahb_hwdata[9:0];
                end
            end
            for (int i = 1; i < SEGMENTS; i++) begin
                if (write_word == WORD_QUANTILE + 10'(i - 1)) begin
                    staging_quantile[i] <= ahb_hwdata[15:0];
                end
            end
        end
    end

    // interrupt flags, set wins over clear
    logic [6:0] irq_events;
    logic [6:0] irq_clear;

    assign irq_events = {
        event_frame_start,
        event_commit_done,
        event_core_reset,
        event_curve_late,
        event_underrun1,
        event_underrun0,
        event_fabric_error
    };
    assign irq_clear = (write_pending && write_word == WORD_IRQ_STATUS) ? ahb_hwdata[6:0] : 7'd0;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            irq_status <= 7'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= irq_events | (irq_status & ~irq_clear);
            irq <= |(irq_status & irq_enable);
        end
    end

    // commit request, held while a transfer is in progress
    logic commit_write;
    logic transfer_busy;
    logic commit_next;
    logic commit_held_next;

    assign commit_write = write_pending && write_word == WORD_COMMIT && ahb_hwdata[0];
    assign transfer_busy = commit || commit_busy;
    assign commit_next = (commit_write || commit_held) && !transfer_busy;
    assign commit_held_next = (commit_write || commit_held) && transfer_busy;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            commit <= 1'b0;
            commit_held <= 1'b0;
        end else begin
            commit <= commit_next;
            commit_held <= commit_held_next;
        end
    end

    // Report the commit state as it stands after this edge, so that a read of STATUS right after
    // a COMMIT write already shows it busy or held.
    logic [31:0] status_value;

    assign status_value = {
        commit_count,
        12'd0,
        core_enabled,
        core_in_reset,
        commit_held_next,
        commit_busy || commit || commit_next
    };

    // read multiplexer
    logic [31:0] register_value;

    always_comb begin
        register_value = 32'd0;
        case (address_word)
            WORD_ID: register_value = ID_VALUE;
            WORD_CTRL: register_value[2:0] = {pipe_enable, enable};
            WORD_STATUS: register_value = status_value;
            WORD_IRQ_STATUS: register_value[6:0] = irq_status;
            WORD_IRQ_ENABLE: register_value[6:0] = irq_enable;
            WORD_AXI_ATTR: register_value[11:0] = {axi_qos, 1'b0, axi_prot, axi_cache};
            WORD_PLANE_SIZE: register_value = {3'd0, plane_height, 3'd0, plane_width};
            WORD_STRIDE: register_value[19:0] = stride;
            WORD_LUMA_BASE_LO: register_value = luma_base[31:0];
            WORD_LUMA_BASE_HI: register_value[7:0] = luma_base[39:32];
            WORD_CHROMA_BASE_LO: register_value = chroma_base[31:0];
            WORD_CHROMA_BASE_HI: register_value[7:0] = chroma_base[39:32];
            WORD_BLEND: register_value[8:0] = blend;
            WORD_LIMITS: register_value = {6'd0, darken_step, 6'd0, brighten_step};
            default: begin
            end
        endcase
        for (int pipe = 0; pipe < 2; pipe++) begin
            if (address_word == WORD_WINDOW + 10'(pipe)) begin
                register_value = {3'd0, window_width[pipe], 3'd0, window_x[pipe]};
            end
        end
        for (int n = 0; n < 9; n++) begin
            if (address_word == WORD_CSC_COEF + 10'(n)) begin
                register_value = {16'd0, csc_coef[n]};
            end
        end
        for (int k = 0; k < 3; k++) begin
            if (address_word == WORD_CSC_IN_OFFSET + 10'(k)) begin
                register_value = {21'd0, csc_in_offset[k]};
            end
            if (address_word == WORD_CSC_OUT_OFFSET + 10'(k)) begin
                register_value = {21'd0, csc_out_offset[k]};
            end
        end
        for (int k = 0; k < 9; k++) begin
            if (address_word == WORD_ANCHOR + 10'(k)) begin
                register_value = {22'd0, anchor[k]};
            end
        end
        for (int i = 1; i < SEGMENTS; i++) begin
            if (address_word == WORD_QUANTILE + 10'(i - 1)) begin
                register_value = {16'd0, staging_quantile[i]};
            end
        end
    end

    // writable bits of each register
    logic [31:0] writable_mask;

    always_comb begin
        writable_mask = 32'd0;
        case (address_word)
            WORD_CTRL: writable_mask = 32'h0000_0007;
            WORD_IRQ_ENABLE: writable_mask = 32'h0000_007F;
            WORD_AXI_ATTR: writable_mask = 32'h0000_0F7F;
            WORD_PLANE_SIZE: writable_mask = 32'h1FFF_1FFF;
            WORD_STRIDE: writable_mask = 32'h000F_FFFF;
            WORD_LUMA_BASE_LO: writable_mask = 32'hFFFF_FFFF;
            WORD_LUMA_BASE_HI: writable_mask = 32'h0000_00FF;
            WORD_CHROMA_BASE_LO: writable_mask = 32'hFFFF_FFFF;
            WORD_CHROMA_BASE_HI: writable_mask = 32'h0000_00FF;
            WORD_BLEND: writable_mask = 32'h0000_01FF;
            WORD_LIMITS: writable_mask = 32'h03FF_03FF;
            default: begin
            end
        endcase
        if (address_word >= WORD_WINDOW && address_word < WORD_WINDOW + 10'd2) begin
            writable_mask = 32'h1FFF_1FFF;
        end
        if (address_word >= WORD_CSC_COEF && address_word < WORD_CSC_COEF + 10'd9) begin
            writable_mask = 32'h0000_FFFF;
        end
        if (address_word >= WORD_CSC_IN_OFFSET && address_word < WORD_CSC_OUT_OFFSET + 10'd3) begin
            writable_mask = 32'h0000_07FF;
        end
        if (address_word >= WORD_ANCHOR && address_word < WORD_ANCHOR + 10'd9) begin
            writable_mask = 32'h0000_03FF;
        end
        if (address_word >= WORD_QUANTILE && address_word < WORD_QUANTILE + 10'(SEGMENTS - 1)) begin
            writable_mask = 32'h0000_FFFF;
        end
    end

    // Pass the data of a write in its data phase to a read of the same register in this address
    // phase, because the read data register loads before the write lands.
    logic        write_hit;
    logic [31:0] read_value;

    assign write_hit = write_pending && write_word == address_word;

    always_comb begin
        read_value = register_value;
        if (write_hit) begin
            if (address_word == WORD_IRQ_STATUS) begin
                read_value[6:0] = irq_status & ~ahb_hwdata[6:0];
            end else begin
                read_value = (register_value & ~writable_mask) | (ahb_hwdata & writable_mask);
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            ahb_hrdata <= 32'd0;
        end else if (transfer && !ahb_hwrite && !size_error) begin
            ahb_hrdata <= read_value;
        end
    end

endmodule
