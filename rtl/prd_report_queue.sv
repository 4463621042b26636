// ============================================================================
// prd_report_queue.sv
// Eight-entry report queue with registered head
// ============================================================================

module prd_report_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        report_valid,
    output logic        report_ready,
    input  logic [63:0] report_data,
    input  logic        report_last,
    output logic        rep_valid,
    input  logic        rep_ready,
    output logic [63:0] rep_data,
    output logic        rep_last,
    output logic [3:0]  level
);

    localparam int DEPTH = 8;
    localparam int STORE = DEPTH - 1;

    typedef struct packed {
        logic        last;
        logic [63:0] data;
    } entry_t;

    // The head register drives the port, and the other seven reports wait
    // in a circular store behind it. The head is loaded only with a report,
    // so the port never shows an unknown word after reset.
    entry_t     head_q;
    logic       head_valid_q;
    entry_t     store_q [STORE];
    logic [2:0] write_pointer_q;
    logic [2:0] read_pointer_q;
    logic [2:0] stored_q;
    logic [3:0] level_q;
    logic       push;
    logic       pop;
    logic       head_free;
    logic       from_store;
    logic       from_input;
    logic       to_store;
    logic [3:0] level_next;
    entry_t     incoming;

    function automatic logic [2:0] advance(input logic [2:0] pointer);
        return (pointer == 3'(STORE - 1)) ? 3'd0 : pointer + 3'd1;
    endfunction

    assign push       = report_valid && report_ready;
    assign pop        = head_valid_q && rep_ready;
    assign head_free  = !head_valid_q || pop;
    assign from_store = head_free && (stored_q != 3'd0);
    assign from_input = head_free && (stored_q == 3'd0) && push;
    assign to_store   = push && !from_input;
    assign level_next = level_q + {3'd0, push} - {3'd0, pop};
    assign incoming   = {report_last, report_data};

    // Head valid
    // It drives rep_valid, so it stays on the free-running clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
        end else begin
            head_valid_q <= (head_valid_q && !pop) || from_store || from_input;
        end
    end

    // Idle gate
    // With no report offered, none waiting and the store empty, no count or
    // pointer can change. The gate is open during reset for a reset held
    // from power-up.
    logic queue_active;
    logic queue_clk;

    assign queue_active = report_valid || head_valid_q || (stored_q != 3'd0) || !rst_n;

    prd_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_active),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    // Occupancy
    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= 3'd0;
            read_pointer_q  <= 3'd0;
            stored_q        <= 3'd0;
            level_q         <= 4'd0;
            report_ready    <= 1'b1;
        end else begin
            stored_q     <= stored_q + {2'd0, to_store} - {2'd0, from_store};
            level_q      <= level_next;
            report_ready <= (level_next != 4'(DEPTH));

            if (to_store) begin
                write_pointer_q <= advance(write_pointer_q);
            end

            if (from_store) begin
                read_pointer_q <= advance(read_pointer_q);
            end
        end
    end

    // Head
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q <= '0;
        end else if (from_store) begin
            head_q <= store_q[read_pointer_q];
        end else if (from_input) begin
            head_q <= incoming;
        end
    end

    // Store
    always_ff @(posedge clk) begin
        if (to_store) begin
            store_q[write_pointer_q] <= incoming;
        end
    end

    assign rep_valid = head_valid_q;
    assign rep_data  = head_q.data;
    assign rep_last  = head_q.last;
    assign level     = level_q;

endmodule
