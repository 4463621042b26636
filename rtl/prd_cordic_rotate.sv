// ============================================================================
// prd_cordic_rotate.sv
// Pipelined rotating CORDIC, one sample per cycle
// ============================================================================

module prd_cordic_rotate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_last,
    input  logic [7:0]  in_i,
    input  logic [7:0]  in_q,
    input  logic [15:0] in_angle,
    output logic        out_valid,
    output logic        out_last,
    output logic [15:0] out_x,
    output logic [15:0] out_y
);

    localparam int STEPS = 14;

    function automatic logic [15:0] arctangent(input int step);
        case (step)
            0:       return 16'd8192;
            1:       return 16'd4836;
            2:       return 16'd2555;
            3:       return 16'd1297;
            4:       return 16'd651;
            5:       return 16'd326;
            6:       return 16'd163;
            7:       return 16'd81;
            8:       return 16'd41;
            9:       return 16'd20;
            10:      return 16'd10;
            11:      return 16'd5;
            12:      return 16'd3;
            default: return 16'd1;
        endcase
    endfunction

    typedef struct packed {
        logic signed [15:0] x;
        logic signed [15:0] y;
        logic signed [15:0] z;
    } vector_t;

    // One micro-rotation, driven by the sign of the residual angle
    // After step i the residual angle lies within +/-(A_i + 1), which fits in
    // 15 - i bits. Only those bits are kept and the rest copy the sign, so
    // synthesis merges the copies into one flop.
    function automatic vector_t turn(input vector_t v, input int step);
        vector_t            r;
        logic signed [15:0] z;
        if (v.z[15]) begin
            r.x = v.x + (v.y >>> step);
            r.y = v.y - (v.x >>> step);
            z   = v.z + arctangent(step);
        end else begin
            r.x = v.x - (v.y >>> step);
            r.y = v.y + (v.x >>> step);
            z   = v.z - arctangent(step);
        end
        r.z = (z <<< (step + 1)) >>> (step + 1);
        return r;
    endfunction

    vector_t stage_q [STEPS+1];
    logic    valid_q [STEPS+1];
    logic    last_q  [STEPS+1];

    // Pre-rotation
    // Angles in [0x4000, 0xBFFF] are turned by a half turn first, which
    // leaves z = a - 0x8000, the sign extension of a[14:0] in both cases.
    logic              flip;
    logic signed [8:0] wide_i;
    logic signed [8:0] wide_q;
    logic signed [8:0] sample_i;
    logic signed [8:0] sample_q;
    vector_t           start;

    assign flip     = in_angle[15] ^ in_angle[14];
    assign wide_i   = {in_i[7], in_i};
    assign wide_q   = {in_q[7], in_q};
    assign sample_i = flip ? -wide_i : wide_i;
    assign sample_q = flip ? -wide_q : wide_q;
    assign start    = {sample_i[8], sample_i, 6'd0, sample_q[8], sample_q, 6'd0, in_angle[14], in_angle[14:0]};

    // Each stage loads only with a valid sample, so the micro-rotations hold
    // their inputs during the repetition pass and between chirp passes.
    always_ff @(posedge clk) begin
        if (in_valid) begin
            stage_q[0] <= start;
        end
    end

    // Micro-rotations, one per stage
    for (genvar k = 0; k < STEPS; k++) begin : g_stage
        vector_t result;

        assign result = turn(stage_q[k], k);

        always_ff @(posedge clk) begin
            if (valid_q[k]) begin
                stage_q[k+1] <= result;
            end
        end
    end

    // Valid and last flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k <= STEPS; k++) begin
                valid_q[k] <= 1'b0;
                last_q[k]  <= 1'b0;
            end
        end else begin
            valid_q[0] <= in_valid;
            last_q[0]  <= in_valid & in_last;
            for (int k = 0; k < STEPS; k++) begin
                valid_q[k+1] <= valid_q[k];
                last_q[k+1]  <= last_q[k];
            end
        end
    end

    assign out_valid      = valid_q[STEPS];
    assign out_last       = last_q[STEPS];
    assign {out_x, out_y} = stage_q[STEPS][47:16];

endmodule
