// Chroma upsampler

module vpf_chroma_up (
    input  logic            clk,
    input  logic            odd,
    input  logic [9:0]      y_in,
    input  logic [3:0][9:0] near_cb,
    input  logic [3:0][9:0] near_cr,
    input  logic [3:0][9:0] far_cb,
    input  logic [3:0][9:0] far_cr,
    output logic [9:0]      y,
    output logic [9:0]      cb,
    output logic [9:0]      cr
);

    function automatic logic [9:0] vertical(logic [9:0] near, logic [9:0] far);
        return 10'((12'(near) * 12'd3 + 12'(far) + 12'd2) >> 2);
    endfunction

    function automatic logic [11:0] horizontal(logic [3:0][9:0] taps, logic odd_pixel);
        logic [10:0] inner;
        logic [10:0] outer;
        inner = 11'(taps[1]) + 11'(taps[2]);
        outer = 11'(taps[0]) + 11'(taps[3]);
        if (odd_pixel) begin
            return 12'((16'(inner) * 16'd9 - 16'(outer) + 16'd8) >> 4);
        end
        return {2'b00, taps[1]};
    endfunction

    function automatic logic [9:0] clamp_code(logic [11:0] filtered);
        if (filtered[11]) begin
            return 10'd0;
        end
        if (filtered[10]) begin
            return 10'd1023;
        end
        return filtered[9:0];
    endfunction

    // filter vertically
    logic [3:0][9:0] vertical_cb;
    logic [3:0][9:0] vertical_cr;
    logic [9:0]      luma_vertical;
    logic            odd_vertical;

    always_ff @(posedge clk) begin
        for (int tap = 0; tap < 4; tap++) begin
            vertical_cb[tap] <= vertical(near_cb[tap], far_cb[tap]);
            vertical_cr[tap] <= vertical(near_cr[tap], far_cr[tap]);
        end
        luma_vertical <= y_in;
        odd_vertical <= odd;
    end

    // filter horizontally
    logic [11:0] horizontal_cb;
    logic [11:0] horizontal_cr;
    logic [9:0]  luma_horizontal;

    always_ff @(posedge clk) begin
        horizontal_cb <= horizontal(vertical_cb, odd_vertical);
        horizontal_cr <= horizontal(vertical_cr, odd_vertical);
        luma_horizontal <= luma_vertical;
    end

    // clamp to 10 bits
    always_ff @(posedge clk) begin
        cb <= clamp_code(horizontal_cb);
        cr <= clamp_code(horizontal_cr);
        y <= luma_horizontal;
    end

endmodule
