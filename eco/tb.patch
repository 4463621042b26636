--- a/tb/vence_prd_tb.sv
+++ b/tb/vence_prd_tb.sv
@@ -16,6 +16,7 @@
     localparam int MAX_ACTIONS    = 8192;
     localparam int MAX_REPORTS    = 8192;
     localparam int MAX_REGISTERS  = 4096;
+    localparam int MAX_FREE       = 8;
 
     // Longest wait on the block without a sample, report or register access.
     // Eight searches without a candidate at four lanes take 262,144 cycles.
@@ -24,6 +25,13 @@
     localparam int SETTLE_CYCLES  = 128;
     localparam int RESET_PULSE    = 20;
 
+    // Earliest cfg_clk edge after rst_dsp_n rises at which reg_ack may rise.
+    // The cfg_clk copy of the reset holds the acknowledge synchronizer clear
+    // until the second edge. The acknowledge is then seen at the fourth, the
+    // request falls at the fifth, its fall reaches clk_dsp within a cfg_clk
+    // cycle, and the fall of the acknowledge is seen at the seventh.
+    localparam int ACK_AFTER_DSP_RESET = 8;
+
     localparam logic [11:0] ADDR_STATUS   = 12'h008;
     localparam logic [11:0] ADDR_LANES    = 12'h014;
     localparam logic [11:0] ADDR_INTERVAL = 12'h070;
@@ -110,12 +118,14 @@
     logic [79:0] action_table   [0:MAX_ACTIONS];
     logic [63:0] report_table   [0:MAX_REPORTS];
     logic [63:0] register_table [0:MAX_REGISTERS];
+    logic [63:0] free_table     [0:MAX_FREE];
 
     int          setup_count;
     int          stimulus_count;
     int          action_count;
     int          report_count;
     int          register_count;
+    int          free_count;
 
     int          reports_received = 0;
     int          samples_sent     = 0;
@@ -135,6 +145,21 @@
     bit          ack_after_reset  = 1'b1;
     bit          ack_held_low     = 1'b0;
 
+    // Write in flight beside the stimulus (action 0x13)
+    bit          beside_active    = 1'b0;
+
+    // Free beams
+    // A free beam's one period starts so near a BEAM_ENABLE write that it
+    // may be stored or discarded. Its outcome is taken from the first report
+    // or read that tells the two apart, and every later one must agree.
+    typedef enum int {UNDECIDED, STORED, DISCARDED} period_outcome_t;
+
+    bit              free_beam     [8];
+    logic [11:0]     free_address  [8];
+    logic [31:0]     free_value    [8];
+    period_outcome_t free_outcome  [8];
+    int              report_next   = 1;
+
     task automatic fail(input string reason);
         if (!failed) begin
             failed = 1'b1;
@@ -287,13 +312,39 @@
         endcase
     end
 
+    function automatic logic [2:0] expected_beam(input int index);
+        return report_table[index][63:61];
+    endfunction
+
+    // The reports of a free beam that does not send the expected one are
+    // skipped as a whole, and its period is then taken as discarded.
+    task automatic check_report(input logic [63:0] word);
+        logic [2:0] beam;
+        while (report_next <= report_count) begin
+            beam = expected_beam(report_next);
+            if (!free_beam[beam] || free_outcome[beam] == STORED)
+                break;
+            if (free_outcome[beam] == UNDECIDED && word === report_table[report_next])
+                break;
+            free_outcome[beam] = DISCARDED;
+            while (report_next <= report_count && expected_beam(report_next) == beam)
+                report_next++;
+        end
+
+        if (report_next > report_count)
+            fail($sformatf("extra report %h after the %0d expected", word, report_count));
+        else if (word !== report_table[report_next])
+            fail($sformatf("report %0d is %h, expected %h", reports_received, word,
+                           report_table[report_next]));
+        beam = expected_beam(report_next);
+        if (free_beam[beam])
+            free_outcome[beam] = STORED;
+        report_next++;
+    endtask
+
     always @(posedge clk_dsp) begin
         if (powered && rep_valid && rep_ready && rst_dsp_n) begin
-            if (reports_received >= report_count)
-                fail($sformatf("extra report %h after the %0d expected", rep_data, report_count));
-            else if (rep_data !== report_table[reports_received + 1])
-                fail($sformatf("report %0d is %h, expected %h", reports_received, rep_data,
-                               report_table[reports_received + 1]));
+            check_report(rep_data);
             reports_received <= reports_received + 1;
         end
 
@@ -332,7 +383,15 @@
     logic req_previous    = 1'b0;
     bit   cfg_reset_acted = 1'b0;
 
+    // cfg_clk edges since rst_dsp_n rose, before the current one
+    int   dsp_release_edges = 0;
+
     always @(posedge cfg_clk) begin
+        if (!rst_dsp_n)
+            dsp_release_edges <= 0;
+        else if (dsp_release_edges < ACK_AFTER_DSP_RESET)
+            dsp_release_edges <= dsp_release_edges + 1;
+
         if (!powered) begin
             cfg_reset_acted <= 1'b0;
         end else if (!rst_cfg_n) begin
@@ -344,6 +403,9 @@
                 fail("reg_ack high after a cfg_clk reset, with no new request");
             if (ack_held_low && reg_ack)
                 fail("reg_ack rose while rst_dsp_n was low");
+            if (!ack_previous && reg_ack && dsp_release_edges < ACK_AFTER_DSP_RESET)
+                fail($sformatf("reg_ack rose at cfg_clk edge %0d after rst_dsp_n rose, before edge %0d",
+                               dsp_release_edges, ACK_AFTER_DSP_RESET));
             if (!ack_previous && reg_ack && !req_previous)
                 fail("reg_ack rose while reg_req was low");
             if (ack_previous && !reg_ack && req_previous)
@@ -398,6 +460,7 @@
 
     task automatic register_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                    output logic [31:0] rdata, input bit raise_now = 1'b0);
+        wait (!beside_active);
         if (!raise_now)
             @(negedge cfg_clk);
         raise_request(write, addr, wdata);
@@ -510,6 +573,53 @@
         bench_progress++;
     endtask
 
+    // Expected reports that never left belong to discarded periods of free
+    // beams, or the run fails.
+    task automatic settle_free_reports();
+        logic [2:0] beam;
+        while (report_next <= report_count) begin
+            beam = expected_beam(report_next);
+            if (!free_beam[beam])
+                fail($sformatf("report %0d (%h) never left", report_next - 1, report_table[report_next]));
+            if (free_outcome[beam] == STORED)
+                fail($sformatf("beam %0d stopped after part of its reports, before %h", beam,
+                               report_table[report_next]));
+            free_outcome[beam] = DISCARDED;
+            report_next++;
+        end
+    endtask
+
+    // A free beam's final read gives the stored or the discarded outcome,
+    // whichever its reports gave.
+    task automatic final_check(input logic [11:0] addr, input logic [31:0] expected);
+        logic [31:0] data;
+        int          beam;
+        beam = -1;
+        for (int b = 0; b < 8; b++) begin
+            if (free_beam[b] && free_address[b] == addr)
+                beam = b;
+        end
+        if (beam < 0) begin
+            register_check(addr, expected);
+        end else begin
+            register_read(addr, data);
+            if (free_outcome[beam] == UNDECIDED && data === expected)
+                free_outcome[beam] = STORED;
+            else if (free_outcome[beam] == UNDECIDED && data === free_value[beam])
+                free_outcome[beam] = DISCARDED;
+            if (free_outcome[beam] == STORED && data !== expected)
+                fail($sformatf("register %h reads %h, expected %h for the stored period of beam %0d",
+                               addr, data, expected, beam));
+            if (free_outcome[beam] == DISCARDED && data !== free_value[beam])
+                fail($sformatf("register %h reads %h, expected %h for the discarded period of beam %0d",
+                               addr, data, free_value[beam], beam));
+            if (free_outcome[beam] == UNDECIDED)
+                fail($sformatf("register %h reads %h, expected %h (stored) or %h (discarded)",
+                               addr, data, expected, free_value[beam]));
+            bench_progress++;
+        end
+    endtask
+
     // Write with rst_dsp_n pulsed between the second and third cfg_clk edges
     // of the request. The clk_dsp side may already have written and raised
     // its acknowledge, which has then reached only the first synchronizer
@@ -580,6 +690,22 @@
         register_check(addr, expected, 1'b1);
     endtask
 
+    // The request is raised here and completes while the stimulus goes on.
+    task automatic write_beside(input logic [11:0] addr, input logic [31:0] data);
+        @(negedge cfg_clk);
+        raise_request(1'b1, addr, data);
+        beside_active = 1'b1;
+        fork
+            begin
+                logic [31:0] unused;
+                await_ack(unused);
+                finish_request(1'b1, unused);
+                beside_active = 1'b0;
+                bench_progress++;
+            end
+        join_none
+    endtask
+
     task automatic run_action(input int number);
         logic [7:0]  code;
         logic [11:0] addr;
@@ -591,6 +717,13 @@
         phase = $sformatf("action %0d (code %h, address %h, argument %h)",
                           number - 1, code, addr, argument);
 
+        // Every action from 0x06 on waits until a write beside the stimulus
+        // has completed.
+        if (code >= 8'h06 && beside_active) begin
+            wait (!beside_active);
+            @(negedge clk_dsp);
+        end
+
         case (code)
             8'h01: ready_mode = 0;
             8'h02: ready_mode = 1;
@@ -618,6 +751,7 @@
             8'h10: wait_for_idle();
             8'h11: register_range(addr, argument);
             8'h12: check_latency(argument);
+            8'h13: write_beside(addr, argument);
             default: fail($sformatf("unknown action code %h", code));
         endcase
 
@@ -736,7 +870,7 @@
     endtask
 
     task automatic load_vectors();
-        int lines [5];
+        int lines [6];
         string path;
 
         path = {case_dir, "/setup.hex"};
@@ -773,6 +907,32 @@
             $readmemh(path, register_table);
         register_count = int'(register_table[0]);
         check_file("registers.hex", register_count, lines[4], MAX_REGISTERS);
+
+        path = {case_dir, "/free.hex"};
+        lines[5] = count_entries(path);
+        if (lines[5] > 0)
+            $readmemh(path, free_table);
+        free_count = int'(free_table[0]);
+        check_file("free.hex", free_count, lines[5], MAX_FREE);
+        load_free_beams();
+    endtask
+
+    // free.hex: [50:48] beam, [43:32] address and [31:0] data of the final read
+    // that gives the discarded outcome
+    task automatic load_free_beams();
+        logic [2:0] beam;
+        for (int b = 0; b < 8; b++) begin
+            free_beam[b] = 1'b0;
+            free_outcome[b] = UNDECIDED;
+        end
+        for (int i = 1; i <= free_count; i++) begin
+            beam = free_table[i][50:48];
+            if (free_beam[beam])
+                fail($sformatf("%s/free.hex lists beam %0d twice", case_dir, beam));
+            free_beam[beam] = 1'b1;
+            free_address[beam] = free_table[i][43:32];
+            free_value[beam] = free_table[i][31:0];
+        end
     endtask
 
     // ------------------------------------------------------------------------
@@ -785,7 +945,7 @@
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
         if (!$value$plusargs("cases=%s", cases))
-            cases = "tests/cases";
+            cases = "tests/cases/eco";
         void'($value$plusargs("max_cycles=%d", max_cycles));
         case_dir = {cases, "/", test_name};
 
@@ -803,8 +963,8 @@
         rst_cfg_n = 1'b0;
 
         load_vectors();
-        $display("RUN %s: %0d setup writes, %0d stimulus entries, %0d actions, %0d reports, %0d reads",
-                 test_name, setup_count, stimulus_count, action_count, report_count, register_count);
+        $display("RUN %s: %0d setup writes, %0d stimulus entries, %0d actions, %0d reports, %0d reads, %0d free beams",
+                 test_name, setup_count, stimulus_count, action_count, report_count, register_count, free_count);
 
         repeat (4)
             @(negedge cfg_clk);
@@ -823,14 +983,28 @@
         play_stimulus();
 
         // Drain
-        phase = "final wait for reports";
-        wait_for_reports(report_count);
-        phase = "final wait for idle";
-        wait_for_idle();
+        // With free beams the number of reports is not known, so the block
+        // is drained to idle first.
+        if (free_count == 0) begin
+            phase = "final wait for reports";
+            wait_for_reports(report_count);
+            phase = "final wait for idle";
+            wait_for_idle();
+        end else begin
+            phase = "final wait for idle";
+            wait_for_idle();
+            settle_free_reports();
+        end
 
         phase = "final register reads";
         for (int i = 1; i <= register_count; i++)
-            register_check(register_table[i][43:32], register_table[i][31:0]);
+            final_check(register_table[i][43:32], register_table[i][31:0]);
+        for (int b = 0; b < 8; b++) begin
+            if (free_beam[b] && free_outcome[b] == STORED)
+                $display("RUN %s: period of free beam %0d stored", test_name, b);
+            else if (free_beam[b])
+                $display("RUN %s: period of free beam %0d discarded", test_name, b);
+        end
 
         phase = "final quiet period";
         quiet_check = 1'b1;
