// ============================================================================
// vence_prd_idle_tb.sv
// Idle activity testbench for the final netlist
// ============================================================================

`timescale 1ns / 100fs

module vence_prd_idle_tb;

    localparam real DSP_HALF   = 4.3475;
    localparam real CFG_HALF   = 20.0;
    localparam int  RESET_DSP  = 16;
    localparam int  SETTLE_DSP = 64;

    logic         clk_dsp   = 1'b0;
    logic         cfg_clk   = 1'b0;
    logic         rst_dsp_n = 1'b0;
    logic         rst_cfg_n = 1'b0;
    logic [135:0] ft_in     = '0;
    logic [135:0] ft_out;
    logic [63:0]  rep_data;
    logic         rep_valid;
    logic         s_axis_tready;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [16:0]  scan_out;
    int           cycles;
    int           seed;
    int           reports;
    string        activity_file;

    vence_prd dut (
        .clk_dsp       (clk_dsp),
        .cfg_clk       (cfg_clk),
        .rst_dsp_n     (rst_dsp_n),
        .rst_cfg_n     (rst_cfg_n),
        .s_axis_tdata  (16'd0),
        .s_axis_tuser  (3'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .ft_in         (ft_in),
        .ft_out        (ft_out),
        .rep_data      (rep_data),
        .rep_valid     (rep_valid),
        .rep_ready     (1'b1),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (12'd0),
        .reg_wdata     (32'd0),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (17'd0),
        .scan_out      (scan_out)
    );

    always #(DSP_HALF) clk_dsp = ~clk_dsp;
    always #(CFG_HALF) cfg_clk = ~cfg_clk;

    // Feedthrough data
    // New random data leaves 1 ns after each rising edge, well inside the
    // 3.9 ns input delay.
    always @(posedge clk_dsp) begin
        #1.0;
        ft_in <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end

    always @(posedge clk_dsp) begin
        if (rep_valid) begin
            reports++;
        end
    end

    // Reset, settle, then record the idle window
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles < 1
                || !$value$plusargs("activity=%s", activity_file)) begin
            $fatal(1, "vence_prd_idle_tb needs +cycles= and +activity=");
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        reports = 0;

        repeat (RESET_DSP) @(posedge clk_dsp);
        #2.0;
        rst_dsp_n = 1'b1;
        rst_cfg_n = 1'b1;
        repeat (SETTLE_DSP) @(posedge clk_dsp);

        $dumpfile(activity_file);
        $dumpvars(0, dut);
        repeat (cycles) @(posedge clk_dsp);

        if (s_axis_tready !== 1'b1) begin
            $display("NOTE s_axis_tready is %b after reset", s_axis_tready);
        end
        $display("idle window: %0d clk_dsp cycles, %0d reports, reg_ack %b", cycles, reports, reg_ack);
        $finish;
    end

endmodule
