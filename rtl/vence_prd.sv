// ============================================================================
// vence_prd.sv
// Multi-beam PRACH detector top level
// ============================================================================

module vence_prd #(
    parameter int LANES = 4
) (
    input  logic [15:0]  s_axis_tdata,
    input  logic [2:0]   s_axis_tuser,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [135:0] ft_in,
    output logic [135:0] ft_out,
    output logic [63:0]  rep_data,
    output logic         rep_valid,
    input  logic         rep_ready,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         clk_dsp,
    input  logic         cfg_clk,
    input  logic         rst_dsp_n,
    input  logic         rst_cfg_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst_n;
    logic cfg_rst_n;
    logic cfg_dsp_rst_n;

    prd_reset_sync u_reset_dsp (
        .clk       (clk_dsp),
        .rst_in_n  (rst_dsp_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_n)
    );

    prd_reset_sync u_reset_cfg (
        .clk       (cfg_clk),
        .rst_in_n  (rst_cfg_n),
        .scan_mode (scan_mode),
        .rst_out_n (cfg_rst_n)
    );

    // cfg_clk copy of the clk_dsp reset for the acknowledge synchronizer
    prd_reset_sync u_reset_dsp_cfg (
        .clk       (cfg_clk),
        .rst_in_n  (rst_dsp_n),
        .scan_mode (scan_mode),
        .rst_out_n (cfg_dsp_rst_n)
    );

    // ------------------------------------------------------------------------
    // Feedthrough
    // ------------------------------------------------------------------------

    logic [135:0] ft_middle;

    prd_ft_stage #(
        .WIDTH (136)
    ) u_ft_west (
        .clk (clk_dsp),
        .d   (ft_in),
        .q   (ft_middle)
    );

    prd_ft_stage #(
        .WIDTH (136)
    ) u_ft_east (
        .clk (clk_dsp),
        .d   (ft_middle),
        .q   (ft_out)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched after synthesis, which reconnects scan_in and
    // scan_out to the scan flops.
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Register port and control
    // ------------------------------------------------------------------------

    logic             access;
    logic             access_write;
    logic [9:0]       access_address;
    logic [31:0]      access_wdata;
    logic [31:0]      access_rdata;
    logic             access_wait;
    logic [15:0]      threshold;
    logic [15:0]      idle_gap;
    logic [7:0]       beam_enable;
    logic             root_read;
    logic [5:0]       root_index;
    logic [15:0]      root_step;
    logic [7:0]       region_free;
    logic [7:0]       region_busy;
    logic [7:0][23:0] energy;
    logic [7:0][31:0] drops;
    logic [23:0]      interval;
    logic [23:0]      latency;
    logic [31:0]      counts;
    logic [3:0]       queue_level;
    logic             correlator_busy;
    logic             select_busy;
    logic             refine_busy;

    prd_reg_port u_reg_port (
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (cfg_rst_n),
        .cfg_dsp_rst_n  (cfg_dsp_rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .access         (access),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .access_wait    (access_wait)
    );

    prd_control #(
        .LANES (LANES)
    ) u_control (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .access         (access),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .access_wait    (access_wait),
        .region_busy    (region_busy),
        .search_active  (correlator_busy | select_busy),
        .refine_active  (refine_busy),
        .queue_level    (queue_level),
        .energy         (energy),
        .drops          (drops),
        .interval       (interval),
        .latency        (latency),
        .counts         (counts),
        .threshold      (threshold),
        .idle_gap       (idle_gap),
        .beam_enable    (beam_enable),
        .root_read      (root_read),
        .root_index     (root_index),
        .root_step      (root_step)
    );

    // ------------------------------------------------------------------------
    // Ingress and buffer
    // ------------------------------------------------------------------------

    logic                capture_start;
    logic [2:0]          capture_beam;
    logic                period_written;
    logic [2:0]          written_beam;
    logic                wr_valid;
    logic [2:0]          wr_beam;
    logic [8:0]          wr_word;
    logic [63:0]         wr_data;
    logic                wr_ready;
    logic                det_read;
    logic [2:0]          det_beam;
    logic [8:0]          det_word;
    logic [LANES*16-1:0] det_data;
    logic                ref_read;
    logic [2:0]          ref_beam;
    logic [8:0]          ref_word;
    logic                ref_grant;
    logic [63:0]         ref_data;
    logic                ref_data_valid;

    prd_ingress u_ingress (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .idle_gap       (idle_gap),
        .beam_enable    (beam_enable),
        .region_free    (region_free),
        .capture_start  (capture_start),
        .capture_beam   (capture_beam),
        .period_written (period_written),
        .written_beam   (written_beam),
        .wr_valid       (wr_valid),
        .wr_beam        (wr_beam),
        .wr_word        (wr_word),
        .wr_data        (wr_data),
        .wr_ready       (wr_ready),
        .energy         (energy),
        .drops          (drops)
    );

    prd_buffer #(
        .LANES (LANES)
    ) u_buffer (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .det_read       (det_read),
        .det_beam       (det_beam),
        .det_word       (det_word),
        .det_data       (det_data),
        .ref_read       (ref_read),
        .ref_beam       (ref_beam),
        .ref_word       (ref_word),
        .ref_grant      (ref_grant),
        .ref_data       (ref_data),
        .ref_data_valid (ref_data_valid),
        .wr_valid       (wr_valid),
        .wr_beam        (wr_beam),
        .wr_word        (wr_word),
        .wr_data        (wr_data),
        .wr_ready       (wr_ready)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic        start;
    logic [2:0]  start_beam;
    logic        correlator_ready;
    logic        select_ready;
    logic [15:0] search_threshold;
    logic [23:0] search_energy;
    logic        search_done;
    logic        cand_valid;
    logic        cand_ready;
    logic [2:0]  cand_beam;
    logic        release_valid;
    logic [2:0]  release_beam;
    logic        rep_last;
    logic        report_valid;
    logic        report_ready;
    logic [63:0] report_data;
    logic        report_last;

    prd_sequencer u_sequencer (
        .clk              (clk_dsp),
        .rst_n            (rst_n),
        .capture_start    (capture_start),
        .capture_beam     (capture_beam),
        .period_written   (period_written),
        .written_beam     (written_beam),
        .region_free      (region_free),
        .region_busy      (region_busy),
        .correlator_ready (correlator_ready),
        .select_ready     (select_ready),
        .start            (start),
        .start_beam       (start_beam),
        .threshold        (threshold),
        .energy           (energy),
        .search_threshold (search_threshold),
        .search_energy    (search_energy),
        .search_done      (search_done),
        .cand_valid       (cand_valid),
        .cand_ready       (cand_ready),
        .cand_beam        (cand_beam),
        .release_valid    (release_valid),
        .release_beam     (release_beam),
        .queued_last      (report_valid && report_ready && report_last),
        .queued_beam      (report_data[63:61]),
        .rep_valid        (rep_valid),
        .rep_ready        (rep_ready),
        .rep_last         (rep_last),
        .interval         (interval),
        .latency          (latency),
        .counts           (counts)
    );

    // ------------------------------------------------------------------------
    // Detector and select
    // ------------------------------------------------------------------------

    logic             result_valid;
    logic [5:0]       result_root;
    logic [15:0]      result_step;
    logic [23:0]      result_metric;
    logic [2:0]       cand_count;
    logic [3:0][5:0]  cand_root;
    logic [3:0][15:0] cand_step;
    logic [3:0][23:0] cand_metric;

    prd_correlator #(
        .LANES (LANES)
    ) u_correlator (
        .clk           (clk_dsp),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (start),
        .beam          (start_beam),
        .ready         (correlator_ready),
        .busy          (correlator_busy),
        .root_read     (root_read),
        .root_index    (root_index),
        .root_step     (root_step),
        .det_read      (det_read),
        .det_beam      (det_beam),
        .det_word      (det_word),
        .det_data      (det_data),
        .result_valid  (result_valid),
        .result_root   (result_root),
        .result_step   (result_step),
        .result_metric (result_metric),
        .search_done   (search_done)
    );

    prd_select u_select (
        .clk           (clk_dsp),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (start),
        .beam          (start_beam),
        .threshold     (search_threshold),
        .energy        (search_energy),
        .ready         (select_ready),
        .result_valid  (result_valid),
        .result_root   (result_root),
        .result_step   (result_step),
        .result_metric (result_metric),
        .search_done   (search_done),
        .cand_valid    (cand_valid),
        .cand_ready    (cand_ready),
        .cand_beam     (cand_beam),
        .cand_count    (cand_count),
        .cand_root     (cand_root),
        .cand_step     (cand_step),
        .cand_metric   (cand_metric),
        .busy          (select_busy)
    );

    // ------------------------------------------------------------------------
    // Refinement and reports
    // ------------------------------------------------------------------------


    prd_refine u_refine (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cand_valid     (cand_valid),
        .cand_ready     (cand_ready),
        .cand_beam      (cand_beam),
        .cand_count     (cand_count),
        .cand_root      (cand_root),
        .cand_step      (cand_step),
        .cand_metric    (cand_metric),
        .ref_read       (ref_read),
        .ref_beam       (ref_beam),
        .ref_word       (ref_word),
        .ref_grant      (ref_grant),
        .ref_data       (ref_data),
        .ref_data_valid (ref_data_valid),
        .report_valid   (report_valid),
        .report_ready   (report_ready),
        .report_data    (report_data),
        .report_last    (report_last),
        .release_valid  (release_valid),
        .release_beam   (release_beam),
        .busy           (refine_busy)
    );

    prd_report_queue u_report_queue (
        .clk          (clk_dsp),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .report_valid (report_valid),
        .report_ready (report_ready),
        .report_data  (report_data),
        .report_last  (report_last),
        .rep_valid    (rep_valid),
        .rep_ready    (rep_ready),
        .rep_data     (rep_data),
        .rep_last     (rep_last),
        .level        (queue_level)
    );

endmodule
