// Earwig-VPF shared types

package vpf_pkg;

    // pixel path timing
    localparam int READ_TO_OUTPUT = 24;
    localparam int LUMA_READ_OFFSET = 4;

    // read-return buffers
    localparam int RRB_DEPTH = 128;
    localparam int SEQ_WIDTH = 24;

    // drain after a core reset
    localparam int DRAIN_QUIET_CYCLES = 2048;

    // gain and curve formats
    localparam int GAIN_WIDTH = 16;
    localparam int GAIN_ONE = 4096;
    localparam int SLOPE_WIDTH = 25;
    localparam int KNOT_X_WIDTH = 11;

    // AXI stream numbers (ARID)
    localparam logic [1:0] STREAM_LUMA0 = 2'd0;
    localparam logic [1:0] STREAM_CHROMA0 = 2'd1;
    localparam logic [1:0] STREAM_LUMA1 = 2'd2;
    localparam logic [1:0] STREAM_CHROMA1 = 2'd3;

    // committed configuration, quantiles aside
    typedef struct packed {
        logic               enable;
        logic [1:0]         pipe_enable;
        logic [3:0]         axi_cache;
        logic [2:0]         axi_prot;
        logic [3:0]         axi_qos;
        logic [12:0]        plane_width;
        logic [12:0]        plane_height;
        logic [19:0]        stride;
        logic [39:0]        luma_base;
        logic [39:0]        chroma_base;
        logic [1:0][12:0]   window_x;
        logic [1:0][12:0]   window_width;
        logic [2:0][2:0][15:0] csc_coef;
        logic [2:0][10:0]   csc_in_offset;
        logic [2:0][10:0]   csc_out_offset;
        logic [8:0][9:0]    anchor;
        logic [8:0]         blend;
        logic [9:0]         brighten_step;
        logic [9:0]         darken_step;
    } config_t;

    // one knot on the curve bus
    typedef struct packed {
        logic                          write;
        logic                          finished;
        logic [4:0]                    index;
        logic [KNOT_X_WIDTH-1:0]       x;
        logic [GAIN_WIDTH-1:0]         gain;
        logic signed [SLOPE_WIDTH-1:0] slope;
    } knot_bus_t;

endpackage
