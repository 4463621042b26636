// ============================================================================
// prd_latency_tb.sv
// LATENCY across the 24-bit count, at the ports of prd_sequencer
// ============================================================================
//
// Drives prd_sequencer alone through its ports from a plan of search starts,
// last reports entering the queue and last reports leaving it, each at a
// given clk edge. The expected LATENCY follows from the specification alone
// (block specification 6, interface specification 3): the largest number
// of edges from a search start to the edge that transfers that search's
// last report, counted from the report's own search even when the beam's
// next search has started, and 2^24 - 1 for any longer time.
//
// The bench checks every change of LATENCY. A report whose latency exceeds
// the largest so far must raise LATENCY to that latency, saturated, a fixed
// number of edges after the report leaves. No other change is allowed, and
// LATENCY ends at the largest latency of the run.
//
// The cases place starts, queue entries and departures around multiples of
// 2^24 edges after the reset, where a wrapping count of the edges would
// wrap, and elapsed times just below, at and beyond 2^24, 2 x 2^24 and
// 3 x 2^24. The cases wrap_phase_0 to wrap_phase_6 move one departure and
// one queue entry edge by edge across the first such multiple.
// Plusarg +case=NAME chooses the case. The run ends with BENCH PASS or
// BENCH FAIL.

`timescale 1ns / 1ps

module prd_latency_tb;

    localparam longint WRAP      = 64'd1 << 24;
    localparam longint SATURATED = WRAP - 1;

    // First rising edge with rst_n high
    localparam longint R0        = 4;

    // Largest number of edges from a report's departure to the change of
    // LATENCY that it causes
    localparam longint MAX_DELAY = 8;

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

    always #4 clk = ~clk;

    // Index of the next rising edge, counted from 0
    longint edge_index = 0;

    always @(posedge clk)
        edge_index <= edge_index + 1;

    // ------------------------------------------------------------------------
    // Plan
    // ------------------------------------------------------------------------

    logic [2:0] start_plan  [longint];
    logic [2:0] queued_plan [longint];
    bit         leave_plan  [longint];
    longint     last_event  = 0;
    string      case_name   = "wrap_sweep";

    function automatic void note(input longint at);
        if (at > last_event)
            last_event = at;
    endfunction

    // Search of a beam that starts at edge s
    function automatic void search(input int beam, input longint s);
        if (start_plan.exists(s) || s <= R0)
            $fatal(1, "plan: second start at edge %0d", s);
        start_plan[s] = 3'(beam);
        note(s);
    endfunction

    // Last report of the beam's latest search enters the queue at edge q
    function automatic void queued(input int beam, input longint q);
        if (queued_plan.exists(q))
            $fatal(1, "plan: second queue entry at edge %0d", q);
        if (start_plan.exists(q) && start_plan[q] == 3'(beam))
            $fatal(1, "plan: queue entry and start of beam %0d at one edge", beam);
        queued_plan[q] = 3'(beam);
        note(q);
    endfunction

    // The oldest queued last report leaves at edge l
    function automatic void leave(input longint l);
        if (leave_plan.exists(l))
            $fatal(1, "plan: second departure at edge %0d", l);
        leave_plan[l] = 1'b1;
        note(l);
    endfunction

    function automatic longint wrap_edge(input int k);
        return R0 + longint'(k) * WRAP;
    endfunction

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    function automatic bit make_plan(input string name);
        longint s;
        longint k;
        // wrap_phase_K, K from 0 to 6: beam A leaves, and beam B's last
        // report enters the queue, at edge 2^24 - 3 + K after the reset.
        // A's latency lies just below 2^24, up to K = 5, and is read
        // exactly. B's lies beyond 2^24 and must then saturate LATENCY.
        if (name.len() == 12 && name.substr(0, 10) == "wrap_phase_") begin
            k = longint'(name.substr(11, 11).atoi());
            if (k > 6 || name.getc(11) < "0" || name.getc(11) > "6")
                return 1'b0;
            search(0, R0 + 3);
            queued(0, R0 + 100);
            search(1, R0 + 5);
            leave(wrap_edge(1) - 3 + k);                      // 2^24 - 6 + K
            queued(1, wrap_edge(1) - 3 + k);
            leave(wrap_edge(1) - 3 + k + 20);                 // 2^24 + 12 + K
            return 1'b1;
        end
        case (name)
            // Short latencies around the first three multiples of 2^24, none
            // saturated: starts on seven edges around the first, queue
            // entries around the second and departures around the third.
            "wrap_sweep": begin
                for (int i = 0; i < 7; i++)
                    search(i, wrap_edge(1) - 3 + i);
                for (int i = 0; i < 7; i++) begin
                    queued(i, wrap_edge(1) + 13 + i);
                    leave(wrap_edge(1) + 603 + 20 * i);       // 606 + 19 i
                end
                for (int i = 0; i < 7; i++) begin
                    search(i, wrap_edge(2) - 2000 + 10 * i);
                    queued(i, wrap_edge(2) - 3 + i);
                    leave(wrap_edge(2) + 700 + 20 * i);       // 2700 + 10 i
                end
                for (int i = 0; i < 7; i++) begin
                    search(i, wrap_edge(3) - 5000 - 10 * i);
                    queued(i, wrap_edge(3) - 4000 + i);
                    leave(wrap_edge(3) - 3 + i);              // 4997 + 11 i
                end
            end
            // Long latencies just below 2^24: 2^24 - 7 within one span of
            // the count, 2^24 - 2 and 2^24 - 1 across a multiple of 2^24,
            // then 2^24 + 100 with LATENCY already at its largest
            "long_exact": begin
                search(0, R0 + 2);
                queued(0, R0 + 100);
                leave(wrap_edge(1) - 5);                      // 2^24 - 7
                search(1, wrap_edge(1) - 2);
                queued(1, wrap_edge(1) + 100);
                search(2, wrap_edge(1) + 3);
                queued(2, wrap_edge(1) + 200);
                search(3, wrap_edge(1) + 500);
                queued(3, wrap_edge(1) + 600);
                leave(wrap_edge(2) - 4);                      // 2^24 - 2
                leave(wrap_edge(2) + 2);                      // 2^24 - 1
                leave(wrap_edge(2) + 600);                    // 2^24 + 100
            end
            // Exactly 2^24 from a start just after the reset, then a short
            // one that leaves LATENCY saturated
            "sat_exact": begin
                s = R0 + 3;
                search(0, s);
                queued(0, s + 50);
                leave(s + WRAP);
                search(1, s + WRAP + 10);
                queued(1, s + WRAP + 20);
                leave(s + WRAP + 100);
            end
            // Exactly 2^24 from a start one edge before a multiple of 2^24
            "sat_exact_late": begin
                s = wrap_edge(1) - 1;
                search(4, s);
                queued(4, s + 9);
                leave(s + WRAP);
            end
            // 2^24 + 777 from a start two edges before a multiple of 2^24
            "sat_over": begin
                s = wrap_edge(1) - 2;
                search(0, s);
                queued(0, s + 40);
                leave(s + WRAP + 777);
            end
            // 2 x 2^24 + 5
            "sat_double": begin
                s = R0 + 7;
                search(0, s);
                queued(0, s + 70);
                leave(s + 2 * WRAP + 5);
            end
            // 3 x 2^24 + 5
            "sat_triple": begin
                s = R0 + 7;
                search(6, s);
                queued(6, s + 70);
                leave(s + 3 * WRAP + 5);
            end
            // Last reports held in the queue while beam 2 starts twice more,
            // once after a multiple of 2^24: the first leaves 2^24 + 100
            // after its own start
            "held": begin
                search(2, R0 + 100);
                queued(2, R0 + 5000);
                search(2, R0 + 20000);
                queued(2, R0 + 30000);
                search(5, R0 + 40000);
                queued(5, R0 + 50000);
                search(2, wrap_edge(1) + 10);
                leave(R0 + 100 + WRAP + 100);
                leave(R0 + 100 + WRAP + 101);
                leave(R0 + 100 + WRAP + 102);
            end
            default: return 1'b0;
        endcase
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------------

    int errors = 0;

    function automatic void error(input string reason);
        errors++;
        if (errors <= 20)
            $display("ERROR %s (edge %0d)", reason, edge_index);
    endfunction

    // ------------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge before the rising edge that takes
    // them. The search of a period written at edge e starts at edge e + 1.
    always @(negedge clk) begin
        longint n;
        n = edge_index;
        rst_n          <= n >= R0;
        period_written <= start_plan.exists(n + 1);
        written_beam   <= start_plan.exists(n + 1) ? start_plan[n + 1] : 3'd0;
        queued_last    <= queued_plan.exists(n);
        queued_beam    <= queued_plan.exists(n) ? queued_plan[n] : 3'd0;
        rep_valid      <= leave_plan.exists(n);
        rep_ready      <= leave_plan.exists(n);
        rep_last       <= leave_plan.exists(n);
    end

    // ------------------------------------------------------------------------
    // Expected LATENCY
    // ------------------------------------------------------------------------

    typedef struct {
        longint leave_edge;
        longint value;
    } change_t;

    longint  last_start [8];
    bit      has_start  [8];
    longint  queue_start [$];
    change_t changes     [$];
    longint  largest     = 0;
    longint  seen        = 0;
    longint  delay       = -1;
    int      departures  = 0;
    int      starts      = 0;

    always @(posedge clk) begin
        longint n;
        longint elapsed;
        longint expected;
        change_t change;
        n = edge_index;
        if (n >= R0) begin
            // Search starts, exactly as planned
            if (start) begin
                if (!start_plan.exists(n) || start_plan[n] != start_beam)
                    error($sformatf("search of beam %0d started, not planned", start_beam));
                last_start[start_beam] = n;
                has_start[start_beam] = 1'b1;
                starts++;
            end else if (start_plan.exists(n)) begin
                error($sformatf("planned search of beam %0d did not start", start_plan[n]));
            end

            // The queue keeps the start of each last report's own search.
            if (queued_last) begin
                if (!has_start[queued_beam])
                    $fatal(1, "plan: beam %0d queued before any start", queued_beam);
                queue_start.push_back(last_start[queued_beam]);
            end

            if (rep_valid && rep_ready && rep_last) begin
                if (queue_start.size() == 0)
                    $fatal(1, "plan: departure with an empty queue");
                elapsed = n - queue_start.pop_front();
                expected = elapsed < SATURATED ? elapsed : SATURATED;
                departures++;
                $display("DEPARTURE edge %0d, %0d edges after its start, LATENCY %0d expected",
                         n, elapsed, expected > largest ? expected : largest);
                if (expected > largest) begin
                    largest = expected;
                    change.leave_edge = n;
                    change.value = expected;
                    changes.push_back(change);
                end
            end

            // Every change of LATENCY, seen at the edge after it
            if (latency !== 24'(seen)) begin
                if ($isunknown(latency)) begin
                    error("LATENCY unknown");
                end else if (changes.size() == 0) begin
                    error($sformatf("LATENCY changed from %0d to %0d, expected no change", seen, latency));
                end else begin
                    change = changes.pop_front();
                    if (latency !== 24'(change.value))
                        error($sformatf("LATENCY %0d after the departure at edge %0d, expected %0d",
                                        latency, change.leave_edge, change.value));
                    if (delay < 0)
                        delay = n - change.leave_edge;
                    else if (n - change.leave_edge != delay)
                        error($sformatf("LATENCY changed %0d edges after a departure, %0d before",
                                        n - change.leave_edge, delay));
                end
                seen = longint'(latency);
            end
            if (changes.size() != 0 && n - changes[0].leave_edge > MAX_DELAY) begin
                error($sformatf("LATENCY still %0d %0d edges after the departure at edge %0d, expected %0d",
                                latency, n - changes[0].leave_edge, changes[0].leave_edge,
                                changes[0].value));
                void'(changes.pop_front());
            end
        end else if (latency !== '0 && n == R0 - 1) begin
            error("LATENCY not 0 in reset");
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin : run
        void'($value$plusargs("case=%s", case_name));
        if (!make_plan(case_name)) begin
            $display("BENCH FAIL unknown case %s", case_name);
            $finish;
            disable run;
        end
        $display("CASE %s, %0d starts, %0d departures, last event at edge %0d", case_name,
                 start_plan.num(), leave_plan.num(), last_event);

        // The processes above act at every edge until the plan is done.
        wait (edge_index >= last_event + 2 * MAX_DELAY + 4);
        @(negedge clk);

        if (starts != start_plan.num())
            error($sformatf("%0d searches started, %0d planned", starts, start_plan.num()));
        if (departures != leave_plan.num())
            error($sformatf("%0d departures, %0d planned", departures, leave_plan.num()));
        if (changes.size() != 0)
            error($sformatf("%0d expected changes of LATENCY not seen", changes.size()));
        if (latency !== 24'(largest))
            error($sformatf("LATENCY %0d at the end, expected %0d", latency, largest));
        $display("LATENCY %0d at the end, expected %0d, change %0d edges after a departure", latency,
                 largest, delay);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
