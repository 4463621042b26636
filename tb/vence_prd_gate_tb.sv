// ============================================================================
// vence_prd_gate_tb.sv
// Clock gate and register enable testbench
// ============================================================================

`timescale 1ns / 1ps

module vence_prd_gate_tb;

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam int MAX_SETUP      = 4096;
    localparam int MAX_STIMULUS   = 1 << 18;
    localparam int MAX_ACTIONS    = 8192;
    localparam int MAX_REPORTS    = 8192;
    localparam int STALL_LIMIT    = 400000;
    localparam int SETTLE_CYCLES  = 128;
    localparam int IDLE_CYCLES    = 64;
    localparam int TEST_CYCLES    = 32;
    localparam int QUIET_CYCLES   = 256;
    localparam int RESET_CYCLES   = 16;
    localparam int STEPS          = 14;
    localparam int PASS_DONE      = 11;

    // Fewest cycles of a search, in percent, in which the select unit's
    // idle gate must stay closed while collecting is high
    localparam int CONTROL_CLOSED_PERCENT = 50;

    localparam logic [11:0] ADDR_STATUS = 12'h008;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk_dsp       = 1'b0;
    logic         cfg_clk       = 1'b0;
    logic         rst_dsp_n;
    logic         rst_cfg_n;

    logic [15:0]  s_axis_tdata  = '0;
    logic [2:0]   s_axis_tuser  = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;

    logic [135:0] ft_in         = '0;
    logic [135:0] ft_out;

    logic [63:0]  rep_data;
    logic         rep_valid;
    logic         rep_ready     = 1'b1;

    logic         reg_req       = 1'b0;
    logic         reg_write     = 1'b0;
    logic [11:0]  reg_addr      = '0;
    logic [31:0]  reg_wdata     = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    logic         scan_en       = 1'b0;
    logic         scan_mode     = 1'b0;
    logic [16:0]  scan_in       = '0;
    logic [16:0]  scan_out;

    vence_prd dut (
        .clk_dsp       (clk_dsp),
        .cfg_clk       (cfg_clk),
        .rst_dsp_n     (rst_dsp_n),
        .rst_cfg_n     (rst_cfg_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .ft_in         (ft_in),
        .ft_out        (ft_out),
        .rep_data      (rep_data),
        .rep_valid     (rep_valid),
        .rep_ready     (rep_ready),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    string       test_name       = "workload";
    string       case_dir;
    string       phase           = "start";
    bit          failed          = 1'b0;
    real         period_ns       = 8.695;
    int unsigned max_cycles      = 2000000;
    int unsigned cycle           = 0;
    int unsigned stall           = 0;
    int unsigned bench_progress  = 0;
    int unsigned seen_progress   = 0;
    bit          deliberate_wait = 1'b0;
    bit          checking        = 1'b0;
    int unsigned misses          = 0;

    logic [63:0] setup_table    [0:MAX_SETUP];
    logic [31:0] stimulus_table [0:MAX_STIMULUS];
    logic [79:0] action_table   [0:MAX_ACTIONS];
    logic [63:0] report_table   [0:MAX_REPORTS];
    logic [63:0] free_table     [0:8];

    int          setup_count;
    int          stimulus_count;
    int          action_count;
    int          report_count;
    int          free_count;
    int          reports_received = 0;
    int          samples_sent     = 0;
    int unsigned base_cycle       = 0;
    bit          ready_seen       = 1'b0;
    int unsigned ready_cycle      = 0;
    bit          transfer_seen    = 1'b0;

    // Report ready pattern: 0 low, 1 high, 2 random
    // With +hold_cycles=N, rep_ready is low for the first N cycles of the
    // stimulus. Searches then end while the refinement still holds the
    // previous list, so the select unit's full slot is used.
    int          ready_mode       = 1;
    int unsigned hold_cycles      = 0;
    logic [31:0] ready_state      = 32'h1;

    // The first miss of each check is printed with its cycle, and every
    // miss counts. The run ends with the list of checks that missed.
    string       missed_checks [$];

    task automatic miss(input string check, input string reason);
        misses++;
        foreach (missed_checks[i]) begin
            if (missed_checks[i] == check)
                return;
        end
        missed_checks.push_back(check);
        $display("CHECK FAIL %s: %s (test %s, clk_dsp cycle %0d, during %s)",
                 check, reason, test_name, cycle, phase);
    endtask

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s (test %s, %0.3f ns, clk_dsp cycle %0d, during %s)",
                     reason, test_name, $realtime, cycle, phase);
        end
        $finish;
        wait (!failed);
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin : dsp_clock
        int period_ps;
        real high_ns;
        real low_ns;

        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.695;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        high_ns = (period_ps / 2) / 1000.0;
        low_ns = (period_ps - period_ps / 2) / 1000.0;

        forever begin
            #(low_ns) clk_dsp = 1'b1;
            #(high_ns) clk_dsp = 1'b0;
        end
    end

    initial begin : config_clock
        #(3.217);
        forever begin
            #(20.0) cfg_clk = 1'b1;
            #(20.0) cfg_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle count and watchdog
    // ------------------------------------------------------------------------

    always @(posedge clk_dsp) begin
        cycle <= cycle + 1;
        seen_progress <= bench_progress;

        if (cycle >= max_cycles)
            fail($sformatf("cycle limit of %0d reached", max_cycles));

        if (deliberate_wait || bench_progress != seen_progress
                || (s_axis_tvalid && s_axis_tready) || (rep_valid && rep_ready))
            stall <= 0;
        else if (stall >= STALL_LIMIT)
            fail($sformatf("no progress for %0d clk_dsp cycles, %0d of %0d reports received",
                           STALL_LIMIT, reports_received, report_count));
        else
            stall <= stall + 1;
    end

    always @(negedge clk_dsp)
        ft_in <= {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};

    always @(posedge clk_dsp)
        transfer_seen <= s_axis_tvalid && s_axis_tready;

    always @(posedge clk_dsp) begin
        if (rst_dsp_n && s_axis_tready && !ready_seen) begin
            ready_seen <= 1'b1;
            ready_cycle <= cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gates of the design
    // ------------------------------------------------------------------------

    // Each explicit gate's output, its enable and its name. The runner holds
    // this list against every prd_clock_gate instance in the RTL.
    localparam int UNIT_GATES = 19;
    localparam int ROOT_GATES = 64;
    localparam int GATES      = UNIT_GATES + ROOT_GATES;

    localparam int ABS     = 5;
    localparam int MAG     = 6;
    localparam int CONTROL = 9;
    localparam int QUEUE   = 16;

    logic [GATES-1:0] gated;
    logic [GATES-1:0] gate_enable;
    string            gate_name [GATES];

    assign gated[0]        = dut.u_correlator.u_datapath_gate.gated_clk;
    assign gated[1]        = dut.u_correlator.u_step_first_gate.gated_clk;
    assign gated[2]        = dut.u_correlator.u_step_gate.gated_clk;
    assign gated[3]        = dut.u_correlator.u_step_result_gate.gated_clk;
    assign gated[4]        = dut.u_correlator.u_hold_gate.gated_clk;
    assign gated[ABS]      = dut.u_correlator.u_abs_gate.gated_clk;
    assign gated[MAG]      = dut.u_correlator.u_mag_gate.gated_clk;
    assign gated[7]        = dut.u_correlator.u_lag1_gate.gated_clk;
    assign gated[8]        = dut.u_correlator.u_result_gate.gated_clk;
    assign gated[CONTROL]  = dut.u_select.u_control_gate.gated_clk;
    assign gated[10]       = dut.u_select.u_operand_gate.gated_clk;
    assign gated[11]       = dut.u_select.g_entry[0].u_entry_gate.gated_clk;
    assign gated[12]       = dut.u_select.g_entry[1].u_entry_gate.gated_clk;
    assign gated[13]       = dut.u_select.g_entry[2].u_entry_gate.gated_clk;
    assign gated[14]       = dut.u_select.g_entry[3].u_entry_gate.gated_clk;
    assign gated[15]       = dut.u_select.u_held_gate.gated_clk;
    assign gated[QUEUE]    = dut.u_report_queue.u_queue_gate.gated_clk;
    assign gated[17]       = dut.u_refine.u_clock_gate.gated_clk;
    assign gated[18]       = dut.u_sequencer.clk;

    assign gate_enable[0]  = dut.u_correlator.u_datapath_gate.enable;
    assign gate_enable[1]  = dut.u_correlator.u_step_first_gate.enable;
    assign gate_enable[2]  = dut.u_correlator.u_step_gate.enable;
    assign gate_enable[3]  = dut.u_correlator.u_step_result_gate.enable;
    assign gate_enable[4]  = dut.u_correlator.u_hold_gate.enable;
    assign gate_enable[5]  = dut.u_correlator.u_abs_gate.enable;
    assign gate_enable[6]  = dut.u_correlator.u_mag_gate.enable;
    assign gate_enable[7]  = dut.u_correlator.u_lag1_gate.enable;
    assign gate_enable[8]  = dut.u_correlator.u_result_gate.enable;
    assign gate_enable[9]  = dut.u_select.u_control_gate.enable;
    assign gate_enable[10] = dut.u_select.u_operand_gate.enable;
    assign gate_enable[11] = dut.u_select.g_entry[0].u_entry_gate.enable;
    assign gate_enable[12] = dut.u_select.g_entry[1].u_entry_gate.enable;
    assign gate_enable[13] = dut.u_select.g_entry[2].u_entry_gate.enable;
    assign gate_enable[14] = dut.u_select.g_entry[3].u_entry_gate.enable;
    assign gate_enable[15] = dut.u_select.u_held_gate.enable;
    assign gate_enable[16] = dut.u_report_queue.u_queue_gate.enable;
    assign gate_enable[17] = dut.u_refine.u_clock_gate.enable;
    assign gate_enable[18] = 1'b1;

    for (genvar i = 0; i < ROOT_GATES; i++) begin : g_root
        assign gated[UNIT_GATES+i]       = dut.u_control.g_root[i].u_gate.gated_clk;
        assign gate_enable[UNIT_GATES+i] = dut.u_control.g_root[i].u_gate.enable;
    end

    initial begin
        gate_name[0]  = "u_correlator.u_datapath_gate";
        gate_name[1]  = "u_correlator.u_step_first_gate";
        gate_name[2]  = "u_correlator.u_step_gate";
        gate_name[3]  = "u_correlator.u_step_result_gate";
        gate_name[4]  = "u_correlator.u_hold_gate";
        gate_name[5]  = "u_correlator.u_abs_gate";
        gate_name[6]  = "u_correlator.u_mag_gate";
        gate_name[7]  = "u_correlator.u_lag1_gate";
        gate_name[8]  = "u_correlator.u_result_gate";
        gate_name[9]  = "u_select.u_control_gate";
        gate_name[10] = "u_select.u_operand_gate";
        gate_name[11] = "u_select.g_entry[0].u_entry_gate";
        gate_name[12] = "u_select.g_entry[1].u_entry_gate";
        gate_name[13] = "u_select.g_entry[2].u_entry_gate";
        gate_name[14] = "u_select.g_entry[3].u_entry_gate";
        gate_name[15] = "u_select.u_held_gate";
        gate_name[16] = "u_report_queue.u_queue_gate";
        gate_name[17] = "u_refine.u_clock_gate";
        gate_name[18] = "u_sequencer.clk";
        for (int i = 0; i < ROOT_GATES; i++)
            gate_name[UNIT_GATES+i] = $sformatf("u_control.g_root[%0d].u_gate", i);
    end

    // Edges passed by each gate
    int unsigned gate_edges [GATES];
    int unsigned dsp_edges = 0;

    for (genvar i = 0; i < GATES; i++) begin : g_count
        initial gate_edges[i] = 0;
        always @(posedge gated[i])
            gate_edges[i]++;
    end

    always @(posedge clk_dsp)
        dsp_edges++;

    // ------------------------------------------------------------------------
    // Values before each clk_dsp edge
    // ------------------------------------------------------------------------

    // Sampled on the rising edge, before the design's registers move, and
    // judged on the falling edge, after every gated edge of the cycle. Edge
    // counts are taken on the falling edge, so that the order of events
    // within the rising edge does not matter.
    logic              before_scan_en;
    logic              before_rst_n;
    logic              before_abs_load;
    logic              before_abs_valid;
    logic [23:0]       before_abs_re;
    logic [23:0]       before_abs_im;
    logic [23:0]       before_mag;
    logic              before_rotate_in;
    logic [STEPS:0]    before_rotate_valid;
    logic [47:0]       before_stage [STEPS+1];
    logic [1:0]        before_feed_state;
    logic [1:0]        before_vector_state;
    logic              before_vector_in;
    logic              before_vector_out;
    logic [23:0]       before_x;
    logic [23:0]       before_y;
    logic [15:0]       before_z;
    logic              before_collecting;
    logic              before_select_idle;
    logic              before_queue_busy;
    logic              before_select_change;
    int unsigned       before_edges [GATES];
    int unsigned       before_dsp_edges;

    always @(posedge clk_dsp) begin
        before_scan_en      = scan_en;
        before_rst_n        = dut.rst_n;
        before_abs_load     = dut.u_correlator.tag_last[PASS_DONE] | dut.u_correlator.tag_last[PASS_DONE+1];
        before_abs_valid    = dut.u_correlator.abs_valid;
        before_abs_re       = dut.u_correlator.abs_re;
        before_abs_im       = dut.u_correlator.abs_im;
        before_mag          = dut.u_correlator.mag;
        before_rotate_in    = dut.u_refine.u_rotate.in_valid;
        for (int k = 0; k <= STEPS; k++) begin
            before_rotate_valid[k] = dut.u_refine.u_rotate.valid_q[k];
            before_stage[k]        = dut.u_refine.u_rotate.stage_q[k];
        end
        before_feed_state   = dut.u_refine.feed_state_q;
        before_vector_state = dut.u_refine.u_vector.state_q;
        before_vector_in    = dut.u_refine.u_vector.in_valid;
        before_vector_out   = dut.u_refine.u_vector.out_ready;
        before_x            = dut.u_refine.u_vector.x_q;
        before_y            = dut.u_refine.u_vector.y_q;
        before_z            = dut.u_refine.u_vector.z_q;
        before_collecting   = dut.u_select.collecting;
        before_select_idle  = !dut.u_select.pending && !dut.u_select.collecting && !dut.u_select.work_full
                           && !dut.u_select.cand_valid && (dut.u_select.multiply_count == '0)
                           && !dut.u_select.result_valid && !dut.u_select.search_done;
        before_queue_busy   = dut.u_report_queue.report_valid || (dut.u_report_queue.level_q != '0);

        // A slot register would change on this edge if it were clocked.
        before_select_change = dut.u_select.begin_search || dut.u_select.move
                            || (dut.u_select.multiply_count != '0)
                            || (dut.u_select.accept && dut.u_select.work_count != 3'd4)
                            || (dut.u_select.collecting && dut.u_select.search_done)
                            || (dut.u_select.work_full && !dut.u_select.cand_valid)
                            || (!dut.u_select.work_full && dut.u_select.search_done && dut.u_select.cand_valid)
                            || (dut.u_select.cand_valid && dut.u_select.cand_ready);
    end

    function automatic bit passed(input int gate);
        return gate_edges[gate] != before_edges[gate];
    endfunction

    function automatic string verb(input bit edge_passed);
        if (edge_passed)
            return "passed";
        return "held back";
    endfunction

    // ------------------------------------------------------------------------
    // Checks in every cycle
    // ------------------------------------------------------------------------

    // Cycle counts of the run, for the fractions and to show that no check
    // passes without its case
    int unsigned judged_cycles      = 0;
    int unsigned func_cycles        = 0;
    int unsigned gate_open [GATES];
    int unsigned collecting_cycles  = 0;
    int unsigned control_closed     = 0;
    int unsigned queue_idle_cycles  = 0;
    int unsigned abs_loads          = 0;
    int unsigned rotate_still       = 0;
    int unsigned rotate_loads       = 0;
    int unsigned repeat_cycles      = 0;
    int unsigned vector_idle_cycles = 0;
    int unsigned vector_done_waits  = 0;
    int unsigned sequencer_cycles   = 0;
    int unsigned full_slot_cycles   = 0;

    initial begin
        for (int i = 0; i < GATES; i++)
            gate_open[i] = 0;
    end

    // Registers start at random values, so the checks that rest on the
    // design's own invariants wait for the first edge in reset.
    bit reset_acted = 1'b0;

    initial begin
        for (int i = 0; i < GATES; i++)
            before_edges[i] = 0;
        before_dsp_edges = 0;
    end

    always @(negedge clk_dsp) begin
        if (checking && dsp_edges != before_dsp_edges) begin
            reset_acted |= !before_rst_n;
            judged_cycles++;
            for (int i = 0; i < GATES; i++)
                gate_open[i] += passed(i) && !before_scan_en;
            func_cycles += !before_scan_en;
            check_magnitude();
            check_rotate();
            check_vector();
            check_select();
            check_queue();
            check_sequencer();
        end
        for (int i = 0; i < GATES; i++)
            before_edges[i] = gate_edges[i];
        before_dsp_edges = dsp_edges;
    end

    // Magnitude stages
    task automatic check_magnitude();
        bit abs_expected;
        bit mag_expected;
        abs_expected = before_abs_load || before_scan_en;
        mag_expected = before_abs_valid || before_scan_en;
        abs_loads += before_abs_load;

        if (passed(ABS) != abs_expected)
            miss("abs_gate", $sformatf("u_abs_gate %s an edge with tag_last[%0d:%0d] = %b",
                                       verb(passed(ABS)), PASS_DONE + 1, PASS_DONE,
                                       {dut.u_correlator.tag_last[PASS_DONE+1], before_abs_load}));
        if (passed(MAG) != mag_expected)
            miss("mag_gate", $sformatf("u_mag_gate %s an edge with abs_valid = %b",
                                       verb(passed(MAG)), before_abs_valid));
        if (!abs_expected && (dut.u_correlator.abs_re != before_abs_re || dut.u_correlator.abs_im != before_abs_im))
            miss("abs_hold", $sformatf("abs_re/abs_im changed from %h/%h to %h/%h between passes",
                                       before_abs_re, before_abs_im, dut.u_correlator.abs_re,
                                       dut.u_correlator.abs_im));
        if (!mag_expected && dut.u_correlator.mag != before_mag)
            miss("mag_hold", $sformatf("mag changed from %h to %h with abs_valid low", before_mag,
                                       dut.u_correlator.mag));
    endtask

    // Rotating CORDIC stages
    task automatic check_rotate();
        bit moved;
        bit drained;
        moved = 1'b0;
        drained = (before_rotate_valid == '0) && !before_rotate_in;

        if (dut.u_refine.u_rotate.stage_q[0] != before_stage[0]) begin
            moved = 1'b1;
            if (!before_rotate_in && !before_scan_en)
                miss("rotate_input", $sformatf("stage_q[0] changed from %h to %h with in_valid low",
                                               before_stage[0], dut.u_refine.u_rotate.stage_q[0]));
        end
        for (int k = 0; k < STEPS; k++) begin
            if (dut.u_refine.u_rotate.stage_q[k+1] != before_stage[k+1]) begin
                moved = 1'b1;
                if (!before_rotate_valid[k] && !before_scan_en)
                    miss("rotate_stage", $sformatf("stage_q[%0d] changed from %h to %h with valid_q[%0d] low",
                                                   k + 1, before_stage[k+1], dut.u_refine.u_rotate.stage_q[k+1], k));
            end
        end

        // Repetition pass, wait and idle, with the pipeline empty
        if (before_feed_state != 2'd3 && drained && !before_scan_en) begin
            rotate_still++;
            repeat_cycles += (before_feed_state == 2'd1);
            if (moved)
                miss("rotate_still", $sformatf("a stage moved in feed state %0d with the pipeline empty",
                                               before_feed_state));
        end
        rotate_loads += moved;
    endtask

    // Vectoring CORDIC inputs and angle
    task automatic check_vector();
        if (before_vector_state == 2'd0 && !before_vector_in) begin
            vector_idle_cycles++;
            if (dut.u_refine.u_vector.x_q != before_x || dut.u_refine.u_vector.y_q != before_y)
                miss("vector_input", $sformatf("x_q/y_q changed from %h/%h to %h/%h in IDLE without a request",
                                               before_x, before_y, dut.u_refine.u_vector.x_q,
                                               dut.u_refine.u_vector.y_q));
        end

        // The angle drives the report word until the report is taken.
        if (before_vector_state == 2'd3) begin
            vector_done_waits += !before_vector_out;
            if (dut.u_refine.u_vector.z_q != before_z)
                miss("vector_angle", $sformatf("z_q changed from %h to %h in DONE (out_ready %b)",
                                               before_z, dut.u_refine.u_vector.z_q, before_vector_out));
        end
    endtask

    // Select unit's idle gate
    task automatic check_select();
        full_slot_cycles += reset_acted && dut.u_select.work_full;
        if (before_collecting && before_rst_n && !before_scan_en) begin
            collecting_cycles++;
            control_closed += !passed(CONTROL);
        end
        if (reset_acted && before_select_idle && before_rst_n && !before_scan_en && passed(CONTROL))
            miss("control_idle", "u_control_gate passed an edge with the select unit idle");
        if (!before_rst_n && !passed(CONTROL))
            miss("control_reset", "u_control_gate held back an edge during reset");
        if (reset_acted && before_rst_n && before_select_change && !passed(CONTROL))
            miss("control_needed", "u_control_gate held back an edge on which a slot register changes");
    endtask

    // Report queue's idle gate
    task automatic check_queue();
        bit expected;
        expected = before_queue_busy || !before_rst_n || before_scan_en;
        queue_idle_cycles += !expected;
        if (reset_acted && passed(QUEUE) != expected)
            miss("queue_gate", $sformatf("u_queue_gate %s an edge with report_valid/level %b/%0d, rst_n %b",
                                         verb(passed(QUEUE)),
                                         dut.u_report_queue.report_valid, dut.u_report_queue.level_q,
                                         before_rst_n));
    endtask

    // Sequencer clock
    task automatic check_sequencer();
        sequencer_cycles++;
        if (!passed(GATES - ROOT_GATES - 1))
            miss("sequencer_clock", "u_sequencer.clk missed a clk_dsp edge");
    endtask

    // ------------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------------

    always @(negedge clk_dsp) begin
        case (ready_mode)
            0: rep_ready <= 1'b0;
            1: rep_ready <= 1'b1;
            default: begin
                ready_state = ready_state ^ (ready_state << 13);
                ready_state = ready_state ^ (ready_state >> 17);
                ready_state = ready_state ^ (ready_state << 5);
                rep_ready <= ready_state[16];
            end
        endcase
    end

    always @(posedge clk_dsp) begin
        if (checking && rep_valid && rep_ready && rst_dsp_n) begin
            reports_received++;
            if (reports_received > report_count)
                fail($sformatf("extra report %h after the %0d expected", rep_data, report_count));
            else if (rep_data !== report_table[reports_received])
                fail($sformatf("report %0d is %h, expected %h", reports_received - 1, rep_data,
                               report_table[reports_received]));
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic register_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                   output logic [31:0] rdata);
        @(negedge cfg_clk);
        reg_addr <= addr;
        reg_write <= write;
        reg_wdata <= wdata;
        reg_req <= 1'b1;
        do
            @(posedge cfg_clk);
        while (!reg_ack);
        rdata = reg_rdata;
        @(negedge cfg_clk);
        reg_req <= 1'b0;
        do
            @(posedge cfg_clk);
        while (reg_ack);
        bench_progress++;
    endtask

    task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        register_access(1'b1, addr, data, unused);
    endtask

    task automatic register_read(input logic [11:0] addr, output logic [31:0] data);
        register_access(1'b0, addr, 32'h0, data);
    endtask

    task automatic register_check(input logic [11:0] addr, input logic [31:0] expected);
        logic [31:0] data;
        register_read(addr, data);
        if (data !== expected)
            fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    endtask

    task automatic wait_for_idle();
        logic [31:0] status;
        deliberate_wait = 1'b1;
        repeat (SETTLE_CYCLES)
            @(negedge clk_dsp);
        deliberate_wait = 1'b0;
        do
            register_read(ADDR_STATUS, status);
        while (status[13:0] != 14'h0);
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Only the actions of the cases that this bench plays are served: report
    // ready patterns, waits, register writes and reads, and the idle wait.
    // Range reads and figures are read and not judged here.
    task automatic run_action(input int number);
        logic [7:0]  code;
        logic [11:0] addr;
        logic [31:0] argument;
        logic [31:0] unused;

        code = action_table[number][79:72];
        addr = action_table[number][43:32];
        argument = action_table[number][31:0];
        phase = $sformatf("action %0d (code %h)", number - 1, code);

        case (code)
            8'h01: ready_mode = 0;
            8'h02: ready_mode = 1;
            8'h03: begin
                ready_state = (argument == 32'h0) ? 32'h1 : argument;
                ready_mode = 2;
            end
            8'h04: begin
                while (reports_received < int'(argument))
                    @(negedge clk_dsp);
            end
            8'h05: begin
                deliberate_wait = 1'b1;
                repeat (argument)
                    @(negedge clk_dsp);
                deliberate_wait = 1'b0;
            end
            8'h06: register_write(addr, argument);
            8'h07: register_check(addr, argument);
            8'h0F: ;
            8'h10: wait_for_idle();
            8'h11: register_read(addr, unused);
            default: fail($sformatf("action code %h is not served by this testbench", code));
        endcase

        bench_progress++;
        if (code >= 8'h06)
            @(negedge clk_dsp);
    endtask

    task automatic wait_until(input int unsigned target);
        while (cycle < target)
            @(negedge clk_dsp);
    endtask

    task automatic play_stimulus();
        int          action = 1;
        logic [31:0] entry;
        int unsigned idle;

        base_cycle = ready_cycle;
        @(negedge clk_dsp);

        if (hold_cycles != 0) begin
            ready_mode = 0;
            fork
                begin
                    repeat (hold_cycles)
                        @(negedge clk_dsp);
                    ready_mode = 1;
                end
            join_none
        end

        for (int k = 0; k < stimulus_count; k++) begin
            while (action <= action_count && int'(action_table[action][71:52]) <= k) begin
                run_action(action);
                action++;
            end

            entry = stimulus_table[k + 1];
            idle = 32'(entry[31:20]);
            phase = $sformatf("stimulus entry %0d", k);

            deliberate_wait = 1'b1;
            if (entry[19]) begin
                if (cycle > base_cycle + 1)
                    base_cycle = cycle - 1;
                base_cycle += idle * 64;
                wait_until(base_cycle + 1);
                deliberate_wait = 1'b0;
            end else begin
                wait_until(base_cycle + 1 + idle);
                deliberate_wait = 1'b0;
                s_axis_tvalid <= 1'b1;
                s_axis_tuser <= entry[18:16];
                s_axis_tdata <= entry[15:0];
                do
                    @(negedge clk_dsp);
                while (!transfer_seen);
                base_cycle = cycle - 1;
                samples_sent++;
                s_axis_tvalid <= 1'b0;
                s_axis_tdata <= 16'($urandom);
                s_axis_tuser <= 3'($urandom);
            end
        end

        phase = "actions after the last stimulus entry";
        while (action <= action_count) begin
            run_action(action);
            action++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Vector files
    // ------------------------------------------------------------------------

    // Lines that hold an entry, skipping blank lines and // comments
    function automatic int count_entries(input string path);
        int    fd;
        int    n;
        int    i;
        string line;

        fd = $fopen(path, "r");
        if (fd == 0)
            return -1;
        n = 0;
        while ($fgets(line, fd) > 0) begin
            i = 0;
            while (i < line.len() && (line[i] == " " || line[i] == "\t"))
                i++;
            if (i >= line.len() || line[i] == "\n" || line[i] == "\r")
                continue;
            if (line[i] == "/" && i + 1 < line.len() && line[i + 1] == "/")
                continue;
            n++;
        end
        $fclose(fd);
        return n;
    endfunction

    task automatic check_file(input string name, input int count, input int lines, input int limit);
        if (lines < 0)
            fail($sformatf("cannot open %s/%s", case_dir, name));
        if (lines == 0)
            fail($sformatf("%s/%s holds no count", case_dir, name));
        if (count < 0 || count > limit)
            fail($sformatf("%s/%s count %0d is outside 0 to %0d", case_dir, name, count, limit));
        if (lines != count + 1)
            fail($sformatf("%s/%s holds %0d entries after a count of %0d",
                           case_dir, name, lines - 1, count));
    endtask

    task automatic load_vectors();
        int lines [5];
        string path;

        path = {case_dir, "/setup.hex"};
        lines[0] = count_entries(path);
        if (lines[0] > 0)
            $readmemh(path, setup_table);
        setup_count = int'(setup_table[0]);
        check_file("setup.hex", setup_count, lines[0], MAX_SETUP);

        path = {case_dir, "/stimulus.hex"};
        lines[1] = count_entries(path);
        if (lines[1] > 0)
            $readmemh(path, stimulus_table);
        stimulus_count = int'(stimulus_table[0]);
        check_file("stimulus.hex", stimulus_count, lines[1], MAX_STIMULUS);

        path = {case_dir, "/actions.hex"};
        lines[2] = count_entries(path);
        if (lines[2] > 0)
            $readmemh(path, action_table);
        action_count = int'(action_table[0]);
        check_file("actions.hex", action_count, lines[2], MAX_ACTIONS);

        path = {case_dir, "/reports.hex"};
        lines[3] = count_entries(path);
        if (lines[3] > 0)
            $readmemh(path, report_table);
        report_count = int'(report_table[0]);
        check_file("reports.hex", report_count, lines[3], MAX_REPORTS);

        // Free beams make the report count uncertain, so a case with any is
        // refused.
        path = {case_dir, "/free.hex"};
        lines[4] = count_entries(path);
        if (lines[4] > 0)
            $readmemh(path, free_table);
        free_count = int'(free_table[0]);
        check_file("free.hex", free_count, lines[4], 8);
        if (free_count != 0)
            fail($sformatf("%s lists free beams, which this testbench does not serve", case_dir));
    endtask

    // ------------------------------------------------------------------------
    // Test enable
    // ------------------------------------------------------------------------

    // With the block idle, the new idle gates must first be closed, and in
    // test mode every gate must then pass every edge.
    task automatic test_enable_run();
        int unsigned start [GATES];
        int unsigned start_dsp;
        int          idle_gates [4];
        idle_gates = '{ABS, MAG, CONTROL, QUEUE};

        phase = "idle before test mode";
        @(negedge clk_dsp);
        foreach (start[i])
            start[i] = gate_edges[i];
        repeat (IDLE_CYCLES)
            @(negedge clk_dsp);
        foreach (idle_gates[j]) begin
            if (gate_edges[idle_gates[j]] != start[idle_gates[j]])
                miss("idle_closed", $sformatf("%s passed %0d edges in %0d idle cycles", gate_name[idle_gates[j]],
                                              gate_edges[idle_gates[j]] - start[idle_gates[j]], IDLE_CYCLES));
        end

        phase = "test mode";
        scan_mode <= 1'b1;
        scan_en <= 1'b1;
        @(negedge clk_dsp);
        foreach (start[i])
            start[i] = gate_edges[i];
        start_dsp = dsp_edges;
        repeat (TEST_CYCLES)
            @(negedge clk_dsp);
        for (int i = 0; i < GATES; i++) begin
            if (gate_edges[i] - start[i] != dsp_edges - start_dsp)
                miss("test_enable", $sformatf("%s passed %0d of %0d clk_dsp edges with scan_en high",
                                              gate_name[i], gate_edges[i] - start[i], dsp_edges - start_dsp));
            else
                $display("TEST ENABLE %s passed %0d of %0d edges", gate_name[i], gate_edges[i] - start[i],
                         dsp_edges - start_dsp);
        end
        scan_en <= 1'b0;
        scan_mode <= 1'b0;
        @(negedge clk_dsp);
    endtask

    // ------------------------------------------------------------------------
    // Reset held from power-up
    // ------------------------------------------------------------------------

    // rst_dsp_n is low from time zero. With +deposit the synchronizer starts
    // low, so the synchronized reset never falls, and the select and queue
    // registers start away from their reset values with every other term of
    // their gates' enables low. Only the reset term can then clear them.
    // The simulator may see the reset fall while it starts, and the
    // synchronizer's deposit may make it fall, so the registers are written
    // one step later and only a fall after that counts.
    localparam real DEPOSIT_NS = 0.001;

    bit reset_fell = 1'b0;

    always @(negedge dut.rst_n) begin
        if ($realtime > 1.5 * DEPOSIT_NS)
            reset_fell = 1'b1;
    end

    initial begin : deposit
        if ($test$plusargs("deposit")) begin
            #(DEPOSIT_NS);
            dut.u_reset_dsp.stage1           = 1'b0;
            dut.u_reset_dsp.stage2           = 1'b0;
            #(DEPOSIT_NS);
            dut.u_select.pending             = 1'b0;
            dut.u_select.collecting          = 1'b1;
            dut.u_select.work_full           = 1'b0;
            dut.u_select.cand_valid          = 1'b0;
            dut.u_select.multiply_count      = 5'd0;
            dut.u_select.work_count          = 3'd3;
            dut.u_select.cand_count          = 3'd2;
            dut.u_report_queue.head_valid_q  = 1'b0;
            dut.u_report_queue.stored_q      = 3'd0;
            dut.u_report_queue.level_q       = 4'd5;
            dut.u_report_queue.write_pointer_q = 3'd3;
            dut.u_report_queue.read_pointer_q  = 3'd6;
            dut.u_report_queue.report_ready  = 1'b0;
            dut.u_refine.vec_pass_q          = 3'd0;
            dut.u_refine.busy_q              = 1'b0;
            #(DEPOSIT_NS);
            if (dut.u_select.collecting !== 1'b1 || dut.u_report_queue.level_q !== 4'd5)
                fail("the deposited register values did not hold");
        end
    end

    task automatic power_up_run();
        phase = "reset held from power-up";
        repeat (RESET_CYCLES)
            @(negedge clk_dsp);

        if ($test$plusargs("deposit") && reset_fell)
            fail("the synchronized reset fell, so the run does not show a reset without an edge");
        if (reset_fell)
            $display("RUN %s: the synchronized reset fell", test_name);
        else
            $display("RUN %s: the synchronized reset never fell", test_name);

        if (dut.u_select.collecting !== 1'b0 || dut.u_select.work_full !== 1'b0
                || dut.u_select.cand_valid !== 1'b0 || dut.u_select.multiply_count !== '0
                || dut.u_select.work_count !== '0 || dut.u_select.cand_count !== '0)
            miss("reset_select", $sformatf("after %0d cycles of reset: collecting %b, work_full %b, cand_valid %b, multiply_count %0d, work_count %0d, cand_count %0d",
                                           RESET_CYCLES, dut.u_select.collecting, dut.u_select.work_full,
                                           dut.u_select.cand_valid, dut.u_select.multiply_count,
                                           dut.u_select.work_count, dut.u_select.cand_count));
        if (dut.u_report_queue.level_q !== '0 || dut.u_report_queue.stored_q !== '0
                || dut.u_report_queue.write_pointer_q !== '0 || dut.u_report_queue.read_pointer_q !== '0
                || dut.u_report_queue.report_ready !== 1'b1)
            miss("reset_queue", $sformatf("after %0d cycles of reset: level %0d, stored %0d, pointers %0d/%0d, report_ready %b",
                                          RESET_CYCLES, dut.u_report_queue.level_q, dut.u_report_queue.stored_q,
                                          dut.u_report_queue.write_pointer_q, dut.u_report_queue.read_pointer_q,
                                          dut.u_report_queue.report_ready));

        // After release the queue takes a report and the block answers.
        rst_cfg_n <= 1'b1;
        rst_dsp_n <= 1'b1;
        phase = "reset release";
        wait (ready_seen);
        register_check(12'h000, 32'h5052_4402);
        repeat (SETTLE_CYCLES)
            @(negedge clk_dsp);
        if (dut.u_report_queue.report_ready !== 1'b1 || dut.u_select.ready !== 1'b1)
            miss("reset_release", $sformatf("after release: report_ready %b, select ready %b",
                                            dut.u_report_queue.report_ready, dut.u_select.ready));
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    task automatic print_fractions();
        $display("RUN %s: %0d cycles judged, %0d abs loads, %0d rotate stage loads, %0d still cycles (%0d in the repetition pass)",
                 test_name, judged_cycles, abs_loads, rotate_loads, rotate_still, repeat_cycles);
        $display("RUN %s: vectoring CORDIC %0d idle cycles without a request, %0d DONE cycles waiting for the report",
                 test_name, vector_idle_cycles, vector_done_waits);
        $display("RUN %s: report queue idle in %0d cycles, select full slot in %0d cycles", test_name,
                 queue_idle_cycles, full_slot_cycles);
        $display("FRACTION control_closed_while_collecting %0d of %0d (%0.1f%%)", control_closed,
                 collecting_cycles, collecting_cycles ? 100.0 * control_closed / collecting_cycles : 0.0);
        for (int i = 0; i < GATES - ROOT_GATES; i++)
            $display("FRACTION open %s %0d of %0d (%0.2f%%)", gate_name[i], gate_open[i], func_cycles,
                     100.0 * gate_open[i] / func_cycles);
    endtask

    // A check that saw none of its cases in a run that should hold them
    // proves nothing, so the run fails.
    task automatic check_coverage();
        if (abs_loads == 0)
            miss("coverage", "no pass reached the magnitude stages");
        if (repeat_cycles == 0)
            miss("coverage", "no repetition pass was seen with the rotating CORDIC empty");
        if (vector_idle_cycles == 0)
            miss("coverage", "the vectoring CORDIC was never idle without a request");
        if (collecting_cycles == 0)
            miss("coverage", "no search was collected");
        if (queue_idle_cycles == 0)
            miss("coverage", "the report queue was never idle");
        if (hold_cycles != 0 && full_slot_cycles == 0)
            miss("coverage", "no search ended while the refinement held the previous list");
        if (test_name == "held_report" && vector_done_waits == 0)
            miss("coverage", "the vectoring CORDIC never waited in DONE for a report");
        if (collecting_cycles != 0 && 100 * control_closed < CONTROL_CLOSED_PERCENT * collecting_cycles)
            miss("control_closed", $sformatf("u_control_gate closed in %0d of %0d cycles while collecting, below %0d%%",
                                             control_closed, collecting_cycles, CONTROL_CLOSED_PERCENT));
    endtask

    initial begin : run
        string cases;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/eco";
        void'($value$plusargs("max_cycles=%d", max_cycles));
        void'($value$plusargs("hold_cycles=%d", hold_cycles));
        case_dir = {cases, "/", test_name};

        // Power-up
        // Both resets are low from time zero, with no falling edge.
        rst_dsp_n = 1'b0;
        rst_cfg_n = 1'b0;
        checking = 1'b1;

        if (test_name == "power_up") begin
            power_up_run();
        end else begin
            load_vectors();
            $display("RUN %s: %0d setup writes, %0d stimulus entries, %0d actions, %0d reports",
                     test_name, setup_count, stimulus_count, action_count, report_count);
            repeat (4)
                @(negedge cfg_clk);
            rst_cfg_n <= 1'b1;
            repeat (RESET_CYCLES)
                @(negedge clk_dsp);
            rst_dsp_n <= 1'b1;
            phase = "reset release";
            wait (ready_seen);

            phase = "setup";
            for (int i = 1; i <= setup_count; i++)
                register_write(setup_table[i][43:32], setup_table[i][31:0]);

            play_stimulus();

            phase = "final wait for reports";
            while (reports_received < report_count)
                @(negedge clk_dsp);
            phase = "final wait for idle";
            wait_for_idle();

            test_enable_run();

            phase = "final quiet period";
            deliberate_wait = 1'b1;
            repeat (QUIET_CYCLES) begin
                @(negedge clk_dsp);
                if (rep_valid)
                    fail("rep_valid high after all reports and the test mode interval");
            end
            print_fractions();
            check_coverage();
        end

        if (misses != 0) begin
            fail($sformatf("%0d misses in checks: %s", misses, checks_text()));
        end else if (!failed) begin
            $display("RUN %s: %0d samples, %0d reports, %0d clk_dsp cycles", test_name, samples_sent,
                     reports_received, cycle);
            $display("BENCH PASS");
        end
        $finish;
    end

    function automatic string checks_text();
        string text;
        text = "";
        foreach (missed_checks[i])
            text = {text, (i == 0) ? "" : ", ", missed_checks[i]};
        return text;
    endfunction

endmodule
