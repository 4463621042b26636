// ============================================================================
// prd_crossing_tb.sv
// Register crossing against clk_dsp resets, at the ports of vence_prd
// ============================================================================
//
// Drives vence_prd through its ports only. Every trial writes or reads one
// RW register while rst_dsp_n is pulsed at a chosen time from the request:
// before it, between the request and the block's acknowledge, or after
// reg_ack has risen with reg_req still high. The expected outcome follows
// from the specification alone (block specification 3.1 and 3.2, interface
// specification 1.3, 2 and 4):
//
// - No access is acknowledged while rst_dsp_n is low.
// - A request that a reset meets before reg_ack rises is served once the
//   reset has ended: a write lands after the registers have been reset, and
//   a read returns the value after the reset.
// - A request whose reg_ack has risen is complete. A later rst_dsp_n does
//   not lower reg_ack before reg_req falls and does not repeat the access.
// - reg_ack rises only with reg_req high, never falls before reg_req falls,
//   falls in the next cfg_clk cycle after it, and reg_rdata is stable while
//   reg_ack is high.
//
// Plusargs: +seed=N (clock phase and draws), +trials=N (random trials after
// the directed sweep), +show=N (failures printed, 20 by default). The run
// ends with BENCH PASS or BENCH FAIL.

`timescale 1ns / 1ps

module prd_crossing_tb;

    localparam real DSP_PERIOD = 8.695;
    localparam real CFG_PERIOD = 40.0;

    // Longest wait for reg_ack, in cfg_clk cycles, from the later of the
    // request and the end of the last reset that met it. An access takes
    // about 20 cfg_clk cycles (interface specification 1.3).
    localparam int ACK_LIMIT = 64;

    // A reset edge is kept at least this far from every clock edge, so that
    // no outcome depends on the order of two events at one time step.
    localparam real GUARD = 0.25;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk_dsp       = 1'b0;
    logic         cfg_clk       = 1'b0;
    logic         rst_dsp_n     = 1'b0;
    logic         rst_cfg_n     = 1'b0;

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

    vence_prd dut (.*);

    // ------------------------------------------------------------------------
    // Draws
    // ------------------------------------------------------------------------

    int unsigned seed   = 1;
    int unsigned trials = 3000;
    int unsigned show   = 20;     // failures printed in full
    logic [31:0] state  = 32'h1;

    function automatic logic [31:0] draw();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic real draw_real(input real low, input real high);
        return low + (high - low) * real'(draw() % 1000000) / 1000000.0;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real cfg_phase = 0.0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trials=%d", trials));
        void'($value$plusargs("show=%d", show));
        state = 32'h9E37_79B9 ^ (seed * 32'd2654435761);
        if (state == 0)
            state = 32'h1;
        cfg_phase = draw_real(1.0, 39.0);
        #(cfg_phase);
        forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
    end

    always #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;

    // Distance from time t to the nearest edge of a clock that toggles every
    // half period from its start
    function automatic real edge_distance(input real t, input real start, input real half);
        real position;
        position = (t - start) / half;
        position = (position - $floor(position)) * half;
        return position < half - position ? position : half - position;
    endfunction

    function automatic bit near_edge(input real t);
        return edge_distance(t, cfg_phase, CFG_PERIOD / 2) < GUARD ||
               edge_distance(t, 0.0, DSP_PERIOD / 2) < GUARD;
    endfunction

    // ------------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic error(input string reason);
        errors++;
        if (errors <= show)
            $display("ERROR %s (%0.3f ns)", reason, $realtime);
    endtask

    // ------------------------------------------------------------------------
    // clk_dsp reset pulses and their times
    // ------------------------------------------------------------------------

    int  resets_active   = 0;
    real reset_fall [$];
    real reset_rise [$];

    task automatic reset_pulse(input real delay_ns, input real width_ns);
        real t;
        if (delay_ns > 0.0)
            #(delay_ns);
        while (near_edge($realtime))
            #(0.37);
        rst_dsp_n = 1'b0;
        reset_fall.push_back($realtime);
        #(width_ns);
        while (near_edge($realtime))
            #(0.37);
        rst_dsp_n = 1'b1;
        reset_rise.push_back($realtime);
        resets_active--;
    endtask

    task automatic schedule_reset(input real delay_ns, input real width_ns);
        resets_active++;
        fork
            reset_pulse(delay_ns, width_ns);
        join_none
    endtask

    // ------------------------------------------------------------------------
    // Port protocol monitor
    // ------------------------------------------------------------------------

    // reg_req and rst_dsp_n are sampled at each rising cfg_clk edge, reg_ack
    // and reg_rdata 1 ns after it.
    logic        ack_before    = 1'b0;
    logic [31:0] rdata_before  = '0;
    logic        req_at_edge;
    logic        rst_at_edge;
    bit          monitor_on    = 1'b0;

    always @(posedge cfg_clk) begin
        req_at_edge = reg_req;
        rst_at_edge = rst_dsp_n;
        #1;
        if (monitor_on) begin
            if (!ack_before && reg_ack) begin
                if (!rst_at_edge)
                    error("reg_ack rose while rst_dsp_n was low");
                if (!req_at_edge)
                    error("reg_ack rose while reg_req was low");
            end
            if (ack_before && !reg_ack && req_at_edge)
                error("reg_ack fell before reg_req fell");
            if (ack_before && reg_ack && !req_at_edge)
                error("reg_ack still high in the cfg_clk cycle after reg_req fell");
            if (ack_before && reg_ack && reg_rdata !== rdata_before)
                error($sformatf("reg_rdata changed from %h to %h while reg_ack was high",
                                rdata_before, reg_rdata));
        end
        ack_before = reg_ack;
        rdata_before = reg_rdata;
    end

    // ------------------------------------------------------------------------
    // Registers under test
    // ------------------------------------------------------------------------

    typedef struct {
        logic [11:0] address;
        logic [31:0] reset_value;
        logic [31:0] mask;
    } register_t;

    function automatic register_t pick_register();
        register_t r;
        int        i;
        case (draw() % 4)
            0: r = '{12'h00C, 32'h0000_1000, 32'h0000_FFFF};   // THRESHOLD
            1: r = '{12'h010, 32'h0000_0100, 32'h0000_FFFF};   // IDLE_GAP
            2: r = '{12'h018, 32'h0000_00FF, 32'h0000_00FF};   // BEAM_ENABLE
            default: begin                                      // ROOT[i]
                i = int'(draw() % 64);
                r = '{12'(12'h400 + 4 * i), 32'(64 * (i + 1)), 32'h0000_FFFF};
            end
        endcase
        return r;
    endfunction

    // A value that reads back differently from each of the others given
    function automatic logic [31:0] distinct_value(input register_t r, input logic [31:0] a,
                                                   input logic [31:0] b);
        logic [31:0] v;
        do
            v = draw();
        while ((v & r.mask) == (a & r.mask) || (v & r.mask) == (b & r.mask));
        return v;
    endfunction

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    // Raised at a falling cfg_clk edge
    task automatic raise_request(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
        reg_addr  <= addr;
        reg_write <= write;
        reg_wdata <= wdata;
        reg_req   <= 1'b1;
    endtask

    // Waits for reg_ack after a rising edge and returns the read data and
    // the time of the edge at which reg_ack rose. Gives up after limit
    // cfg_clk cycles.
    task automatic await_ack(input int limit, output logic [31:0] rdata, output bit seen,
                             output real t_edge);
        seen = 1'b0;
        t_edge = 0.0;
        for (int c = 0; c < limit; c++) begin
            @(posedge cfg_clk);
            t_edge = $realtime;
            #1;
            if (reg_ack) begin
                seen = 1'b1;
                break;
            end
        end
        rdata = reg_rdata;
    endtask

    // Lowers reg_req at a falling edge, scrambles the request ports, which
    // are free once reg_ack has risen, and waits for reg_ack to fall.
    task automatic finish_request();
        @(negedge cfg_clk);
        reg_req   <= 1'b0;
        reg_addr  <= 12'(draw());
        reg_wdata <= draw();
        reg_write <= 1'(draw());
        for (int c = 0; c < 4; c++) begin
            @(posedge cfg_clk);
            #1;
            if (!reg_ack)
                return;
        end
        error("reg_ack did not fall after reg_req fell");
    endtask

    // A whole access with no reset near it
    task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
        bit  seen;
        real t_edge;
        @(negedge cfg_clk);
        raise_request(write, addr, wdata);
        await_ack(ACK_LIMIT, rdata, seen, t_edge);
        if (!seen) begin
            error($sformatf("no reg_ack within %0d cfg_clk cycles for %s of %h", ACK_LIMIT,
                            write ? "a write" : "a read", addr));
            $display("BENCH FAIL no progress");
            $finish;
        end
        finish_request();
    endtask

    task automatic check_read(input register_t r, input logic [31:0] expected, input string what);
        logic [31:0] data;
        access(1'b0, r.address, 32'h0, data);
        if (data !== (expected & r.mask))
            error($sformatf("%s: register %h reads %h, expected %h", what, r.address, data,
                            expected & r.mask));
    endtask

    // ------------------------------------------------------------------------
    // Trials
    // ------------------------------------------------------------------------

    // Outcome classes, counted for the summary
    int count_none   = 0;   // no reset met the access
    int count_before = 0;   // a reset asserted before reg_ack rose
    int count_after  = 0;   // a reset asserted after reg_ack rose, reg_req still high
    int count_both   = 0;
    int count_write  = 0;
    int count_read   = 0;
    int worst_ack    = 0;   // cfg_clk cycles, for the summary
    real first_ack   = 1.0e9; // ns from the end of a reset to reg_ack, for the summary
    int trial_number = 0;
    int failed_trials = 0;

    // One trial. Offsets and widths are in ns; the first reset is asserted
    // offset ns after the falling cfg_clk edge that raises the request
    // (negative: before it). hold is the number of cfg_clk cycles for which
    // reg_req stays high after reg_ack has risen; with hold_past_reset it is
    // counted from the end of the last reset instead, when that is later.
    task automatic trial(input bit write, input real offset, input real width, input bit second,
                         input real offset2, input real width2, input int hold,
                         input bit hold_past_reset, input string label);
        register_t   r;
        logic [31:0] before_value;
        logic [31:0] value;
        logic [31:0] rdata;
        logic [31:0] expected_rdata;
        logic [31:0] expected_final;
        real         t_request;
        real         t_lead;
        real         t_from;
        real         t_ack;
        bit          seen;
        bit          met_before;
        bit          met_after;
        int          first_reset;
        int          cycles;
        int          errors_before;
        string       kind;
        string       when;
        string       describe;

        trial_number++;
        errors_before = errors;
        r = pick_register();
        before_value = distinct_value(r, r.reset_value, r.reset_value);
        value = distinct_value(r, r.reset_value, before_value);

        // Known value before the trial
        access(1'b1, r.address, before_value, rdata);

        // The request is raised at the second falling edge from here, so a
        // reset can be scheduled up to 80 ns ahead of it.
        @(negedge cfg_clk);
        t_lead = 2.0 * CFG_PERIOD;
        first_reset = reset_fall.size();
        schedule_reset(t_lead + offset, width);
        if (second)
            schedule_reset(t_lead + offset2, width2);
        repeat (2)
            @(negedge cfg_clk);
        t_request = $realtime;
        raise_request(write, r.address, value);

        // The acknowledge may take as long as the resets plus an access.
        await_ack(ACK_LIMIT + int'((offset + width + offset2 + width2 + 200.0) / CFG_PERIOD) + 8,
                  rdata, seen, t_ack);
        if (!seen) begin
            error($sformatf("trial %0d (%s): no reg_ack", trial_number, label));
            $display("BENCH FAIL no progress");
            $finish;
        end

        // Hold reg_req, through a reset where asked
        if (hold_past_reset) begin
            while (resets_active != 0)
                @(negedge cfg_clk);
        end
        repeat (hold)
            @(negedge cfg_clk);
        finish_request();

        // Let every reset end and its cfg_clk copy release before the
        // read-back.
        while (resets_active != 0)
            @(negedge cfg_clk);
        repeat (4)
            @(negedge cfg_clk);

        // Which resets met the access
        met_before = 1'b0;
        met_after = 1'b0;
        t_from = t_request;
        for (int i = first_reset; i < reset_fall.size(); i++) begin
            if (reset_fall[i] < t_ack) begin
                met_before = 1'b1;
                if (reset_rise[i] > t_from)
                    t_from = reset_rise[i];
            end else begin
                met_after = 1'b1;
            end
        end
        cycles = int'((t_ack - t_from) / CFG_PERIOD);
        if (t_from > t_request && t_ack - t_from < first_ack)
            first_ack = t_ack - t_from;
        if (cycles > worst_ack)
            worst_ack = cycles;
        if (cycles > ACK_LIMIT)
            error($sformatf("trial %0d (%s): reg_ack %0d cfg_clk cycles after the request or reset",
                            trial_number, label, cycles));

        kind = write ? "write" : "read";
        if (met_before && met_after)
            when = "before and after reg_ack";
        else if (met_before)
            when = "before reg_ack";
        else if (met_after)
            when = "after reg_ack";
        else
            when = "none";
        describe = $sformatf("%s %s of %h, reset %0.1f ns from the request for %0.1f ns%s, %s",
                             label, kind, r.address, offset, width,
                             second ? $sformatf(" and %0.1f ns for %0.1f ns", offset2, width2) : "",
                             when);

        if (met_before && met_after)
            count_both++;
        else if (met_before)
            count_before++;
        else if (met_after)
            count_after++;
        else
            count_none++;

        // Expected values. A reset that meets the access before reg_ack
        // returns the register to its reset value, and the access is then
        // served after it. A reset after reg_ack does the same to the
        // register and leaves the access complete.
        if (write) begin
            count_write++;
            expected_rdata = 'x;
            expected_final = met_after ? r.reset_value : value;
        end else begin
            count_read++;
            expected_rdata = met_before ? r.reset_value : before_value;
            expected_final = (met_before || met_after) ? r.reset_value : before_value;
            if (rdata !== (expected_rdata & r.mask))
                error($sformatf("trial %0d (%s): the read returned %h, expected %h",
                                trial_number, describe, rdata, expected_rdata & r.mask));
        end
        check_read(r, expected_final, $sformatf("trial %0d (%s)", trial_number, describe));
        if (errors != errors_before) begin
            failed_trials++;
            if (failed_trials <= show)
                $display("FAILED trial %0d: %s", trial_number, describe);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin : run
        logic [31:0] data;
        real         offset;
        real         width;

        // Both resets from time zero, released apart
        #(5.3 * DSP_PERIOD);
        rst_dsp_n = 1'b1;
        #(3.1 * CFG_PERIOD);
        rst_cfg_n = 1'b1;
        repeat (4)
            @(negedge cfg_clk);
        monitor_on = 1'b1;

        access(1'b0, 12'h000, 32'h0, data);
        if (data !== 32'h5052_4402)
            error($sformatf("ID reads %h, expected 50524402", data));

        // Directed sweep: a reset of 20 clk_dsp cycles asserted at every
        // 1.3 ns from 80 ns before the request to 700 ns after it, once for
        // writes and once for reads, with reg_req held 6 cycles past reg_ack
        for (int w = 0; w < 2; w++) begin
            offset = -79.0;
            while (offset < 700.0) begin
                trial(w == 0, offset, 20.0 * DSP_PERIOD, 1'b0, 0.0, 0.0, 6, 1'b0, "sweep");
                offset += 1.3;
            end
        end

        // Directed sweep of short resets, of one to three clk_dsp cycles,
        // which end within a cfg_clk cycle
        for (int w = 0; w < 2; w++) begin
            offset = -79.0;
            while (offset < 700.0) begin
                width = DSP_PERIOD * (1.0 + real'(draw() % 3));
                trial(w == 0, offset, width, 1'b0, 0.0, 0.0, 2, 1'b0, "short");
                offset += 2.1;
            end
        end

        // Random trials: widths from one clk_dsp cycle to 60, sometimes 300,
        // a second pulse in one trial of five, reg_req held up to 12 cycles
        // past reg_ack or past the last reset
        for (int t = 0; t < trials; t++) begin
            bit  second;
            real offset2;
            real width2;
            offset = draw_real(-79.0, 800.0);
            width = (draw() % 10 == 0) ? draw_real(1.0, 300.0) * DSP_PERIOD
                                       : draw_real(1.0, 60.0) * DSP_PERIOD;
            second = draw() % 5 == 0;
            offset2 = offset + width + draw_real(10.0, 600.0);
            width2 = draw_real(1.0, 30.0) * DSP_PERIOD;
            trial(1'(draw()), offset, width, second, offset2, second ? width2 : 0.0,
                  int'(draw() % 13), draw() % 4 == 0, "random");
        end

        $display("TRIALS %0d: %0d writes, %0d reads; reset before reg_ack %0d, after %0d, both %0d, none %0d",
                 trial_number, count_write, count_read, count_before, count_after, count_both,
                 count_none);
        $display("ACK worst %0d cfg_clk cycles from the request or the end of the reset, earliest %0.1f ns after a reset that met the access",
                 worst_ack, first_ack);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors in %0d of %0d trials", errors, failed_trials, trial_number);
        $finish;
    end

endmodule
