// ============================================================================
// prd_correlator.sv
// Detector top: root-pair correlation of one beam
// ============================================================================

module prd_correlator #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                start,
    input  logic [2:0]          beam,
    output logic                ready,
    output logic                busy,
    output logic                root_read,
    output logic [5:0]          root_index,
    input  logic [15:0]         root_step,
    output logic                det_read,
    output logic [2:0]          det_beam,
    output logic [8:0]          det_word,
    input  logic [LANES*16-1:0] det_data,
    output logic                result_valid,
    output logic [5:0]          result_root,
    output logic [15:0]         result_step,
    output logic [23:0]         result_metric,
    output logic                search_done
);

    localparam int WINDOWS     = 2048 / LANES;
    localparam int WINDOW_BITS = $clog2(WINDOWS);
    localparam int WORD_SHIFT  = $clog2(LANES / 4);
    localparam int SUM_WIDTH   = 11 + $clog2(LANES);
    localparam int TREE_STAGES = (LANES == 8) ? 2 : 1;
    localparam int ALIGN       = 4;
    localparam int PHASE       = ALIGN + 2;
    localparam int ACCUMULATE  = PHASE + 3 + TREE_STAGES;
    localparam int PASS_DONE   = ACCUMULATE + 1;

    // Only 4 and 8 lanes split a pass into whole windows of whole words. Any
    // other value instantiates a module that does not exist, so elaboration
    // stops.
    if (LANES != 4 && LANES != 8) begin : g_lanes_check
        prd_lanes_must_be_4_or_8 u_check ();
    end

    // ========================================================================
    // Window issue
    // ========================================================================

    logic                   issuing;
    logic [4:0]             pair;
    logic                   lag2;
    logic [WINDOW_BITS-1:0] window;
    logic                   window_end;
    logic                   issue_end;
    logic                   take;

    assign window_end = (window == WINDOW_BITS'(WINDOWS - 1));
    assign issue_end  = issuing && lag2 && window_end && (pair == 5'd31);
    assign ready      = !issuing || issue_end;
    assign take       = start && ready;

    // Issue counters
    // They wrap to zero on the last window of a search, so a new search
    // needs no load.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing  <= 1'b0;
            window   <= '0;
            lag2     <= 1'b0;
            pair     <= '0;
            det_beam <= '0;
        end else begin
            issuing <= take || (issuing && !issue_end);

            if (issuing) begin
                window <= window + 1'b1;
            end

            if (issuing && window_end) begin
                lag2 <= !lag2;
            end

            if (issuing && window_end && lag2) begin
                pair <= pair + 1'b1;
            end

            if (take) begin
                det_beam <= beam;
            end
        end
    end

    assign det_read = issuing;
    assign det_word = 9'(window) << WORD_SHIFT;

    // ========================================================================
    // Window tags
    // ========================================================================

    // Bit k belongs to the window whose words were requested k cycles
    // earlier.
    logic [ACCUMULATE:1]  tag_first;
    logic [PASS_DONE+1:1] tag_last;
    logic [PASS_DONE+1:1] tag_lag2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_first <= '0;
            tag_last  <= '0;
            tag_lag2  <= '0;
        end else begin
            tag_first <= {tag_first[ACCUMULATE-1:1], issuing && (window == '0)};
            tag_last  <= {tag_last[PASS_DONE:1], issuing && window_end};
            tag_lag2  <= {tag_lag2[PASS_DONE:1], lag2};
        end
    end

    // ========================================================================
    // Clock gates
    // ========================================================================

    logic             datapath_clk;
    logic [1:0]       searches;
    logic             pair_read;
    logic             pair_start;
    logic             lag2_start;
    logic             step_first_clk;
    logic             step_clk;
    logic             step_result_clk;

    assign busy       = (searches != 2'd0);
    assign pair_read  = tag_first[PHASE-2] && !tag_lag2[PHASE-2];
    assign pair_start = tag_first[PHASE-1] && !tag_lag2[PHASE-1];
    assign lag2_start = tag_first[PHASE-1] && tag_lag2[PHASE-1];

    prd_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    prd_clock_gate u_step_first_gate (
        .clk         (clk),
        .enable      (pair_read),
        .test_enable (scan_en),
        .gated_clk   (step_first_clk)
    );

    prd_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (pair_start),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    prd_clock_gate u_step_result_gate (
        .clk         (clk),
        .enable      (lag2_start),
        .test_enable (scan_en),
        .gated_clk   (step_result_clk)
    );

    // ========================================================================
    // Root entries
    // ========================================================================

    // A pair's entries are read in the two cycles before its first window
    // reaches the phase stage, while the previous pair still uses the
    // current steps.
    logic [15:0]      step_first;
    logic [1:0][15:0] step_current;
    logic [1:0][15:0] step_result;

    assign root_read  = pair_read | pair_start;
    assign root_index = {pair, pair_start};

    // Step registers
    always_ff @(posedge step_first_clk) begin
        step_first <= root_step;
    end

    always_ff @(posedge step_clk) begin
        step_current <= {root_step, step_first};
    end

    // The results of a pair leave during the next pair's lag-1 pass, so the
    // steps are copied once more at the start of the lag-2 pass.
    always_ff @(posedge step_result_clk) begin
        step_result <= step_current;
    end

    // ========================================================================
    // Products and rotation
    // ========================================================================

    logic [LANES*16-1:0]              sample_now;
    logic [LANES*16-1:0]              sample_later;
    logic [1:0][LANES-1:0][3:0]       phase_index;
    logic [1:0][LANES-1:0][10:0]      turned_re;
    logic [1:0][LANES-1:0][10:0]      turned_im;
    logic [1:0][LANES-1:0]            negate_re;
    logic [1:0][LANES-1:0]            negate_im;

    // Window alignment
    prd_shuffle #(
        .LANES (LANES)
    ) u_shuffle (
        .clk          (datapath_clk),
        .det_data     (det_data),
        .lag2         (tag_lag2[ALIGN]),
        .last         (tag_last[ALIGN]),
        .sample_now   (sample_now),
        .sample_later (sample_later)
    );

    // Phase indices
    prd_root_phase #(
        .LANES (LANES)
    ) u_root_phase (
        .clk         (datapath_clk),
        .first       (tag_first[PHASE]),
        .lag2        (tag_lag2[PHASE]),
        .step        (step_current),
        .phase_index (phase_index)
    );

    // Sample lanes
    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic signed [9:0] product_re;
        logic signed [9:0] product_im;
        logic [1:0][10:0]  lane_re;
        logic [1:0][10:0]  lane_im;
        logic [1:0]        lane_negate_re;
        logic [1:0]        lane_negate_im;

        prd_diff_mult u_diff_mult (
            .clk          (datapath_clk),
            .sample_now   (sample_now[16*i +: 16]),
            .sample_later (sample_later[16*i +: 16]),
            .product_re   (product_re),
            .product_im   (product_im)
        );

        prd_rotator u_rotator (
            .clk         (datapath_clk),
            .product_re  (product_re),
            .product_im  (product_im),
            .phase_index ({phase_index[1][i], phase_index[0][i]}),
            .turned_re   (lane_re),
            .turned_im   (lane_im),
            .negate_re   (lane_negate_re),
            .negate_im   (lane_negate_im)
        );

        assign turned_re[0][i] = lane_re[0];
        assign turned_re[1][i] = lane_re[1];
        assign turned_im[0][i] = lane_im[0];
        assign turned_im[1][i] = lane_im[1];
        assign negate_re[0][i] = lane_negate_re[0];
        assign negate_re[1][i] = lane_negate_re[1];
        assign negate_im[0][i] = lane_negate_im[0];
        assign negate_im[1][i] = lane_negate_im[1];
    end

    // ========================================================================
    // Correlation
    // ========================================================================

    logic [1:0][23:0] acc_re;
    logic [1:0][23:0] acc_im;

    for (genvar r = 0; r < 2; r++) begin : g_root
        logic signed [SUM_WIDTH-1:0] sum_re;
        logic signed [SUM_WIDTH-1:0] sum_im;

        prd_adder_tree #(
            .LANES (LANES),
            .WIDTH (11)
        ) u_adder_tree (
            .clk       (datapath_clk),
            .term_re   (turned_re[r]),
            .term_im   (turned_im[r]),
            .negate_re (negate_re[r]),
            .negate_im (negate_im[r]),
            .sum_re    (sum_re),
            .sum_im    (sum_im)
        );

        // Accumulators
        // The restart selects after the adder, so that the wide select does
        // not delay the carry chain.
        always_ff @(posedge datapath_clk) begin
            acc_re[r] <= tag_first[ACCUMULATE] ? 24'(sum_re) : acc_re[r] + 24'(sum_re);
            acc_im[r] <= tag_first[ACCUMULATE] ? 24'(sum_im) : acc_im[r] + 24'(sum_im);
        end
    end

    // ========================================================================
    // Metrics
    // ========================================================================

    // The accumulators restart in the cycle after a pass ends, so root 0
    // goes on at once and root 1 waits one cycle in hold.
    logic        pass_done;
    logic        pass_lag2;
    logic        second_root;
    logic        second_lag2;
    logic        hold_clk;
    logic [23:0] hold_re;
    logic [23:0] hold_im;
    logic [23:0] magnitude_re;
    logic [23:0] magnitude_im;

    // Magnitude input
    assign pass_done   = tag_last[PASS_DONE];
    assign pass_lag2   = tag_lag2[PASS_DONE];
    assign second_root = tag_last[PASS_DONE+1];
    assign second_lag2 = tag_lag2[PASS_DONE+1];

    prd_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (pass_done),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_re <= acc_re[1];
        hold_im <= acc_im[1];
    end

    assign magnitude_re = second_root ? hold_re : acc_re[0];
    assign magnitude_im = second_root ? hold_im : acc_im[0];

    // Absolute values
    // The magnitude stages load only in the two cycles of a pass that carry
    // a sum, because their values are used only under abs_valid and
    // mag_valid.
    logic        abs_load;
    logic        abs_clk;
    logic        abs_valid;
    logic        abs_root;
    logic        abs_lag2;
    logic [23:0] abs_re;
    logic [23:0] abs_im;

    assign abs_load = pass_done || second_root;

    prd_clock_gate u_abs_gate (
        .clk         (clk),
        .enable      (abs_load),
        .test_enable (scan_en),
        .gated_clk   (abs_clk)
    );

    always_ff @(posedge abs_clk) begin
        abs_re <= magnitude_re[23] ? -magnitude_re : magnitude_re;
        abs_im <= magnitude_im[23] ? -magnitude_im : magnitude_im;
    end

    // Max plus half min
    // Both sums are formed while the comparison settles.
    logic        mag_clk;
    logic        mag_valid;
    logic        mag_root;
    logic        mag_lag2;
    logic [23:0] mag;

    prd_clock_gate u_mag_gate (
        .clk         (clk),
        .enable      (abs_valid),
        .test_enable (scan_en),
        .gated_clk   (mag_clk)
    );

    always_ff @(posedge mag_clk) begin
        mag <= (abs_re >= abs_im) ? abs_re + (abs_im >> 1) : abs_im + (abs_re >> 1);
    end

    // Magnitude tags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abs_valid <= 1'b0;
            abs_root  <= 1'b0;
            abs_lag2  <= 1'b0;
            mag_valid <= 1'b0;
            mag_root  <= 1'b0;
            mag_lag2  <= 1'b0;
        end else begin
            abs_valid <= abs_load;
            abs_root  <= second_root;
            abs_lag2  <= second_root ? second_lag2 : pass_lag2;
            mag_valid <= abs_valid;
            mag_root  <= abs_root;
            mag_lag2  <= abs_lag2;
        end
    end

    // Lag-1 magnitudes
    // Both roots of a pair pass in order at each lag, so a two-entry shift
    // register gives root 0 back first.
    logic        lag1_clk;
    logic [23:0] lag1_older;
    logic [23:0] lag1_newer;

    prd_clock_gate u_lag1_gate (
        .clk         (clk),
        .enable      (mag_valid),
        .test_enable (scan_en),
        .gated_clk   (lag1_clk)
    );

    always_ff @(posedge lag1_clk) begin
        lag1_older <= lag1_newer;
        lag1_newer <= mag;
    end

    // ========================================================================
    // Results
    // ========================================================================

    logic       result_load;
    logic       result_clk;
    logic [4:0] result_pair;

    assign result_load = mag_valid && mag_lag2;

    prd_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // Metric and step
    always_ff @(posedge result_clk) begin
        result_metric <= mag + lag1_older;
        result_step   <= step_result[mag_root];
    end

    // Result control and search count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_root  <= '0;
            result_pair  <= '0;
            search_done  <= 1'b0;
            searches     <= '0;
        end else begin
            result_valid <= result_load;
            search_done  <= result_valid && (result_root == 6'd63);
            searches     <= searches + 2'(take) - 2'(search_done);

            if (result_load) begin
                result_root <= {result_pair, mag_root};
            end

            if (result_load && mag_root) begin
                result_pair <= result_pair + 1'b1;
            end
        end
    end

endmodule
