// AXI4 read master

module vpf_axi_read (
    input  logic              clk,
    input  logic              rst_n,

    // stream requests, indexed by ARID
    input  logic [3:0]        request_valid,
    input  logic [3:0][39:0]  request_address,
    output logic [3:0]        request_grant,

    // attributes from the fetch set
    input  logic [3:0]        axi_cache,
    input  logic [2:0]        axi_prot,
    input  logic [3:0]        axi_qos,

    // read address channel
    output logic [1:0]        m_axi_arid,
    output logic [39:0]       m_axi_araddr,
    output logic [7:0]        m_axi_arlen,
    output logic [2:0]        m_axi_arsize,
    output logic [1:0]        m_axi_arburst,
    output logic [3:0]        m_axi_arcache,
    output logic [2:0]        m_axi_arprot,
    output logic [3:0]        m_axi_arqos,
    output logic              m_axi_arvalid,
    input  logic              m_axi_arready,

    // read data channel
    input  logic [1:0]        m_axi_rid,
    input  logic [127:0]      m_axi_rdata,
    input  logic [1:0]        m_axi_rresp,
    input  logic              m_axi_rlast,
    input  logic              m_axi_rvalid,
    output logic              m_axi_rready,

    // beats to the pipes
    output logic [1:0]        luma_beat_valid,
    output logic [1:0]        chroma_beat_valid,
    output logic [127:0]      beat_data,

    // status
    output logic              fabric_error
);

    import vpf_pkg::*;

    logic [3:0]   beat_stream;
    logic [1:0]   beat_id;
    logic [1:0]   beat_resp;
    logic         beat_last;
    logic         drained;
    logic [10:0]  quiet_count;
    logic [3:0]   second_beat;
    logic         beat_seen;
    logic         protocol_error;
    logic [1:0]   last_stream;
    logic [1:0]   select_stream;
    logic         select_found;
    logic [1:0]   candidate;
    logic         address_load;
    logic         port_free;
    logic         hold_valid;
    logic [1:0]   hold_id;
    logic [39:0]  hold_address;
    logic [3:0]   hold_cache;
    logic [2:0]   hold_prot;
    logic [3:0]   hold_qos;

    // fixed burst shape
    assign m_axi_arlen = 8'd1;
    assign m_axi_arsize = 3'd4;
    assign m_axi_arburst = 2'b01;

    // pick the next stream after the last one served
    always_comb begin
        select_stream = last_stream;
        select_found = 1'b0;
        for (int offset = 1; offset <= 4; offset++) begin
            candidate = last_stream + 2'(offset);
            if (!select_found && request_valid[candidate]) begin
                select_stream = candidate;
                select_found = 1'b1;
            end
        end
    end

    // Grant only while the hold register is empty, so that ARREADY reaches the port and hold registers alone and
    // never the grant, which drives the counters and adders of the fetch units across the die.
    assign address_load = drained && select_found && !hold_valid;
    assign port_free = !m_axi_arvalid || m_axi_arready;

    always_comb begin
        request_grant = '0;
        request_grant[select_stream] = address_load;
    end

    // arbitration state, port valid and hold valid
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
            hold_valid <= 1'b0;
            last_stream <= 2'd3;
        end else begin
            if (address_load) begin
                last_stream <= select_stream;
            end
            if (port_free) begin
                m_axi_arvalid <= hold_valid || address_load;
                hold_valid <= 1'b0;
            end else if (address_load) begin
                hold_valid <= 1'b1;
            end
        end
    end

    // address port registers, from the hold register first
    always_ff @(posedge clk) begin
        if (port_free && hold_valid) begin
            m_axi_arid <= hold_id;
            m_axi_araddr <= hold_address;
            m_axi_arcache <= hold_cache;
            m_axi_arprot <= hold_prot;
            m_axi_arqos <= hold_qos;
        end else if (port_free && address_load) begin
            m_axi_arid <= select_stream;
            m_axi_araddr <= request_address[select_stream];
            m_axi_arcache <= axi_cache;
            m_axi_arprot <= axi_prot;
            m_axi_arqos <= axi_qos;
        end
    end

    // take a request granted while the port waits for ARREADY
    always_ff @(posedge clk) begin
        if (!port_free && address_load) begin
            hold_id <= select_stream;
            hold_address <= request_address[select_stream];
            hold_cache <= axi_cache;
            hold_prot <= axi_prot;
            hold_qos <= axi_qos;
        end
    end

    // data port registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axi_rready <= 1'b0;
            beat_stream <= '0;
        end else begin
            m_axi_rready <= 1'b1;
            for (int stream = 0; stream < 4; stream++) begin
                beat_stream[stream] <= m_axi_rvalid && m_axi_rready && m_axi_rid == stream[1:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= m_axi_rdata;
        beat_id <= m_axi_rid;
        beat_resp <= m_axi_rresp;
        beat_last <= m_axi_rlast;
    end

    assign beat_seen = |beat_stream;

    // steer beats once the drain is over
    assign luma_beat_valid[0] = drained && beat_stream[STREAM_LUMA0];
    assign chroma_beat_valid[0] = drained && beat_stream[STREAM_CHROMA0];
    assign luma_beat_valid[1] = drained && beat_stream[STREAM_LUMA1];
    assign chroma_beat_valid[1] = drained && beat_stream[STREAM_CHROMA1];

    // discard beats until the fabric has been quiet long enough
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet_count <= '0;
            drained <= 1'b0;
        end else if (!drained) begin
            if (beat_seen) begin
                quiet_count <= '0;
            end else if (quiet_count == 11'(DRAIN_QUIET_CYCLES - 1)) begin
                drained <= 1'b1;
            end else begin
                quiet_count <= quiet_count + 11'd1;
            end
        end
    end

    // check response and burst length per ID
    assign protocol_error = beat_resp != 2'b00 || beat_last != second_beat[beat_id];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_beat <= '0;
            fabric_error <= 1'b0;
        end else begin
            fabric_error <= drained && beat_seen && protocol_error;
            if (drained && beat_seen) begin
                second_beat[beat_id] <= !second_beat[beat_id];
            end
        end
    end

endmodule
