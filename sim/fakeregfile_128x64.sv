// Register file macro model, 128 x 64, with the LEF's pins

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] mem [0:127];

    // Read a word that is written on the same edge returns X, as the macro does not order the two ports.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in) && (wmask_in != 64'd0))
                rdata_out <= 64'bx;
            else
                rdata_out <= mem[raddr_in];
        end
    end

    always_ff @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
