// PQ re-encoding

module vpf_pq_oetf (
    input  logic        clk,
    input  logic [17:0] linear,
    output logic [9:0]  code
);

    import vpf_pq_tables_pkg::oetf_knot;
    import vpf_pq_tables_pkg::oetf_direct;

    // Entries 0 to 119 of the lookup hold the knots, and entries 120 to 127 hold the direct
    // codes of linear values 0 to 7 with a zero step, so both cases share one table.
    function automatic logic [9:0] base_of(logic [6:0] index);
        if (index >= 7'd120) begin
            return oetf_direct(index[2:0]);
        end
        return oetf_knot(index);
    endfunction

    function automatic logic [9:0] knot_step(logic [6:0] index);
        if (index >= 7'd120) begin
            return 10'd0;
        end
        return oetf_knot(index + 7'd1) - oetf_knot(index);
    endfunction

    // The steps are read from the generated table, so the interpolation multiplier is only as
    // wide as the largest step.
    function automatic int step_width();
        logic [9:0] largest;
        int width;
        largest = '0;
        for (int j = 0; j < 120; j++) begin
            if (knot_step(7'(j)) > largest) begin
                largest = knot_step(7'(j));
            end
        end
        width = 1;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            if (largest[bit_index]) begin
                width = bit_index + 1;
            end
        end
        return width;
    endfunction

    localparam int STEP_WIDTH = step_width();
    localparam int PRODUCT_WIDTH = STEP_WIDTH + 14;

    // Build both tables at elaboration, so that the steps are constants and not subtractors.
    // They are flat vectors because Icarus takes no packed array parameters.
    function automatic logic [128*10-1:0] bases();
        for (int index = 0; index < 128; index++) begin
            bases[10 * index +: 10] = base_of(7'(index));
        end
    endfunction

    function automatic logic [128*STEP_WIDTH-1:0] steps();
        for (int index = 0; index < 128; index++) begin
            steps[STEP_WIDTH * index +: STEP_WIDTH] = STEP_WIDTH'(knot_step(7'(index)));
        end
    endfunction

    localparam logic [128*10-1:0] BASE = bases();
    localparam logic [128*STEP_WIDTH-1:0] STEP = steps();

    // find the leading one
    logic [18:3] above;
    logic [17:3] leading;
    logic [3:0]  shift_next;
    logic [2:0]  mantissa_next;
    logic [13:0] remainder_next;

    always_comb begin
        above[18] = 1'b0;
        for (int position = 3; position < 18; position++) begin
            above[position] = (linear >> position) != 18'd0;
        end
        shift_next = 4'd0;
        mantissa_next = 3'd0;
        for (int position = 3; position < 18; position++) begin
            leading[position] = linear[position] & !above[position + 1];
            shift_next = shift_next | ({4{leading[position]}} & 4'(position - 3));
            mantissa_next = mantissa_next | ({3{leading[position]}} & linear[position - 1 -: 3]);
        end
        for (int position = 0; position < 14; position++) begin
            remainder_next[position] = linear[position] & above[position + 4];
        end
    end

    logic [6:0]  index;
    logic [3:0]  shift;
    logic [13:0] remainder;

    always_ff @(posedge clk) begin
        if (above[3]) begin
            index <= {shift_next, mantissa_next};
        end else begin
            index <= {4'b1111, linear[2:0]};
        end
        shift <= shift_next;
        remainder <= remainder_next;
    end

    // look up the segment
    logic [9:0]            base;
    logic [STEP_WIDTH-1:0] step;
    logic [3:0]            lookup_shift;
    logic [13:0]           lookup_remainder;

    always_ff @(posedge clk) begin
        base <= BASE[10 * index +: 10];
        step <= STEP[STEP_WIDTH * index +: STEP_WIDTH];
        lookup_shift <= shift;
        lookup_remainder <= remainder;
    end

    // multiply the step by the remainder
    logic [PRODUCT_WIDTH-1:0] product;
    logic [9:0]               product_base;
    logic [3:0]               product_shift;
    logic [PRODUCT_WIDTH-1:0] half;

    assign half = (PRODUCT_WIDTH'(1) << lookup_shift) >> 1;

    always_ff @(posedge clk) begin
        product <= PRODUCT_WIDTH'(step) * PRODUCT_WIDTH'(lookup_remainder) + half;
        product_base <= base;
        product_shift <= lookup_shift;
    end

    // scale down by the segment width
    logic [STEP_WIDTH-1:0] increment;
    logic [9:0]            increment_base;

    always_ff @(posedge clk) begin
        increment <= STEP_WIDTH'(product >> product_shift);
        increment_base <= product_base;
    end

    // add the increment
    logic [9:0] sum;

    always_ff @(posedge clk) begin
        sum <= increment_base + 10'(increment);
    end

    // hold for the fixed pipe latency
    always_ff @(posedge clk) begin
        code <= sum;
    end

endmodule
