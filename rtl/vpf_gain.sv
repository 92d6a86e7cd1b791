// Tone gain

module vpf_gain (
    input  logic        clk,
    input  logic [17:0] linear_r,
    input  logic [17:0] linear_g,
    input  logic [17:0] linear_b,
    input  logic [15:0] gain,
    output logic [17:0] scaled_r,
    output logic [17:0] scaled_g,
    output logic [17:0] scaled_b
);

    localparam int ROWS = 16;
    localparam int WIDTH = 34;

    // Reduce the partial products to a sum and a carry word with 3:2 compressors, so that the
    // carry-propagate add falls into the next stage.
    function automatic logic [1:0][WIDTH-1:0] carry_save(logic [17:0] linear, logic [15:0] factor);
        logic [ROWS-1:0][WIDTH-1:0] level;
        logic [ROWS-1:0][WIDTH-1:0] next;
        int count;
        int groups;
        for (int row = 0; row < ROWS; row++) begin
            level[row] = factor[row] ? WIDTH'(linear) << row : '0;
        end
        count = ROWS;
        while (count > 2) begin
            groups = count / 3;
            next = '0;
            for (int group = 0; group < groups; group++) begin
                next[2 * group] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
                next[2 * group + 1] = majority(level[3 * group], level[3 * group + 1], level[3 * group + 2]) << 1;
            end
            for (int row = 3 * groups; row < count; row++) begin
                next[row - groups] = level[row];
            end
            count = count - groups;
            level = next;
        end
        return level[1:0];
    endfunction

    function automatic logic [WIDTH-1:0] majority(logic [WIDTH-1:0] first, logic [WIDTH-1:0] second, logic [WIDTH-1:0] third);
        return (first & second) | (first & third) | (second & third);
    endfunction

    // form the partial products
    logic [2:0][1:0][WIDTH-1:0] product;

    always_ff @(posedge clk) begin
        product[0] <= carry_save(linear_r, gain);
        product[1] <= carry_save(linear_g, gain);
        product[2] <= carry_save(linear_b, gain);
    end

    // add and round
    function automatic logic [21:0] round_product(logic [1:0][WIDTH-1:0] words);
        return 22'((words[0] + words[1] + WIDTH'(2048)) >> 12);
    endfunction

    logic [2:0][21:0] rounded;

    always_ff @(posedge clk) begin
        rounded[0] <= round_product(product[0]);
        rounded[1] <= round_product(product[1]);
        rounded[2] <= round_product(product[2]);
    end

    // saturate to 18 bits
    always_ff @(posedge clk) begin
        scaled_r <= saturate(rounded[0]);
        scaled_g <= saturate(rounded[1]);
        scaled_b <= saturate(rounded[2]);
    end

    function automatic logic [17:0] saturate(logic [21:0] value);
        if (value[21:18] != 4'd0) begin
            return 18'h3ffff;
        end
        return value[17:0];
    endfunction

endmodule
