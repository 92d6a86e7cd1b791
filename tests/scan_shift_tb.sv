// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int FABRIC_CHAIN = 15;
    localparam real HALF_PERIOD_NS = 5.0;
    localparam int PATTERN_BITS = 256;
    localparam int TAIL_BITS = 16;
    localparam int MAX_SHIFTS = 16384;

    logic clk = 1'b0;
    logic hclk = 1'b0;

    // shift mode, functional inputs idle
    logic         rst_n = 1'b1;
    logic         hresetn = 1'b1;
    logic         scan_en = 1'b1;
    logic         scan_mode = 1'b1;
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

    wire [15:0]  scan_out;
    wire [1:0]   m_axi_arid;
    wire [39:0]  m_axi_araddr;
    wire [7:0]   m_axi_arlen;
    wire [2:0]   m_axi_arsize;
    wire [1:0]   m_axi_arburst;
    wire [3:0]   m_axi_arcache;
    wire [2:0]   m_axi_arprot;
    wire [3:0]   m_axi_arqos;
    wire         m_axi_arvalid;
    wire         m_axi_rready;
    wire         pix0_valid;
    wire [9:0]   pix0_r;
    wire [9:0]   pix0_g;
    wire [9:0]   pix0_b;
    wire         pix1_valid;
    wire [9:0]   pix1_r;
    wire [9:0]   pix1_g;
    wire [9:0]   pix1_b;
    wire         ahb_hreadyout;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hresp;
    wire         irq;

    earwig_vpf dut (.*);

    // expected length and inversion parity of each chain
    int length [CHAINS];
    int invert [CHAINS];

    // pattern and results
    logic pattern [CHAINS * MAX_SHIFTS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    // Sample a chain output after shift k, then present the next pattern bit
    task automatic shift(input int chain, input int k);
        logic expected;
        if (k >= length[chain]) begin
            expected = pattern[chain * MAX_SHIFTS + k - length[chain]] ^ (invert[chain] % 2 == 1);
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
                if (mismatches[chain] == 0)
                    first_mismatch[chain] = k;
                mismatches[chain]++;
            end
        end
        scan_in[chain] = pattern[chain * MAX_SHIFTS + k];
    endtask

    // Clock one domain and shift its chains on each falling edge
    task automatic run_domain(input bit fabric, input int total);
        for (int k = 1; k <= total; k++) begin
            #(HALF_PERIOD_NS);
            if (fabric)
                hclk = 1'b1;
            else
                clk = 1'b1;
            #(HALF_PERIOD_NS);
            if (fabric)
                hclk = 1'b0;
            else
                clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ((chain == FABRIC_CHAIN) == fabric)
                    shift(chain, k);
            end
            if (k % 500 == 0)
                $display("scan_shift: %0d of %0d shifts on %0s", k, total, fabric ? "hclk" : "clk");
        end
    endtask

    int core_shifts;
    int fabric_shifts;
    int given_length;
    int given_invert;
    logic [31:0] seed;
    int failures;

    initial begin
        // Read the chain lengths and parities
        core_shifts = 0;
        fabric_shifts = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), given_length)
                || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), given_invert)) begin
                $display("scan_shift: no length or parity given for chain %0d", chain);
                $display("SCAN SHIFT CHECK FAIL");
                $finish;
            end
            length[chain] = given_length;
            invert[chain] = given_invert;
            if (chain == FABRIC_CHAIN)
                fabric_shifts = given_length + PATTERN_BITS + TAIL_BITS;
            else if (given_length + PATTERN_BITS + TAIL_BITS > core_shifts)
                core_shifts = given_length + PATTERN_BITS + TAIL_BITS;
        end
        if (core_shifts >= MAX_SHIFTS || fabric_shifts >= MAX_SHIFTS) begin
            $display("scan_shift: a chain is longer than the testbench holds");
            $display("SCAN SHIFT CHECK FAIL");
            $finish;
        end

        // Make a pseudo-random pattern per chain, then zeros that flush it through
        for (int chain = 0; chain < CHAINS; chain++) begin
            seed = 32'h1234_5678 + chain * 32'h9E37_79B9;
            for (int k = 0; k < MAX_SHIFTS; k++) begin
                seed = seed ^ (seed << 13);
                seed = seed ^ (seed >> 17);
                seed = seed ^ (seed << 5);
                pattern[chain * MAX_SHIFTS + k] = (k < PATTERN_BITS) ? seed[7] : 1'b0;
            end
            scan_in[chain] = pattern[chain * MAX_SHIFTS];
        end
        $display("scan_shift: scan_en and scan_mode high, %0d shifts on clk, %0d on hclk", core_shifts, fabric_shifts);

        // Shift both domains, hclk a quarter period behind clk
        // A flop of the other domain on a chain then passes its data in the same cycle, so the chain shows one flop short.
        fork
            run_domain(1'b0, core_shifts);
            begin
                #(HALF_PERIOD_NS / 2);
                run_domain(1'b1, fabric_shifts);
            end
        join

        // Report each chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS + TAIL_BITS) begin
                $display("scan_shift: FAIL chain %0d, %0d flops, parity %0d: %0d of %0d bits differ, first after shift %0d",
                         chain, length[chain], invert[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
                failures++;
            end else begin
                $display("scan_shift: chain %0d, %0d flops, parity %0d: %0d bits match", chain, length[chain],
                         invert[chain], compared[chain]);
            end
        end
        $display("FIGURE scan_chains_failing %0d", failures);
        if (failures == 0)
            $display("SCAN SHIFT CHECK PASS");
        else
            $display("SCAN SHIFT CHECK FAIL");
        $finish;
    end

endmodule
