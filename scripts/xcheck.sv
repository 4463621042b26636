// ============================================================================
// xcheck.sv
// Four-state reset testbench for the control outputs
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real DSP_HALF_PERIOD = 4.3475;
    localparam real CFG_HALF_PERIOD = 20.0;
    localparam real CFG_PHASE       = 3.1;
    localparam int  POWER_UP_CYCLES = 4;
    localparam int  RESET_CYCLES    = 8;
    localparam int  RUN_CYCLES      = 64;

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

    vence_prd dut (.*);

    always #(DSP_HALF_PERIOD) clk_dsp = ~clk_dsp;

    initial begin
        #(CFG_PHASE);
        forever #(CFG_HALF_PERIOD) cfg_clk = ~cfg_clk;
    end

    // ------------------------------------------------------------------------
    // Checks on every edge of both clocks
    // ------------------------------------------------------------------------

    bit in_reset = 1'b0;
    bit judged   = 1'b0;
    int edges    = 0;
    int errors   = 0;

    task automatic judge(input string clock_name);
        if (!judged) begin
            return;
        end
        edges++;
        // Icarus 13 finds an unknown bit in some known concatenations (one
        // bit, 64 and 32 here), so each output is tested on its own.
        if ($isunknown(s_axis_tready) || $isunknown(rep_valid) || $isunknown(reg_ack)
                || $isunknown(rep_data) || $isunknown(reg_rdata)) begin
            errors++;
            if (errors <= 10) begin
                $display("ERROR %t %s: s_axis_tready %b rep_valid %b reg_ack %b rep_data %h reg_rdata %h",
                         $realtime, clock_name, s_axis_tready, rep_valid, reg_ack, rep_data, reg_rdata);
            end
        end
        if (in_reset && (s_axis_tready !== 1'b0 || rep_valid !== 1'b0 || reg_ack !== 1'b0)) begin
            errors++;
            if (errors <= 10) begin
                $display("ERROR %t %s: in reset s_axis_tready %b rep_valid %b reg_ack %b",
                         $realtime, clock_name, s_axis_tready, rep_valid, reg_ack);
            end
        end
    endtask

    always @(clk_dsp) judge("clk_dsp");
    always @(cfg_clk) judge("cfg_clk");

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // The resets are released at power-up and asserted later, because a
    // simulated asynchronous reset acts only on its falling edge.
    initial begin
        $timeformat(-9, 3, " ns", 0);
        repeat (POWER_UP_CYCLES) @(posedge cfg_clk);

        #1;
        rst_dsp_n = 1'b0;
        rst_cfg_n = 1'b0;
        #1;
        in_reset = 1'b1;
        judged   = 1'b1;
        repeat (RESET_CYCLES) @(posedge cfg_clk);

        #1;
        rst_dsp_n = 1'b1;
        rst_cfg_n = 1'b1;
        in_reset  = 1'b0;
        repeat (RUN_CYCLES) @(posedge cfg_clk);

        // Let the last edge be judged first, since both processes wake on
        // it in no set order
        #1;

        // A reset that never ends would pass the checks above
        if (s_axis_tready !== 1'b1) begin
            errors++;
            $display("ERROR s_axis_tready is %b at the end, so the reset did not end", s_axis_tready);
        end

        $display("xcheck: %0d clock edges judged, %0d errors", edges, errors);
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
