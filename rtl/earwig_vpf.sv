// Earwig-VPF top level

module earwig_vpf #(
    parameter int SEGMENTS = 16
) (
    // core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // fabric clock and reset
    input  logic         hclk,
    input  logic         hresetn,

    // scan
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // AXI4 read master
    output logic [1:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic [3:0]   m_axi_arcache,
    output logic [2:0]   m_axi_arprot,
    output logic [3:0]   m_axi_arqos,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [1:0]   m_axi_rid,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,

    // frame timing
    input  logic         ft_frame_start,
    input  logic         ft_line_start,

    // pixel outputs, pipe 0
    output logic         pix0_valid,
    output logic [9:0]   pix0_r,
    output logic [9:0]   pix0_g,
    output logic [9:0]   pix0_b,

    // pixel outputs, pipe 1
    output logic         pix1_valid,
    output logic [9:0]   pix1_r,
    output logic [9:0]   pix1_g,
    output logic [9:0]   pix1_b,

    // AHB-Lite slave
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    output logic         irq
);

endmodule
