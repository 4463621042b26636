// ============================================================================
// prd_cordic_vector.sv
// Iterative vectoring CORDIC with block normalization
// ============================================================================

module prd_cordic_vector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [23:0] in_x,
    input  logic [23:0] in_y,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [15:0] out_angle
);

    localparam int STEPS = 14;

    function automatic logic [15:0] arctangent(input logic [3:0] step);
        case (step)
            4'd0:    return 16'd8192;
            4'd1:    return 16'd4836;
            4'd2:    return 16'd2555;
            4'd3:    return 16'd1297;
            4'd4:    return 16'd651;
            4'd5:    return 16'd326;
            4'd6:    return 16'd163;
            4'd7:    return 16'd81;
            4'd8:    return 16'd41;
            4'd9:    return 16'd20;
            4'd10:   return 16'd10;
            4'd11:   return 16'd5;
            4'd12:   return 16'd3;
            default: return 16'd1;
        endcase
    endfunction

    typedef enum logic [1:0] {
        IDLE,
        NORMALIZE,
        TURN,
        DONE
    } state_t;

    state_t             state_q;
    logic [3:0]         step_q;
    logic signed [23:0] x_q;
    logic signed [23:0] y_q;
    logic [15:0]        z_q;

    // Normalization test
    // A value lies in [-8192, 8191] when bits [23:13] are all equal.
    logic fits;

    assign fits = (x_q[23:13] == {11{x_q[13]}}) && (y_q[23:13] == {11{y_q[13]}});

    // Micro-rotation on the low 16 bits
    logic signed [15:0] x_short;
    logic signed [15:0] y_short;
    logic signed [15:0] x_shifted;
    logic signed [15:0] y_shifted;
    logic signed [15:0] x_next;
    logic signed [15:0] y_next;
    logic [15:0]        z_next;
    logic               below;

    assign x_short   = x_q[15:0];
    assign y_short   = y_q[15:0];
    assign x_shifted = x_short >>> step_q;
    assign y_shifted = y_short >>> step_q;
    assign below     = y_short[15];

    always_comb begin
        if (below) begin
            x_next = x_short - y_shifted;
            y_next = y_short + x_shifted;
            z_next = z_q - arctangent(step_q);
        end else begin
            x_next = x_short + y_shifted;
            y_next = y_short - x_shifted;
            z_next = z_q + arctangent(step_q);
        end
    end

    // Control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            step_q  <= 4'd0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (in_valid) begin
                        state_q <= NORMALIZE;
                    end
                end
                NORMALIZE: begin
                    step_q <= 4'd0;
                    if (fits) begin
                        state_q <= TURN;
                    end
                end
                TURN: begin
                    step_q <= step_q + 4'd1;
                    if (step_q == 4'(STEPS - 1)) begin
                        state_q <= DONE;
                    end
                end
                DONE: begin
                    if (out_ready) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // Data
    // Each normalization cycle shifts both values by one bit, which gives
    // the same result as one shift by the final amount (at most ten). The
    // inputs are taken only with a request, so the micro-rotation logic
    // stays still while the accumulators run. z_q drives the report's
    // angle until the report is taken, so it gets no such enable.
    always_ff @(posedge clk) begin
        case (state_q)
            IDLE: begin
                if (in_valid) begin
                    x_q <= in_x;
                    y_q <= in_y;
                end
            end
            NORMALIZE: begin
                if (!fits) begin
                    x_q <= x_q >>> 1;
                    y_q <= y_q >>> 1;
                end else if (x_q[23]) begin
                    x_q <= -x_q;
                    y_q <= -y_q;
                    z_q <= 16'h8000;
                end else begin
                    z_q <= 16'h0000;
                end
            end
            TURN: begin
                x_q <= 24'(x_next);
                y_q <= 24'(y_next);
                z_q <= z_next;
            end
            default: begin
            end
        endcase
    end

    assign in_ready  = (state_q == IDLE);
    assign out_valid = (state_q == DONE);
    assign out_angle = z_q;

endmodule
