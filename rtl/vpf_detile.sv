// Read schedule and unpack

module vpf_detile (
    input  logic                          clk,
    input  logic                          pixel_clk,
    input  logic                          rst_n,

    // display geometry
    input  logic [12:0]                   plane_width,
    input  logic [12:0]                   window_x,
    input  logic [12:0]                   window_width,

    // line sequencing
    input  logic                          line_start,
    input  logic                          line_odd,
    input  logic                          flush,
    output logic                          reading,
    output logic [12:0]                   slot,

    // luma buffer
    input  logic [vpf_pkg::SEQ_WIDTH-1:0] luma_consumed,
    output logic                          luma_read_enable,
    output logic [vpf_pkg::SEQ_WIDTH-1:0] luma_read_sequence,
    // bits 5 to 0 of every container carry no sample
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]                  luma_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                          luma_read_underrun,
    output logic [3:0]                    luma_consume_count,

    // chroma buffer
    input  logic [vpf_pkg::SEQ_WIDTH-1:0] chroma_consumed,
    output logic                          chroma_read_enable,
    output logic [vpf_pkg::SEQ_WIDTH-1:0] chroma_read_sequence,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]                  chroma_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                          chroma_read_underrun,
    output logic [3:0]                    chroma_consume_count,

    // unpacked pixel
    output logic                          pixel_valid,
    output logic                          pixel_odd,
    output logic [9:0]                    pixel_y,
    output logic [3:0][9:0]               near_cb,
    output logic [3:0][9:0]               near_cr,
    output logic [3:0][9:0]               far_cb,
    output logic [3:0][9:0]               far_cr
);

    localparam int NEAR = 0;
    localparam int FAR = 1;
    localparam int SEQ_WIDTH = vpf_pkg::SEQ_WIDTH;

    // pixel descriptor that travels with a luma read
    typedef struct packed {
        logic [2:0] container;
        logic [2:0] site;
        logic       odd;
        logic       clamp_left;
        logic       clamp_right_outer;
        logic       clamp_right_inner;
    } descriptor_t;

    logic                 start;
    logic                 extend_left_now;
    logic [SEQ_WIDTH-1:0] first_chroma_sequence;

    logic [12:0]          slot_next;
    logic                 reading_next;
    logic                 at_line_end;
    logic                 at_line_end_next;
    logic                 in_last_tile_next;
    logic                 luma_reading;
    logic                 luma_reading_next;
    logic                 extend_left;
    logic                 extend_right;
    logic [12:4]          width_tiles;
    logic                 near_is_a;

    logic [SEQ_WIDTH-1:0] luma_sequence_next;
    logic [SEQ_WIDTH-1:0] even_column_sequence;
    logic [SEQ_WIDTH-1:0] odd_column_sequence;
    logic [SEQ_WIDTH-1:0] even_column_next;
    logic [SEQ_WIDTH-1:0] odd_column_next;
    logic                 chroma_parity_next;
    logic                 chroma_issue_next;
    logic [SEQ_WIDTH-1:0] chroma_sequence_next;
    logic                 luma_consume_next;
    logic [3:0]           chroma_consume_next;
    logic                 chroma_read_enable_slot;
    logic [SEQ_WIDTH-1:0] chroma_read_sequence_slot;

    descriptor_t          schedule_descriptor;
    descriptor_t          schedule_descriptor_next;
    descriptor_t          read_descriptor;
    descriptor_t          data_descriptor;
    logic                 read_present;
    logic                 data_present;
    logic                 read_chroma_load;
    logic                 read_chroma_far;
    logic                 read_chroma_parity;

    logic [7:0][9:0]      luma_word;
    logic                 luma_word_underrun;
    logic [1:0][1:0][3:0][9:0] chroma_cb;
    logic [1:0][1:0][3:0][9:0] chroma_cr;
    logic [1:0][1:0]      chroma_underrun;

    logic [3:0][2:0]      tap_code;
    logic [1:0]           parity_used;
    logic                 pixel_underrun;
    logic [3:0][9:0]      beat_cb;
    logic [3:0][9:0]      beat_cr;
    logic [7:0][9:0]      near_cb_sites;
    logic [7:0][9:0]      near_cr_sites;
    logic [7:0][9:0]      far_cb_sites;
    logic [7:0][9:0]      far_cr_sites;
    logic [3:0][9:0]      tap_near_cb;
    logic [3:0][9:0]      tap_near_cr;
    logic [3:0][9:0]      tap_far_cb;
    logic [3:0][9:0]      tap_far_cr;

    // accept a line only while idle
    assign start = line_start && !reading;

    // slot 0 reads word 0 of line A, addressed straight from the consumed count
    assign extend_left_now = (window_x != 13'd0);
    assign first_chroma_sequence = chroma_consumed + SEQ_WIDTH'({extend_left_now, 2'd0});

    // step the schedule, slots 1 to Ww + 4
    assign slot_next = start ? 13'd1 : slot + 13'd1;
    assign reading_next = !flush && (start || (reading && !at_line_end));
    assign in_last_tile_next = (slot_next[12:4] == width_tiles);
    assign at_line_end_next = in_last_tile_next && (slot_next[3:0] == 4'd4);
    assign luma_reading_next = reading_next && !at_line_end_next && (luma_reading || (slot_next == 13'd4));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            luma_reading <= 1'b0;
        end else begin
            reading <= reading_next;
            luma_reading <= luma_reading_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reading_next) begin
            slot <= slot_next;
            at_line_end <= at_line_end_next;
        end
    end

    // latch the line constants
    always_ff @(posedge clk) begin
        if (start) begin
            extend_left <= extend_left_now;
            extend_right <= ((window_x + window_width) < plane_width);
            width_tiles <= window_width[12:4];
            near_is_a <= line_odd;
        end
    end

    // step the luma word every eight pixels
    always_comb begin
        luma_sequence_next = luma_read_sequence;
        if (start) begin
            luma_sequence_next = luma_consumed;
        end else if ((slot_next[2:0] == 3'd4) && (slot_next != 13'd4)) begin
            luma_sequence_next = luma_read_sequence + SEQ_WIDTH'(1);
        end
    end

    // step the chroma columns, even words every 16 slots from slot 16, odd words from slot 6
    always_comb begin
        even_column_next = even_column_sequence;
        odd_column_next = odd_column_sequence;
        if (start) begin
            even_column_next = first_chroma_sequence;
            odd_column_next = first_chroma_sequence - SEQ_WIDTH'(4);
        end else begin
            if (slot_next[3:0] == 4'd0) begin
                even_column_next = even_column_sequence + SEQ_WIDTH'(4);
            end
            if (slot_next[3:0] == 4'd6) begin
                odd_column_next = odd_column_sequence + SEQ_WIDTH'(4);
            end
        end
    end

    // pick the chroma word of the next slot, skipping words outside the fetch
    always_comb begin
        chroma_parity_next = slot_next[1];
        chroma_issue_next = reading_next && !at_line_end_next;
        if (chroma_parity_next && (slot_next[12:2] == 11'd0) && !extend_left) begin
            chroma_issue_next = 1'b0;
        end
        if (!chroma_parity_next && !start && in_last_tile_next && !extend_right) begin
            chroma_issue_next = 1'b0;
        end
        chroma_sequence_next = (chroma_parity_next ? odd_column_next : even_column_next)
                             + SEQ_WIDTH'({slot_next[0], chroma_parity_next});
    end

    // release words one slot after their last read
    assign luma_consume_next = reading_next && !start && (slot_next[2:0] == 3'd4) && (slot_next != 13'd4);

    always_comb begin
        chroma_consume_next = 4'd0;
        if (reading_next && !start && (slot_next[3:0] == 4'd4)) begin
            if (slot_next == 13'd4) begin
                chroma_consume_next = {1'b0, extend_left, 2'd0};
            end else if (at_line_end_next) begin
                chroma_consume_next = {extend_right, !extend_right, 2'd0};
            end else begin
                chroma_consume_next = 4'd4;
            end
        end
    end

    // describe the pixel of the next luma read
    always_comb begin
        logic [12:0] pixel;
        pixel = slot_next - 13'd4;
        schedule_descriptor_next.container = pixel[2:0];
        schedule_descriptor_next.site = pixel[3:1];
        schedule_descriptor_next.odd = pixel[0];
        schedule_descriptor_next.clamp_left = (pixel[12:1] == 12'd0) && !extend_left;
        schedule_descriptor_next.clamp_right_outer = in_last_tile_next && (slot_next[3:2] == 2'd0) && !extend_right;
        schedule_descriptor_next.clamp_right_inner = in_last_tile_next && (slot_next[3:1] == 3'd1) && !extend_right;
    end

    // register the next slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            luma_read_enable <= 1'b0;
            chroma_read_enable_slot <= 1'b0;
            luma_consume_count <= '0;
            chroma_consume_count <= '0;
        end else begin
            luma_read_enable <= luma_reading_next;
            chroma_read_enable_slot <= chroma_issue_next;
            luma_consume_count <= {3'd0, luma_consume_next};
            chroma_consume_count <= chroma_consume_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reading_next) begin
            luma_read_sequence <= luma_sequence_next;
            even_column_sequence <= even_column_next;
            odd_column_sequence <= odd_column_next;
            chroma_read_sequence_slot <= chroma_sequence_next;
            schedule_descriptor <= schedule_descriptor_next;
        end
    end

    assign chroma_read_enable = start || chroma_read_enable_slot;
    assign chroma_read_sequence = start ? first_chroma_sequence : chroma_read_sequence_slot;

    // follow each read to its data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_present <= 1'b0;
            read_chroma_load <= 1'b0;
            data_present <= 1'b0;
        end else begin
            // a flush drops the reads in flight, so no pixel of the flushed line is unpacked
            read_present <= luma_read_enable && !flush;
            read_chroma_load <= chroma_read_enable;
            data_present <= read_present && !flush;
        end
    end

    always_ff @(posedge pixel_clk) begin
        read_descriptor <= schedule_descriptor;
        read_chroma_far <= start ? !line_odd : (slot[0] ? near_is_a : !near_is_a);
        read_chroma_parity <= start ? 1'b0 : slot[1];
        data_descriptor <= read_descriptor;
    end

    // capture the luma word
    always_ff @(posedge pixel_clk) begin
        if (read_present) begin
            for (int i = 0; i < 8; i++) begin
                luma_word[i] <= luma_read_data[16 * i + 6 +: 10];
            end
            luma_word_underrun <= luma_read_underrun;
        end
    end

    // split the chroma beat into sites
    for (genvar site = 0; site < 4; site++) begin : g_beat_site
        assign beat_cb[site] = chroma_read_data[32 * site + 6 +: 10];
        assign beat_cr[site] = chroma_read_data[32 * site + 22 +: 10];
    end

    // file each chroma word as near or far line
    for (genvar line = 0; line < 2; line++) begin : g_chroma_line
        for (genvar parity = 0; parity < 2; parity++) begin : g_chroma_parity
            always_ff @(posedge pixel_clk) begin
                if (read_chroma_load && (read_chroma_far == 1'(line)) && (read_chroma_parity == 1'(parity))) begin
                    chroma_cb[line][parity] <= beat_cb;
                    chroma_cr[line][parity] <= beat_cr;
                    chroma_underrun[line][parity] <= chroma_read_underrun;
                end
            end
        end
    end

    // select the sites of the four taps, clamped at the plane edges
    assign tap_code[0] = data_descriptor.clamp_left ? 3'd0 : data_descriptor.site - 3'd1;
    assign tap_code[1] = data_descriptor.site;
    assign tap_code[2] = data_descriptor.clamp_right_inner ? 3'd7 : data_descriptor.site + 3'd1;
    assign tap_code[3] = data_descriptor.clamp_right_outer ? 3'd7 : data_descriptor.site + 3'd2;

    // find the chroma words the pixel uses, tap 1 only for an even pixel
    assign parity_used[0] = !tap_code[1][2]
                         || (data_descriptor.odd && (!tap_code[0][2] || !tap_code[2][2] || !tap_code[3][2]));
    assign parity_used[1] = tap_code[1][2]
                         || (data_descriptor.odd && (tap_code[0][2] || tap_code[2][2] || tap_code[3][2]));

    assign pixel_underrun = luma_word_underrun
                         || (|(parity_used & chroma_underrun[NEAR]))
                         || (|(parity_used & chroma_underrun[FAR]));

    // pick each tap from the eight sites of its line
    assign near_cb_sites = {chroma_cb[NEAR][1], chroma_cb[NEAR][0]};
    assign near_cr_sites = {chroma_cr[NEAR][1], chroma_cr[NEAR][0]};
    assign far_cb_sites = {chroma_cb[FAR][1], chroma_cb[FAR][0]};
    assign far_cr_sites = {chroma_cr[FAR][1], chroma_cr[FAR][0]};

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
        assign tap_near_cb[tap] = near_cb_sites[tap_code[tap]];
        assign tap_near_cr[tap] = near_cr_sites[tap_code[tap]];
        assign tap_far_cb[tap] = far_cb_sites[tap_code[tap]];
        assign tap_far_cr[tap] = far_cr_sites[tap_code[tap]];
    end

    // register the unpacked pixel
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
        end else begin
            pixel_valid <= data_present && !pixel_underrun && !flush;
        end
    end

    always_ff @(posedge pixel_clk) begin
        pixel_odd <= data_descriptor.odd;
        pixel_y <= luma_word[data_descriptor.container];
        near_cb <= tap_near_cb;
        near_cr <= tap_near_cr;
        far_cb <= tap_far_cb;
        far_cr <= tap_far_cr;
    end

    // hold the reads to the schedule
    logic [SEQ_WIDTH-1:0] check_luma_base;
    logic [SEQ_WIDTH-1:0] check_chroma_base;
    logic                 check_extend_left;
    logic                 check_extend_right;
    logic [12:0]          check_width;

    always_ff @(posedge clk) begin
        if (start) begin
            check_luma_base <= luma_consumed;
            check_chroma_base <= chroma_consumed;
            check_extend_left <= extend_left_now;
            check_extend_right <= ((window_x + window_width) < plane_width);
            check_width <= window_width;
        end
    end

    always @(posedge clk) begin
        if (rst_n && (start || reading)) begin
            int cycle;
            int width;
            int word;
            int lowest;
            int highest;
            int sites;
            logic left;
            logic right;
            logic expect_luma;
            logic expect_chroma;
            logic [SEQ_WIDTH-1:0] chroma_base;
            logic [SEQ_WIDTH-1:0] expect_sequence;

            // take slot 0 from the ports and later slots from the line start
            cycle = start ? 0 : int'(slot);
            width = start ? int'(window_width) : int'(check_width);
            left = start ? extend_left_now : check_extend_left;
            right = start ? ((window_x + window_width) < plane_width) : check_extend_right;
            chroma_base = start ? chroma_consumed : check_chroma_base;

            // luma reads word (c - 4) >> 3 at cycles 4 to Ww + 3
            expect_luma = (cycle >= 4) && (cycle <= width + 3);
            assert (luma_read_enable == expect_luma)
                else $error("vpf_detile: luma read enable %0b at schedule cycle %0d", luma_read_enable, cycle);
            if (expect_luma) begin
                expect_sequence = check_luma_base + SEQ_WIDTH'((cycle - 4) >> 3);
                assert (luma_read_sequence == expect_sequence)
                    else $error("vpf_detile: luma read %0d at schedule cycle %0d, expected %0d",
                                luma_read_sequence, cycle, expect_sequence);
            end

            // chroma reads the smallest w of parity (c >> 1) mod 2 with 8w + 9 >= c - 4
            word = (cycle + 58) / 8 - 8;
            if ((word & 1) != ((cycle >> 1) & 1)) begin
                word = word + 1;
            end
            lowest = left ? -1 : 0;
            highest = right ? width / 8 : width / 8 - 1;
            expect_chroma = (cycle <= width + 3) && (word >= lowest) && (word <= highest);
            assert (chroma_read_enable == expect_chroma)
                else $error("vpf_detile: chroma read enable %0b at schedule cycle %0d", chroma_read_enable, cycle);

            // beat 4j + 2m + h of the line pair, counted from the first fetched column
            if (expect_chroma) begin
                sites = 4 * word + (left ? 8 : 0);
                expect_sequence = chroma_base + SEQ_WIDTH'(4 * (sites / 8) + 2 * (cycle & 1) + ((sites / 4) & 1));
                assert (chroma_read_sequence == expect_sequence)
                    else $error("vpf_detile: chroma read %0d at schedule cycle %0d, expected %0d",
                                chroma_read_sequence, cycle, expect_sequence);
            end
        end
    end

    // check line sequencing
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(line_start && reading))
                else $error("vpf_detile: line start while a line is read");
            assert (!(line_start && flush))
                else $error("vpf_detile: line start with a flush");
        end
    end

endmodule
