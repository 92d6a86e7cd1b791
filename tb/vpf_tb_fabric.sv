// AXI4 read fabric model

`timescale 1ns/1ps

module vpf_tb_fabric #(
    parameter int MEMORY_BEATS = 65536,
    parameter logic [39:0] WINDOW_BASE = 40'hA5_1230_0000
) (
    input  logic         clk,
    input  logic [1:0]   arid,
    input  logic [39:0]  araddr,
    input  logic         arvalid,
    output logic         arready,
    output logic [1:0]   rid,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic         rvalid,
    input  logic         rready
);

    typedef struct packed {
        logic [39:0] address;
        longint      due;
        logic        second;
        logic        bad_last;
        logic        held;
    } burst_t;

    // settings, changed by the test while it runs
    int     arready_percent = 75;
    int     latency_min = 30;
    int     latency_max = 120;
    int     long_percent = 0;
    int     long_min = 400;
    int     long_max = 470;
    bit     hold_returns = 1'b0;
    bit     block_requests = 1'b0;
    int     stall_stream = -1;
    longint stall_until = 0;
    int     error_beats = 0;
    bit     last_error_burst = 1'b0;

    // A burst whose ID and address are listed here waits, with the later bursts of its ID, until the
    // fabric cycle given (-1 holds it), and then returns its beats on consecutive cycles ahead of every other.
    longint hold_release [logic [41:0]];

    // statistics
    longint cycle = 0;
    int     long_bursts = 0;
    int     interleaved_beats = 0;
    int     outside_window = 0;
    int     beats_sent = 0;

    logic [127:0] memory [0:MEMORY_BEATS-1];
    burst_t       queue [4][$];
    longint       last_due [4];
    logic [31:0]  random_state = 32'h1234_5678;

    initial begin
        arready = 1'b0;
        rvalid = 1'b0;
        rid = 2'd0;
        rdata = '0;
        rresp = 2'b00;
        rlast = 1'b0;
    end

    // load the planes of the case
    initial begin
        string test;
        string path;
        int    handle;
        for (int stream = 0; stream < 4; stream++)
            last_due[stream] = 0;
        for (int index = 0; index < MEMORY_BEATS; index++)
            memory[index] = '0;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        path = {"tests/cases/", test, "/memory.hex"};
        handle = $fopen(path, "r");
        if (handle != 0) begin
            $fclose(handle);
            $readmemh(path, memory);
        end
    end

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic logic [127:0] read_beat(logic [39:0] address);
        logic [39:0] offset;
        offset = address - WINDOW_BASE;
        if (address < WINDOW_BASE || offset >= 40'(MEMORY_BEATS * 16)) begin
            outside_window++;
            return {4{32'hDEAD_BEEF}};
        end
        return memory[offset[39:4]];
    endfunction

    always @(posedge clk) begin
        int candidates [4];
        int count;
        int pick;
        int latency;
        burst_t head;

        cycle <= cycle + 1;

        // accept a request and give it a latency, in order per ID
        if (arvalid && arready) begin
            if ((next_random() % 100) < long_percent) begin
                latency = long_min + int'(next_random() % (long_max - long_min + 1));
                long_bursts++;
            end else begin
                latency = latency_min + int'(next_random() % (latency_max - latency_min + 1));
            end
            head.address = araddr;
            head.due = cycle + latency;
            if (head.due < last_due[arid])
                head.due = last_due[arid];
            head.second = 1'b0;
            head.bad_last = 1'b0;
            head.held = hold_release.exists({arid, araddr});
            last_due[arid] = head.due;
            queue[arid].push_back(head);
        end
        arready <= !block_requests && ((next_random() % 100) < arready_percent);

        // pick the next beat among the streams whose head burst is due
        if (!rvalid || rready) begin
            rvalid <= 1'b0;
            count = 0;
            pick = -1;
            for (int stream = 0; stream < 4; stream++) begin
                if (queue[stream].size() == 0 || hold_returns || (stream == stall_stream && cycle < stall_until))
                    continue;
                head = queue[stream][0];
                if (head.held) begin
                    if (hold_release[{2'(stream), head.address}] >= 0 && hold_release[{2'(stream), head.address}] <= cycle && pick < 0)
                        pick = stream;
                end else if (head.due <= cycle) begin
                    candidates[count] = stream;
                    count++;
                end
            end
            if (pick < 0 && count != 0)
                pick = candidates[next_random() % count];
            if (pick >= 0) begin
                head = queue[pick][0];
                for (int stream = 0; stream < 4; stream++)
                    if (stream != pick && queue[stream].size() != 0 && queue[stream][0].second)
                        interleaved_beats++;
                if (!head.second && last_error_burst) begin
                    last_error_burst = 1'b0;
                    head.bad_last = 1'b1;
                end
                rvalid <= 1'b1;
                rid <= 2'(pick);
                rdata <= read_beat(head.address + (head.second ? 40'd16 : 40'd0));
                rresp <= 2'b00;
                if (error_beats > 0) begin
                    rresp <= 2'b10;
                    error_beats--;
                end
                rlast <= head.second ^ head.bad_last;
                beats_sent++;
                if (head.second) begin
                    void'(queue[pick].pop_front());
                end else begin
                    head.second = 1'b1;
                    queue[pick][0] = head;
                end
            end
        end
    end

    // report the beats that the fabric still owes
    function automatic int owed_beats(int stream);
        int beats;
        beats = 0;
        for (int index = 0; index < queue[stream].size(); index++)
            beats += queue[stream][index].second ? 1 : 2;
        return beats;
    endfunction

endmodule
