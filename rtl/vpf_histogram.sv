// Luminance histogram

module vpf_histogram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        frame_start,

    // pixel bins
    input  logic        bin_valid,
    input  logic [7:0]  bin,

    // generator reads
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [47:0] read_data,

    output logic        busy
);

    localparam logic [63:0] BIN_MASK = {8'd0, {24{1'b1}}, 8'd0, {24{1'b1}}};

    logic        entry_valid;
    logic [7:0]  entry_bin;
    logic        request_valid;
    logic [6:0]  request_address;

    logic        lookup_valid;
    logic        lookup_request;
    logic [7:0]  lookup_bin;
    logic        lookup_marked;

    logic        update_valid;
    logic [7:0]  update_bin;
    logic        match_previous;
    logic        match_second;

    logic        previous_valid;
    logic [6:0]  previous_word;
    logic [47:0] previous_data;
    logic [47:0] second_data;

    logic [127:0] record;
    logic         macro_read_enable;
    logic [6:0]   macro_read_address;
    // bits 31 to 24 and 63 to 56 hold no bin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]  macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         macro_write_enable;
    logic [47:0]  source_data;
    logic [47:0]  update_data;

    // register the bin and the generator request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            entry_valid <= bin_valid && !frame_start;
            request_valid <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        entry_bin <= bin;
        request_address <= read_address;
    end

    // read the word of the bin, or the word the generator asks for
    assign macro_read_enable = (entry_valid || request_valid) && !scan_mode;
    assign macro_read_address = entry_valid ? entry_bin[7:1] : request_address;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_request <= 1'b0;
        end else begin
            lookup_valid <= entry_valid && !frame_start;
            lookup_request <= request_valid && !entry_valid;
        end
    end

    always_ff @(posedge clk) begin
        lookup_bin <= entry_bin;
        lookup_marked <= record[macro_read_address];
    end

    // take unmarked words as zero, for the loop and the generator alike
    always_ff @(posedge clk) begin
        if (lookup_valid || lookup_request) begin
            read_data <= lookup_marked ? {macro_read_data[55:32], macro_read_data[23:0]} : 48'd0;
        end
    end

    // compare with the two pixels ahead
    // Pixels in flight at a frame start are dropped, because their counts belong to the old frame and would mark their words in the new one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= lookup_valid && !frame_start;
        end
    end

    always_ff @(posedge clk) begin
        update_bin <= lookup_bin;
        match_previous <= update_valid && (update_bin[7:1] == lookup_bin[7:1]);
        match_second <= previous_valid && (previous_word == lookup_bin[7:1]);
    end

    // increment the bin in the newest copy of its word
    always_comb begin
        if (match_previous) begin
            source_data = previous_data;
        end else if (match_second) begin
            source_data = second_data;
        end else begin
            source_data = read_data;
        end
        update_data = source_data;
        if (update_bin[0]) begin
            update_data[47:24] = source_data[47:24] + 24'd1;
        end else begin
            update_data[23:0] = source_data[23:0] + 24'd1;
        end
    end

    assign macro_write_enable = update_valid && !scan_mode;

    // keep the last two words written
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            previous_valid <= 1'b0;
        end else begin
            previous_valid <= update_valid && !frame_start;
        end
    end

    always_ff @(posedge clk) begin
        previous_word <= update_bin[7:1];
        previous_data <= update_data;
        second_data <= previous_data;
    end

    // mark the words written this frame
    always_ff @(posedge clk) begin
        if (!rst_n || frame_start) begin
            record <= '0;
        end else if (update_valid) begin
            record[update_bin[7:1]] <= 1'b1;
        end
    end

    vpf_sram_128x64 u_ram (
        .clk           (clk),
        .read_enable   (macro_read_enable),
        .read_address  (macro_read_address),
        .read_data     (macro_read_data),
        .write_enable  (macro_write_enable),
        .write_address (update_bin[7:1]),
        .write_data    ({8'd0, update_data[47:24], 8'd0, update_data[23:0]}),
        .write_mask    (BIN_MASK)
    );

    assign busy = entry_valid || lookup_valid || update_valid;

    // check that the generator never reads while pixels are counted
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(entry_valid && request_valid))
                else $error("vpf_histogram: generator read meets a bin update");
        end
    end

endmodule
