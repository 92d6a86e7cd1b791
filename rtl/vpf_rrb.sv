// Read-return buffer

module vpf_rrb (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_mode,

    // returned beats
    input  logic                          beat_valid,
    input  logic [127:0]                  beat_data,

    // scheduled reads
    input  logic                          read_enable,
    input  logic [vpf_pkg::SEQ_WIDTH-1:0] read_sequence,
    output logic [127:0]                  read_data,
    output logic                          read_underrun,

    // consumption and flush
    input  logic [3:0]                    consume_count,
    input  logic                          flush,
    input  logic [vpf_pkg::SEQ_WIDTH-1:0] reserved,
    output logic [vpf_pkg::SEQ_WIDTH-1:0] consumed,
    output logic [vpf_pkg::SEQ_WIDTH-1:0] released
);

    import vpf_pkg::*;

    logic [SEQ_WIDTH-1:0] arrived;
    logic [SEQ_WIDTH-1:0] arrived_to_consumed;
    logic [SEQ_WIDTH-1:0] read_to_arrived;
    logic [SEQ_WIDTH-1:0] consumed_to_arrived;
    logic                 beat_late;
    logic                 read_ahead;
    logic                 consumed_behind;
    logic                 write_enable;
    logic                 macro_read_enable;

    // Compare sequence numbers modulo 2^SEQ_WIDTH. The schedule never waits, so consumption can lead arrival by
    // a whole frame of beats in a fabric stall, and a narrower difference would take a late beat for a new one.
    assign arrived_to_consumed = consumed - arrived;
    assign read_to_arrived = arrived - read_sequence;
    assign consumed_to_arrived = arrived - consumed;
    assign beat_late = (arrived_to_consumed != '0) && !arrived_to_consumed[SEQ_WIDTH-1];
    assign read_ahead = (read_to_arrived == '0) || read_to_arrived[SEQ_WIDTH-1];
    assign consumed_behind = (consumed_to_arrived != '0) && !consumed_to_arrived[SEQ_WIDTH-1];

    // count arrivals and discard late beats
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrived <= '0;
        end else if (beat_valid) begin
            arrived <= arrived + SEQ_WIDTH'(1);
        end
    end

    assign write_enable = beat_valid && !beat_late && !scan_mode;

    // advance consumption, or jump to the reserved count on a flush
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            consumed <= '0;
        end else if (flush) begin
            consumed <= reserved;
        end else begin
            consumed <= consumed + SEQ_WIDTH'(consume_count);
        end
    end

    // release slots that have both arrived and been consumed
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            released <= '0;
        end else if (consumed_behind) begin
            released <= consumed;
        end else begin
            released <= arrived;
        end
    end

    // flag reads of beats that have not arrived
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_underrun <= 1'b0;
        end else begin
            read_underrun <= read_enable && read_ahead;
        end
    end

    assign macro_read_enable = read_enable && !scan_mode;

    // beat storage, low and high halves
    vpf_sram_128x64 u_ram_low (
        .clk           (clk),
        .read_enable   (macro_read_enable),
        .read_address  (read_sequence[6:0]),
        .read_data     (read_data[63:0]),
        .write_enable  (write_enable),
        .write_address (arrived[6:0]),
        .write_data    (beat_data[63:0]),
        .write_mask    ({64{1'b1}})
    );

    vpf_sram_128x64 u_ram_high (
        .clk           (clk),
        .read_enable   (macro_read_enable),
        .read_address  (read_sequence[6:0]),
        .read_data     (read_data[127:64]),
        .write_enable  (write_enable),
        .write_address (arrived[6:0]),
        .write_data    (beat_data[127:64]),
        .write_mask    ({64{1'b1}})
    );

    // check that no slot is read and written in one cycle unless the read underruns
    always @(posedge clk) begin
        if (rst_n && read_enable && write_enable && !read_ahead) begin
            assert (read_sequence[6:0] != arrived[6:0])
                else $error("vpf_rrb: slot %0d read and written in one cycle", arrived[6:0]);
        end
    end

endmodule
