// Colour space matrix

module vpf_csc (
    input  logic                  clk,
    input  logic [9:0]            y,
    input  logic [9:0]            cb,
    input  logic [9:0]            cr,
    input  logic [2:0][2:0][15:0] csc_coef,
    input  logic [2:0][10:0]      csc_in_offset,
    input  logic [2:0][10:0]      csc_out_offset,
    output logic [9:0]            r,
    output logic [9:0]            g,
    output logic [9:0]            b
);

    localparam int WIDTH = 30;
    localparam int DIGITS = 6;
    localparam int ROWS = 3 * DIGITS + 1;

    // Each partial product enters the tree with its sign bit inverted and without sign
    // extension. This constant adds the missing -2^17 of every row.
    function automatic logic [WIDTH-1:0] sign_constant();
        logic [WIDTH-1:0] constant;
        constant = '0;
        for (int k = 0; k < 3; k++) begin
            for (int digit = 0; digit < DIGITS; digit++) begin
                constant = constant - (WIDTH'(1) << (2 * digit + 17));
            end
        end
        return constant;
    endfunction

    localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

    // Radix-4 Booth rows of the three products, reduced to a sum and a carry word with 3:2
    // compressors. The +1 of a negated row is placed in the empty low bits of the next row
    // of the same product.
    function automatic logic [1:0][WIDTH-1:0] carry_save(logic [2:0][15:0] coef, logic [2:0][DIGITS-1:0] single,
                                                         logic [2:0][DIGITS-1:0] double, logic [2:0][DIGITS-1:0] negate);
        logic [ROWS-1:0][WIDTH-1:0] level;
        logic [ROWS-1:0][WIDTH-1:0] next;
        logic [15:0]                multiplicand;
        logic [17:0]                magnitude;
        logic [17:0]                pattern;
        logic [WIDTH-1:0]           row_bits;
        logic [DIGITS-1:0]          digit_single;
        logic [DIGITS-1:0]          digit_double;
        logic [DIGITS-1:0]          digit_negate;
        logic [1:0]                 negate_count;
        int                         count;
        int                         groups;
        for (int k = 0; k < 3; k++) begin
            multiplicand = coef[k];
            digit_single = single[k];
            digit_double = double[k];
            digit_negate = negate[k];
            for (int digit = 0; digit < DIGITS; digit++) begin
                magnitude = '0;
                if (digit_single[digit]) begin
                    magnitude = {multiplicand[15], multiplicand[15], multiplicand};
                end
                if (digit_double[digit]) begin
                    magnitude = {multiplicand[15], multiplicand, 1'b0};
                end
                pattern = digit_negate[digit] ? ~magnitude : magnitude;
                row_bits = WIDTH'({~pattern[17], pattern[16:0]}) << (2 * digit);
                if (digit > 0) begin
                    row_bits[2 * digit - 2] = digit_negate[digit - 1];
                end
                level[DIGITS * k + digit] = row_bits;
            end
        end
        negate_count = 2'(negate[0][DIGITS - 1]) + 2'(negate[1][DIGITS - 1]) + 2'(negate[2][DIGITS - 1]);
        level[ROWS - 1] = SIGN_CONSTANT | (WIDTH'(negate_count) << (2 * DIGITS - 2));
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

    // add input offsets and recode
    logic [2:0][11:0]       shifted;
    logic [2:0][DIGITS-1:0] single;
    logic [2:0][DIGITS-1:0] double;
    logic [2:0][DIGITS-1:0] negate;

    assign shifted[0] = 12'(y) + {csc_in_offset[0][10], csc_in_offset[0]};
    assign shifted[1] = 12'(cb) + {csc_in_offset[1][10], csc_in_offset[1]};
    assign shifted[2] = 12'(cr) + {csc_in_offset[2][10], csc_in_offset[2]};

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            single[k] <= booth_single(shifted[k]);
            double[k] <= booth_double(shifted[k]);
            negate[k] <= booth_negate(shifted[k]);
        end
    end

    function automatic logic [DIGITS-1:0] booth_single(logic [11:0] operand);
        logic [12:0] extended;
        extended = {operand, 1'b0};
        for (int digit = 0; digit < DIGITS; digit++) begin
            booth_single[digit] = extended[2 * digit + 1] ^ extended[2 * digit];
        end
    endfunction

    function automatic logic [DIGITS-1:0] booth_double(logic [11:0] operand);
        logic [12:0] extended;
        extended = {operand, 1'b0};
        for (int digit = 0; digit < DIGITS; digit++) begin
            booth_double[digit] = (extended[2 * digit + 2] ^ extended[2 * digit + 1]) & !(extended[2 * digit + 1] ^ extended[2 * digit]);
        end
    endfunction

    // A window of 111 is a zero digit, so it is not negated.
    function automatic logic [DIGITS-1:0] booth_negate(logic [11:0] operand);
        logic [12:0] extended;
        extended = {operand, 1'b0};
        for (int digit = 0; digit < DIGITS; digit++) begin
            booth_negate[digit] = extended[2 * digit + 2] & !(extended[2 * digit + 1] & extended[2 * digit]);
        end
    endfunction

    // form the partial products
    logic [2:0][1:0][WIDTH-1:0] partial;

    assign partial[0] = carry_save(csc_coef[0], single, double, negate);
    assign partial[1] = carry_save(csc_coef[1], single, double, negate);
    assign partial[2] = carry_save(csc_coef[2], single, double, negate);

    // register the bits that carry information
    // For every input, bit 29 of the sum word is set and bits 2 to 0 of the carry word are
    // clear. None of them is registered, and the sum word's bits 2 to 0 go too, because with
    // a clear carry word below bit 3 they never carry into the bits that the result keeps.
    logic [2:0][WIDTH-2:3] product_sum;
    logic [2:0][WIDTH-1:3] product_carry;

    for (genvar k = 0; k < 3; k++) begin : g_product
        always_ff @(posedge clk) begin
            product_sum[k] <= partial[k][0][WIDTH-2:3];
            product_carry[k] <= partial[k][1][WIDTH-1:3];
        end
    end

    // The final add is split at bit 16 over two stages. The low half gives bits 15 to 12 of
    // the result and a carry of up to 2, and the high half is added together with the clamp.
    function automatic logic [5:0] low_half(logic [12:0] sum_bits, logic [12:0] carry_bits, logic [3:0] offset_low);
        return 6'((15'(sum_bits) + 15'(carry_bits) + 15'({offset_low, 9'h100})) >> 9);
    endfunction

    logic [2:0][5:0]  low;
    logic [2:0][12:0] high_sum;
    logic [2:0][13:0] high_carry;

    for (genvar k = 0; k < 3; k++) begin : g_half
        always_ff @(posedge clk) begin
            low[k] <= low_half(product_sum[k][15:3], product_carry[k][15:3], csc_out_offset[k][3:0]);
            high_sum[k] <= product_sum[k][WIDTH-2:16];
            high_carry[k] <= product_carry[k][WIDTH-1:16];
        end
    end

    // add the high half with the set bit 29 and clamp
    function automatic logic [9:0] clamp_code(logic [5:0] low_bits, logic [12:0] sum_bits, logic [13:0] carry_bits, logic [6:0] offset_high);
        logic [13:0] high;
        high = {1'b1, sum_bits} + carry_bits + {{7{offset_high[6]}}, offset_high} + 14'(low_bits[5:4]);
        if (high[13]) begin
            return 10'd0;
        end
        if (high[12:6] != 7'd0) begin
            return 10'd1023;
        end
        return {high[5:0], low_bits[3:0]};
    endfunction

    always_ff @(posedge clk) begin
        r <= clamp_code(low[0], high_sum[0], high_carry[0], csc_out_offset[0][10:4]);
        g <= clamp_code(low[1], high_sum[1], high_carry[1], csc_out_offset[1][10:4]);
        b <= clamp_code(low[2], high_sum[2], high_carry[2], csc_out_offset[2][10:4]);
    end

endmodule
