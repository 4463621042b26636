// ============================================================================
// vence_prd_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module vence_prd_tb;

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam int MAX_SETUP      = 4096;
    localparam int MAX_STIMULUS   = 1 << 18;
    localparam int MAX_ACTIONS    = 8192;
    localparam int MAX_REPORTS    = 8192;
    localparam int MAX_REGISTERS  = 4096;
    localparam int MAX_FREE       = 8;

    // Longest wait on the block without a sample, report or register access.
    // Eight searches without a candidate at four lanes take 262,144 cycles.
    localparam int STALL_LIMIT    = 400000;
    localparam int QUIET_CYCLES   = 2000;
    localparam int SETTLE_CYCLES  = 128;
    localparam int RESET_PULSE    = 20;

    // Earliest cfg_clk edge after rst_dsp_n rises at which reg_ack may rise.
    // The cfg_clk copy of the reset is low at the first two edges, and a
    // request in flight at an edge where it is low is carried across again,
    // so the first request that completes is loaded at the second edge at the
    // earliest. Its acknowledge is then seen at the fourth, the request falls
    // at the fifth, its fall reaches clk_dsp within a cfg_clk cycle, and the
    // fall of the acknowledge is seen at the seventh.
    localparam int ACK_AFTER_DSP_RESET = 8;

    // Accesses cut by a clk_dsp reset (actions 0x14 and 0x15) time the reset
    // from the fourth cfg_clk edge of the request, at which the cfg side has
    // seen the acknowledge. reg_ack would rise at the seventh.
    localparam int  CUT_EDGE       = 4;
    localparam real SHORT_PULSE_NS = 5.0;

    localparam logic [11:0] ADDR_STATUS   = 12'h008;
    localparam logic [11:0] ADDR_LANES    = 12'h014;
    localparam logic [11:0] ADDR_INTERVAL = 12'h070;
    localparam logic [11:0] ADDR_LATENCY  = 12'h074;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk_dsp       = 1'b0;
    logic         cfg_clk       = 1'b0;
    logic         rst_dsp_n     = 1'b1;
    logic         rst_cfg_n     = 1'b1;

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

    string       test_name        = "workload";
    string       case_dir;
    string       phase            = "start";
    bit          failed           = 1'b0;
    real         period_ns        = 8.695;
    int unsigned max_cycles       = 2000000;

    int unsigned cycle            = 0;
    int unsigned stall            = 0;
    int unsigned bench_progress   = 0;
    int unsigned seen_progress    = 0;
    bit          deliberate_wait  = 1'b0;

    logic [63:0] setup_table    [0:MAX_SETUP];
    logic [31:0] stimulus_table [0:MAX_STIMULUS];
    logic [79:0] action_table   [0:MAX_ACTIONS];
    logic [63:0] report_table   [0:MAX_REPORTS];
    logic [63:0] register_table [0:MAX_REGISTERS];
    logic [63:0] free_table     [0:MAX_FREE];

    int          setup_count;
    int          stimulus_count;
    int          action_count;
    int          report_count;
    int          register_count;
    int          free_count;

    int          reports_received = 0;
    int          samples_sent     = 0;
    bit          quiet_check      = 1'b0;

    // Cycle from which the idle cycles of the next sample count
    int unsigned base_cycle       = 0;
    bit          ready_seen       = 1'b0;
    int unsigned ready_cycle      = 0;
    bit          transfer_seen    = 1'b0;

    // Report ready pattern: 0 low, 1 high, 2 random
    int          ready_mode       = 1;
    logic [31:0] ready_state      = 32'h1;

    // Register port expectations
    bit          ack_after_reset  = 1'b1;
    bit          ack_held_low     = 1'b0;

    // Write in flight beside the stimulus (action 0x13)
    bit          beside_active    = 1'b0;

    // Free beams
    // A free beam's one period starts so near a BEAM_ENABLE write that it
    // may be stored or discarded. Its outcome is taken from the first report
    // or read that tells the two apart, and every later one must agree.
    typedef enum int {UNDECIDED, STORED, DISCARDED} period_outcome_t;

    bit              free_beam     [8];
    logic [11:0]     free_address  [8];
    logic [31:0]     free_value    [8];
    period_outcome_t free_outcome  [8];
    int              report_next   = 1;

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s (test %s, %0.3f ns, clk_dsp cycle %0d, during %s)",
                     reason, test_name, $realtime, cycle, phase);
        end
        $finish;

        // The caller stops here, since the run ends only after this step.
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

    // The cfg_clk edges start at an odd offset. At 8.695 ns no edge of one
    // clock then meets an edge of the other, and the phase sweeps across the
    // clk_dsp cycle.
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

    // ------------------------------------------------------------------------
    // Feedthrough
    // ------------------------------------------------------------------------

    logic [135:0] ft_history [0:1];
    int           ft_filled = 0;

    always @(negedge clk_dsp)
        ft_in <= {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};

    always @(posedge clk_dsp) begin
        if (ft_filled == 2 && ft_out !== ft_history[1])
            fail($sformatf("ft_out %h, expected %h (ft_in two cycles earlier)",
                           ft_out, ft_history[1]));
        ft_history[1] <= ft_history[0];
        ft_history[0] <= ft_in;
        if (ft_filled < 2)
            ft_filled <= ft_filled + 1;
    end

    // ------------------------------------------------------------------------
    // Sample port and reset release
    // ------------------------------------------------------------------------

    // Posedges since rst_dsp_n rose. The two-stage synchronizer keeps the
    // domain in reset over the first two, and one output register may add a
    // third before s_axis_tready must be high.
    int release_edges = 0;

    // The first edge after power-up is not judged, because a flop with a
    // synchronous reset holds its start value until then.
    bit dsp_reset_acted = 1'b0;

    // Nothing is judged before the first reset is asserted (see Run).
    bit powered = 1'b0;

    // A pulse of rst_dsp_n between two edges of a clock counts as low at
    // the later edge, since the flops behind it were reset asynchronously,
    // and that edge is the first after the release.
    bit dsp_pulse_for_dsp = 1'b0;
    bit dsp_pulse_for_cfg = 1'b0;

    always @(negedge rst_dsp_n) begin
        dsp_pulse_for_dsp = 1'b1;
        dsp_pulse_for_cfg = 1'b1;
    end

    always @(posedge clk_dsp) begin
        int edges;
        edges = dsp_pulse_for_dsp ? 0 : release_edges;
        dsp_pulse_for_dsp = 1'b0;

        if (!powered) begin
            release_edges <= 0;
        end else if (!rst_dsp_n) begin
            if (dsp_reset_acted && s_axis_tready)
                fail("s_axis_tready high while rst_dsp_n is low");
            if (dsp_reset_acted && rep_valid)
                fail("rep_valid high while rst_dsp_n is low");
            dsp_reset_acted <= 1'b1;
            release_edges <= 0;
        end else begin
            if (edges < 2 && s_axis_tready)
                fail($sformatf("s_axis_tready high at edge %0d after rst_dsp_n rose, %s",
                               edges + 1, "before the synchronizer released"));
            if (edges < 2 && rep_valid)
                fail($sformatf("rep_valid high at edge %0d after rst_dsp_n rose, %s",
                               edges + 1, "before the synchronizer released"));
            if (edges >= 3 && !s_axis_tready)
                fail("s_axis_tready low outside reset");
            if (edges < 3)
                release_edges <= edges + 1;
        end

        if (powered && rst_dsp_n && s_axis_tready && !ready_seen) begin
            ready_seen <= 1'b1;
            ready_cycle <= cycle;
        end

        transfer_seen <= s_axis_tvalid && s_axis_tready;
    end

    // ------------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------------

    logic        report_held = 1'b0;
    logic [63:0] report_held_data;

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

    function automatic logic [2:0] expected_beam(input int index);
        return report_table[index][63:61];
    endfunction

    // The reports of a free beam that does not send the expected one are
    // skipped as a whole, and its period is then taken as discarded.
    task automatic check_report(input logic [63:0] word);
        logic [2:0] beam;
        while (report_next <= report_count) begin
            beam = expected_beam(report_next);
            if (!free_beam[beam] || free_outcome[beam] == STORED)
                break;
            if (free_outcome[beam] == UNDECIDED && word === report_table[report_next])
                break;
            free_outcome[beam] = DISCARDED;
            while (report_next <= report_count && expected_beam(report_next) == beam)
                report_next++;
        end

        if (report_next > report_count)
            fail($sformatf("extra report %h after the %0d expected", word, report_count));
        else if (word !== report_table[report_next])
            fail($sformatf("report %0d is %h, expected %h", reports_received, word,
                           report_table[report_next]));
        beam = expected_beam(report_next);
        if (free_beam[beam])
            free_outcome[beam] = STORED;
        report_next++;
    endtask

    always @(posedge clk_dsp) begin
        if (powered && rep_valid && rep_ready && rst_dsp_n) begin
            check_report(rep_data);
            reports_received <= reports_received + 1;
        end

        if (quiet_check && rep_valid)
            fail($sformatf("rep_valid high with %h after all %0d reports and idle",
                           rep_data, report_count));

        // Hold rule
        if (report_held && rst_dsp_n) begin
            if (!rep_valid)
                fail($sformatf("rep_valid fell while rep_ready was low, holding %h", report_held_data));
            else if (rep_data !== report_held_data)
                fail($sformatf("rep_data changed from %h to %h while rep_ready was low",
                               report_held_data, rep_data));
        end
        report_held <= powered && rep_valid && !rep_ready && rst_dsp_n;
        report_held_data <= rep_data;
    end

    // Edges of the latest sample and report transfers
    int unsigned sample_edge = 0;
    int unsigned report_edge = 0;

    always @(posedge clk_dsp) begin
        if (powered && rst_dsp_n && s_axis_tvalid && s_axis_tready)
            sample_edge <= cycle;
        if (powered && rst_dsp_n && rep_valid && rep_ready)
            report_edge <= cycle;
    end

    // ------------------------------------------------------------------------
    // Register port rules
    // ------------------------------------------------------------------------

    logic ack_previous    = 1'b0;
    logic req_previous    = 1'b0;
    bit   cfg_reset_acted = 1'b0;

    // cfg_clk edges since rst_dsp_n rose, before the current one
    int   dsp_release_edges = 0;

    always @(posedge cfg_clk) begin
        bit dsp_reset_low;
        dsp_reset_low = !rst_dsp_n || dsp_pulse_for_cfg;
        dsp_pulse_for_cfg = 1'b0;

        if (!rst_dsp_n)
            dsp_release_edges <= 0;
        else if (dsp_reset_low)
            dsp_release_edges <= 1;
        else if (dsp_release_edges < ACK_AFTER_DSP_RESET)
            dsp_release_edges <= dsp_release_edges + 1;

        if (!powered) begin
            cfg_reset_acted <= 1'b0;
        end else if (!rst_cfg_n) begin
            if (cfg_reset_acted && reg_ack)
                fail("reg_ack high while rst_cfg_n is low");
            cfg_reset_acted <= 1'b1;
        end else begin
            if (ack_after_reset && reg_ack)
                fail("reg_ack high after a cfg_clk reset, with no new request");
            if (!ack_previous && reg_ack && ack_held_low)
                fail("reg_ack rose at a cfg_clk edge with rst_dsp_n low or pulsed since the edge before");
            if (!ack_previous && reg_ack && dsp_release_edges < ACK_AFTER_DSP_RESET)
                fail($sformatf("reg_ack rose at cfg_clk edge %0d after rst_dsp_n rose, before edge %0d",
                               dsp_release_edges, ACK_AFTER_DSP_RESET));
            if (!ack_previous && reg_ack && !req_previous)
                fail("reg_ack rose while reg_req was low");
            if (ack_previous && !reg_ack && req_previous)
                fail("reg_ack fell before reg_req fell");
            if (ack_previous && reg_ack && !req_previous)
                fail("reg_ack still high in the second cycle after reg_req fell");
        end
        ack_previous <= reg_ack;
        req_previous <= reg_req;

        // reg_ack as seen at the next edge was set at this one.
        ack_held_low <= powered && dsp_reset_low;
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    // Port values are free once reg_ack has risen, so they are scrambled to
    // show any access that is sampled late or repeated.
    task automatic scramble_request();
        reg_addr <= 12'($urandom);
        reg_wdata <= $urandom;
        reg_write <= 1'($urandom);
    endtask

    task automatic raise_request(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
        reg_addr <= addr;
        reg_write <= write;
        reg_wdata <= wdata;
        reg_req <= 1'b1;
        ack_after_reset <= 1'b0;
    endtask

    task automatic await_ack(output logic [31:0] rdata);
        do
            @(posedge cfg_clk);
        while (!reg_ack);
        rdata = reg_rdata;
    endtask

    task automatic finish_request(input bit write, input logic [31:0] rdata);
        @(negedge cfg_clk);
        reg_req <= 1'b0;
        scramble_request();
        forever begin
            @(posedge cfg_clk);
            if (!reg_ack)
                break;
            if (!write && reg_rdata !== rdata)
                fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high",
                               rdata, reg_rdata));
        end
    endtask

    task automatic register_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                   output logic [31:0] rdata, input bit raise_now = 1'b0);
        wait (!beside_active);
        if (!raise_now)
            @(negedge cfg_clk);
        raise_request(write, addr, wdata);
        await_ack(rdata);
        finish_request(write, rdata);
    endtask

    task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        register_access(1'b1, addr, data, unused);
        bench_progress++;
    endtask

    task automatic register_check(input logic [11:0] addr, input logic [31:0] expected,
                                  input bit raise_now = 1'b0);
        logic [31:0] data;
        register_access(1'b0, addr, 32'h0, data, raise_now);
        if (data !== expected)
            fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
        bench_progress++;
    endtask

    task automatic register_read(input logic [11:0] addr, output logic [31:0] data);
        register_access(1'b0, addr, 32'h0, data);
    endtask

    // Bounds are in units of 256, lowest in [31:16] and highest in [15:0].
    task automatic register_range(input logic [11:0] addr, input logic [31:0] bounds);
        logic [31:0] data;
        logic [31:0] lowest;
        logic [31:0] highest;
        lowest = {8'h0, bounds[31:16], 8'h0};
        highest = {8'h0, bounds[15:0], 8'h0};
        register_read(addr, data);
        if ($isunknown(data) || data < lowest || data > highest)
            fail($sformatf("register %h reads %0d, expected %0d to %0d", addr, data, lowest, highest));
        bench_progress++;
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Starts and ends on a clk_dsp negedge. The next sample's idle cycles
    // count from the cycle in which rst_dsp_n rises.
    task automatic pulse_dsp_reset(input int cycles);
        rst_dsp_n <= 1'b0;
        repeat (cycles)
            @(negedge clk_dsp);
        rst_dsp_n <= 1'b1;
        base_cycle = cycle;
    endtask

    task automatic pulse_cfg_reset(input int cycles);
        @(negedge cfg_clk);
        rst_cfg_n <= 1'b0;
        ack_after_reset <= 1'b1;
        repeat (cycles)
            @(negedge cfg_clk);
        rst_cfg_n <= 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Actions
    // ------------------------------------------------------------------------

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

    task automatic wait_for_reports(input int total);
        while (reports_received < total)
            @(negedge clk_dsp);
    endtask

    task automatic print_figures();
        logic [31:0] interval;
        logic [31:0] lanes;
        logic [31:0] latency;
        register_read(ADDR_INTERVAL, interval);
        register_read(ADDR_LANES, lanes);
        register_read(ADDR_LATENCY, latency);
        $display("FIGURE search_cycles %0d", interval[23:0]);
        $display("FIGURE lanes %0d", lanes[3:0]);
        $display("FIGURE report_latency_cycles %0d", latency[23:0]);
    endtask

    // Only for a run in which one period was stored since the last reset, into
    // an idle block. Its search starts the given number of edges after the
    // last sample (Vence-PRD specification, section 6), and its last report is
    // the latest one transferred.
    task automatic check_latency(input int unsigned start_edges);
        logic [31:0] latency;
        int unsigned expected;
        if (report_edge <= sample_edge + start_edges)
            fail($sformatf("exact LATENCY read with the last report at edge %0d, not after the last sample at %0d",
                           report_edge, sample_edge));
        expected = report_edge - sample_edge - start_edges;
        register_read(ADDR_LATENCY, latency);
        if (latency !== 32'(expected))
            fail($sformatf("LATENCY reads %0d, expected %0d from the last sample at edge %0d and the last report at %0d",
                           latency, expected, sample_edge, report_edge));
        bench_progress++;
    endtask

    // Expected reports that never left belong to discarded periods of free
    // beams, or the run fails.
    task automatic settle_free_reports();
        logic [2:0] beam;
        while (report_next <= report_count) begin
            beam = expected_beam(report_next);
            if (!free_beam[beam])
                fail($sformatf("report %0d (%h) never left", report_next - 1, report_table[report_next]));
            if (free_outcome[beam] == STORED)
                fail($sformatf("beam %0d stopped after part of its reports, before %h", beam,
                               report_table[report_next]));
            free_outcome[beam] = DISCARDED;
            report_next++;
        end
    endtask

    // A free beam's final read gives the stored or the discarded outcome,
    // whichever its reports gave.
    task automatic final_check(input logic [11:0] addr, input logic [31:0] expected);
        logic [31:0] data;
        int          beam;
        beam = -1;
        for (int b = 0; b < 8; b++) begin
            if (free_beam[b] && free_address[b] == addr)
                beam = b;
        end
        if (beam < 0) begin
            register_check(addr, expected);
        end else begin
            register_read(addr, data);
            if (free_outcome[beam] == UNDECIDED && data === expected)
                free_outcome[beam] = STORED;
            else if (free_outcome[beam] == UNDECIDED && data === free_value[beam])
                free_outcome[beam] = DISCARDED;
            if (free_outcome[beam] == STORED && data !== expected)
                fail($sformatf("register %h reads %h, expected %h for the stored period of beam %0d",
                               addr, data, expected, beam));
            if (free_outcome[beam] == DISCARDED && data !== free_value[beam])
                fail($sformatf("register %h reads %h, expected %h for the discarded period of beam %0d",
                               addr, data, free_value[beam], beam));
            if (free_outcome[beam] == UNDECIDED)
                fail($sformatf("register %h reads %h, expected %h (stored) or %h (discarded)",
                               addr, data, expected, free_value[beam]));
            bench_progress++;
        end
    endtask

    // Write with rst_dsp_n pulsed between the second and third cfg_clk edges
    // of the request. The clk_dsp side may already have written and raised
    // its acknowledge, which has then reached only the first synchronizer
    // stage, so the write must be repeated after the reset.
    task automatic write_across_dsp_reset(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        @(negedge cfg_clk);
        raise_request(1'b1, addr, data);
        repeat (2)
            @(posedge cfg_clk);
        if (reg_ack)
            fail("reg_ack rose within two cfg_clk cycles of the request");
        @(negedge clk_dsp);
        pulse_dsp_reset(RESET_PULSE);
        await_ack(unused);
        finish_request(1'b1, unused);
        bench_progress++;
    endtask

    // The write's reg_req stays high through a clk_dsp reset and for four
    // cfg_clk cycles after it, long enough for a repeated access to show.
    task automatic reset_after_ack(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        @(negedge cfg_clk);
        raise_request(1'b1, addr, data);
        await_ack(unused);
        @(negedge clk_dsp);
        scramble_request();
        pulse_dsp_reset(RESET_PULSE);
        repeat (4)
            @(negedge cfg_clk);
        finish_request(1'b1, unused);
        bench_progress++;
    endtask

    // rst_dsp_n is asserted 2 x timing[7:2] + 1 ns after the fourth cfg_clk
    // edge of the request and held for timing[1:0] + 1 cfg_clk cycles, or for
    // less than a clk_dsp period with timing[1:0] = 0. The access must then be
    // served after the reset: a write reads back as written, and a read
    // returns the argument, the value after the reset. A read first writes
    // the inverse of the argument, so that a read served before the reset
    // shows. A write is then repeated, so that a block that lost it holds the
    // data again for the comparison with release 1.2.
    task automatic access_cut_by_dsp_reset(input bit write, input logic [11:0] addr, input logic [31:0] argument,
                                           input logic [7:0] timing);
        logic [31:0] data;
        int          delay_code;
        int          length_code;
        real         delay_ns;
        real         pulse_ns;

        delay_code = int'(timing[7:2]);
        length_code = int'(timing[1:0]);
        delay_ns = 2.0 * delay_code + 1.0;
        pulse_ns = (length_code == 0) ? SHORT_PULSE_NS : 40.0 * (length_code + 1);
        if (!write)
            register_write(addr, ~argument);

        @(negedge cfg_clk);
        raise_request(write, addr, write ? argument : 32'h0);
        repeat (CUT_EDGE)
            @(posedge cfg_clk);
        #(delay_ns);
        if (reg_ack)
            fail($sformatf("reg_ack rose within %0.3f ns of cfg_clk edge %0d of the request, before the reset",
                           delay_ns, CUT_EDGE));
        rst_dsp_n <= 1'b0;
        #(pulse_ns);
        rst_dsp_n <= 1'b1;
        base_cycle = cycle;

        await_ack(data);
        finish_request(write, data);
        if (!write && data !== argument)
            fail($sformatf("register %h reads %h across a clk_dsp reset, expected %h from after the reset",
                           addr, data, argument));
        if (write) begin
            register_check(addr, argument);
            register_write(addr, argument);
        end
        register_check(addr, argument);
        bench_progress++;
    endtask

    task automatic read_across_cfg_reset(input logic [11:0] addr, input logic [31:0] expected);
        @(negedge cfg_clk);
        raise_request(1'b0, addr, 32'h0);
        repeat (2)
            @(posedge cfg_clk);
        if (reg_ack)
            fail("reg_ack rose within two cfg_clk cycles of the request");
        @(negedge cfg_clk);
        rst_cfg_n <= 1'b0;
        reg_req <= 1'b0;
        scramble_request();
        ack_after_reset <= 1'b1;
        repeat (2)
            @(negedge cfg_clk);
        rst_cfg_n <= 1'b1;

        // A handshake left over from before the reset would complete within
        // eight cfg_clk cycles and raise reg_ack with reg_req low.
        repeat (8)
            @(negedge cfg_clk);
        register_check(addr, expected);
    endtask

    task automatic access_after_dsp_reset(input logic [11:0] addr, input logic [31:0] expected);
        pulse_dsp_reset(RESET_PULSE);
        register_check(addr, expected);
    endtask

    task automatic access_after_cfg_reset(input logic [11:0] addr, input logic [31:0] expected);
        pulse_cfg_reset(2);
        register_check(addr, expected, 1'b1);
    endtask

    // The request is raised here and completes while the stimulus goes on.
    task automatic write_beside(input logic [11:0] addr, input logic [31:0] data);
        @(negedge cfg_clk);
        raise_request(1'b1, addr, data);
        beside_active = 1'b1;
        fork
            begin
                logic [31:0] unused;
                await_ack(unused);
                finish_request(1'b1, unused);
                beside_active = 1'b0;
                bench_progress++;
            end
        join_none
    endtask

    task automatic run_action(input int number);
        logic [7:0]  code;
        logic [7:0]  timing;
        logic [11:0] addr;
        logic [31:0] argument;
        realtime     start;

        code = action_table[number][79:72];
        timing = action_table[number][51:44];
        addr = action_table[number][43:32];
        argument = action_table[number][31:0];
        phase = $sformatf("action %0d (code %h, address %h, argument %h)",
                          number - 1, code, addr, argument);
        start = $realtime;

        // Every action from 0x06 on waits until a write beside the stimulus
        // has completed.
        if (code >= 8'h06 && beside_active) begin
            wait (!beside_active);
            @(negedge clk_dsp);
        end

        case (code)
            8'h01: ready_mode = 0;
            8'h02: ready_mode = 1;
            8'h03: begin
                ready_state = (argument == 32'h0) ? 32'h1 : argument;
                ready_mode = 2;
            end
            8'h04: wait_for_reports(int'(argument));
            8'h05: begin
                deliberate_wait = 1'b1;
                repeat (argument)
                    @(negedge clk_dsp);
                deliberate_wait = 1'b0;
            end
            8'h06: register_write(addr, argument);
            8'h07: register_check(addr, argument);
            8'h08: pulse_dsp_reset(int'(argument));
            8'h09: pulse_cfg_reset(int'(argument));
            8'h0A: write_across_dsp_reset(addr, argument);
            8'h0B: reset_after_ack(addr, argument);
            8'h0C: read_across_cfg_reset(addr, argument);
            8'h0D: access_after_dsp_reset(addr, argument);
            8'h0E: access_after_cfg_reset(addr, argument);
            8'h0F: print_figures();
            8'h10: wait_for_idle();
            8'h11: register_range(addr, argument);
            8'h12: check_latency(argument);
            8'h13: write_beside(addr, argument);
            8'h14: access_cut_by_dsp_reset(1'b1, addr, argument, timing);
            8'h15: access_cut_by_dsp_reset(1'b0, addr, argument, timing);
            default: fail($sformatf("unknown action code %h", code));
        endcase

        bench_progress++;

        // Actions that end on a cfg_clk edge return to the clk_dsp negedges.
        if (code >= 8'h06 && code != 8'h08)
            @(negedge clk_dsp);

        // An access that meets a clk_dsp reset may be served later than in
        // release 1.2, so its comparison allows the register port to differ
        // within this window.
        if (code inside {8'h0A, 8'h0D, 8'h14, 8'h15})
            $display("CROSSING action %0d (code %h) from %0.3f to %0.3f ns", number - 1, code, start, $realtime);
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Entry k of the stimulus is sent at the later of two cycles: its idle
    // cycles after the base cycle, and the first cycle after the actions
    // before it. Every wait below ends on a clk_dsp negedge, at which the
    // next values are driven.
    task automatic wait_until(input int unsigned target);
        while (cycle < target)
            @(negedge clk_dsp);
    endtask

    task automatic idle_sample_port();
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= 16'($urandom);
        s_axis_tuser <= 3'($urandom);
    endtask

    task automatic play_stimulus();
        int          action = 1;
        logic [31:0] entry;
        int unsigned idle;

        base_cycle = ready_cycle;
        @(negedge clk_dsp);

        for (int k = 0; k < stimulus_count; k++) begin
            while (action <= action_count && int'(action_table[action][71:52]) <= k) begin
                run_action(action);
                action++;
            end

            entry = stimulus_table[k + 1];
            idle = 32'(entry[31:20]);
            phase = $sformatf("stimulus entry %0d (%h)", k, entry);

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
                idle_sample_port();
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
        int lines [6];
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

        path = {case_dir, "/registers.hex"};
        lines[4] = count_entries(path);
        if (lines[4] > 0)
            $readmemh(path, register_table);
        register_count = int'(register_table[0]);
        check_file("registers.hex", register_count, lines[4], MAX_REGISTERS);

        path = {case_dir, "/free.hex"};
        lines[5] = count_entries(path);
        if (lines[5] > 0)
            $readmemh(path, free_table);
        free_count = int'(free_table[0]);
        check_file("free.hex", free_count, lines[5], MAX_FREE);
        load_free_beams();
    endtask

    // free.hex: [50:48] beam, [43:32] address and [31:0] data of the final read
    // that gives the discarded outcome
    task automatic load_free_beams();
        logic [2:0] beam;
        for (int b = 0; b < 8; b++) begin
            free_beam[b] = 1'b0;
            free_outcome[b] = UNDECIDED;
        end
        for (int i = 1; i <= free_count; i++) begin
            beam = free_table[i][50:48];
            if (free_beam[beam])
                fail($sformatf("%s/free.hex lists beam %0d twice", case_dir, beam));
            free_beam[beam] = 1'b1;
            free_address[beam] = free_table[i][43:32];
            free_value[beam] = free_table[i][31:0];
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin : run
        string cases;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/eco";
        void'($value$plusargs("max_cycles=%d", max_cycles));
        case_dir = {cases, "/", test_name};

        // Power-up
        // Both clocks run for a few cycles with the resets released, so that
        // the reset synchronizers settle high. Asserting the resets then gives
        // every flop with an asynchronous reset a falling edge on its reset
        // pin, also behind a clock gate that stays closed during reset.
        phase = "power-up";
        repeat (4)
            @(negedge cfg_clk);
        powered = 1'b1;
        phase = "reset";
        rst_dsp_n = 1'b0;
        rst_cfg_n = 1'b0;

        load_vectors();
        $display("RUN %s: %0d setup writes, %0d stimulus entries, %0d actions, %0d reports, %0d reads, %0d free beams",
                 test_name, setup_count, stimulus_count, action_count, report_count, register_count, free_count);

        repeat (4)
            @(negedge cfg_clk);
        rst_cfg_n <= 1'b1;
        repeat (2)
            @(negedge clk_dsp);
        rst_dsp_n <= 1'b1;
        phase = "reset release";
        wait (ready_seen);

        // Setup
        phase = "setup";
        for (int i = 1; i <= setup_count; i++)
            register_write(setup_table[i][43:32], setup_table[i][31:0]);

        play_stimulus();

        // Drain
        // With free beams the number of reports is not known, so the block
        // is drained to idle first.
        if (free_count == 0) begin
            phase = "final wait for reports";
            wait_for_reports(report_count);
            phase = "final wait for idle";
            wait_for_idle();
        end else begin
            phase = "final wait for idle";
            wait_for_idle();
            settle_free_reports();
        end

        phase = "final register reads";
        for (int i = 1; i <= register_count; i++)
            final_check(register_table[i][43:32], register_table[i][31:0]);
        for (int b = 0; b < 8; b++) begin
            if (free_beam[b] && free_outcome[b] == STORED)
                $display("RUN %s: period of free beam %0d stored", test_name, b);
            else if (free_beam[b])
                $display("RUN %s: period of free beam %0d discarded", test_name, b);
        end

        phase = "final quiet period";
        quiet_check = 1'b1;
        deliberate_wait = 1'b1;
        repeat (QUIET_CYCLES)
            @(negedge clk_dsp);

        if (!failed) begin
            $display("RUN %s: %0d samples, %0d reports, %0d clk_dsp cycles", test_name, samples_sent,
                     reports_received, cycle);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
