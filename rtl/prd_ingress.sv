// ============================================================================
// prd_ingress.sv
// Sample port, period capture, packing and energy
// ============================================================================

module prd_ingress (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [15:0]      s_axis_tdata,
    input  logic [2:0]       s_axis_tuser,
    input  logic             s_axis_tvalid,
    output logic             s_axis_tready,

    input  logic [15:0]      idle_gap,
    input  logic [7:0]       beam_enable,
    input  logic [7:0]       region_free,
    output logic             capture_start,
    output logic [2:0]       capture_beam,
    output logic             period_written,
    output logic [2:0]       written_beam,

    output logic             wr_valid,
    output logic [2:0]       wr_beam,
    output logic [8:0]       wr_word,
    output logic [63:0]      wr_data,
    input  logic             wr_ready,

    output logic [7:0][23:0] energy,
    output logic [7:0][31:0] drops
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        sample_valid;
    logic [2:0]  sample_beam;
    logic [15:0] sample_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
            sample_valid  <= 1'b0;
        end else begin
            s_axis_tready <= 1'b1;
            sample_valid  <= s_axis_tvalid & s_axis_tready;
        end
    end

    always_ff @(posedge clk) begin
        if (s_axis_tvalid && s_axis_tready) begin
            sample_beam <= s_axis_tuser;
            sample_data <= s_axis_tdata;
        end
    end

    // ------------------------------------------------------------------------
    // Idle counters
    // ------------------------------------------------------------------------

    logic [15:0] idle [8];

    // A sample loads 1 rather than 0, so that the next sample of the beam
    // reads the number of cycles between the two transfers.
    for (genvar b = 0; b < 8; b++) begin : g_idle
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                idle[b] <= '0;
            end else if (sample_valid && sample_beam == 3'(b)) begin
                idle[b] <= 16'd1;
            end else if (idle[b] != '1) begin
                idle[b] <= idle[b] + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Period capture
    // ------------------------------------------------------------------------

    logic [7:0]  capturing;
    logic [10:0] position [8];
    logic        new_period;
    logic        store;
    logic        restart;
    logic        begin_capture;
    logic        drop_period;
    logic        drop_sample;
    logic [10:0] sample_index;
    logic        last_sample;

    assign new_period = idle[sample_beam] > idle_gap;

    // Beam enable
    // A period that starts with its beam's enable low is taken from the
    // port and discarded whole. The region, its energy and both drop counts
    // stay as they were, so a partial period left in capture is dropped by
    // the next enabled period, as without the enable.
    logic [7:0] discarding;
    logic       discard;
    logic       sample_kept;

    assign discard     = new_period ? ~beam_enable[sample_beam] : discarding[sample_beam];
    assign sample_kept = sample_valid & ~discard;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarding <= '0;
        end else if (sample_valid && new_period) begin
            discarding[sample_beam] <= ~beam_enable[sample_beam];
        end
    end

    // A region that has taken its last sample but not yet written its last
    // word is neither free nor capturing, so a new period finds it busy.
    always_comb begin
        store         = 1'b0;
        restart       = 1'b0;
        begin_capture = 1'b0;
        drop_period   = 1'b0;
        drop_sample   = 1'b0;
        if (sample_kept) begin
            if (new_period) begin
                if (capturing[sample_beam]) begin
                    store       = 1'b1;
                    restart     = 1'b1;
                    drop_period = 1'b1;
                end else if (region_free[sample_beam]) begin
                    store         = 1'b1;
                    restart       = 1'b1;
                    begin_capture = 1'b1;
                end else begin
                    drop_period = 1'b1;
                    drop_sample = 1'b1;
                end
            end else if (capturing[sample_beam]) begin
                store = 1'b1;
            end else begin
                drop_sample = 1'b1;
            end
        end
    end

    assign sample_index = restart ? 11'd0 : position[sample_beam];
    assign last_sample  = sample_index == 11'd2047;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= '0;
            for (int b = 0; b < 8; b++) begin
                position[b] <= '0;
            end
        end else if (store) begin
            capturing[sample_beam] <= ~last_sample;
            position[sample_beam]  <= sample_index + 11'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_start <= 1'b0;
            capture_beam  <= '0;
        end else begin
            capture_start <= begin_capture;
            if (begin_capture) begin
                capture_beam <= sample_beam;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drop counts
    // ------------------------------------------------------------------------

    logic [15:0] periods_dropped [8];
    logic [15:0] samples_dropped [8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 8; b++) begin
                periods_dropped[b] <= '0;
                samples_dropped[b] <= '0;
            end
        end else begin
            if (drop_period && periods_dropped[sample_beam] != '1) begin
                periods_dropped[sample_beam] <= periods_dropped[sample_beam] + 16'd1;
            end
            if (drop_sample && samples_dropped[sample_beam] != '1) begin
                samples_dropped[sample_beam] <= samples_dropped[sample_beam] + 16'd1;
            end
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_drops
        assign drops[b] = {samples_dropped[b], periods_dropped[b]};
    end

    // ------------------------------------------------------------------------
    // Packing
    // ------------------------------------------------------------------------

    logic [2:0][15:0] pack [8];
    logic             push;

    assign push = store & (sample_index[1:0] == 2'd3);

    always_ff @(posedge clk) begin
        if (store && !push) begin
            pack[sample_beam][sample_index[1:0]] <= sample_data;
        end
    end

    // ------------------------------------------------------------------------
    // Write queue
    // ------------------------------------------------------------------------

    logic [75:0] queue [8];
    logic [2:0]  queue_head;
    logic [2:0]  queue_tail;
    logic [3:0]  queue_level;
    logic        pop;

    assign wr_valid = queue_level != 4'd0;
    assign pop      = wr_valid & wr_ready;

    assign {wr_beam, wr_word, wr_data} = queue[queue_head];

    // The queue cannot overflow: a word needs four samples, and the head's
    // bank is free in at least one cycle of four at either lane count.
    always_ff @(posedge clk) begin
        if (push) begin
            queue[queue_tail] <= {sample_beam, sample_index[10:2], sample_data, pack[sample_beam]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_level <= '0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 3'd1;
            end
            if (push && !pop) begin
                queue_level <= queue_level + 4'd1;
            end else if (pop && !push) begin
                queue_level <= queue_level - 4'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_written <= 1'b0;
            written_beam   <= '0;
        end else begin
            period_written <= pop & (wr_word == 9'd511);
            if (pop) begin
                written_beam <= wr_beam;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Energy
    // ------------------------------------------------------------------------

    logic signed [7:0]  sample_i;
    logic signed [7:0]  sample_q;
    logic signed [15:0] square_i;
    logic signed [15:0] square_q;
    logic               square_store;
    logic               square_restart;
    logic               square_last;
    logic [2:0]         square_beam;
    logic [15:0]        square_i_q;
    logic [15:0]        square_q_q;
    logic [15:0]        power;
    logic               energy_store;
    logic               energy_restart;
    logic               energy_last;
    logic [2:0]         energy_beam;
    logic [12:0]        energy_term;
    logic [23:0]        accumulator [8];
    logic [23:0]        energy_sum;

    assign sample_i = sample_data[7:0];
    assign sample_q = sample_data[15:8];
    assign square_i = 16'(sample_i) * 16'(sample_i);
    assign square_q = 16'(sample_q) * 16'(sample_q);

    // Squares and their sum take a cycle each, because the sample register
    // also fans out to every packing register. ENERGY is then loaded in the
    // third cycle after the last sample is stored, which is still no later
    // than the earliest search start of that beam: its last word is written
    // one cycle after the store at the soonest, and the sequencer starts a
    // search two cycles after that write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_store <= 1'b0;
            energy_store <= 1'b0;
        end else begin
            square_store <= store;
            energy_store <= square_store;
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            square_restart <= restart;
            square_last    <= last_sample;
            square_beam    <= sample_beam;
            square_i_q     <= square_i;
            square_q_q     <= square_q;
        end
    end

    // Rounded half-up to drop three bits, at most 4,096 a sample
    assign power = square_i_q + square_q_q + 16'd4;

    always_ff @(posedge clk) begin
        if (square_store) begin
            energy_restart <= square_restart;
            energy_last    <= square_last;
            energy_beam    <= square_beam;
            energy_term    <= power[15:3];
        end
    end

    assign energy_sum = (energy_restart ? 24'd0 : accumulator[energy_beam]) + 24'(energy_term);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 8; b++) begin
                accumulator[b] <= '0;
                energy[b]      <= '0;
            end
        end else if (energy_store) begin
            accumulator[energy_beam] <= energy_sum;
            if (energy_last) begin
                energy[energy_beam] <= energy_sum;
            end
        end
    end

endmodule
