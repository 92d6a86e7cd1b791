// Luma and chroma fetch of one pipe

module vpf_fetch #(
    parameter int PIPE = 0
) (
    input  logic                          clk,
    input  logic                          rst_n,

    // frame control
    /* verilator lint_off UNUSEDSIGNAL */
    input  vpf_pkg::config_t              fetch_config,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                          frame_begin,
    input  logic                          abandon,
    output logic                          frame_done,

    // buffer credits
    input  logic [vpf_pkg::SEQ_WIDTH-1:0] luma_released,
    input  logic [vpf_pkg::SEQ_WIDTH-1:0] chroma_released,
    output logic [vpf_pkg::SEQ_WIDTH-1:0] luma_reserved,
    output logic [vpf_pkg::SEQ_WIDTH-1:0] chroma_reserved,

    // requests to the arbiter
    output logic                          luma_request_valid,
    output logic [39:0]                   luma_request_address,
    input  logic                          luma_grant,
    output logic                          chroma_request_valid,
    output logic [39:0]                   chroma_request_address,
    input  logic                          chroma_grant
);

    localparam int RRB_BEATS = vpf_pkg::RRB_DEPTH;
    localparam int SEQ_WIDTH = vpf_pkg::SEQ_WIDTH;
    localparam int OCCUPIED_WIDTH = $clog2(RRB_BEATS) + 1;

    // Addresses are kept in 32-byte units, because every burst reads one aligned tile row.
    logic [12:0]  window_x;
    logic [12:0]  window_width;
    logic         extend_left;
    logic         extend_right;
    logic [10:0]  luma_offset;
    logic [10:0]  chroma_offset;
    logic [8:0]   luma_columns;
    logic [8:0]   chroma_columns;
    logic [14:0]  row_step;
    logic [12:0]  last_line;

    logic         luma_active;
    logic [12:0]  luma_line;
    logic [8:0]   luma_column;
    logic         luma_last_column;
    logic [34:0]  luma_line_address;
    logic [34:0]  luma_address;
    logic [34:0]  luma_sum;
    logic [OCCUPIED_WIDTH-1:0] luma_occupied;
    logic         luma_credit;

    logic         chroma_active;
    logic [12:0]  chroma_line;
    logic [8:0]   chroma_column;
    logic         chroma_lower;
    logic [1:0]   lower_row;
    logic         chroma_last_column;
    logic [34:0]  upper_line_address;
    logic [34:0]  lower_line_address;
    logic [34:0]  upper_address;
    logic [34:0]  lower_address;
    logic [34:0]  lower_sum;
    logic         lower_advance;
    logic [OCCUPIED_WIDTH-1:0] chroma_occupied;
    logic         chroma_credit;

    // window and extension columns
    assign window_x = fetch_config.window_x[PIPE];
    assign window_width = fetch_config.window_width[PIPE];
    assign extend_left = window_x != 13'd0;
    assign extend_right = 14'(window_x) + 14'(window_width) < 14'(fetch_config.plane_width);
    assign luma_offset = {window_x[12:4], 2'd0};
    assign chroma_offset = luma_offset - (extend_left ? 11'd4 : 11'd0);

    // frame constants
    always_ff @(posedge clk) begin
        if (frame_begin) begin
            row_step <= fetch_config.stride[19:5] - 15'd3;
            last_line <= fetch_config.plane_height - 13'd1;
            luma_columns <= window_width[12:4] - 9'd1;
            chroma_columns <= window_width[12:4] - 9'd1 + 9'(extend_left) + 9'(extend_right);
        end
    end

    // Count the occupied slots on the low counter bits only. This is exact because reserved less released always
    // lies within 0 to RRB_BEATS, and it keeps the full-width subtraction off the credit path.
    assign luma_occupied = OCCUPIED_WIDTH'(luma_reserved) - OCCUPIED_WIDTH'(luma_released);
    assign chroma_occupied = OCCUPIED_WIDTH'(chroma_reserved) - OCCUPIED_WIDTH'(chroma_released);

    // Register the credit check for the next cycle. A grant of this cycle already counts as reserved, and the
    // released count is one cycle old, so the check is never more generous than the rule.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            luma_credit <= 1'b0;
            chroma_credit <= 1'b0;
        end else begin
            if (luma_grant) begin
                luma_credit <= luma_occupied <= OCCUPIED_WIDTH'(RRB_BEATS - 4);
            end else begin
                luma_credit <= luma_occupied <= OCCUPIED_WIDTH'(RRB_BEATS - 2);
            end
            if (chroma_grant) begin
                chroma_credit <= chroma_occupied <= OCCUPIED_WIDTH'(RRB_BEATS - 4);
            end else begin
                chroma_credit <= chroma_occupied <= OCCUPIED_WIDTH'(RRB_BEATS - 2);
            end
        end
    end

    // Drop the requests in the cycle of an abandon, so that the flush sees the final reserved count.
    assign luma_request_valid = luma_active && luma_credit && !abandon;
    assign chroma_request_valid = chroma_active && chroma_credit && !abandon;
    assign frame_done = !luma_active && !chroma_active;

    // reserved counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            luma_reserved <= '0;
            chroma_reserved <= '0;
        end else begin
            if (luma_grant) begin
                luma_reserved <= luma_reserved + SEQ_WIDTH'(2);
            end
            if (chroma_grant) begin
                chroma_reserved <= chroma_reserved + SEQ_WIDTH'(2);
            end
        end
    end

    // first line of the window, or the next line with a tile-row step every fourth line
    always_comb begin
        if (frame_begin) begin
            luma_sum = fetch_config.luma_base[39:5] + 35'(luma_offset);
        end else if (luma_line[1:0] == 2'd3) begin
            luma_sum = luma_line_address + 35'(row_step);
        end else begin
            luma_sum = luma_line_address + 35'd1;
        end
    end

    // luma stream
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            luma_active <= 1'b0;
        end else if (frame_begin) begin
            luma_active <= fetch_config.pipe_enable[PIPE];
        end else if (abandon) begin
            luma_active <= 1'b0;
        end else if (luma_grant && luma_last_column && luma_line == last_line) begin
            luma_active <= 1'b0;
        end
    end

    assign luma_last_column = luma_column == luma_columns;

    // Keep the request address in its own register, so that the arbiter sees no adder behind the address.
    always_ff @(posedge clk) begin
        if (frame_begin) begin
            luma_line <= '0;
            luma_column <= '0;
            luma_line_address <= luma_sum;
            luma_address <= luma_sum;
        end else if (luma_grant) begin
            if (luma_last_column) begin
                luma_line <= luma_line + 13'd1;
                luma_column <= '0;
                luma_line_address <= luma_sum;
                luma_address <= luma_sum;
            end else begin
                luma_column <= luma_column + 9'd1;
                luma_address <= luma_address + 35'd4;
            end
        end
    end

    assign luma_request_address = {luma_address, 5'd0};

    // first chroma line, or the next lower line
    always_comb begin
        if (frame_begin) begin
            lower_sum = fetch_config.chroma_base[39:5] + 35'(chroma_offset);
        end else if (lower_row == 2'd3) begin
            lower_sum = lower_line_address + 35'(row_step);
        end else begin
            lower_sum = lower_line_address + 35'd1;
        end
    end

    // advance the lower chroma line on every odd output line except the last
    assign lower_advance = !chroma_line[0] && chroma_line + 13'd1 != last_line;

    // chroma stream
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chroma_active <= 1'b0;
        end else if (frame_begin) begin
            chroma_active <= fetch_config.pipe_enable[PIPE];
        end else if (abandon) begin
            chroma_active <= 1'b0;
        end else if (chroma_grant && chroma_lower && chroma_last_column && chroma_line == last_line) begin
            chroma_active <= 1'b0;
        end
    end

    assign chroma_last_column = chroma_column == chroma_columns;

    // Keep the addresses of the current tile column of both lines in their own registers.
    always_ff @(posedge clk) begin
        if (frame_begin) begin
            chroma_line <= '0;
            chroma_column <= '0;
            chroma_lower <= 1'b0;
            lower_row <= '0;
            upper_line_address <= lower_sum;
            lower_line_address <= lower_sum;
            upper_address <= lower_sum;
            lower_address <= lower_sum;
        end else if (chroma_grant) begin
            chroma_lower <= !chroma_lower;
            if (chroma_lower && chroma_last_column) begin
                chroma_line <= chroma_line + 13'd1;
                chroma_column <= '0;
                if (!chroma_line[0]) begin
                    upper_line_address <= lower_line_address;
                    upper_address <= lower_line_address;
                end else begin
                    upper_address <= upper_line_address;
                end
                if (lower_advance) begin
                    lower_row <= lower_row + 2'd1;
                    lower_line_address <= lower_sum;
                    lower_address <= lower_sum;
                end else begin
                    lower_address <= lower_line_address;
                end
            end else if (chroma_lower) begin
                chroma_column <= chroma_column + 9'd1;
                upper_address <= upper_address + 35'd4;
                lower_address <= lower_address + 35'd4;
            end
        end
    end

    assign chroma_request_address = {chroma_lower ? lower_address : upper_address, 5'd0};

    // check the occupancy that the narrow credit check relies on
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (SEQ_WIDTH'(luma_reserved - luma_released) <= SEQ_WIDTH'(RRB_BEATS))
                else $error("vpf_fetch: luma reserved leads released by more than the buffer");
            assert (SEQ_WIDTH'(chroma_reserved - chroma_released) <= SEQ_WIDTH'(RRB_BEATS))
                else $error("vpf_fetch: chroma reserved leads released by more than the buffer");
        end
    end

endmodule
