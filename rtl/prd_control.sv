// ============================================================================
// prd_control.sv
// Register file and root table
// ============================================================================

module prd_control #(
    parameter int LANES = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             access,
    input  logic             access_write,
    input  logic [9:0]       access_address,
    input  logic [31:0]      access_wdata,
    output logic [31:0]      access_rdata,
    output logic             access_wait,

    input  logic [7:0]       region_busy,
    input  logic             search_active,
    input  logic             refine_active,
    input  logic [3:0]       queue_level,
    input  logic [7:0][23:0] energy,
    input  logic [7:0][31:0] drops,
    input  logic [23:0]      interval,
    input  logic [23:0]      latency,
    input  logic [31:0]      counts,

    output logic [15:0]      threshold,
    output logic [15:0]      idle_gap,
    output logic [7:0]       beam_enable,

    input  logic             root_read,
    input  logic [5:0]       root_index,
    output logic [15:0]      root_step
);

    // ------------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------------

    localparam logic [9:0] ADDRESS_ID        = 10'h000;
    localparam logic [9:0] ADDRESS_STATUS    = 10'h002;
    localparam logic [9:0] ADDRESS_THRESHOLD = 10'h003;
    localparam logic [9:0] ADDRESS_IDLE_GAP  = 10'h004;
    localparam logic [9:0] ADDRESS_LANES     = 10'h005;
    localparam logic [9:0] ADDRESS_ENABLE    = 10'h006;
    localparam logic [9:0] ADDRESS_INTERVAL  = 10'h01C;
    localparam logic [9:0] ADDRESS_LATENCY   = 10'h01D;
    localparam logic [9:0] ADDRESS_COUNTS    = 10'h01E;

    localparam logic [31:0] BLOCK_ID = 32'h5052_4402;

    logic       write;
    logic       energy_select;
    logic       drops_select;
    logic       root_select;
    logic [2:0] beam;
    logic [5:0] entry;

    assign write = access & access_write;

    assign energy_select = access_address[9:3] == 7'h01;
    assign drops_select  = access_address[9:3] == 7'h02;
    assign root_select   = access_address[9:6] == 4'h4;
    assign beam          = access_address[2:0];
    assign entry         = access_address[5:0];

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold   <= 16'h1000;
            idle_gap    <= 16'h0100;
            beam_enable <= 8'hFF;
        end else if (write) begin
            if (access_address == ADDRESS_THRESHOLD) begin
                threshold <= access_wdata[15:0];
            end
            if (access_address == ADDRESS_IDLE_GAP) begin
                idle_gap <= access_wdata[15:0];
            end
            if (access_address == ADDRESS_ENABLE) begin
                beam_enable <= access_wdata[7:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Root table
    // ------------------------------------------------------------------------

    logic [63:0] root_write;
    logic [63:0] root_clk;
    logic [15:0] root [64];
    logic        root_access;
    logic        root_pending;
    logic [5:0]  read_entry;
    logic [5:0]  table_index;
    logic [15:0] table_data;

    // The gates are also open during reset, so that the entries take their
    // reset values on a clock edge as well. A simulator that starts every flop
    // at zero never sees the synchronized reset fall.
    for (genvar i = 0; i < 64; i++) begin : g_root
        logic [15:0] step;

        assign root_write[i] = (write & root_select & (entry == 6'(i))) | ~rst_n;

        prd_clock_gate u_gate (
            .clk         (clk),
            .enable      (root_write[i]),
            .test_enable (scan_en),
            .gated_clk   (root_clk[i])
        );

        always_ff @(posedge root_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                step <= 16'(64 * (i + 1));
            end else begin
                step <= access_wdata[15:0];
            end
        end

        assign root[i] = step;
    end

    // Shared read port
    // The correlator and the register port share one read multiplexer, with
    // priority to the correlator. A ROOT read registers its entry first, to
    // keep the held address out of the correlator's step registers, and then
    // waits in access until the correlator leaves the port free.
    assign root_access = access & ~access_write & root_select;
    assign access_wait = root_access & (~root_pending | root_read);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_pending <= 1'b0;
        end else begin
            root_pending <= access_wait;
        end
    end

    always_ff @(posedge clk) begin
        if (root_access && !root_pending) begin
            read_entry <= entry;
        end
    end

    assign table_index = root_read ? root_index : read_entry;
    assign table_data  = root[table_index];
    assign root_step   = table_data;

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    always_comb begin
        access_rdata = '0;
        if (root_select) begin
            access_rdata[15:0] = table_data;
        end else if (energy_select) begin
            access_rdata[23:0] = energy[beam];
        end else if (drops_select) begin
            access_rdata = drops[beam];
        end else begin
            case (access_address)
                ADDRESS_ID:        access_rdata = BLOCK_ID;
                ADDRESS_STATUS:    access_rdata[13:0] = {queue_level, refine_active, search_active, region_busy};
                ADDRESS_THRESHOLD: access_rdata[15:0] = threshold;
                ADDRESS_IDLE_GAP:  access_rdata[15:0] = idle_gap;
                ADDRESS_LANES:     access_rdata[3:0] = 4'(LANES);
                ADDRESS_ENABLE:    access_rdata[7:0] = beam_enable;
                ADDRESS_INTERVAL:  access_rdata[23:0] = interval;
                ADDRESS_LATENCY:   access_rdata[23:0] = latency;
                ADDRESS_COUNTS:    access_rdata = counts;
                default:           access_rdata = '0;
            endcase
        end
    end

endmodule
