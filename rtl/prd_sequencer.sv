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

    // Start times are taken from a wrapping cycle count, so a beam whose last
    // report leaves more than 2^24 cycles after its start reads short.
    logic [23:0] now;
    logic [23:0] start_time [8];
    logic [23:0] queued_start [8];
    logic [2:0]  queued_head;
    logic [2:0]  queued_tail;
    logic        last_leaves;
    logic        leave_valid;
    logic [23:0] leave_time;
    logic [23:0] leave_start;
    logic        elapsed_valid;
    logic [23:0] elapsed;

    assign last_leaves = rep_valid & rep_ready & rep_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= '0;
        end else begin
            now <= now + 24'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            start_time[start_beam] <= now;
        end
    end

    // A beam's next search can start once its last report has entered the
    // report queue, while that report may still wait there. The start time
    // is therefore copied when the last report enters the queue, into a
    // list kept in queue order, and read back when that report leaves.
    // The queue holds eight reports, so eight entries suffice.
    always_ff @(posedge clk) begin
        if (queued_last) begin
            queued_start[queued_tail] <= start_time[queued_beam];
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
    // keep the beam select off the 24-bit subtraction's carry path.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leave_valid   <= 1'b0;
            leave_time    <= '0;
            leave_start   <= '0;
            elapsed_valid <= 1'b0;
            elapsed       <= '0;
            latency       <= '0;
        end else begin
            leave_valid <= last_leaves;
            if (last_leaves) begin
                leave_time  <= now;
                leave_start <= queued_start[queued_head];
            end

            elapsed_valid <= leave_valid;
            if (leave_valid) begin
                elapsed <= leave_time - leave_start;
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
