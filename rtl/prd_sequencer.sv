// ============================================================================
// prd_sequencer.sv
// Region states, search order and search statistics
// ============================================================================

module prd_sequencer (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             capture_start,
    input  logic [2:0]       capture_beam,
    input  logic             period_written,
    input  logic [2:0]       written_beam,
    output logic [7:0]       region_free,
    output logic [7:0]       region_busy,

    input  logic             correlator_ready,
    input  logic             select_ready,
    output logic             start,
    output logic [2:0]       start_beam,
    input  logic [15:0]      threshold,
    input  logic [7:0][23:0] energy,
    output logic [15:0]      search_threshold,
    output logic [23:0]      search_energy,
    input  logic             search_done,

    input  logic             cand_valid,
    input  logic             cand_ready,
    input  logic [2:0]       cand_beam,
    input  logic             release_valid,
    input  logic [2:0]       release_beam,

    input  logic             queued_last,
    input  logic [2:0]       queued_beam,
    input  logic             rep_valid,
    input  logic             rep_ready,
    input  logic             rep_last,

    output logic [23:0]      interval,
    output logic [23:0]      latency,
    output logic [31:0]      counts
);

    typedef enum logic [2:0] {
        FREE,
        CAPTURE,
        FULL,
        SEARCH,
        REFINE
    } region_state_t;

    region_state_t region [8];

    logic cand_taken;

    assign cand_taken = cand_valid & cand_ready;

    // ------------------------------------------------------------------------
    // Full regions in completion order
    // ------------------------------------------------------------------------

    logic [2:0] full_beam [8];
    logic [2:0] full_head;
    logic [2:0] full_tail;
    logic [3:0] full_count;

    assign start      = (full_count != 4'd0) & correlator_ready & select_ready;
    assign start_beam = full_beam[full_head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_head  <= '0;
            full_tail  <= '0;
            full_count <= '0;
        end else begin
            if (period_written) begin
                full_tail <= full_tail + 3'd1;
            end
            if (start) begin
                full_head <= full_head + 3'd1;
            end
            if (period_written && !start) begin
                full_count <= full_count + 4'd1;
            end else if (start && !period_written) begin
                full_count <= full_count - 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (period_written) begin
            full_beam[full_tail] <= written_beam;
        end
    end

    // ------------------------------------------------------------------------
    // Region states
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 8; b++) begin : g_region

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                region[b] <= FREE;
            end else begin
                case (region[b])
                    FREE: begin
                        if (capture_start && capture_beam == 3'(b)) begin
                            region[b] <= CAPTURE;
                        end
                    end
                    CAPTURE: begin
                        if (period_written && written_beam == 3'(b)) begin
                            region[b] <= FULL;
                        end
                    end
                    FULL: begin
                        if (start && start_beam == 3'(b)) begin
                            region[b] <= SEARCH;
                        end
                    end
                    SEARCH: begin
                        if (cand_taken && cand_beam == 3'(b)) begin
                            region[b] <= REFINE;
                        end
                    end
                    REFINE: begin
                        if (release_valid && release_beam == 3'(b)) begin
                            region[b] <= FREE;
                        end
                    end
                    default: begin
                        region[b] <= FREE;
                    end
                endcase
            end
        end

        assign region_free[b] = region[b] == FREE;
        assign region_busy[b] = region[b] == FULL || region[b] == SEARCH || region[b] == REFINE;

    end

    // ------------------------------------------------------------------------
    // Search parameters
    // ------------------------------------------------------------------------

    // Select latches both in the start cycle
    assign search_threshold = threshold;
    assign search_energy    = energy[start_beam];

    // ------------------------------------------------------------------------
    // Search interval
    // ------------------------------------------------------------------------

    logic [23:0] since_start;
    logic        started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_start <= '0;
            started     <= 1'b0;
            interval    <= '0;
        end else if (start) begin
            since_start <= 24'd1;
            started     <= 1'b1;
            if (started) begin
                interval <= since_start;
            end
        end else if (since_start != '1) begin
            since_start <= since_start + 24'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Report latency
    // ------------------------------------------------------------------------

    // Start times are taken from a wrapping 24-bit cycle count. Each start
    // time carries the number of times that the count has wrapped since it
    // was taken, saturating at 2, so that an elapsed time of 2^24 cycles or
    // more is told apart from a shorter one and LATENCY saturates.
    logic [23:0] now;
    logic        now_wraps;
    logic [23:0] start_time [8];
    logic [1:0]  start_wraps [8];
    logic [23:0] queued_start [8];
    logic [1:0]  queued_wraps [8];
    logic [2:0]  queued_head;
    logic [2:0]  queued_tail;
    logic        last_leaves;
    logic        leave_valid;
    logic [23:0] leave_time;
    logic [23:0] leave_start;
    logic [1:0]  leave_wraps;
    logic [24:0] leave_difference;
    logic        leave_saturates;
    logic        elapsed_valid;
    logic [23:0] elapsed;

    assign last_leaves = rep_valid & rep_ready & rep_last;

    // The count wraps at the edge at which it holds 2^24 - 1
    assign now_wraps = now == '1;

    function automatic logic [1:0] add_wrap(input logic [1:0] wraps);
        return (now_wraps && wraps != 2'd2) ? wraps + 2'd1 : wraps;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= '0;
        end else begin
            now <= now + 24'd1;
        end
    end

    // A wrap at the start edge falls between the start and any later edge,
    // so it is counted.
    for (genvar b = 0; b < 8; b++) begin : g_start_time
        always_ff @(posedge clk) begin
            if (start && start_beam == 3'(b)) begin
                start_time[b]  <= now;
                start_wraps[b] <= {1'b0, now_wraps};
            end else begin
                start_wraps[b] <= add_wrap(start_wraps[b]);
            end
        end
    end

    // A beam's next search can start once its last report has entered the
    // report queue, while that report may still wait there. The start time
    // is therefore copied when the last report enters the queue, into a
    // list kept in queue order, and read back when that report leaves.
    // The queue holds eight reports, so eight entries suffice.
    for (genvar q = 0; q < 8; q++) begin : g_queued_start
        always_ff @(posedge clk) begin
            if (queued_last && queued_tail == 3'(q)) begin
                queued_start[q] <= start_time[queued_beam];
                queued_wraps[q] <= add_wrap(start_wraps[queued_beam]);
            end else begin
                queued_wraps[q] <= add_wrap(queued_wraps[q]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued_head <= '0;
            queued_tail <= '0;
        end else begin
            if (queued_last) begin
                queued_tail <= queued_tail + 3'd1;
            end
            if (last_leaves) begin
                queued_head <= queued_head + 3'd1;
            end
        end
    end

    // The start time is selected in one cycle and subtracted in the next, to
    // keep the beam select off the 24-bit subtraction's carry path. The
    // wraps counted up to the leaving edge decide the saturation: with none
    // the difference is the elapsed time, with one the elapsed time is
    // 2^24 more than the difference taken modulo 2^24 and reaches 2^24
    // unless the difference borrows, and with two it is always longer.
    assign leave_difference = {1'b0, leave_time} - {1'b0, leave_start};
    assign leave_saturates  = leave_wraps == 2'd2 || (leave_wraps == 2'd1 && !leave_difference[24]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leave_valid   <= 1'b0;
            leave_time    <= '0;
            leave_start   <= '0;
            leave_wraps   <= '0;
            elapsed_valid <= 1'b0;
            elapsed       <= '0;
            latency       <= '0;
        end else begin
            leave_valid <= last_leaves;
            if (last_leaves) begin
                leave_time  <= now;
                leave_start <= queued_start[queued_head];
                leave_wraps <= queued_wraps[queued_head];
            end

            elapsed_valid <= leave_valid;
            if (leave_valid) begin
                elapsed <= leave_saturates ? '1 : leave_difference[23:0];
            end

            if (elapsed_valid && elapsed > latency) begin
                latency <= elapsed;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    logic [15:0] searches;
    logic [15:0] reports;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searches <= '0;
            reports  <= '0;
        end else begin
            if (search_done) begin
                searches <= searches + 16'd1;
            end
            if (rep_valid && rep_ready) begin
                reports <= reports + 16'd1;
            end
        end
    end

    assign counts = {reports, searches};

endmodule
