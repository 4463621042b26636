// ============================================================================
// prd_reg_port.sv
// Register port and its crossing into clk_dsp
// ============================================================================

module prd_reg_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_dsp_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        clk,
    input  logic        rst_n,
    output logic        access,
    output logic        access_write,
    output logic [9:0]  access_address,
    output logic [31:0] access_wdata,
    input  logic [31:0] access_rdata,
    input  logic        access_wait
);

    // ------------------------------------------------------------------------
    // cfg_clk side
    // ------------------------------------------------------------------------

    logic        cross_req;
    logic        release_wait;
    logic        ack_seen;
    logic        dsp_ack;
    logic        load_request;
    logic        handshake_done;
    logic        dsp_reset_hit;
    logic [31:0] read_hold;

    prd_sync u_ack_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (dsp_ack),
        .q     (ack_seen)
    );

    assign load_request   = reg_req & ~cross_req & ~release_wait & ~reg_ack & ~ack_seen;
    assign handshake_done = release_wait & ~ack_seen;

    // A clk_dsp reset clears the acknowledge, so the fall of ack_seen alone
    // does not show that the access still stands: the reset may have undone
    // a write or the access may not have been performed since the reset.
    // cfg_dsp_rst_n, the cfg_clk copy of rst_dsp_n, falls at once with the
    // reset and rises at the second cfg_clk edge after it ends, so it is low
    // at one edge at least. Only two flops take it as data, and every value
    // that either settles to leaves the handshake consistent:
    // - dsp_reset_hit records a reset seen while a request is in flight,
    //   until the next request is loaded;
    // - reg_ack rises at the end of the handshake only with no reset
    //   recorded and none asserted at that edge.
    // Otherwise the handshake ends without reg_ack, and with reg_req still
    // high the request is loaded and carried across again. clk_dsp then
    // serves it once its reset has ended. A request whose reg_ack has risen
    // is complete, and a later reset neither repeats it nor lowers reg_ack.
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            dsp_reset_hit <= 1'b0;
        end else if (load_request) begin
            dsp_reset_hit <= 1'b0;
        end else if ((cross_req || release_wait) && !cfg_dsp_rst_n) begin
            dsp_reset_hit <= 1'b1;
        end
    end

    // Handshake
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cross_req    <= 1'b0;
            release_wait <= 1'b0;
            reg_ack      <= 1'b0;
        end else begin
            if (load_request) begin
                cross_req <= 1'b1;
            end else if (cross_req && ack_seen) begin
                cross_req    <= 1'b0;
                release_wait <= 1'b1;
            end else if (handshake_done) begin
                release_wait <= 1'b0;
                reg_ack      <= ~dsp_reset_hit & cfg_dsp_rst_n;
            end else if (reg_ack && !reg_req) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // Request hold registers
    // Loaded only while the crossing is idle and never reset, so the clk_dsp
    // side always sees a whole address and data word.
    always_ff @(posedge cfg_clk) begin
        if (load_request) begin
            access_write   <= reg_write;
            access_address <= reg_addr[11:2];
            access_wdata   <= reg_wdata;
        end
    end

    // Read data
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            reg_rdata <= '0;
        end else if (handshake_done) begin
            reg_rdata <= read_hold;
        end
    end

    // ------------------------------------------------------------------------
    // clk_dsp side
    // ------------------------------------------------------------------------

    logic req_seen;

    prd_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cross_req),
        .q     (req_seen)
    );

    // An access that the control unit holds with access_wait stays in
    // access until it completes, and only then is it acknowledged.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dsp_ack <= 1'b0;
        end else begin
            dsp_ack <= req_seen & (dsp_ack | ~access_wait);
        end
    end

    assign access = req_seen & ~dsp_ack;

    // Read hold register, not reset for the same reason as the request side
    always_ff @(posedge clk) begin
        if (access && !access_write && !access_wait) begin
            read_hold <= access_rdata;
        end
    end

endmodule
