// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_HALF_NS = 0.4444;
    localparam real HCLK_HALF_NS = 1.25;
    localparam int RESET_CYCLES = 10;
    localparam int RUN_CYCLES = 200;
    localparam int CONTROL_COUNT = 7;

    // clocks and resets
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;

    always #(CLK_HALF_NS) clk = ~clk;
    always #(HCLK_HALF_NS) hclk = ~hclk;

    // inputs held idle
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [15:0]  scan_in = '0;
    logic         m_axi_arready = 1'b0;
    logic [1:0]   m_axi_rid = '0;
    logic [127:0] m_axi_rdata = '0;
    logic [1:0]   m_axi_rresp = '0;
    logic         m_axi_rlast = 1'b0;
    logic         m_axi_rvalid = 1'b0;
    logic         ft_frame_start = 1'b0;
    logic         ft_line_start = 1'b0;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready = 1'b1;

    // outputs
    logic [15:0]  scan_out;
    logic [1:0]   m_axi_arid;
    logic [39:0]  m_axi_araddr;
    logic [7:0]   m_axi_arlen;
    logic [2:0]   m_axi_arsize;
    logic [1:0]   m_axi_arburst;
    logic [3:0]   m_axi_arcache;
    logic [2:0]   m_axi_arprot;
    logic [3:0]   m_axi_arqos;
    logic         m_axi_arvalid;
    logic         m_axi_rready;
    logic         pix0_valid;
    logic [9:0]   pix0_r;
    logic [9:0]   pix0_g;
    logic [9:0]   pix0_b;
    logic         pix1_valid;
    logic [9:0]   pix1_r;
    logic [9:0]   pix1_g;
    logic [9:0]   pix1_b;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         irq;

    earwig_vpf dut (.*);

    // unknown samples per output
    string names [CONTROL_COUNT + 3] = '{
        "m_axi_arvalid", "m_axi_rready", "pix0_valid", "pix1_valid",
        "ahb_hreadyout", "ahb_hresp", "irq",
        "m_axi_ar payload", "pix0 data", "pix1 data"
    };
    int unknown [CONTROL_COUNT + 3];
    int first_ns [CONTROL_COUNT + 3];
    int core_samples = 0;
    int fabric_samples = 0;
    logic checking = 1'b0;

    // Count an unknown sample and print the first one of each output
    task automatic note(input int index, input logic is_unknown);
        if (is_unknown) begin
            if (unknown[index] == 0) begin
                first_ns[index] = int'($realtime);
                $display("reset_x: %s unknown at %0t", names[index], $realtime);
            end
            unknown[index]++;
        end
    endtask

    // Sample the core outputs mid-cycle
    always @(negedge clk) begin
        if (checking) begin
            core_samples++;
            note(0, ^m_axi_arvalid === 1'bx);
            note(1, ^m_axi_rready === 1'bx);
            note(2, ^pix0_valid === 1'bx);
            note(3, ^pix1_valid === 1'bx);
            if (m_axi_arvalid === 1'b1) begin
                note(7, (^m_axi_arid === 1'bx) || (^m_axi_araddr === 1'bx) || (^m_axi_arlen === 1'bx)
                     || (^m_axi_arsize === 1'bx) || (^m_axi_arburst === 1'bx) || (^m_axi_arcache === 1'bx)
                     || (^m_axi_arprot === 1'bx) || (^m_axi_arqos === 1'bx));
            end
            if (pix0_valid === 1'b1) begin
                note(8, (^pix0_r === 1'bx) || (^pix0_g === 1'bx) || (^pix0_b === 1'bx));
            end
            if (pix1_valid === 1'b1) begin
                note(9, (^pix1_r === 1'bx) || (^pix1_g === 1'bx) || (^pix1_b === 1'bx));
            end
        end
    end

    // Sample the fabric outputs mid-cycle
    always @(negedge hclk) begin
        if (checking) begin
            fabric_samples++;
            note(4, ^ahb_hreadyout === 1'bx);
            note(5, ^ahb_hresp === 1'bx);
            note(6, ^irq === 1'bx);
        end
    end

    int failures;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        $display("reset_x: all state unknown, both resets asserted, every input idle");

        // Hold both resets for RESET_CYCLES of the slower clock
        repeat (RESET_CYCLES) @(posedge hclk);
        repeat (RESET_CYCLES) @(posedge clk);
        $display("reset_x: resets held %0d hclk cycles, checking outputs from %0t", RESET_CYCLES, $realtime);
        checking = 1'b1;

        // Release each reset on its own clock, as the reset controller does
        @(negedge hclk);
        hresetn = 1'b1;
        $display("reset_x: hresetn released at %0t", $realtime);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        $display("reset_x: rst_n released at %0t", $realtime);

        // Run both domains after reset
        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
            @(posedge hclk);
            if (cycle % 50 == 0) begin
                $display("reset_x: %0d hclk cycles after reset, %0d core and %0d fabric samples",
                         cycle, core_samples, fabric_samples);
            end
        end

        // Report each output
        failures = 0;
        foreach (names[index]) begin
            if (unknown[index] != 0) begin
                $display("reset_x: FAIL %s unknown in %0d samples, first at %0d ns", names[index], unknown[index], first_ns[index]);
                failures++;
            end else begin
                $display("reset_x: %s known throughout", names[index]);
            end
        end
        $display("FIGURE reset_x_unknown_outputs %0d", failures);
        if (core_samples < RUN_CYCLES || fabric_samples < RUN_CYCLES) begin
            $display("reset_x: FAIL only %0d core and %0d fabric samples", core_samples, fabric_samples);
            failures++;
        end
        if (failures == 0)
            $display("RESET X CHECK PASS");
        else
            $display("RESET X CHECK FAIL");
        $finish;
    end

endmodule
