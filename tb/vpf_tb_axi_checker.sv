// AXI4 read master protocol checker

`timescale 1ns/1ps

module vpf_tb_axi_checker #(
    parameter int STREAM_ENTRIES = 8192,
    parameter int DRAIN_CYCLES = 2048
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [1:0]   arid,
    input  logic [39:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,
    input  logic [3:0]   arcache,
    input  logic [2:0]   arprot,
    input  logic [3:0]   arqos,
    input  logic         arvalid,
    input  logic         arready,
    input  logic [1:0]   rid,
    input  logic [1:0]   rresp,
    input  logic         rlast,
    input  logic         rvalid,
    input  logic         rready
);

    // settings, changed by the test while it runs
    bit          check_attributes = 1'b0;
    logic [11:0] expected_attributes = 12'h003;
    bit          check_addresses = 1'b0;
    bit          strict_addresses = 1'b0;

    // results
    int     errors = 0;
    int     requests [4];
    int     outstanding [4];
    int     most_outstanding [4];
    int     beats = 0;
    int     error_beats = 0;
    int     bad_last_beats = 0;
    longint edge_count = 0;
    longint reset_end_edge = 0;
    longint last_beat_edge = 0;
    longint first_request_after_reset = -1;
    int     owed_at_first_request = 0;
    bit     seen_reset = 1'b0;

    logic [51:0] expected [0:4*STREAM_ENTRIES-1];
    int          next_expected [4];
    int          beat_of_burst [4];
    logic        reset_seen_q = 1'b0;
    logic        pending_q = 1'b0;
    logic [65:0] pending_payload;
    bit          draining = 1'b0;

    initial begin
        string test;
        string path;
        int    handle;
        for (int stream = 0; stream < 4; stream++) begin
            requests[stream] = 0;
            outstanding[stream] = 0;
            most_outstanding[stream] = 0;
            next_expected[stream] = 0;
            beat_of_burst[stream] = 0;
        end
        for (int index = 0; index < 4 * STREAM_ENTRIES; index++)
            expected[index] = '1;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        path = {"tests/cases/", test, "/fetch.hex"};
        handle = $fopen(path, "r");
        if (handle != 0) begin
            $fclose(handle);
            $readmemh(path, expected);
        end
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR axi @%0d: %s", edge_count, message);
    endfunction

    // restart the address check of every stream at the first request of the list
    function automatic void restart_addresses();
        for (int stream = 0; stream < 4; stream++)
            next_expected[stream] = 0;
    endfunction

    always @(posedge clk) begin
        logic [65:0] payload;
        logic [51:0] want;
        logic [11:0] attributes;

        edge_count <= edge_count + 1;
        payload = {arid, araddr, arlen, arsize, arburst, arcache, arprot, arqos};
        attributes = {arqos, 1'b0, arprot, arcache};

        // hold ARVALID and RREADY low while the master is in reset
        if (reset_seen_q) begin
            if (arvalid)
                fail("ARVALID high in reset");
            if (rready)
                fail("RREADY high in reset");
        end else if (seen_reset) begin
            if (!rready)
                fail("RREADY low outside reset");
        end

        // keep a pending request stable until ARREADY, unless reset withdrew it
        if (pending_q && !reset_seen_q) begin
            if (!arvalid)
                fail("ARVALID dropped before ARREADY");
            else if (payload != pending_payload)
                fail("AR payload changed before ARREADY");
        end
        pending_q <= arvalid && !arready && rst_n;
        pending_payload <= payload;

        // check each request
        if (arvalid && seen_reset && !reset_seen_q) begin
            if (arlen != 8'd1 || arsize != 3'd4 || arburst != 2'b01)
                fail($sformatf("burst shape len %0d size %0d burst %0d", arlen, arsize, arburst));
            if (araddr[4:0] != 5'd0)
                fail($sformatf("address %h not 32-byte aligned", araddr));
            if (check_attributes && attributes != expected_attributes)
                fail($sformatf("attributes %h, expected %h", attributes, expected_attributes));
            if (draining && edge_count + 1 - last_beat_edge < DRAIN_CYCLES)
                fail($sformatf("request %0d cycles after the last drained beat", edge_count + 1 - last_beat_edge));
            if (draining && edge_count + 1 - reset_end_edge < DRAIN_CYCLES)
                fail($sformatf("request %0d cycles after reset", edge_count + 1 - reset_end_edge));
        end
        // a handshake on the edge that samples rst_n low still hands the request over
        if (arvalid && arready && seen_reset && !reset_seen_q) begin
            if (draining && rst_n) begin
                draining = 1'b0;
                first_request_after_reset = edge_count + 1;
                owed_at_first_request = outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
            end
            requests[arid]++;
            outstanding[arid] += 2;
            if (outstanding[arid] > most_outstanding[arid])
                most_outstanding[arid] = outstanding[arid];
            if (outstanding[arid] > 128)
                fail($sformatf("stream %0d has %0d beats outstanding", arid, outstanding[arid]));
            if (check_addresses) begin
                want = expected[arid * STREAM_ENTRIES + next_expected[arid]];
                if (want == '1) begin
                    if (strict_addresses)
                        fail($sformatf("stream %0d request %h beyond the expected frames", arid, araddr));
                end else begin
                    if (want[39:0] != araddr)
                        fail($sformatf("stream %0d request %0d at %h, expected %h", arid, next_expected[arid], araddr, want[39:0]));
                    if (want[51:40] != attributes)
                        fail($sformatf("stream %0d attributes %h, expected %h", arid, attributes, want[51:40]));
                    next_expected[arid]++;
                end
            end
        end

        // count the beats and their bursts
        if (rvalid && rready) begin
            beats++;
            last_beat_edge = edge_count + 1;
            if (outstanding[rid] == 0)
                fail($sformatf("beat on stream %0d with nothing outstanding", rid));
            else
                outstanding[rid]--;
            if (rresp != 2'b00)
                error_beats++;
            if (rlast != (beat_of_burst[rid] == 1))
                bad_last_beats++;
            beat_of_burst[rid] = (beat_of_burst[rid] + 1) % 2;
        end

        // note where each reset ends; the beats then owed are drained, not counted again
        if (!rst_n) begin
            seen_reset = 1'b1;
            draining = 1'b1;
            first_request_after_reset = -1;
        end else if (reset_seen_q) begin
            reset_end_edge = edge_count + 1;
        end
        reset_seen_q <= !rst_n;
    end

endmodule
