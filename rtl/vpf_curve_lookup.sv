// Tone curve lookup

module vpf_curve_lookup #(
    parameter int SEGMENTS = 16
) (
    input  logic                      clk,
    input  logic [9:0]                r,
    input  logic [9:0]                g,
    input  logic [9:0]                b,
    input  logic [SEGMENTS-1:0][10:0] knot_x,
    input  logic [SEGMENTS-1:0][15:0] knot_gain,
    input  logic [SEGMENTS-1:0][24:0] knot_slope,
    output logic [7:0]                bin,
    output logic [15:0]               gain
);

    // take the largest channel
    logic [9:0] maximum;

    always_ff @(posedge clk) begin
        if (r >= g && r >= b) begin
            maximum <= r;
        end else if (g >= b) begin
            maximum <= g;
        end else begin
            maximum <= b;
        end
    end

    assign bin = maximum[9:2];

    // compare with every segment start
    logic [SEGMENTS-1:1] reached;
    logic [9:0]          search_code;

    always_ff @(posedge clk) begin
        for (int j = 1; j < SEGMENTS; j++) begin
            reached[j] <= (knot_x[j] <= 11'(maximum));
        end
        search_code <= maximum;
    end

    // The select below relies on segment starts that never decrease. The check passes
    // unknown starts, which the banks hold only before reset.
    always @(posedge clk) begin
        for (int j = 1; j < SEGMENTS; j++) begin
            assert ((knot_x[j] < knot_x[j - 1]) !== 1'b1)
                else $error("vpf_curve_lookup: segment %0d starts at %0d, before segment %0d at %0d", j, knot_x[j], j - 1, knot_x[j - 1]);
        end
    end

    // Segment starts never decrease, so the reached flags form a thermometer code and its last
    // set flag marks the segment. A zero-width segment is passed over because the next start
    // is reached too.
    logic [SEGMENTS:0]   thermometer;
    logic [SEGMENTS-1:0] select;

    assign thermometer = {1'b0, reached, 1'b1};
    assign select = thermometer[SEGMENTS-1:0] & ~thermometer[SEGMENTS:1];

    // select the segment
    logic [10:0] start;
    logic [15:0] start_gain;
    logic [24:0] slope;

    always_comb begin
        start = '0;
        start_gain = '0;
        slope = '0;
        for (int i = 0; i < SEGMENTS; i++) begin
            start = start | ({11{select[i]}} & knot_x[i]);
            start_gain = start_gain | ({16{select[i]}} & knot_gain[i]);
            slope = slope | ({25{select[i]}} & knot_slope[i]);
        end
    end

    logic [9:0]  offset;
    logic [15:0] segment_gain;
    logic [24:0] segment_slope;

    always_ff @(posedge clk) begin
        offset <= 10'(11'(search_code) - start);
        segment_gain <= start_gain;
        segment_slope <= slope;
    end

    // Reduce the ten partial products of slope * offset to a sum and a carry word. Each row
    // enters with its sign bit inverted and without sign extension, and the last row adds
    // the missing -2^24 of every row.
    localparam int WIDTH = 36;
    localparam int ROWS = 11;

    function automatic logic [WIDTH-1:0] sign_constant();
        logic [WIDTH-1:0] constant;
        constant = '0;
        for (int row = 0; row < ROWS - 1; row++) begin
            constant = constant - (WIDTH'(1) << (24 + row));
        end
        return constant;
    endfunction

    localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

    function automatic logic [1:0][WIDTH-1:0] carry_save(logic [24:0] slope_value, logic [9:0] offset_value);
        logic [ROWS-1:0][WIDTH-1:0] level;
        logic [ROWS-1:0][WIDTH-1:0] next;
        logic [24:0]                pattern;
        int                         count;
        int                         groups;
        for (int row = 0; row < ROWS - 1; row++) begin
            pattern = offset_value[row] ? slope_value : '0;
            level[row] = WIDTH'({~pattern[24], pattern[23:0]}) << row;
        end
        level[ROWS - 1] = SIGN_CONSTANT;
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
    logic [1:0][WIDTH-1:0] product;
    logic [15:0]           product_gain;

    always_ff @(posedge clk) begin
        product <= carry_save(segment_slope, offset);
        product_gain <= segment_gain;
    end

    // add to the start gain and clamp
    logic [WIDTH-1:0] total;

    assign total = product[0] + product[1] + WIDTH'({product_gain, 10'd512});

    always_ff @(posedge clk) begin
        if (total[WIDTH-1]) begin
            gain <= 16'd0;
        end else if (total[WIDTH-2:26] != '0) begin
            gain <= 16'hffff;
        end else begin
            gain <= total[25:10];
        end
    end

endmodule
