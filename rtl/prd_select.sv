// ============================================================================
// prd_select.sv
// Threshold and four best roots of a beam
// ============================================================================

module prd_select (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              start,
    input  logic [2:0]        beam,
    input  logic [15:0]       threshold,
    input  logic [23:0]       energy,
    output logic              ready,
    input  logic              result_valid,
    input  logic [5:0]        result_root,
    input  logic [15:0]       result_step,
    input  logic [23:0]       result_metric,
    input  logic              search_done,
    output logic              cand_valid,
    input  logic              cand_ready,
    output logic [2:0]        cand_beam,
    output logic [2:0]        cand_count,
    output logic [3:0][5:0]   cand_root,
    output logic [3:0][15:0]  cand_step,
    output logic [3:0][23:0]  cand_metric,
    output logic              busy
);

    // ========================================================================
    // List control
    // ========================================================================

    // A search waits in pending until the working list is free, which is
    // after the previous search's last result when searches run back to back.
    logic       take;
    logic       pending;
    logic       collecting;
    logic       work_full;
    logic       begin_search;
    logic       move;
    logic [2:0] pending_beam;
    logic [2:0] work_beam;
    logic [2:0] work_count;
    logic [4:0] multiply_count;
    logic       accept;
    logic [3:0] ranks_above;
    logic [3:0] entry_load;

    assign ready        = !cand_valid && !work_full;
    assign busy         = cand_valid || work_full;
    assign take         = start && ready;
    assign begin_search = pending && !collecting && !work_full;
    assign move         = (search_done || work_full) && !cand_valid;

    // Pending search
    // take settles late in the cycle, after the sequencer's start, so these
    // two stay on the free-running clock and off the idle gate's enable.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 1'b0;
            pending_beam <= '0;
        end else begin
            pending <= take || (pending && !begin_search);

            if (take) begin
                pending_beam <= beam;
            end
        end
    end

    // Idle gate
    // Between the results of a search none of the slot registers below can
    // change, so their clock stops. It is open during reset, as in the
    // refinement, so that a reset held from power-up clears them.
    logic control_load;
    logic control_clk;

    assign control_load = pending || result_valid || search_done || work_full || cand_valid
                       || (multiply_count != '0) || !rst_n;

    prd_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_load),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Slot states and counts
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            collecting     <= 1'b0;
            work_full      <= 1'b0;
            work_beam      <= '0;
            work_count     <= '0;
            multiply_count <= '0;
            cand_valid     <= 1'b0;
            cand_beam      <= '0;
            cand_count     <= '0;
        end else begin
            collecting <= begin_search || (collecting && !search_done);
            work_full  <= (search_done || work_full) && cand_valid;
            cand_valid <= move || (cand_valid && !cand_ready);

            if (begin_search) begin
                work_beam      <= pending_beam;
                work_count     <= '0;
                multiply_count <= 5'd16;
            end else begin
                if (multiply_count != '0) begin
                    multiply_count <= multiply_count - 1'b1;
                end

                if (accept && (work_count != 3'd4)) begin
                    work_count <= work_count + 1'b1;
                end
            end

            if (move) begin
                cand_beam  <= work_beam;
                cand_count <= work_count;
            end
        end
    end

    // ========================================================================
    // Threshold
    // ========================================================================

    // The limit (threshold * energy) >>> 16 takes one factor bit a cycle,
    // lowest first, and the bits shifted out are the dropped low bits.
    logic        operand_load;
    logic        operand_clk;
    logic [15:0] factor;
    logic [23:0] energy_held;
    logic [23:0] limit;
    logic [24:0] partial;

    // Serial multiplier
    assign operand_load = take || begin_search || (multiply_count != '0);
    assign partial      = {1'b0, limit} + (factor[0] ? {1'b0, energy_held} : 25'd0);

    prd_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        if (take) begin
            factor      <= threshold;
            energy_held <= energy;
        end else if (multiply_count != '0) begin
            factor <= factor >> 1;
        end

        if (begin_search) begin
            limit <= '0;
        end else if (multiply_count != '0) begin
            limit <= 24'(partial >> 1);
        end
    end

    // ========================================================================
    // Working list
    // ========================================================================

    // Results arrive in root order, so a new metric equal to a listed one
    // ranks below it.
    logic [3:0][5:0]  work_root;
    logic [3:0][15:0] work_step;
    logic [3:0][23:0] work_metric;

    // Candidate test and rank
    assign accept = result_valid && (result_metric > limit);

    for (genvar j = 0; j < 4; j++) begin : g_entry
        logic        entry_clk;
        logic [5:0]  root;
        logic [15:0] step;
        logic [23:0] metric;

        assign ranks_above[j] = (work_count > 3'(j)) && (metric >= result_metric);
        assign entry_load[j]  = accept && !ranks_above[j];
        assign work_root[j]   = root;
        assign work_step[j]   = step;
        assign work_metric[j] = metric;

        prd_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load[j]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        // An entry below the new rank takes the entry above it.
        if (j == 0) begin : g_top
            always_ff @(posedge entry_clk) begin
                root   <= result_root;
                step   <= result_step;
                metric <= result_metric;
            end
        end else begin : g_lower
            always_ff @(posedge entry_clk) begin
                if (ranks_above[j-1]) begin
                    root   <= result_root;
                    step   <= result_step;
                    metric <= result_metric;
                end else begin
                    root   <= work_root[j-1];
                    step   <= work_step[j-1];
                    metric <= work_metric[j-1];
                end
            end
        end
    end

    // ========================================================================
    // Held list
    // ========================================================================

    logic held_clk;

    prd_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        cand_root   <= work_root;
        cand_step   <= work_step;
        cand_metric <= work_metric;
    end

endmodule
