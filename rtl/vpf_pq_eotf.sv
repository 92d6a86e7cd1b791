// PQ linearization

module vpf_pq_eotf (
    input  logic        clk,
    input  logic [9:0]  code,
    output logic [17:0] linear
);

    import vpf_pq_tables_pkg::eotf_table;

    // The table steps are read from the generated table, so the interpolation multiplier is
    // only as wide as the largest step.
    function automatic int step_width();
        logic [17:0] largest;
        int width;
        largest = '0;
        for (int k = 0; k < 64; k++) begin
            if (eotf_table(7'(k + 1)) - eotf_table(7'(k)) > largest) begin
                largest = eotf_table(7'(k + 1)) - eotf_table(7'(k));
            end
        end
        width = 1;
        for (int bit_index = 0; bit_index < 18; bit_index++) begin
            if (largest[bit_index]) begin
                width = bit_index + 1;
            end
        end
        return width;
    endfunction

    localparam int STEP_WIDTH = step_width();
    localparam int PRODUCT_WIDTH = STEP_WIDTH + 4;

    // Build both tables at elaboration, so that the steps are constants and not subtractors.
    // They are flat vectors because Icarus takes no packed array parameters.
    function automatic logic [64*18-1:0] bases();
        for (int k = 0; k < 64; k++) begin
            bases[18 * k +: 18] = eotf_table(7'(k));
        end
    endfunction

    function automatic logic [64*STEP_WIDTH-1:0] steps();
        for (int k = 0; k < 64; k++) begin
            steps[STEP_WIDTH * k +: STEP_WIDTH] = STEP_WIDTH'(eotf_table(7'(k + 1)) - eotf_table(7'(k)));
        end
    endfunction

    localparam logic [64*18-1:0] BASE = bases();
    localparam logic [64*STEP_WIDTH-1:0] STEP = steps();

    // align with the curve lookup
    logic [1:0][9:0] code_delay;

    always_ff @(posedge clk) begin
        code_delay[0] <= code;
        code_delay[1] <= code_delay[0];
    end

    // look up the table
    logic [17:0]           base;
    logic [STEP_WIDTH-1:0] step;
    logic [3:0]            fraction;

    always_ff @(posedge clk) begin
        base <= BASE[18 * code_delay[1][9:4] +: 18];
        step <= STEP[STEP_WIDTH * code_delay[1][9:4] +: STEP_WIDTH];
        fraction <= code_delay[1][3:0];
    end

    // interpolate
    logic [17:0]           held_base;
    logic [STEP_WIDTH-1:0] increment;

    always_ff @(posedge clk) begin
        held_base <= base;
        increment <= STEP_WIDTH'((PRODUCT_WIDTH'(step) * PRODUCT_WIDTH'(fraction) + PRODUCT_WIDTH'(8)) >> 4);
    end

    // add the increment
    always_ff @(posedge clk) begin
        linear <= held_base + 18'(increment);
    end

endmodule
