// Earwig-VPF top-level testbench

`timescale 1ns/1ps

module earwig_vpf_tb;

    localparam int MAX_ALTERNATIVES = 16;
    localparam int MAX_SLOTS = 48;
    localparam int CONFIG_ENTRIES = 64;
    localparam int MAX_CONFIGS = 16;
    localparam int MAX_PIXELS = 65536;
    localparam int MAX_LINES = 2048;
    localparam int PIXEL_DELAY = 30;
    localparam int FLUSH_DELAY = 2;
    localparam int DRAIN_CYCLES = 2048;
    localparam int ANY = 8'hFF;
    localparam real HCLK_PERIOD_NS = 2.5;
    localparam real WATCHDOG_NS = 400000.0;

    // register offsets
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_COMMIT = 12'h008;
    localparam logic [11:0] REG_STATUS = 12'h00C;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
    localparam logic [11:0] REG_PLANE_SIZE = 12'h020;
    localparam logic [11:0] REG_STRIDE = 12'h024;
    localparam logic [11:0] REG_LUMA_BASE_LO = 12'h028;
    localparam logic [11:0] REG_LUMA_BASE_HI = 12'h02C;
    localparam logic [11:0] REG_WINDOW0 = 12'h040;
    localparam logic [11:0] REG_CSC_COEF = 12'h050;
    localparam logic [11:0] REG_CSC_IN_OFFSET = 12'h074;
    localparam logic [11:0] REG_CSC_OUT_OFFSET = 12'h080;

    // IRQ_STATUS bits
    localparam int FABRIC_ERROR = 0;
    localparam int UNDERRUN0 = 1;
    localparam int UNDERRUN1 = 2;
    localparam int CURVE_LATE = 3;
    localparam int CORE_RESET = 4;
    localparam int COMMIT_DONE = 5;
    localparam int FRAME_START = 6;

    // STATUS bits
    localparam int COMMIT_BUSY = 0;
    localparam int COMMIT_HELD = 1;
    localparam int CORE_IN_RESET = 2;
    localparam int CORE_ENABLED = 3;

    // frame table fields
    localparam int F_PRESENT = 0;
    localparam int F_CONFIG = 1;
    localparam int F_PIXELS = 2;
    localparam int F_HEIGHT = 4;
    localparam int F_PLANE_WIDTH = 5;
    localparam int F_WINDOW_X = 6;
    localparam int F_WINDOW_WIDTH = 7;
    localparam int F_SHOWN = 10;
    localparam int F_ALLOW_INVALID = 11;
    localparam int F_TAG = 12;
    localparam int F_PARENT = 13;
    localparam int F_FLUSH_LINE = 14;
    localparam int F_FLUSH_TIMING = 15;

    // clocks
    real    clk_period_ns = 0.8888;
    longint clk_half_ps = 444;
    logic   clk = 1'b0;
    logic   hclk = 1'b0;
    longint clk_edge = 0;
    longint hclk_edge = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        clk_half_ps = longint'($rtoi(clk_period_ns * 500.0 + 0.5));
        forever #(real'(clk_half_ps) / 1000.0) clk = ~clk;
    end

    initial begin
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end

    always @(posedge clk)
        clk_edge <= clk_edge + 1;

    always @(posedge hclk)
        hclk_edge <= hclk_edge + 1;

    // ports of the block
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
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
    logic         m_axi_arready;
    logic [1:0]   m_axi_rid;
    logic [127:0] m_axi_rdata;
    logic [1:0]   m_axi_rresp;
    logic         m_axi_rlast;
    logic         m_axi_rvalid;
    logic         m_axi_rready;
    logic         ft_frame_start = 1'b0;
    logic         ft_line_start = 1'b0;
    logic         pix0_valid;
    logic [9:0]   pix0_r;
    logic [9:0]   pix0_g;
    logic [9:0]   pix0_b;
    logic         pix1_valid;
    logic [9:0]   pix1_r;
    logic [9:0]   pix1_g;
    logic [9:0]   pix1_b;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = 12'd0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [31:0]  ahb_hwdata = 32'd0;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         irq;

    // single slave, so HREADY is its own HREADYOUT
    assign ahb_hready = ahb_hreadyout;

    earwig_vpf dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arcache  (m_axi_arcache),
        .m_axi_arprot   (m_axi_arprot),
        .m_axi_arqos    (m_axi_arqos),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .ft_frame_start (ft_frame_start),
        .ft_line_start  (ft_line_start),
        .pix0_valid     (pix0_valid),
        .pix0_r         (pix0_r),
        .pix0_g         (pix0_g),
        .pix0_b         (pix0_b),
        .pix1_valid     (pix1_valid),
        .pix1_r         (pix1_r),
        .pix1_g         (pix1_g),
        .pix1_b         (pix1_b),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .irq            (irq)
    );

    vpf_tb_fabric u_fabric (
        .clk     (clk),
        .arid    (m_axi_arid),
        .araddr  (m_axi_araddr),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .rid     (m_axi_rid),
        .rdata   (m_axi_rdata),
        .rresp   (m_axi_rresp),
        .rlast   (m_axi_rlast),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready)
    );

    vpf_tb_axi_checker u_axi_checker (
        .clk     (clk),
        .rst_n   (rst_n),
        .arid    (m_axi_arid),
        .araddr  (m_axi_araddr),
        .arlen   (m_axi_arlen),
        .arsize  (m_axi_arsize),
        .arburst (m_axi_arburst),
        .arcache (m_axi_arcache),
        .arprot  (m_axi_arprot),
        .arqos   (m_axi_arqos),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .rid     (m_axi_rid),
        .rresp   (m_axi_rresp),
        .rlast   (m_axi_rlast),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready)
    );

    // case data
    string       test = "workload";
    logic [43:0] config_words [0:MAX_CONFIGS*CONFIG_ENTRIES-1];
    logic [31:0] frame_words [0:MAX_SLOTS*MAX_ALTERNATIVES*16-1];
    logic [31:0] pixel_words [0:MAX_PIXELS-1];
    logic [79:0] register_words [0:127];
    logic [31:0] parameter_words [0:0];
    int          segments = 0;

    // results
    int     errors = 0;
    bit     monitor_on = 1'b0;
    longint most_latency = -1;
    longint correct_pixels [2];
    longint requested_pixels [2];
    int     commits = 0;

    // active lines handed to the pixel monitor
    longint line_edge [MAX_LINES];
    longint line_cut [MAX_LINES];
    int     line_slot [MAX_LINES];
    int     line_y [MAX_LINES];
    int     line_count = 0;
    int     line_cursor [2];

    // state of each expected frame
    int     slot_mask [MAX_SLOTS];
    int     slot_tag [MAX_SLOTS];
    int     slot_chosen [MAX_SLOTS];
    int     slot_width [MAX_SLOTS][2];
    bit     slot_reported [MAX_SLOTS];
    int     slot_correct [MAX_SLOTS][MAX_ALTERNATIVES][2];
    int     slot_missing [MAX_SLOTS][MAX_ALTERNATIVES][2];
    longint slot_latency [MAX_SLOTS][MAX_ALTERNATIVES];
    string  slot_first_miss [MAX_SLOTS][MAX_ALTERNATIVES];

    // frame timing progress, for threads that act in mid-frame
    int     frames_started = 0;
    int     lines_started = 0;
    longint last_line_edge = 0;

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        finish_run();
    end

    // Reporting

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("ERROR @%0d: %s", clk_edge, message);
    endfunction

    function automatic void check(bit condition, string message);
        if (!condition)
            fail(message);
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s: %s", clk_edge, test, message);
    endfunction

    task automatic finish_run();
        errors += u_axi_checker.errors;
        if (u_fabric.outside_window != 0)
            fail($sformatf("%0d reads outside the planes", u_fabric.outside_window));
        if (most_latency >= 0)
            $display("FIGURE pixel_latency_cycles %0d", most_latency);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    endtask

    // Case data

    function automatic int field(int slot, int alternative, int index);
        return int'(frame_words[(slot * MAX_ALTERNATIVES + alternative) * 16 + index]);
    endfunction

    function automatic logic [31:0] config_value(int config_index, logic [11:0] offset);
        for (int entry = 0; entry < CONFIG_ENTRIES; entry++)
            if (config_words[config_index * CONFIG_ENTRIES + entry][43:32] == offset)
                return config_words[config_index * CONFIG_ENTRIES + entry][31:0];
        fail($sformatf("set %0d has no register %h", config_index, offset));
        return 32'd0;
    endfunction

    function automatic int generator_cycles();
        return 300 + 120 * segments;
    endfunction

    task automatic load_case();
        string folder;
        folder = {"tests/cases/", test, "/"};
        for (int index = 0; index < MAX_CONFIGS * CONFIG_ENTRIES; index++)
            config_words[index] = {12'hFFF, 32'd0};
        for (int index = 0; index < MAX_SLOTS * MAX_ALTERNATIVES * 16; index++)
            frame_words[index] = 32'd0;
        for (int index = 0; index < 128; index++)
            register_words[index] = '1;
        $readmemh({folder, "configs.hex"}, config_words);
        $readmemh({folder, "frames.hex"}, frame_words);
        $readmemh({folder, "pixels.hex"}, pixel_words);
        $readmemh({folder, "registers.hex"}, register_words);
        parameter_words[0] = 32'd0;
        $readmemh({folder, "parameters.hex"}, parameter_words);
        segments = int'(parameter_words[0]);
        check(segments >= 12 && segments <= 32, $sformatf("case gives %0d segments", segments));
        check(generator_cycles() + 30 <= 2600, $sformatf("vertical blanking of 2600 cycles is short of the generator at %0d segments", segments));

        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
            slot_mask[slot] = 0;
            slot_tag[slot] = -1;
            slot_chosen[slot] = -1;
            slot_reported[slot] = 1'b0;
            for (int pipe = 0; pipe < 2; pipe++)
                slot_width[slot][pipe] = 0;
            for (int alternative = 0; alternative < MAX_ALTERNATIVES; alternative++) begin
                if (field(slot, alternative, F_PRESENT) == 0)
                    continue;
                slot_mask[slot] |= 1 << alternative;
                slot_latency[slot][alternative] = -1;
                slot_first_miss[slot][alternative] = "";
                for (int pipe = 0; pipe < 2; pipe++) begin
                    slot_correct[slot][alternative][pipe] = 0;
                    slot_missing[slot][alternative][pipe] = 0;
                    if (field(slot, alternative, F_WINDOW_WIDTH + 2 * pipe) > slot_width[slot][pipe])
                        slot_width[slot][pipe] = field(slot, alternative, F_WINDOW_WIDTH + 2 * pipe);
                end
            end
        end
        for (int pipe = 0; pipe < 2; pipe++) begin
            line_cursor[pipe] = 0;
            correct_pixels[pipe] = 0;
            requested_pixels[pipe] = 0;
        end
    endtask

    // Read schedule

    // Return the chroma word that the schedule reads at cycle c of a line.
    function automatic int scheduled_word(int c);
        int word;
        word = -3;
        while (8 * word + 9 < c - 4 || (word & 1) != ((c >> 1) & 1))
            word++;
        return word;
    endfunction

    // Return the earliest schedule cycle whose read feeds pixel p, or -1 when the schedule lacks a word.
    function automatic int earliest_read(int p, int x0, int width, int plane_width);
        int earliest;
        int x;
        int first_site;
        int last_site;
        int plane_site;
        int window_site;
        int word;
        int cycle;
        bit left_extension;
        bit right_extension;
        x = x0 + p;
        earliest = p + 4;
        first_site = (x & 1) ? (x >> 1) - 1 : x >> 1;
        last_site = (x & 1) ? (x >> 1) + 2 : x >> 1;
        left_extension = x0 > 0;
        right_extension = x0 + width < plane_width;
        for (int site = first_site; site <= last_site; site++) begin
            plane_site = site < 0 ? 0 : (site > plane_width / 2 - 1 ? plane_width / 2 - 1 : site);
            window_site = plane_site - x0 / 2;
            word = window_site >= 0 ? window_site / 4 : -((3 - window_site) / 4);
            if (word < (left_extension ? -1 : 0) || word > (right_extension ? width / 8 : width / 8 - 1))
                return -1;
            for (int line = 0; line < 2; line++) begin
                cycle = -1;
                for (int candidate = p + 1; candidate <= p + 4; candidate++)
                    if ((candidate & 1) == line && ((candidate >> 1) & 1) == (word & 1))
                        cycle = candidate;
                if (cycle < 0 || scheduled_word(cycle) != word)
                    return -1;
                if (cycle < earliest)
                    earliest = cycle;
            end
        end
        return earliest;
    endfunction

    // Pixel monitor

    function automatic void add_line(longint at_edge, int slot, int y);
        if (line_count >= MAX_LINES) begin
            fail("too many lines for the monitor");
            return;
        end
        line_edge[line_count] = at_edge;
        line_cut[line_count] = 64'h7FFF_FFFF_FFFF_FFFF;
        line_slot[line_count] = slot;
        line_y[line_count] = y;
        line_count++;
    endfunction

    // Stop expecting pixels of every line from the given at_edge on, as a core reset or a flush clears the pipes.
    function automatic void cut_lines(longint at_edge);
        for (int index = 0; index < line_count; index++)
            if (line_cut[index] > at_edge)
                line_cut[index] = at_edge;
    endfunction

    function automatic void drop_alternative(int slot, int alternative, string reason);
        if (slot_first_miss[slot][alternative] == "")
            slot_first_miss[slot][alternative] = reason;
        slot_mask[slot] &= ~(1 << alternative);
        if (slot_mask[slot] == 0 && !slot_reported[slot]) begin
            slot_reported[slot] = 1'b1;
            for (int other = 0; other < MAX_ALTERNATIVES; other++)
                if (field(slot, other, F_PRESENT) != 0)
                    fail($sformatf("frame %0d alternative %0d: %s", slot, other, slot_first_miss[slot][other]));
        end
    endfunction

    function automatic void check_pixel(int pipe, logic valid, logic [29:0] colour);
        longint at_edge;
        int     index;
        int     slot;
        int     y;
        int     p;
        int     width;
        int     start;
        int     read;
        logic [29:0] want;
        string  hint;

        at_edge = clk_edge;
        while (line_cursor[pipe] < line_count
               && at_edge >= line_edge[line_cursor[pipe]] + PIXEL_DELAY + slot_width[line_slot[line_cursor[pipe]]][pipe])
            line_cursor[pipe]++;
        index = line_cursor[pipe];
        if (index >= line_count || at_edge < line_edge[index] + PIXEL_DELAY || at_edge >= line_cut[index]) begin
            if (valid)
                fail($sformatf("pipe %0d valid pixel %h outside every active line", pipe, colour));
            return;
        end

        slot = line_slot[index];
        y = line_y[index];
        p = int'(at_edge - line_edge[index] - PIXEL_DELAY);
        for (int alternative = 0; alternative < MAX_ALTERNATIVES; alternative++) begin
            if (((slot_mask[slot] >> alternative) & 1) == 0)
                continue;
            width = field(slot, alternative, F_WINDOW_WIDTH + 2 * pipe);
            if (((field(slot, alternative, F_SHOWN) >> pipe) & 1) == 0 || p >= width) begin
                if (valid)
                    drop_alternative(slot, alternative, $sformatf("pipe %0d line %0d valid pixel at %0d past the window", pipe, y, p));
                continue;
            end
            start = field(slot, alternative, F_PIXELS + pipe) + y * width;
            want = pixel_words[start + p][29:0];
            if (!valid) begin
                slot_missing[slot][alternative][pipe]++;
                if (((field(slot, alternative, F_ALLOW_INVALID) >> pipe) & 1) == 0)
                    drop_alternative(slot, alternative, $sformatf("pipe %0d line %0d pixel %0d not valid", pipe, y, p));
                continue;
            end
            if (colour != want) begin
                hint = "";
                if (p > 0 && colour == pixel_words[start + p - 1][29:0])
                    hint = " (pixel p - 1, one cycle late)";
                else if (p + 1 < width && colour == pixel_words[start + p + 1][29:0])
                    hint = " (pixel p + 1, one cycle early)";
                drop_alternative(slot, alternative, $sformatf("pipe %0d line %0d pixel %0d is %h, expected %h%s",
                                                              pipe, y, p, colour, want, hint));
                continue;
            end
            slot_correct[slot][alternative][pipe]++;
            read = earliest_read(p, field(slot, alternative, F_WINDOW_X + 2 * pipe), width, field(slot, alternative, F_PLANE_WIDTH));
            if (read < 0)
                drop_alternative(slot, alternative, $sformatf("pipe %0d pixel %0d needs a chroma word that the read schedule does not read", pipe, p));
            else if (at_edge - (line_edge[index] + 2 + read) > slot_latency[slot][alternative])
                slot_latency[slot][alternative] = at_edge - (line_edge[index] + 2 + read);
        end
    endfunction

    always @(negedge clk) begin
        if (monitor_on) begin
            check_pixel(0, pix0_valid, {pix0_r, pix0_g, pix0_b});
            check_pixel(1, pix1_valid, {pix1_r, pix1_g, pix1_b});
        end
    end

    // Settle a frame once its last pixel has passed: pick the alternative it showed.
    task automatic finish_slot(int slot);
        int chosen;
        int tag;
        int parent;
        int height;
        string names;
        chosen = -1;
        names = "";
        for (int alternative = 0; alternative < MAX_ALTERNATIVES; alternative++) begin
            if (((slot_mask[slot] >> alternative) & 1) == 0)
                continue;
            names = {names, $sformatf(" %0d", alternative)};
            tag = field(slot, alternative, F_TAG);
            parent = field(slot, alternative, F_PARENT);
            if (tag != ANY && tag != slot_tag[slot])
                continue;
            if (parent != ANY && (slot == 0 || parent != slot_chosen[slot - 1]))
                continue;
            chosen = alternative;
            break;
        end
        if (slot_mask[slot] == 0)
            return;
        if (chosen < 0) begin
            fail($sformatf("frame %0d matches alternatives%s, but none with tag %0d after alternative %0d",
                           slot, names, slot_tag[slot], slot == 0 ? -1 : slot_chosen[slot - 1]));
            return;
        end
        slot_chosen[slot] = chosen;
        height = field(slot, chosen, F_HEIGHT);
        for (int pipe = 0; pipe < 2; pipe++) begin
            if (((field(slot, chosen, F_SHOWN) >> pipe) & 1) == 0)
                continue;
            correct_pixels[pipe] += slot_correct[slot][chosen][pipe];
            requested_pixels[pipe] += height * field(slot, chosen, F_WINDOW_WIDTH + 2 * pipe);
        end
        if (slot_latency[slot][chosen] > most_latency)
            most_latency = slot_latency[slot][chosen];
        note($sformatf("frame %0d shows set %0d (alternative %0d): pipe 0 %0d correct %0d invalid, pipe 1 %0d correct %0d invalid",
                       slot, field(slot, chosen, F_CONFIG), chosen,
                       slot_correct[slot][chosen][0], slot_missing[slot][chosen][0],
                       slot_correct[slot][chosen][1], slot_missing[slot][chosen][1]));
    endtask

    // Frame timing

    task automatic wait_before(longint target);
        if (clk_edge + 1 > target)
            fail($sformatf("timing overrun, edge %0d already passed", target));
        while (clk_edge + 1 < target)
            @(negedge clk);
    endtask

    task automatic clk_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic hclk_cycles(int count);
        repeat (count) @(negedge hclk);
    endtask

    function automatic int line_period(int slot, int hblank);
        return (slot_width[slot][0] > slot_width[slot][1] ? slot_width[slot][0] : slot_width[slot][1]) + hblank;
    endfunction

    // Pulse ft_frame_start at the next at_edge and return that at_edge.
    task automatic frame_pulse(output longint at_edge);
        at_edge = clk_edge + 1;
        ft_frame_start = 1'b1;
        frames_started++;
        wait_before(at_edge + 1);
        ft_frame_start = 1'b0;
    endtask

    task automatic line_pulse(longint at_edge, int slot, int y);
        wait_before(at_edge);
        ft_line_start = 1'b1;
        if (slot >= 0)
            add_line(at_edge, slot, y);
        last_line_edge = at_edge;
        lines_started++;
        wait_before(at_edge + 1);
        ft_line_start = 1'b0;
    endtask

    // Play one frame of the given timing. Slot -1 is a frame that the block must not display. A positive
    // frame_end ends the frame that many cycles after its last line start, so that the next frame start can
    // be sampled while the last line is still in the pipes.
    task automatic play_frame(int slot, int height, int period, int hblank, int extra_lines = 0, int frame_end = 0);
        longint start;
        frame_pulse(start);
        for (int y = 0; y < height + extra_lines; y++)
            line_pulse(start + hblank + y * period, y < height ? slot : -1, y);
        if (frame_end > 0)
            wait_before(last_line_edge + frame_end);
        else
            wait_before(start + hblank + (height + extra_lines) * period);
    endtask

    task automatic play_slot(int slot, int hblank, int vblank, int extra_lines = 0);
        play_frame(slot, field(slot, 0, F_HEIGHT), line_period(slot, hblank), hblank, extra_lines);
        clk_cycles(vblank);
        finish_slot(slot);
    endtask

    // AHB-Lite master

    task automatic ahb_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
    endtask

    // Return 0 for OKAY with no wait state, 1 for a two-cycle ERROR, 2 for anything else.
    task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                                output logic [31:0] read_data, output int response, input bit now = 1'b0);
        int waits;
        int error_cycles;
        if (!now) begin
            @(negedge hclk);
            while (!ahb_hreadyout)
                @(negedge hclk);
        end
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_hsize = size;
        @(negedge hclk);
        ahb_idle();
        ahb_hwdata = data;
        waits = 0;
        error_cycles = 0;
        while (!ahb_hreadyout && waits < 16) begin
            if (ahb_hresp)
                error_cycles++;
            waits++;
            @(negedge hclk);
        end
        read_data = ahb_hrdata;
        if (waits == 0 && !ahb_hresp)
            response = 0;
        else if (waits == 1 && error_cycles == 1 && ahb_hresp)
            response = 1;
        else
            response = 2;
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] data, input bit now = 1'b0);
        logic [31:0] unused;
        int response;
        ahb_transfer(1'b1, address, data, 3'd2, unused, response, now);
        check(response == 0, $sformatf("write %h: response %0d", address, response));
    endtask

    task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input bit now = 1'b0);
        int response;
        ahb_transfer(1'b0, address, 32'd0, 3'd2, data, response, now);
        check(response == 0, $sformatf("read %h: response %0d", address, response));
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] want, string what);
        logic [31:0] value;
        ahb_read(address, value);
        check((value & mask) == (want & mask), $sformatf("%s: register %h reads %h, expected %h under %h", what, address, value, want, mask));
    endtask

    // Write two registers in back-to-back transfers, the second address phase in the first data phase.
    task automatic ahb_write_pair(logic [11:0] first, logic [31:0] first_data, logic [11:0] second, logic [31:0] second_data);
        @(negedge hclk);
        while (!ahb_hreadyout)
            @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        ahb_haddr = first;
        @(negedge hclk);
        check(ahb_hreadyout && !ahb_hresp, "first of two back-to-back writes waited or failed");
        ahb_haddr = second;
        ahb_hwdata = first_data;
        @(negedge hclk);
        ahb_idle();
        ahb_hwdata = second_data;
        check(ahb_hreadyout && !ahb_hresp, "second of two back-to-back writes waited or failed");
        @(negedge hclk);
    endtask

    // Registers and commits

    task automatic program_config(int config_index);
        logic [43:0] entry;
        for (int index = 0; index < CONFIG_ENTRIES; index++) begin
            entry = config_words[config_index * CONFIG_ENTRIES + index];
            if (entry[43:32] == 12'hFFF)
                break;
            ahb_write(entry[43:32], entry[31:0]);
        end
    endtask

    task automatic wait_commits(int count);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            ahb_read(REG_STATUS, status);
            polls++;
        end while ((status[31:16] != 16'(count) || status[COMMIT_BUSY] || status[COMMIT_HELD]) && polls < 200);
        check(status[31:16] == 16'(count), $sformatf("COMMIT_COUNT %0d, expected %0d", status[31:16], count));
        check(!status[COMMIT_BUSY] && !status[COMMIT_HELD], "commit still busy after 200 status reads");
    endtask

    // Commit the staging registers and wait until the core has taken them.
    task automatic commit();
        ahb_write(REG_COMMIT, 32'd1);
        commits++;
        wait_commits(commits);
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        hresetn = 1'b0;
        ahb_idle();
        hclk_cycles(2);
        monitor_on = 1'b1;
        hclk_cycles(6);
        hresetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        note("out of reset");
    endtask

    // Wait for the drain after reset and the first lines of the frame to arrive.
    task automatic wait_prefetch();
        int total;
        int waited;
        waited = 0;
        do begin
            clk_cycles(16);
            waited += 16;
            total = 0;
            for (int stream = 0; stream < 4; stream++)
                total += u_axi_checker.requests[stream];
        end while (total == 0 && waited < 8000);
        check(total != 0, "no read request within 8000 cycles of the commit");
        clk_cycles(1500);
    endtask

    task automatic read_flags(output logic [31:0] flags);
        ahb_read(REG_IRQ_STATUS, flags);
    endtask

    task automatic clear_flags(logic [31:0] flags);
        ahb_write(REG_IRQ_STATUS, flags);
    endtask

    // Tests with a sequence of displayed frames

    int commit_plan [MAX_SLOTS];

    // Play the frames of the case, committing the set planned for a frame start right after it.
    task automatic run_frames(int count, int hblank, int vblank);
        fork
            begin
                for (int slot = 0; slot < count; slot++)
                    play_slot(slot, hblank, vblank);
            end
            begin
                for (int slot = 0; slot < count; slot++) begin
                    wait (frames_started > slot);
                    if (commit_plan[slot] >= 0) begin
                        commit();
                        note($sformatf("committed set %0d in frame %0d", commit_plan[slot], slot));
                        if (slot + 1 < count && commit_plan[slot + 1] >= 0)
                            program_config(commit_plan[slot + 1]);
                    end
                end
            end
        join
    endtask

    task automatic start_frames(int first_config, int next_config);
        power_up();
        program_config(first_config);
        commit();
        if (next_config >= 0)
            program_config(next_config);
        wait_prefetch();
    endtask

    task automatic expect_flags_clear(logic [31:0] mask, string when);
        logic [31:0] flags;
        read_flags(flags);
        check((flags & mask) == 0, $sformatf("%s: IRQ_STATUS %h", when, flags));
    endtask

    task automatic test_workload();
        u_fabric.arready_percent = 70;
        u_fabric.latency_min = 40;
        u_fabric.latency_max = 160;
        u_fabric.long_percent = 3;
        u_fabric.long_min = 400;
        u_fabric.long_max = 460;
        u_axi_checker.check_addresses = 1'b1;
        for (int slot = 0; slot < MAX_SLOTS; slot++)
            commit_plan[slot] = slot < 5 ? slot + 1 : -1;
        start_frames(0, 1);
        run_frames(5, 40, 2600);

        check(u_fabric.long_bursts > 0, "the fabric gave no burst a latency of 400 cycles or more");
        check(u_fabric.interleaved_beats > 0, "the fabric never interleaved beats of two IDs");
        check(u_axi_checker.error_beats == 0, "error response in the workload");
        expect_flags_clear(32'h0000_000F, "workload");
        for (int pipe = 0; pipe < 2; pipe++)
            check(requested_pixels[pipe] == 5 * 16 * 128, $sformatf("pipe %0d: %0d pixels requested", pipe, requested_pixels[pipe]));
        note($sformatf("long bursts %0d, interleaved beats %0d, most outstanding beats %0d %0d %0d %0d",
                       u_fabric.long_bursts, u_fabric.interleaved_beats,
                       u_axi_checker.most_outstanding[0], u_axi_checker.most_outstanding[1],
                       u_axi_checker.most_outstanding[2], u_axi_checker.most_outstanding[3]));
        if (requested_pixels[0] != 0 && requested_pixels[1] != 0)
            $display("FIGURE pixels_per_cycle %.4f",
                     (real'(correct_pixels[0]) / real'(requested_pixels[0]) < real'(correct_pixels[1]) / real'(requested_pixels[1]))
                     ? real'(correct_pixels[0]) / real'(requested_pixels[0]) : real'(correct_pixels[1]) / real'(requested_pixels[1]));
    endtask

    // Play a frame that a frame start flushes in one of its lines, at the schedule cycle that the case gives, and
    // then the whole frame that this frame start displays.
    task automatic play_flushed_pair(int slot, int hblank, int vblank);
        longint start;
        longint flush_edge;
        int flushed_line;
        int cycle;
        int spacing;
        flushed_line = field(slot, 0, F_FLUSH_LINE) - 1;
        cycle = field(slot, 0, F_FLUSH_TIMING) & 16'hFFFF;
        spacing = field(slot, 0, F_FLUSH_TIMING) >> 16;

        // play the lines up to the flushed one, which follows the line before it by the given spacing
        frame_pulse(start);
        for (int y = 0; y < flushed_line; y++)
            line_pulse(start + hblank + y * line_period(slot, hblank), slot, y);
        line_pulse(flushed_line == 0 ? start + hblank : last_line_edge + spacing, slot, flushed_line);

        // Sample the frame start at schedule cycle c, edge n + 2 + c. From the second edge after it no pixel may
        // be valid until the next frame's lines.
        wait_before(last_line_edge + 2 + cycle);
        frame_pulse(flush_edge);
        cut_lines(flush_edge + FLUSH_DELAY);
        note($sformatf("frame start at schedule cycle %0d of line %0d, %0d cycles after the line before", cycle,
                       flushed_line, spacing));

        // the frame after the flush starts its lines late enough to have no underrun, then the generator runs
        for (int y = 0; y < field(slot + 1, 0, F_HEIGHT); y++)
            line_pulse(flush_edge + 1200 + y * 168, slot + 1, y);
        wait_before(flush_edge + 1200 + field(slot + 1, 0, F_HEIGHT) * 168);
        clk_cycles(vblank);
        finish_slot(slot);
        finish_slot(slot + 1);
    endtask

    // Play a frame that a frame start flushes after a set with ENABLE clear has been committed. The display goes
    // idle, so no pixel may be valid from the second edge after the frame start, later line starts are ignored
    // and the fetch stops.
    task automatic play_disabling_flush(int slot, int disabled_config, int hblank);
        longint start;
        longint flush_edge;
        int flushed_line;
        int cycle;
        int requests;
        flushed_line = field(slot, 0, F_FLUSH_LINE) - 1;
        cycle = field(slot, 0, F_FLUSH_TIMING) & 16'hFFFF;

        // commit the disabled set in the first lines
        program_config(disabled_config);
        frame_pulse(start);
        fork
            begin
                for (int y = 0; y <= flushed_line; y++)
                    line_pulse(start + hblank + y * line_period(slot, hblank), slot, y);
            end
            begin
                commit();
                note($sformatf("committed set %0d with ENABLE clear in frame %0d", disabled_config, slot));
            end
        join

        // flush, then count the requests once a request pending at the flush has been handed over
        wait_before(last_line_edge + 2 + cycle);
        frame_pulse(flush_edge);
        cut_lines(flush_edge + FLUSH_DELAY);
        note($sformatf("frame start at schedule cycle %0d of line %0d with the display disabled", cycle, flushed_line));
        clk_cycles(50);
        check(!m_axi_arvalid, "request pending 50 cycles after a flush to a disabled set");
        requests = 0;
        for (int stream = 0; stream < 4; stream++)
            requests += u_axi_checker.requests[stream];

        // further line starts show nothing and fetch nothing
        for (int y = 0; y < 4; y++)
            line_pulse(flush_edge + 200 + y * line_period(slot, hblank), -1, y);
        clk_cycles(2000);
        for (int stream = 0; stream < 4; stream++)
            requests -= u_axi_checker.requests[stream];
        check(requests == 0, $sformatf("%0d requests after a flush to a disabled set", -requests));
        finish_slot(slot);
    endtask

    task automatic test_histogram();
        int slot;
        u_axi_checker.check_addresses = 1'b1;
        for (slot = 0; slot < MAX_SLOTS; slot++)
            commit_plan[slot] = slot < 4 ? slot + 1 : -1;
        start_frames(0, 1);
        run_frames(4, 40, 2600);

        // From frame 4 on, every other frame is flushed while a line is read, and the request order of the
        // abandoned frames is not checked.
        u_axi_checker.check_addresses = 1'b0;
        slot = 4;
        while (field(slot, 0, F_FLUSH_LINE) != 0) begin
            play_flushed_pair(slot, 40, 2600);
            slot += 2;
        end
        check(slot > 4, "the case flushes no frame");
        play_slot(slot, 40, 2600);
        play_disabling_flush(slot + 1, 5, 40);
    endtask

    task automatic test_split();
        u_axi_checker.check_addresses = 1'b1;
        for (int slot = 0; slot < MAX_SLOTS; slot++)
            commit_plan[slot] = slot == 1 ? 1 : -1;
        start_frames(0, 1);
        run_frames(3, 40, 2600);
    endtask

    task automatic test_scene_cut();
        u_axi_checker.check_addresses = 1'b1;
        for (int slot = 0; slot < MAX_SLOTS; slot++)
            commit_plan[slot] = slot < 2 ? slot + 1 : -1;
        start_frames(0, 1);
        run_frames(3, 40, 2600);
    endtask

    // Underrun, fabric errors and the recovery of the read-return buffers

    localparam int STALLED_STREAM [4] = '{1, 2, 0, 3};
    localparam int STALL_CYCLES [4] = '{900, 1700, 1700, 2000};
    localparam int FLUSHED_FRAME = 6;
    localparam int BOUNDARY_FRAME = 8;
    localparam int BOUNDARY_WORD [2] = '{4, 10};

    // Return the beats that a stream fetches for one line of a set.
    function automatic int line_beats(int config_index, int stream);
        logic [31:0] window;
        int plane_width;
        window = config_value(config_index, (stream >> 1) == 0 ? REG_WINDOW0 : REG_WINDOW0 + 12'h4);
        plane_width = int'(config_value(config_index, REG_PLANE_SIZE) & 32'h1FFF);
        if ((stream & 1) == 0)
            return int'(window[28:16]) / 8;
        return 4 * (int'(window[28:16]) / 16 + (window[12:0] != 0 ? 1 : 0)
                    + (int'(window[12:0]) + int'(window[28:16]) < plane_width ? 1 : 0));
    endfunction

    // Return the ID and address of the luma burst that holds window word 'word' of line y of a set.
    function automatic logic [41:0] luma_burst(int config_index, int pipe, int y, int word);
        logic [39:0] base;
        logic [12:0] x0;
        base = {config_value(config_index, REG_LUMA_BASE_HI)[7:0], config_value(config_index, REG_LUMA_BASE_LO)};
        x0 = config_value(config_index, pipe == 0 ? REG_WINDOW0 : REG_WINDOW0 + 12'h4)[12:0];
        return {2'(2 * pipe), base + 40'((y >> 2) * config_value(config_index, REG_STRIDE))
                + 40'((x0 / 16 + word / 2) * 128) + 40'((y & 3) * 32)};
    endfunction

    // Return one luma burst of each pipe a line, the first beat from 10 cycles before to 5 cycles after the
    // edge of its first scheduled read, and record whether the pixel of that read leaves valid.
    task automatic sweep_arrival(int config_index, output bit valid [2][16]);
        longint line_at;
        longint read_at;
        int first_line;
        wait (frames_started == BOUNDARY_FRAME + 1);
        first_line = lines_started;
        for (int y = 0; y < 16; y++) begin
            wait (lines_started == first_line + y + 1);
            line_at = last_line_edge;

            // present the first beat from 10 cycles before to 5 cycles after edge n + 6 + 8w, the first read of word w
            for (int pipe = 0; pipe < 2; pipe++) begin
                read_at = line_at + 6 + 8 * BOUNDARY_WORD[pipe];
                u_fabric.hold_release[luma_burst(config_index, pipe, y, BOUNDARY_WORD[pipe])] = read_at - 3 + (y - 8);
            end
            for (int pipe = 0; pipe < 2; pipe++) begin
                while (clk_edge < line_at + PIXEL_DELAY + 8 * BOUNDARY_WORD[pipe])
                    @(negedge clk);
                valid[pipe][y] = pipe == 0 ? pix0_valid : pix1_valid;
            end
        end
    endtask

    // request handshakes near a flush
    bit     record_handshakes = 1'b0;
    longint handshake_edges [$];

    always @(posedge clk)
        if (record_handshakes && m_axi_arvalid && m_axi_arready)
            handshake_edges.push_back(clk_edge + 1);

    task automatic test_underrun();
        longint start;
        longint flush_edge;
        string edges;
        logic [31:0] flags;
        int stream;
        int pipe;
        int switches;
        int behind;
        string pattern;
        bit valid [2][16];
        u_axi_checker.check_addresses = 1'b1;
        for (int slot = 0; slot < MAX_SLOTS; slot++)
            commit_plan[slot] = -1;
        for (int y = 0; y < 16; y++)
            for (pipe = 0; pipe < 2; pipe++)
                u_fabric.hold_release[luma_burst(1, pipe, y, BOUNDARY_WORD[pipe])] = -1;
        start_frames(0, -1);
        fork
            run_frames(FLUSHED_FRAME, 40, 2600);
            begin
                // send one beat with SLVERR in frame 0
                wait (frames_started == 1);
                clk_cycles(200);
                u_fabric.error_beats = 1;
                wait (frames_started == 2);
                read_flags(flags);
                check(flags[FABRIC_ERROR], "FABRIC_ERROR not set by an SLVERR beat");
                check(!flags[UNDERRUN0] && !flags[UNDERRUN1], $sformatf("underrun before the stalls, IRQ_STATUS %h", flags));
                clear_flags(32'h7F);

                // Stall one stream in mid-line 3 of each of frames 1 to 4, long enough to empty its buffer. The last
                // stall leaves the schedule more than 256 beats past the arrived count, so that a narrow sequence
                // counter would take the late beats for new ones. Frame 2 also ends one burst with RLAST on its
                // first beat.
                for (int frame = 1; frame <= 4; frame++) begin
                    stream = STALLED_STREAM[frame - 1];
                    pipe = stream >> 1;
                    if (frame == 2) begin
                        clk_cycles(300);
                        u_fabric.last_error_burst = 1'b1;
                    end
                    wait (lines_started == frame * 16 + 4);
                    clk_cycles(PIXEL_DELAY + 64);
                    u_fabric.stall_stream = stream;
                    u_fabric.stall_until = u_fabric.cycle + STALL_CYCLES[frame - 1];
                    wait (u_fabric.cycle >= u_fabric.stall_until);
                    behind = (lines_started - 1) * line_beats(0, stream)
                           - (2 * u_axi_checker.requests[stream] - u_axi_checker.outstanding[stream]);
                    note($sformatf("stream %0d stalled for %0d cycles, its schedule at least %0d beats past the arrived count",
                                   stream, STALL_CYCLES[frame - 1], behind));
                    if (frame == 4)
                        check(behind > 256, "the last stall leaves the schedule less than 256 beats ahead");
                    wait (frames_started == frame + 2);
                    read_flags(flags);
                    check(flags[UNDERRUN0 + pipe], $sformatf("no underrun flag for pipe %0d after frame %0d", pipe, frame));
                    check(!flags[UNDERRUN0 + 1 - pipe], $sformatf("underrun flag for pipe %0d, which was not stalled", 1 - pipe));
                    check(flags[FABRIC_ERROR] == (frame == 2), $sformatf("FABRIC_ERROR %0d after frame %0d", flags[FABRIC_ERROR], frame));
                    clear_flags(32'h7F);
                end

                // frame 5 must show no underrun
                wait (lines_started == 6 * 16);
                clk_cycles(PIXEL_DELAY + 128);
                read_flags(flags);
                check(flags == 32'h0 || flags == 32'h1 << FRAME_START, $sformatf("flags after frame 5, IRQ_STATUS %h", flags));
            end
        join

        // Flush frame 6 six cycles after the last read of line 4. ARREADY is held low from line 2 and released 20
        // cycles before the frame start, so that every stream has requests built up and one is granted on each edge
        // around it.
        frame_pulse(start);
        for (int y = 0; y < 5; y++) begin
            line_pulse(start + 40 + y * 168, FLUSHED_FRAME, y);
            if (y == 2)
                u_fabric.block_requests = 1'b1;
        end
        wait_before(last_line_edge + 140 - 20);
        u_fabric.arready_percent = 100;
        u_fabric.block_requests = 1'b0;
        u_axi_checker.check_addresses = 1'b0;
        record_handshakes = 1'b1;
        wait_before(last_line_edge + 140);
        frame_pulse(flush_edge);
        cut_lines(flush_edge + FLUSH_DELAY);
        clk_cycles(8);
        record_handshakes = 1'b0;
        u_fabric.arready_percent = 75;
        edges = "";
        foreach (handshake_edges[index])
            if (handshake_edges[index] >= flush_edge - 4 && handshake_edges[index] <= flush_edge + 4)
                edges = {edges, $sformatf(" %0d", handshake_edges[index] - flush_edge)};
        note($sformatf("frame start after line 4, requests handed over at its edge +%s", edges));
        check(edges != "", "no request handed over near the flushing frame start");

        // frame 7 starts late enough to have no underrun, and the windows swap for frame 8
        fork
            begin
                for (int y = 0; y < 16; y++)
                    line_pulse(flush_edge + 1200 + y * 168, FLUSHED_FRAME + 1, y);
                wait_before(flush_edge + 1200 + 16 * 168);
                clk_cycles(2600);
            end
            begin
                program_config(1);
                commit();
            end
        join
        finish_slot(FLUSHED_FRAME);
        finish_slot(FLUSHED_FRAME + 1);
        fork
            play_slot(BOUNDARY_FRAME, 40, 2600);
            sweep_arrival(1, valid);
        join
        check(u_axi_checker.error_beats == 1, $sformatf("%0d error beats seen, 1 sent", u_axi_checker.error_beats));
        check(u_axi_checker.bad_last_beats == 2, $sformatf("%0d beats with a wrong RLAST seen, 2 sent", u_axi_checker.bad_last_beats));

        // a beat written at the edge of its first read underruns that read, so validity switches once in the sweep
        for (pipe = 0; pipe < 2; pipe++) begin
            pattern = "";
            switches = 0;
            for (int y = 0; y < 16; y++) begin
                pattern = {pattern, valid[pipe][y] ? "1" : "0"};
                if (y > 0 && valid[pipe][y] != valid[pipe][y - 1])
                    switches++;
                if (y > 0 && valid[pipe][y - 1] && !valid[pipe][y])
                    note($sformatf("pipe %0d: the first beat to underrun its first read is presented %0d cycles before it",
                                   pipe, 2 - (y - 8)));
            end
            check(valid[pipe][0] && !valid[pipe][15] && switches == 1,
                  $sformatf("pipe %0d: pixel %0d valid %s for beats presented 10 cycles before to 5 after its read",
                            pipe, 8 * BOUNDARY_WORD[pipe], pattern));
        end
        for (int frame = 1; frame <= 4; frame++) begin
            pipe = STALLED_STREAM[frame - 1] >> 1;
            check(slot_chosen[frame] >= 0 && slot_missing[frame][0][pipe] > 0,
                  $sformatf("the stall caused no underrun pixel in frame %0d", frame));
            check(slot_chosen[frame] >= 0 && slot_missing[frame][0][1 - pipe] == 0,
                  $sformatf("pipe %0d lost pixels in frame %0d", 1 - pipe, frame));
        end
    endtask

    // Core reset alone in mid-line, with the drain and a frame start in the first cycle after it

    task automatic test_reset_core();
        longint start;
        longint at_edge;
        bit reached;
        bit pending;
        int least;
        logic [41:0] held;

        start_frames(0, -1);
        play_slot(0, 40, 2600);

        // hold every return in frame 1 until each stream has 50 beats outstanding
        frame_pulse(start);
        u_fabric.hold_returns = 1'b1;
        reached = 1'b0;
        for (int y = 0; y < 16 && !reached; y++) begin
            line_pulse(start + 40 + y * 168, 1, y);
            least = 128;
            for (int stream = 0; stream < 4; stream++)
                if (u_axi_checker.outstanding[stream] < least)
                    least = u_axi_checker.outstanding[stream];
            reached = y >= 2 && least >= 50;
        end
        check(reached, $sformatf("only %0d beats outstanding on the emptiest stream", least));
        note($sformatf("beats outstanding %0d %0d %0d %0d", u_axi_checker.outstanding[0], u_axi_checker.outstanding[1],
                       u_axi_checker.outstanding[2], u_axi_checker.outstanding[3]));

        // hold ARREADY low so that a request is pending when the reset comes
        u_fabric.block_requests = 1'b1;
        clear_flags(32'h7F);
        wait_before(last_line_edge + PIXEL_DELAY + 64);
        pending = m_axi_arvalid;
        rst_n = 1'b0;
        cut_lines(clk_edge + 1);
        check(pending, "no request pending when the core reset came");
        note("core reset in mid-line with a request pending");
        fork
            clk_cycles(40);
            begin
                hclk_cycles(6);
                expect_register(REG_STATUS, 32'h1 << CORE_IN_RESET, 32'h1 << CORE_IN_RESET, "during the core reset");
            end
        join
        finish_slot(1);

        // end the reset with a frame start in the same cycle
        ft_frame_start = 1'b1;
        rst_n = 1'b1;
        at_edge = clk_edge + 1;
        frames_started++;
        wait_before(at_edge + 1);
        ft_frame_start = 1'b0;
        u_fabric.block_requests = 1'b0;
        clk_cycles(100);
        u_fabric.hold_returns = 1'b0;
        hclk_cycles(8);
        expect_register(REG_IRQ_STATUS, 32'h1 << FRAME_START, 32'h1 << FRAME_START, "frame start in the first cycle after the core reset");
        expect_register(REG_IRQ_STATUS, 32'h1 << CORE_RESET, 32'h1 << CORE_RESET, "after the core reset");
        expect_register(REG_STATUS, 32'h1 << CORE_IN_RESET | 32'h1 << CORE_ENABLED, 0, "after the core reset");

        // line starts with no set loaded, then with a set but before its frame start, are ignored
        for (int y = 0; y < 3; y++)
            line_pulse(clk_edge + 1 + 168, -1, y);
        program_config(1);
        commit();
        for (int y = 0; y < 3; y++)
            line_pulse(clk_edge + 1 + 168, -1, y);

        // wait for the drain, then check two frames, the second through the histogram of the first
        wait (u_axi_checker.first_request_after_reset >= 0);
        note($sformatf("first request %0d cycles after the last drained beat",
                       u_axi_checker.first_request_after_reset - u_axi_checker.last_beat_edge));
        check(u_axi_checker.owed_at_first_request == 0,
              $sformatf("fetch restarted with %0d beats from before the reset still owed", u_axi_checker.owed_at_first_request));
        clk_cycles(1500);
        play_slot(2, 40, 2600);
        play_slot(3, 40, 2600);

        // Assert rst_n again on the edge of a request handshake. The fabric returns that burst in the last cycles
        // that its bound allows.
        frame_pulse(start);
        for (int y = 0; y < 3; y++)
            line_pulse(start + 40 + y * 168, 4, y);
        u_fabric.block_requests = 1'b1;
        wait_before(last_line_edge + PIXEL_DELAY + 64);
        check(m_axi_arvalid, "no request pending before the second core reset");
        u_fabric.arready_percent = 100;
        u_fabric.block_requests = 1'b0;
        @(negedge clk);
        check(m_axi_arvalid && m_axi_arready, "no request handshake on the edge of the second core reset");
        held = {m_axi_arid, m_axi_araddr};
        u_fabric.hold_release[held] = -1;
        u_fabric.block_requests = 1'b1;
        rst_n = 1'b0;
        cut_lines(clk_edge + 1);
        note($sformatf("core reset on the edge that hands over a request of stream %0d", m_axi_arid));
        clk_cycles(40);
        finish_slot(4);
        rst_n = 1'b1;
        @(negedge clk);

        // Release the held burst so that its second beat is handed over 2,047 cycles after the first edge that
        // samples rst_n high, the last cycle within the fabric bound of the integration notes.
        u_fabric.hold_release[held] = clk_edge + DRAIN_CYCLES - 4;
        u_fabric.arready_percent = 75;
        u_fabric.block_requests = 1'b0;

        // recommit, and check that the late beats were drained and the next frame is whole from line 0
        program_config(1);
        commit();
        wait (u_axi_checker.first_request_after_reset >= 0);
        note($sformatf("the held burst ended %0d cycles after the reset, the first request came %0d cycles later",
                       u_axi_checker.last_beat_edge - u_axi_checker.reset_end_edge,
                       u_axi_checker.first_request_after_reset - u_axi_checker.last_beat_edge));
        check(u_axi_checker.last_beat_edge - u_axi_checker.reset_end_edge == DRAIN_CYCLES - 1,
              "the held burst did not end in the last cycle of the fabric bound");
        clk_cycles(1500);
        play_slot(5, 40, 2600);
    endtask

    // Fabric reset one to four hclk cycles after a commit request

    task automatic test_reset_fabric();
        logic [31:0] status;
        logic [31:0] value;
        int count;
        for (int slot = 0; slot < MAX_SLOTS; slot++)
            commit_plan[slot] = -1;
        start_frames(0, -1);
        fork
            begin
                for (int slot = 0; slot < 5; slot++)
                    play_slot(slot, 40, 2600);
            end
            begin
                for (int sub_case = 1; sub_case <= 4; sub_case++) begin
                    wait (frames_started == sub_case);
                    program_config(sub_case);
                    ahb_write(REG_COMMIT, 32'd1);

                    // the write's data phase ends at the next at_edge; reset sub_case cycles after it
                    hclk_cycles(sub_case);
                    hresetn = 1'b0;
                    repeat (4) begin
                        @(negedge hclk);
                        check(ahb_hreadyout && !ahb_hresp, "HREADYOUT low or ERROR during the fabric reset");
                        check(!irq, "irq high during the fabric reset");
                    end

                    // access the registers in the first cycle after the reset
                    hresetn = 1'b1;
                    if (sub_case % 2 == 1) begin
                        ahb_write(REG_IRQ_ENABLE, 32'h55, 1'b1);
                        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h55, "write in the first cycle after the fabric reset");
                    end else begin
                        ahb_read(REG_ID, value, 1'b1);
                        check(value == 32'h5646_0100 + 32'(segments), $sformatf("ID %h in the first cycle after the fabric reset", value));
                        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "after the fabric reset");
                    end
                    ahb_write(REG_IRQ_ENABLE, 32'h0);

                    // the commit is applied whole or not at all, and the count says which
                    hclk_cycles(40);
                    ahb_read(REG_STATUS, status);
                    count = status[31:16];
                    check(count == commits || count == commits + 1,
                          $sformatf("COMMIT_COUNT %0d after the fabric reset, expected %0d or %0d", count, commits, commits + 1));
                    check(!status[COMMIT_BUSY] && !status[COMMIT_HELD], $sformatf("STATUS %h after the fabric reset", status));
                    slot_tag[sub_case] = count == commits + 1 ? 1 : 0;
                    note($sformatf("fabric reset %0d hclk cycles after the commit request, commit %s", sub_case,
                                   count == commits + 1 ? "applied" : "dropped"));
                    commits = count;
                end
            end
        join
    endtask

    // Late curve: the frame after a short vertical blanking keeps its curve

    int swaps = 0;

    // Play one frame, read CURVE_LATE at its start and keep count of the curve swaps so far.
    task automatic play_counted_frame(int slot, output bit late, input int frame_end = 0);
        logic [31:0] flags;
        fork
            play_frame(slot, field(slot, 0, F_HEIGHT), line_period(slot, 32), 32, 0, frame_end);
            begin
                wait (frames_started > slot);
                clk_cycles(12);
                read_flags(flags);
                late = flags[CURVE_LATE];
                if (late)
                    clear_flags(32'h1 << CURVE_LATE);
            end
        join
        if (slot > 0 && !late)
            swaps++;
        check(slot > 0 || !late, "CURVE_LATE at the first frame");
        check(swaps < MAX_ALTERNATIVES, "more curve swaps than the case holds");
        slot_tag[slot] = swaps;
    endtask

    task automatic test_late_curve();
        bit late;
        int slot;
        int shortest_on_time;
        int longest_late;
        int blank;
        int blank_before;
        int edge_blank;
        int phase;
        int drain_end;

        u_axi_checker.check_addresses = 1'b1;
        start_frames(0, 1);
        slot = 0;

        // Load a set with another matrix at a frame start Ww + 13 cycles after the last line start. The first
        // frame must show the old matrix in every pixel of its last line, the next frame the new one.
        commit();
        note("committed set 1, the matrix with the rows of R' and B' swapped");
        drain_end = slot_width[slot][0] + 13;
        play_counted_frame(slot, late, drain_end);
        note($sformatf("next frame start %0d cycles after the last line start, loading set 1", drain_end));
        play_counted_frame(slot + 1, late);
        check(late, $sformatf("no CURVE_LATE after a frame start %0d cycles after the last line start", drain_end));
        clk_cycles(2600);
        finish_slot(slot);
        finish_slot(slot + 1);
        slot += 2;

        // two frames with room for the generator, two short blankings in a row, then room again
        for (int step = 0; step < 5; step++) begin
            play_counted_frame(slot, late);
            if (step == 1 || step == 4)
                check(!late, $sformatf("CURVE_LATE after %0d cycles of vertical blanking", 2600));
            if (step == 2 || step == 3)
                check(late, "no CURVE_LATE after 120 cycles of vertical blanking");
            clk_cycles(step == 1 || step == 2 ? 120 : 2600);
            finish_slot(slot);
            slot++;
        end

        // Find the shortest blanking in which the generator finishes to within 4 cycles, one probe a
        // frame, then end runs in their last 24 cycles, where the shadow is written.
        longest_late = 120;
        shortest_on_time = generator_cycles() + 80;
        phase = 0;
        blank_before = 0;
        edge_blank = 0;
        while (phase != 2 && slot < MAX_SLOTS) begin
            play_counted_frame(slot, late);
            if (blank_before > 0 && phase == 0) begin
                if (late)
                    longest_late = blank_before;
                else
                    shortest_on_time = blank_before;
            end else if (blank_before > 0) begin
                check(late, $sformatf("no CURVE_LATE after %0d cycles of vertical blanking, %0d needed", blank_before, shortest_on_time));
            end
            if (phase == 0 && shortest_on_time - longest_late <= 4) begin
                note($sformatf("the generator finishes in %0d cycles of vertical blanking, not in %0d", shortest_on_time, longest_late));
                check(shortest_on_time <= generator_cycles() + 30,
                      $sformatf("the generator needs more than 300 + 120 x %0d cycles", segments));
                phase = 1;
                edge_blank = longest_late + 2;
            end
            if (phase == 0) begin
                blank = (shortest_on_time + longest_late) / 2;
            end else begin
                edge_blank -= 4;
                blank = edge_blank;
                if (edge_blank < longest_late - 20) begin
                    phase = 2;
                    blank = 2600;
                end
            end
            blank_before = phase == 2 ? 0 : blank;
            clk_cycles(blank);
            finish_slot(slot);
            slot++;
        end
        check(phase == 2, "late-curve search ran out of frames");

        // Sample the next frame start while the last line of a complete frame still leaves the pipes: as pixel
        // Ww/2 of that line leaves, one cycle after its last pixel, one cycle before pixel Ww/2 leaves (the last
        // pixel not yet in the histogram) and as pixel 0 leaves (pixels Ww/2 to Ww - 1 not yet in it). No pipe
        // may flush, every pixel of the last line must leave valid with the frame's curve, the new frame must be
        // displayed with that curve and CURVE_LATE, and the frame after it must show the curve of that frame's
        // histogram alone.
        for (int step = 0; step < 4; step++) begin
            case (step)
                0: drain_end = PIXEL_DELAY + slot_width[slot][0] / 2;
                1: drain_end = PIXEL_DELAY + slot_width[slot][0];
                2: drain_end = PIXEL_DELAY + slot_width[slot][0] / 2 - 1;
                default: drain_end = PIXEL_DELAY;
            endcase
            play_counted_frame(slot, late, drain_end);
            check(!late, "CURVE_LATE after 2600 cycles of vertical blanking");
            note($sformatf("next frame start %0d cycles after the last line start", drain_end));
            play_counted_frame(slot + 1, late);
            check(late, $sformatf("no CURVE_LATE after a frame start %0d cycles after the last line start", drain_end));
            finish_slot(slot);
            clk_cycles(2600);
            finish_slot(slot + 1);
            slot += 2;
        end
        play_counted_frame(slot, late);
        check(!late, "CURVE_LATE after 2600 cycles of vertical blanking");
        clk_cycles(2600);
        finish_slot(slot);
    endtask

    // Matrix change at a frame start while the last line leaves

    task automatic test_drain_matrix();
        int height;
        int period;
        int hblank;
        int drain_end;
        u_axi_checker.check_addresses = 1'b1;
        start_frames(0, 1);
        height = field(0, 0, F_HEIGHT);
        period = line_period(0, 8);

        // Frame 1 takes set 1, committed before frame 0 starts. Each later set is committed in the last line of
        // the frame two before it, once the snapshot of the next frame has been taken.
        commit();
        note("committed set 1, another matrix and other offsets, for frame 1");
        program_config(0);
        fork
            begin
                hblank = 40;
                for (int slot = 0; slot < 4; slot++) begin
                    case (slot)
                        0: drain_end = slot_width[slot][0] + 11;
                        1: drain_end = slot_width[slot][0] + 12;
                        2: drain_end = slot_width[slot][0] + 10;
                        default: drain_end = PIXEL_DELAY;
                    endcase
                    play_frame(slot, height, period, hblank, 0, drain_end);
                    note($sformatf("next frame start %0d cycles after the last line start, loading set %0d",
                                   drain_end, field(slot + 1, 0, F_CONFIG)));
                    if (slot > 0)
                        finish_slot(slot - 1);

                    // start the next frame's lines 3 cycles after the frame start, never closer than a line period
                    hblank = drain_end + 3 < period ? period - drain_end : 3;
                end
                play_frame(4, height, period, hblank);
                clk_cycles(200);
                finish_slot(3);
                finish_slot(4);
            end
            begin
                for (int slot = 0; slot < 3; slot++) begin
                    wait (lines_started == (slot + 1) * height);
                    commit();
                    note($sformatf("committed set %0d in the last line of frame %0d", field(slot + 2, 0, F_CONFIG), slot));
                    if (field(slot + 3, 0, F_PRESENT) != 0)
                        program_config(field(slot + 3, 0, F_CONFIG));
                end
            end
        join
        expect_flags_clear(32'h1 << FABRIC_ERROR | 32'h1 << UNDERRUN0 | 32'h1 << UNDERRUN1, "drain_matrix");
    endtask

    // Commits near the end of a frame and in blanking, with a width change

    task automatic test_commit_timing();
        int slot;
        for (int slot_index = 0; slot_index < MAX_SLOTS; slot_index++)
            commit_plan[slot_index] = -1;
        start_frames(0, 1);
        fork
            begin
                for (slot = 0; slot < 7; slot++)
                    play_slot(slot, 40, 2600);
            end
            begin
                // in the last line of frame 0, with a staging write during the transfer
                wait (lines_started == 8);
                clk_cycles(20);
                ahb_write_pair(REG_COMMIT, 32'd1, REG_WINDOW0, 32'h0030_0000);
                commits++;
                wait_commits(commits);
                ahb_write(REG_WINDOW0, config_value(1, REG_WINDOW0));
                note("committed the narrow set in the last line of frame 0");
                program_config(0);

                // in the vertical blanking after frame 2
                wait (lines_started == 3 * 8);
                clk_cycles(1200);
                commit();
                note("committed the wide set in the blanking after frame 2");
                program_config(1);

                // just before the start of frame 5
                wait (lines_started == 5 * 8);
                wait_before(last_line_edge + 104 + 2600 - 60);
                commit();
                note("committed the narrow set just before frame 5");
            end
        join
    endtask

    // Enable in mid-frame, disable, and a pipe left out

    task automatic test_enable_midframe();
        u_axi_checker.check_addresses = 1'b1;
        u_axi_checker.strict_addresses = 1'b1;
        power_up();
        fork
            begin
                // two frames that nothing displays, the set enabled in the second
                play_frame(-1, 16, 168, 40);
                clk_cycles(600);
                play_frame(-1, 16, 168, 40);
                clk_cycles(600);
                play_slot(0, 40, 2600, 3);
                play_slot(1, 40, 2600);
                play_frame(-1, 16, 168, 40);
                clk_cycles(600);
                play_frame(-1, 16, 168, 40);
                clk_cycles(2600);
                play_slot(2, 40, 2600);
                play_slot(3, 40, 2600);
                play_slot(4, 40, 2600);
                play_slot(5, 40, 2600);
            end
            begin
                program_config(0);
                wait (lines_started == 16 + 4);
                commit();
                note("enabled in mid-frame");
                hclk_cycles(4);
                expect_register(REG_STATUS, 32'h1 << CORE_ENABLED, 32'h1 << CORE_ENABLED, "after enabling");
                program_config(1);
                wait (frames_started == 4);
                clk_cycles(20);
                commit();
                note("disabled in frame 1");
                hclk_cycles(4);
                expect_register(REG_STATUS, 32'h1 << CORE_ENABLED, 0, "after disabling");
                program_config(2);
                wait (lines_started == 16 * 5 + 3 + 6);
                commit();
                note("enabled in mid-frame with pipe 1 left out");

                // pipe 0 left out, then a frame with neither pipe, whose empty histogram must leave the curve as it is
                program_config(3);
                wait (frames_started == 7);
                clk_cycles(20);
                commit();
                note("committed a set with pipe 0 left out");
                program_config(4);
                wait (frames_started == 8);
                clk_cycles(20);
                commit();
                note("committed a set with neither pipe");
                program_config(5);
                wait (lines_started == 16 * 8 + 3);
                clk_cycles(1000);
                commit();
                note("committed both pipes again in the blanking");
            end
        join

        // Neither a frame start without a curve run nor a read past the last fetched word may raise a flag.
        expect_flags_clear(32'h1 << FABRIC_ERROR | 32'h1 << UNDERRUN0 | 32'h1 << UNDERRUN1 | 32'h1 << CURVE_LATE, "enable_midframe");
    endtask

    // Registers

    // BT.2020 limited-range YCbCr to full-range R'G'B' in 10-bit codes
    localparam real KR = 0.2627;
    localparam real KB = 0.0593;
    localparam real LUMA_SCALE = 1023.0 / 876.0;
    localparam real CHROMA_SCALE = 1023.0 / 896.0;
    localparam int LUMA_BLACK = 16 << 2;
    localparam int CHROMA_ZERO = 128 << 2;

    // Return reset coefficient Cjk (row R', G', B'; column Y, Cb, Cr) with 12 fractional bits, rounded half up.
    function automatic int reset_coefficient(int j, int k);
        real kg;
        real weight;
        kg = 1.0 - KR - KB;
        case (3 * j + k)
            0, 3, 6: weight = 1.0;
            2:       weight = 2.0 * (1.0 - KR);
            4:       weight = -2.0 * KB * (1.0 - KB) / kg;
            5:       weight = -2.0 * KR * (1.0 - KR) / kg;
            7:       weight = 2.0 * (1.0 - KB);
            default: weight = 0.0;
        endcase
        return $rtoi($floor(weight * (k == 0 ? LUMA_SCALE : CHROMA_SCALE) * 4096.0 + 0.5));
    endfunction

    // Check the matrix registers after a power-up with both resets against the BT.2020 values.
    task automatic check_reset_matrix();
        int coefficient;
        int in_offset;
        string row;
        for (int j = 0; j < 3; j++) begin
            row = "";
            for (int k = 0; k < 3; k++) begin
                coefficient = reset_coefficient(j, k);
                row = {row, $sformatf(" %0d", coefficient)};
                expect_register(REG_CSC_COEF + 12'(4 * (3 * j + k)), 32'hFFFF_FFFF, {16'h0, 16'(coefficient)},
                                $sformatf("reset value of CSC_COEF_%0d%0d (BT.2020 C%0d%0d = %0d)", j, k, j, k, coefficient));
            end
            note($sformatf("BT.2020 reset matrix row %0d:%s", j, row));
        end
        for (int k = 0; k < 3; k++) begin
            in_offset = k == 0 ? -LUMA_BLACK : -CHROMA_ZERO;
            expect_register(REG_CSC_IN_OFFSET + 12'(4 * k), 32'hFFFF_FFFF, {21'h0, 11'(in_offset)},
                            $sformatf("reset value of CSC_IN_OFFSET_%0d (%0d)", k, in_offset));
            expect_register(REG_CSC_OUT_OFFSET + 12'(4 * k), 32'hFFFF_FFFF, 32'h0,
                            $sformatf("reset value of CSC_OUT_OFFSET_%0d (0)", k));
        end
    endtask

    longint lcm_ps = 0;
    longint phase_anchor = -1;

    function automatic longint gcd(longint a, longint b);
        while (b != 0) begin
            longint rest;
            rest = a % b;
            a = b;
            b = rest;
        end
        return a;
    endfunction

    // Wait for an hclk falling at_edge at the same phase of both clocks as the first call.
    task automatic align_clocks();
        longint now;
        int waited;
        waited = 0;
        do begin
            @(negedge hclk);
            now = longint'($rtoi($realtime * 1000.0 + 0.5)) % lcm_ps;
            waited++;
        end while (phase_anchor >= 0 && now != phase_anchor && waited < 100000);
        check(waited < 100000, "clocks never returned to the anchor phase");
        if (phase_anchor < 0)
            phase_anchor = now;
    endtask

    // Pulse ft_frame_start at the first clk falling at_edge after the call.
    task automatic pulse_frame_start_now();
        @(negedge clk);
        ft_frame_start = 1'b1;
        @(negedge clk);
        ft_frame_start = 1'b0;
    endtask

    task automatic wait_irq(bit level, int limit, output longint at_edge);
        int waited;
        waited = 0;
        while (irq != level && waited < limit) begin
            @(negedge hclk);
            waited++;
        end
        at_edge = irq == level ? hclk_edge : -1;
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] pattern;
        logic [79:0] row;
        logic [11:0] address;
        logic [31:0] reset_value;
        logic [31:0] mask;
        int response;
        int rows;
        longint origin;
        longint at_edge;
        longint set_edge;
        longint clear_delay;
        longint rise;
        longint fall;
        longint first_edge;

        power_up();
        hclk_cycles(4);
        rows = 0;
        while (rows < 128 && register_words[rows] != '1)
            rows++;
        note($sformatf("%0d register rows", rows));

        // reset matrix from the BT.2020 constants
        check_reset_matrix();
        note("reset matrix checked");

        // reset values
        for (int index = 0; index < rows; index++) begin
            row = register_words[index];
            expect_register(row[75:64], 32'hFFFF_FFFF, row[63:32], "reset value");
        end

        // write and read back every field
        for (int index = 0; index < rows; index++) begin
            row = register_words[index];
            address = row[75:64];
            reset_value = row[63:32];
            mask = row[31:0];
            case (row[79:76])
                4'd0: begin
                    pattern = 32'hA5C3_5A3C ^ {4{address[9:2]}};
                    ahb_write(address, 32'hFFFF_FFFF);
                    expect_register(address, 32'hFFFF_FFFF, mask, "all ones");
                    ahb_write(address, 32'h0);
                    expect_register(address, 32'hFFFF_FFFF, 32'h0, "all zeros");
                    ahb_write(address, pattern);
                    expect_register(address, 32'hFFFF_FFFF, pattern & mask, "pattern");
                end
                4'd1, 4'd3, 4'd4: begin
                    ahb_write(address, 32'hFFFF_FFFF);
                    expect_register(address, 32'hFFFF_FFFF, reset_value, "write to a read-only, W1C or unmapped address");
                end
                default: begin
                    expect_register(address, 32'hFFFF_FFFF, 32'h0, "write-only register");
                end
            endcase
        end
        for (int index = 0; index < rows; index++) begin
            row = register_words[index];
            if (row[79:76] == 4'd0)
                ahb_write(row[75:64], row[63:32]);
        end
        note("reset values and fields checked");

        // only 32-bit transfers are taken; IDLE and unselected transfers do nothing
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h7F, 3'(size), value, response);
            check(response == 1, $sformatf("write with HSIZE %0d: response %0d, expected a two-cycle ERROR", size, response));
        end
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'd0, value, response);
        check(response == 1, $sformatf("read with HSIZE 0: response %0d, expected a two-cycle ERROR", response));
        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "after ERROR writes");
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_haddr = REG_IRQ_ENABLE;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b1;
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b10;
        ahb_hwdata = 32'h7F;
        @(negedge hclk);
        ahb_idle();
        check(ahb_hreadyout && !ahb_hresp, "IDLE or unselected transfer answered with a wait or ERROR");
        @(negedge hclk);
        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "after IDLE and unselected writes");
        note("ERROR response and ignored transfers checked");

        // irq follows the enabled flags, registered
        ahb_write(REG_IRQ_ENABLE, 32'h1 << FRAME_START);
        pulse_frame_start_now();
        wait_irq(1'b1, 40, at_edge);
        check(at_edge >= 0, "irq not raised by FRAME_START");
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1 << FRAME_START, "after a frame start");
        ahb_write(REG_IRQ_ENABLE, 32'h0);
        hclk_cycles(2);
        check(!irq, "irq high with the flag disabled");
        ahb_write(REG_IRQ_ENABLE, 32'h1 << FRAME_START);
        hclk_cycles(2);
        check(irq, "irq low with the flag enabled and set");
        clear_flags(32'h1 << FRAME_START);
        hclk_cycles(2);
        check(!irq, "irq high after the flag was cleared");
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "after W1C");

        // set and clear in one cycle: find the set at_edge, then the write's clear delay, then meet them
        lcm_ps = (2 * clk_half_ps) * 2500 / gcd(2 * clk_half_ps, 2500);
        align_clocks();
        origin = hclk_edge;
        pulse_frame_start_now();
        wait_irq(1'b1, 40, rise);
        set_edge = rise - 1 - origin;
        clear_flags(32'h1 << FRAME_START);
        hclk_cycles(4);
        align_clocks();
        origin = hclk_edge;
        pulse_frame_start_now();
        hclk_cycles(8);
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_haddr = REG_IRQ_STATUS;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        first_edge = hclk_edge + 1;
        @(negedge hclk);
        ahb_idle();
        ahb_hwdata = 32'h1 << FRAME_START;
        wait_irq(1'b0, 20, fall);
        clear_delay = fall - 1 - first_edge;
        note($sformatf("FRAME_START sets %0d hclk edges after the aligned edge, a W1C clears %0d edges after its address phase",
                       set_edge, clear_delay));
        check(rise >= 0 && fall >= 0, "irq did not follow FRAME_START");
        for (int offset = -1; offset <= 1; offset++) begin
            hclk_cycles(4);
            align_clocks();
            origin = hclk_edge;
            if (set_edge - clear_delay + offset < 1) begin
                fail("FRAME_START sets too soon to meet a clear");
                break;
            end
            fork
                pulse_frame_start_now();
                begin
                    while (hclk_edge + 1 < origin + set_edge - clear_delay + offset)
                        @(negedge hclk);
                    ahb_hsel = 1'b1;
                    ahb_haddr = REG_IRQ_STATUS;
                    ahb_htrans = 2'b10;
                    ahb_hwrite = 1'b1;
                    @(negedge hclk);
                    ahb_idle();
                    ahb_hwdata = 32'h1 << FRAME_START;
                    @(negedge hclk);
                end
            join
            hclk_cycles(4);
            ahb_read(REG_IRQ_STATUS, value);
            check(value[FRAME_START] == (offset <= 0),
                  $sformatf("clear %0d edges after the set leaves FRAME_START at %0d", -offset, value[FRAME_START]));
            clear_flags(32'h7F);
        end
        ahb_write(REG_IRQ_ENABLE, 32'h0);
        note("W1C against a set in the same cycle checked");

        // two commits back to back: the second is held, and both count
        program_config(0);
        ahb_write_pair(REG_COMMIT, 32'd1, REG_COMMIT, 32'd1);
        value = 32'h0;
        for (int poll = 0; poll < 4; poll++) begin
            logic [31:0] status;
            ahb_read(REG_STATUS, status);
            value |= status;
        end
        check(value[COMMIT_HELD], "COMMIT_HELD never seen after two back-to-back commits");
        check(value[COMMIT_BUSY], "COMMIT_BUSY never seen after a commit");
        commits = 2;
        wait_commits(commits);
        expect_register(REG_IRQ_STATUS, 32'h1 << COMMIT_DONE, 32'h1 << COMMIT_DONE, "after a commit");
        hclk_cycles(4);
        expect_register(REG_STATUS, 32'h1 << CORE_ENABLED, 32'h1 << CORE_ENABLED, "after committing an enabled set");
        ahb_transfer(1'b1, REG_COMMIT, 32'd1, 3'd1, value, response);
        check(response == 1, "COMMIT with HSIZE 1 not answered with ERROR");
        hclk_cycles(40);
        wait_commits(commits);
        note("commits checked");

        // core reset alone
        clear_flags(32'h7F);
        @(negedge clk);
        rst_n = 1'b0;
        hclk_cycles(6);
        expect_register(REG_STATUS, 32'h1 << CORE_IN_RESET, 32'h1 << CORE_IN_RESET, "during a core reset");
        @(negedge clk);
        rst_n = 1'b1;
        hclk_cycles(6);
        expect_register(REG_STATUS, 32'h1 << CORE_IN_RESET | 32'h1 << CORE_ENABLED, 32'h0, "after a core reset");
        expect_register(REG_IRQ_STATUS, 32'h1 << CORE_RESET, 32'h1 << CORE_RESET, "after a core reset");
        expect_register(REG_CTRL, 32'hFFFF_FFFF, config_value(0, REG_CTRL), "staging after a core reset");

        // fabric reset alone: staging and flags return to reset values, the count stays
        ahb_write(REG_IRQ_ENABLE, 32'h7F);
        hclk_cycles(2);
        check(irq, "irq low with CORE_RESET set and enabled");
        @(negedge hclk);
        hresetn = 1'b0;
        ahb_hsel = 1'b1;
        ahb_haddr = REG_IRQ_ENABLE;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        @(negedge hclk);
        ahb_idle();
        ahb_hwdata = 32'h7F;
        repeat (3) begin
            @(negedge hclk);
            check(ahb_hreadyout && !ahb_hresp, "HREADYOUT low or ERROR during the fabric reset");
            check(!irq, "irq high during the fabric reset");
        end
        hresetn = 1'b1;
        for (int index = 0; index < rows; index++) begin
            row = register_words[index];
            if (row[75:64] == REG_STATUS)
                expect_register(REG_STATUS, 32'hFFFF_0003, 32'(commits) << 16, "COMMIT_COUNT after a fabric reset");
            else
                expect_register(row[75:64], 32'hFFFF_FFFF, row[63:32], "after a fabric reset");
        end
        check(!irq, "irq high after the fabric reset");
        note("core and fabric resets checked");
    endtask

    // Test selection

    initial begin
        void'($value$plusargs("test=%s", test));
        load_case();
        note("start");
        case (test)
            "workload":      test_workload();
            "histogram":     test_histogram();
            "reset_core":    test_reset_core();
            "reset_fabric":  test_reset_fabric();
            "split":         test_split();
            "scene_cut":     test_scene_cut();
            "late_curve":    test_late_curve();
            "drain_matrix":  test_drain_matrix();
            "underrun":      test_underrun();
            "commit_timing": test_commit_timing();
            "enable_midframe": test_enable_midframe();
            "registers":     test_registers();
            default:         fail({"unknown test ", test});
        endcase
        clk_cycles(200);
        finish_run();
    end

endmodule
