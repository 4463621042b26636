// ============================================================================
// prd_sequencer_tb.sv
// Unit testbench of the search statistics
// ============================================================================

`timescale 1ns / 1ps

module prd_sequencer_tb;

    // Largest INTERVAL and LATENCY, held beyond the 24-bit cycle count
    localparam int unsigned SATURATED   = (1 << 24) - 1;
    localparam int unsigned COUNT_SPAN  = 1 << 24;
    localparam int unsigned CYCLE_LIMIT = 70_000_000;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic             clk              = 1'b0;
    logic             rst_n            = 1'b0;

    logic             capture_start    = 1'b0;
    logic [2:0]       capture_beam     = '0;
    logic             period_written   = 1'b0;
    logic [2:0]       written_beam     = '0;
    logic [7:0]       region_free;
    logic [7:0]       region_busy;

    logic             correlator_ready = 1'b1;
    logic             select_ready     = 1'b1;
    logic             start;
    logic [2:0]       start_beam;
    logic [15:0]      threshold        = 16'h1000;
    logic [7:0][23:0] energy           = '0;
    logic [15:0]      search_threshold;
    logic [23:0]      search_energy;
    logic             search_done      = 1'b0;

    logic             cand_valid       = 1'b0;
    logic             cand_ready       = 1'b0;
    logic [2:0]       cand_beam        = '0;
    logic             release_valid    = 1'b0;
    logic [2:0]       release_beam     = '0;

    logic             queued_last      = 1'b0;
    logic [2:0]       queued_beam      = '0;
    logic             rep_valid        = 1'b0;
    logic             rep_ready        = 1'b0;
    logic             rep_last         = 1'b0;

    logic [23:0]      interval;
    logic [23:0]      latency;
    logic [31:0]      counts;

    prd_sequencer dut (.*);

    // ------------------------------------------------------------------------
    // Clock, edge count and start monitor
    // ------------------------------------------------------------------------

    localparam int PERIOD_NS = 8;

    always #(PERIOD_NS / 2) clk = ~clk;

    int unsigned edge_count = 0;
    int unsigned start_edge [8];
    int unsigned last_start = 0;
    bit          failed     = 1'b0;

    // The sequencer counts the edges from reset in 24 bits. count_zero is
    // the first edge after reset, at which the count reads 0.
    int unsigned count_zero = 0;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        if (edge_count >= CYCLE_LIMIT)
            fail($sformatf("cycle limit of %0d reached", CYCLE_LIMIT));
        if (!rst_n)
            count_zero <= edge_count + 1;
        if (rst_n && start) begin
            start_edge[start_beam] <= edge_count;
            last_start <= edge_count;
        end
    end

    function automatic int unsigned count_at(input int unsigned edge_number);
        return (edge_number - count_zero) % COUNT_SPAN;
    endfunction

    // The count wraps at each edge at which it reads 2^24 - 1.
    function automatic int unsigned next_wrap(input int unsigned edge_number);
        return edge_number + SATURATED - count_at(edge_number);
    endfunction

    // Wraps from the start edge up to the edge before the report leaves
    function automatic int unsigned wraps_between(input int unsigned first, input int unsigned leave);
        return (count_at(first) + (leave - first)) / COUNT_SPAN;
    endfunction

    function automatic int unsigned saturated(input int unsigned cycles);
        return cycles < SATURATED ? cycles : SATURATED;
    endfunction

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s (edge %0d)", reason, edge_count);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    // Every step starts and ends just after a falling edge.
    task automatic cycles(input int unsigned count);
        repeat (count)
            @(negedge clk);
    endtask

    // Waits for the falling edge before rising edge `target`. A long wait
    // ends a quarter period before a falling edge, since a delay that ends on
    // the edge itself may resume ahead of it.
    task automatic until_edge(input int unsigned target);
        if (target > edge_count + 1)
            #(PERIOD_NS * (target - edge_count - 1) + PERIOD_NS / 4);
        while (edge_count < target)
            @(negedge clk);
        if (edge_count != target)
            fail($sformatf("stimulus late for edge %0d", target));
    endtask

    task automatic reset_unit();
        rst_n <= 1'b0;
        cycles(2);
        rst_n <= 1'b1;
        cycles(2);
        if (interval !== '0 || latency !== '0)
            fail("INTERVAL or LATENCY not 0 after reset");
    endtask

    // The period is written at the next rising edge, and the sequencer
    // starts its search at the edge after.
    task automatic search(input logic [2:0] beam);
        int unsigned expected;
        expected = edge_count + 1;
        period_written <= 1'b1;
        written_beam <= beam;
        cycles(1);
        period_written <= 1'b0;
        cycles(2);
        if (last_start != expected || start_edge[beam] != expected)
            fail($sformatf("search of beam %0d started at edge %0d, expected %0d", beam, last_start, expected));
    endtask

    task automatic search_after(input logic [2:0] beam, input int unsigned gap);
        int unsigned previous;
        previous = last_start;
        until_edge(previous + gap - 1);
        search(beam);
        if (last_start - previous != gap)
            fail($sformatf("search of beam %0d started %0d edges after the last, expected %0d",
                           beam, last_start - previous, gap));
    endtask

    task automatic last_report_queued(input logic [2:0] beam);
        queued_last <= 1'b1;
        queued_beam <= beam;
        cycles(1);
        queued_last <= 1'b0;
    endtask

    // The report is transferred at the next rising edge.
    task automatic last_report_leaves(output int unsigned leave_edge);
        rep_valid <= 1'b1;
        rep_ready <= 1'b1;
        rep_last <= 1'b1;
        @(posedge clk);
        leave_edge = edge_count;
        @(negedge clk);
        rep_valid <= 1'b0;
        rep_ready <= 1'b0;
        rep_last <= 1'b0;
    endtask

    task automatic expect_interval(input int unsigned gap, input string what);
        int unsigned expected;
        expected = gap < SATURATED ? gap : SATURATED;
        if (interval !== 24'(expected))
            fail($sformatf("INTERVAL %0d after %s, expected %0d", interval, what, expected));
    endtask

    task automatic expect_latency(input int unsigned expected, input string what);
        cycles(4);
        if (latency !== 24'(expected))
            fail($sformatf("LATENCY %0d after %s, expected %0d", latency, what, expected));
    endtask

    // The last report of the search of `beam` leaves `cycles` edges after
    // its start, across the given number of wraps of the count.
    task automatic report_leaves_after(input logic [2:0] beam, input int unsigned cycles,
                                       input int unsigned wraps, input string what);
        int unsigned first;
        int unsigned leave;
        first = start_edge[beam];
        if (wraps_between(first, first + cycles) != wraps)
            fail($sformatf("stimulus: %s crosses %0d wraps of the count, not %0d", what,
                           wraps_between(first, first + cycles), wraps));
        until_edge(first + cycles);
        last_report_leaves(leave);
        expect_latency(saturated(leave - first), what);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin : run
        int unsigned first;
        int unsigned leave;
        int unsigned gap;

        cycles(3);
        rst_n <= 1'b1;
        cycles(2);
        if (interval !== '0 || latency !== '0)
            fail("INTERVAL or LATENCY not 0 after reset");

        // Latency of a lone search
        search(3'd1);
        first = last_start;
        if (interval !== '0)
            fail("INTERVAL loaded by the first search after reset");
        cycles(5000);
        last_report_queued(3'd1);
        cycles(200);
        last_report_leaves(leave);
        expect_latency(leave - first, "a lone search");

        // Short gap, and a next search before the last report leaves
        search_after(3'd4, 8000);
        expect_interval(8000, "a gap of 8000 cycles");
        first = last_start;
        cycles(6000);
        last_report_queued(3'd4);
        search_after(3'd6, 7000);
        expect_interval(7000, "a gap of 7000 cycles");
        cycles(300);
        last_report_leaves(leave);
        expect_latency(leave - first, "a report that left after the next search started");

        // A shorter latency leaves LATENCY as it was
        gap = leave - first;
        last_report_queued(3'd6);
        last_report_leaves(leave);
        expect_latency(gap, "a shorter latency");

        // Latency across wraps of the count
        // Beam 0's last report waits in the queue for just under 2^24 edges.
        // Beam 2 starts 100 edges before a wrap, its last report enters the
        // queue 50 edges after it and leaves 2^24 + 1,700 edges after the
        // start, across that wrap and the next.
        search(3'd0);
        last_report_queued(3'd0);
        gap = next_wrap(edge_count + 2) - 99 - last_start;
        search_after(3'd2, gap);
        expect_interval(gap, "a gap within the count");
        until_edge(next_wrap(last_start) + 50);
        last_report_queued(3'd2);
        report_leaves_after(3'd0, COUNT_SPAN - 1000, 1, "a latency just below 2^24 across a wrap");
        report_leaves_after(3'd2, COUNT_SPAN + 1700, 2, "a report held past 2^24 cycles");

        // Latency of exactly 2^24, then a gap beyond the count
        // The last report enters the queue at a wrap.
        reset_unit();
        search(3'd3);
        if (interval !== '0)
            fail("INTERVAL loaded by the first search after reset");
        until_edge(next_wrap(edge_count));
        last_report_queued(3'd3);
        report_leaves_after(3'd3, COUNT_SPAN, 1, "a latency of 2^24");
        search_after(3'd5, COUNT_SPAN + 777);
        expect_interval(COUNT_SPAN + 777, "a gap beyond the count");

        // Latencies up to 2^24 - 1, then the longest counted gap
        // Beam 6's last report leaves at a wrap, which is not yet counted.
        reset_unit();
        search(3'd6);
        last_report_queued(3'd6);
        search_after(3'd7, 2000);
        last_report_queued(3'd7);
        search_after(3'd5, 2000);
        report_leaves_after(3'd6, next_wrap(start_edge[6]) - start_edge[6], 0, "a latency that ends at a wrap");
        report_leaves_after(3'd7, SATURATED, 1, "a latency of 2^24 - 1");
        search_after(3'd1, SATURATED);
        expect_interval(SATURATED, "the longest counted gap");

        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
