Testbench of metal revision 1: header bit 17 checked on its own in every finished-row and results header, the
ID against the model's, counts of flagged and clean headers, and the saturation flags of tones in flight.
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -52,6 +52,22 @@
 a tone's vectors once that tone's finished-row header has left m_axis, and
 never more than three tones of rows ahead.
 
+This is the bench of metal revision 1. A header is matched with its bit 17
+left out, and the bit is then compared on its own, so a wrong saturation flag
+is reported with the block it belongs to and the bench keeps step with the
+engine. The expected flag is the model's, from the case files. The ID must
+equal ``tests/cases/id.hex``, the model's ID for one rotation cell, in every
+digit but the lowest, which gives the cell count.
+
+Every test counts the finished-row and results headers it matched, clean and
+flagged, and fails at its end when a count is under the test's floor. Every
+test must see a clean finished-row header and, but for ring, forward_order,
+merge_hold and credit_rise, which send no host vector, a clean results
+header. The credit test must see a flagged finished-row header (case 14 has
+input fields of -32768), and the arith test as many flagged headers as its
+flag step below sends. Vectors written by a model without the flags
+therefore fail those two tests even on an engine that never sets the bit.
+
 Every bench output changes 0.2 ns after the clock edge, so that a flop behind
 a clock gate never takes the new value in the same edge. Alongside the data,
 every run checks these port rules:
@@ -142,8 +158,10 @@
    * - ``+test=resets``
      - Compute reset with m_axis held low, ring accesses during it and at the
        first ring edge after it, s_axis traffic from the first cycle after it
-       before and after the enable, resets at payload words 1, 256 and 511, and
-       a ring reset alone while a tone is in the array. Then each reset pin
+       before and after the enable, resets at payload words 1, 256 and 511, a
+       reset in the solve of a clamped vector of a flagged tone, which must
+       leave STATUS and the next tone's headers clean, and a ring reset alone
+       while a tone is in the array. Then each reset pin
        falls and rises at 0.02, 0.3, 0.5, 0.7 and 0.98 of its clock's period.
        For ``rst_n`` the engine holds a finished-row header on m_axis and
        either a forwarded header on ``dn_*`` or a high ``up_credit``, which
@@ -174,12 +192,32 @@
        ahead of tone n's vector.
      - DR-14, DR-32
    * - ``+test=arith``
-     - The directed cases 06 to 14 alone with the merge off, the same cases
+     - The directed cases 06 to 22 alone with the merge off, the same cases
        back to back, then five of them alone with the merge on, with STATUS
        after each step. The tone numbers of the last two groups (0xA5A6 up and
        0x5A56 up) set and clear every bit of the tone field between them, and
        their sequence numbers (0x5A56 up and 0xA5A6 up) every bit of the
-       sequence field.
+       sequence field. Then the flag step: ten tones back to back with the
+       merge on, saturating ones between clean ones (cases 19, 20, 07, 17,
+       21, 15, 00, 16, 18 and 12 as tones 5 to 14 under sequence numbers
+       0x0105 up). Then tones 41 and 42 of cases 15 and 17, which are
+       dropped at the merge check, so their events show in STATUS alone,
+       while clean tones 43 and 44 take their slots. Last, a vector with a
+       field of -32768 for a tone that the store does not hold, whose error
+       result must keep flags 0x01 while STATUS shows bits 0 and 4. The
+       bench's own table of the headers that saturate by construction must
+       match those seen: 6 of the 12 finished-row headers and 3 of the 24
+       results headers flagged. Then the flags against the store's timing,
+       with one vector a tone. An error result is held on m_axis from before
+       the end of tone 70's merge until tone 72 has loaded into the slot that
+       the merge freed, so tone 70's header is formed after tone 72's clamped
+       input field. Tone 70 must be clean and tone 72 flagged, and the same
+       again the other way round with tone 73 (case 19) flagged and tone 75
+       clean. Last, case 22's vector with -32768 in payload word 0, sent right
+       behind its header, must get a flagged results header, and a clamped
+       vector for a tone that the store does not hold, sent while the clean
+       second vector is solved, must leave that vector's header clean and
+       show in STATUS alone beside bit 4.
      - DR-01, DR-09, DR-19, DR-21
    * - ``+test=backpressure +seed=1``, ``+seed=2``
      - Four tones with random ready on m_axis and ``dn_*``, long m_axis
@@ -190,7 +228,9 @@
        early and late, tuser on a payload word, a short host vector, and link
        blocks with a bad kind, last early and late, and a header with last.
        The peer sends the block after each bad link block only on the credit
-       pulse that follows it.
+       pulse that follows it. Last, a channel block with -32768 at payload
+       word 116 and tlast at word 200, whose clamp must show in STATUS alone
+       beside bit 2, and two clean tones after it that fill both slots.
      - DR-23
    * - ``+test=forward_order``
      - Forwarded blocks across restarts, with the merge off and no vectors.
diff -ruN a/tb/qrd_tb.sv b/tb/qrd_tb.sv
--- a/tb/qrd_tb.sv
+++ b/tb/qrd_tb.sv
@@ -78,9 +78,10 @@
     qrd dut (.ring_clk(ring_clk_port), .*);
 `endif
 
-    // rotation cells as the engine reports them in ID
+    // rotation cells as the engine reports them in ID, and the ID that the model gives for one cell
     int          cells = 1;
-    logic [31:0] id_expected = 32'h5152_D001;
+    logic [31:0] id_expected = 32'h5152_D011;
+    logic [63:0] id_words [0:0];
 
     // clocks
     real clock_period = 1.0;
@@ -254,7 +255,18 @@
 
     // test vectors
 
-    localparam int CASE_LIMIT = 16;
+    localparam int CASE_LIMIT = 24;
+
+    // cases that each saturate in one place, as the generator lists them
+    localparam int CASE_INPUT_CLAMP      = 15;
+    localparam int CASE_PIVOT_MAGNITUDE  = 16;
+    localparam int CASE_ROTATION_CELL    = 17;
+    localparam int CASE_PHASE_MULTIPLIER = 18;
+    localparam int CASE_MERGE_ROTATION   = 19;
+    localparam int CASE_MERGE_GENERATION = 20;
+    localparam int CASE_SOLVE_SATURATION = 21;
+    localparam int CASE_VECTOR_WORD0     = 22;
+    localparam int FLAG_CASES_END        = 23;
     localparam int FILE_STRIDE = 4096;
     localparam int VECTOR_LIMIT = 7;
 
@@ -274,21 +286,28 @@
     logic [63:0] case_words [0:CASE_LIMIT*FILE_STRIDE-1];
     logic [63:0] index_words [0:CASE_LIMIT];
     int          case_count = 0;
+    // The revision's vectors stand in a copy of the sources, which +cases names.
+    string       cases_dir = "tests/cases";
     int          case_vectors [CASE_LIMIT];
     logic [7:0]  case_status_off [CASE_LIMIT];
     logic [7:0]  case_status_on [CASE_LIMIT];
 
     task automatic load_file(input int number, input int file, input string name, input int words);
         automatic int base = number * FILE_STRIDE + FILE_OFFSET[file];
-        $readmemh($sformatf("tests/cases/case_%02d/%s", number, name), case_words, base, base + words - 1);
+        $readmemh($sformatf("%s/case_%02d/%s", cases_dir, number, name), case_words, base, base + words - 1);
     endtask
 
     task automatic load_cases();
         for (int i = 0; i < CASE_LIMIT * FILE_STRIDE; i++)
             case_words[i] = '0;
-        $readmemh("tests/cases/index.hex", index_words);
+        void'($value$plusargs("cases=%s", cases_dir));
+        $readmemh({cases_dir, "/index.hex"}, index_words);
+        id_words[0] = '0;
+        $readmemh({cases_dir, "/id.hex"}, id_words);
+        if (id_words[0][63:32] !== '0 || id_words[0][31:8] !== 24'h5152_D0 || id_words[0][7:4] == 4'd0)
+            fail($sformatf("tests/cases/id.hex holds %h, not the ID of a metal revision", id_words[0]));
         case_count = int'(index_words[0]);
-        if (case_count < 14 || case_count > CASE_LIMIT)
+        if (case_count < FLAG_CASES_END || case_count > CASE_LIMIT)
             fail($sformatf("tests/cases/index.hex lists %0d cases", case_count));
         for (int k = 0; k < case_count && k < CASE_LIMIT; k++) begin
             automatic logic [63:0] entry = index_words[k + 1];
@@ -454,12 +473,57 @@
     longint finished_header_cycle [int];
     int     results_blocks = 0;
     longint results_last_cycle = 0;
+    longint results_header_cycle = 0;
     longint input_last_cycle = 0;
 
     function automatic int finished_count(input logic [15:0] tone);
         return finished_headers.exists(int'(tone)) ? finished_headers[int'(tone)] : 0;
     endfunction
 
+    // saturation flags
+
+    localparam logic [63:0] SATURATION_FLAG = 64'h0000_0000_0002_0000;
+    localparam int FLAG_FINISHED = 0;
+    localparam int FLAG_RESULTS = 1;
+
+    // Matched headers by block kind and bit 17, and the least of each that a test must see. Every test
+    // finishes a clean tone and, but for those that send no host vector, solves a clean vector. Tests that
+    // send a case that saturates by construction raise the floors of flagged headers.
+    int flag_headers [2][2];
+    int flag_floor [2][2];
+    int error_headers = 0;
+
+    function automatic void set_flag_floors(input int clean_finished, input int flagged_finished,
+                                            input int clean_results, input int flagged_results);
+        flag_floor[FLAG_FINISHED][0] = clean_finished;
+        flag_floor[FLAG_FINISHED][1] = flagged_finished;
+        flag_floor[FLAG_RESULTS][0] = clean_results;
+        flag_floor[FLAG_RESULTS][1] = flagged_results;
+    endfunction
+
+    function automatic void count_flag(input block_t block, input logic [63:0] data);
+        automatic logic [63:0] expected = block_word(block, 0);
+        if (data[17] !== expected[17]) begin
+            fail($sformatf("header bit 17 of %s is %b, expected %b (%h)", block_name(block), data[17], expected[17], data));
+        end else if (block.file == F_ERROR) begin
+            error_headers++;
+        end else begin
+            flag_headers[block.user ? FLAG_RESULTS : FLAG_FINISHED][int'(data[17])]++;
+        end
+    endfunction
+
+    function automatic void check_flag_floors();
+        automatic string kinds [2] = '{"finished-row", "results"};
+        $display("headers seen: finished rows %0d clean and %0d flagged, results %0d clean and %0d flagged, %0d error results",
+                 flag_headers[FLAG_FINISHED][0], flag_headers[FLAG_FINISHED][1], flag_headers[FLAG_RESULTS][0],
+                 flag_headers[FLAG_RESULTS][1], error_headers);
+        for (int kind = 0; kind < 2; kind++)
+            for (int flag = 0; flag < 2; flag++)
+                if (flag_headers[kind][flag] < flag_floor[kind][flag])
+                    fail($sformatf("%0d %s headers with bit 17 at %0d, expected at least %0d", flag_headers[kind][flag],
+                                   kinds[kind], flag, flag_floor[kind][flag]));
+    endfunction
+
     function automatic void output_header(input logic [63:0] data, input logic last, input logic user);
         automatic logic [7:0] kind = data[31:24];
         output_in_block = 1;
@@ -471,12 +535,14 @@
         if (last)
             fail($sformatf("m_axis_tlast on the header %h", data));
 
-        if (expected_output.size() > 0 && block_word(expected_output[0], 0) == data) begin
+        // Bit 17 is left out of the match and checked on its own, so that a wrong flag is reported as such
+        // and the bench keeps step with the engine.
+        if (expected_output.size() > 0 && (block_word(expected_output[0], 0) | SATURATION_FLAG) == (data | SATURATION_FLAG)) begin
             output_block = expected_output.pop_front();
             output_known = 1;
         end else begin
             foreach (expected_errors[i]) begin
-                if (!output_known && block_word(expected_errors[i], 0) == data) begin
+                if (!output_known && (block_word(expected_errors[i], 0) | SATURATION_FLAG) == (data | SATURATION_FLAG)) begin
                     output_block = expected_errors[i];
                     expected_errors.delete(i);
                     output_known = 1;
@@ -490,14 +556,18 @@
                                block_name(expected_output[0]), block_word(expected_output[0], 0)));
             else
                 fail($sformatf("m_axis block %h was not expected", data));
-        end else if (user !== output_block.user) begin
-            fail($sformatf("m_axis_tuser %b on the header of %s", user, block_name(output_block)));
+        end else begin
+            if (user !== output_block.user)
+                fail($sformatf("m_axis_tuser %b on the header of %s", user, block_name(output_block)));
+            count_flag(output_block, data);
         end
 
-        if (kind == KIND_FINISHED && data[23:16] == 8'h00) begin
+        if (kind == KIND_FINISHED && (data[23:16] | 8'h02) == 8'h02) begin
             finished_headers[int'(data[15:0])] = finished_count(data[15:0]) + 1;
             finished_header_cycle[int'(data[15:0])] = cycle;
         end
+        if (kind == KIND_RESULTS && data[16] == 1'b0)
+            results_header_cycle = cycle;
     endfunction
 
     function automatic void output_payload(input logic [63:0] data, input logic last, input logic user);
@@ -538,6 +608,26 @@
         if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && s_axis_tlast === 1'b1)
             input_last_cycle = cycle;
 
+    // cycles from a host vector's header to its payload word 0 on s_axis
+    int     input_word = 0;
+    bit     input_vector = 0;
+    longint vector_header_cycle = 0;
+    longint vector_first_gap = 0;
+
+    always @(posedge clk) begin
+        if (compute_reset_window) begin
+            input_word = 0;
+        end else if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
+            if (input_word == 0) begin
+                input_vector = s_axis_tuser === 1'b1;
+                vector_header_cycle = cycle;
+            end else if (input_word == 1 && input_vector) begin
+                vector_first_gap = cycle - vector_header_cycle;
+            end
+            input_word = s_axis_tlast === 1'b1 ? 0 : input_word + 1;
+        end
+    end
+
     always @(posedge clk) begin
         if (compute_reset_window) begin
             // a reset cuts the block in progress, and nothing of it is sent again
@@ -1108,16 +1198,18 @@
         load_cases();
         start_bench();
 
+        // The model's ID is that of one rotation cell, and the low digit gives the build's count.
+        id_expected = id_words[0][31:0];
         read_checked(REG_ID, id_value);
-        if (id_value[31:2] !== 30'h1454_B400 || id_value[1:0] == 2'd0)
-            fail($sformatf("ID reads %h, expected 0x5152_D000 plus 1 to 3 rotation cells", id_value));
+        if (id_value[31:4] !== id_expected[31:4] || id_value[3:0] == 4'd0 || id_value[3:0] > 4'd3)
+            fail($sformatf("ID reads %h, expected %h plus 1 to 3 rotation cells", id_value, {id_expected[31:4], 4'h0}));
         else
-            cells = int'(id_value[1:0]);
+            cells = int'(id_value[3:0]);
 `ifdef BENCH_ROTATION_CELLS
         if (cells != `BENCH_ROTATION_CELLS)
             fail($sformatf("ID reports %0d rotation cells in a build with %0d", cells, `BENCH_ROTATION_CELLS));
 `endif
-        id_expected = 32'h5152_D000 + cells;
+        id_expected = {id_expected[31:4], 4'(cells)};
 
         // A tone with a full merge takes about 15,000 cycles at two cells and scales inversely.
         tone_cycle_bound = 20000 * 2 / cells;
@@ -1126,6 +1218,9 @@
             test_name = names[i];
             if (i > 0)
                 restart_bench();
+            flag_headers = '{'{0, 0}, '{0, 0}};
+            error_headers = 0;
+            set_flag_floors(1, 0, 1, 0);
             case (test_name)
                 "workload":      test_workload();
                 "links":         test_links();
@@ -1149,6 +1244,7 @@
                 "clamp_tlast":   test_clamp_tlast();
                 default:         fail($sformatf("no test named %s", test_name));
             endcase
+            check_flag_floors();
             $display("test %s ended at cycle %0d, %0d errors so far", test_name, cycle, errors);
         end
 
diff -ruN a/tb/qrd_tb_tests.svh b/tb/qrd_tb_tests.svh
--- a/tb/qrd_tb_tests.svh
+++ b/tb/qrd_tb_tests.svh
@@ -405,6 +405,27 @@
             check_status(expected_status, $sformatf("after the reset at word %0d", word));
         end
 
+        // Compute reset during the solve of a clamped vector of a flagged tone. Both events go with the reset,
+        // STATUS included, and the clean tone and vector after it carry no flag.
+        rule_flag(CASE_INPUT_CLAMP, F_OFF_FINISHED, 0, 1);
+        rule_flag(9, F_OFF_FINISHED, 0, 0);
+        rule_flag(9, F_OFF_RESULTS, 0, 0);
+        expect_tone(CASE_INPUT_CLAMP, 50, 0, 1, 0);
+        send_channel(CASE_INPUT_CLAMP, 50);
+        wait_tone(50, 2 * tone_cycle_bound);
+        wait_outputs(tone_cycle_bound, "the outputs of tone 50");
+        send_vector(CASE_INPUT_CLAMP, 1, 50);
+        `WAIT_CYCLES(u_host_in.pending() == 0, tone_cycle_bound, "the clamped vector of tone 50 taken")
+        compute_reset(10);
+        if (results_header_cycle > input_last_cycle)
+            fail("bench timing: the clamped vector of tone 50 was solved before the reset");
+        forget_expectations();
+        expected_status = '0;
+        expect_tone(9, 51, 0, 1, 1);
+        send_channel(9, 51);
+        finish_tone(9, 51, 1);
+        check_status(expected_status, "after a compute reset in a clamped vector's solve");
+
         // Ring reset alone while a tone is in the array. The tone is finished,
         // then the cleared enable keeps the next one out until CONFIG is written.
         configure(1, 0, 1, 0);
@@ -606,6 +627,7 @@
         automatic logic [31:0] second_config = 32'h0000_0001;
 
         watchdog_cycles = 4 * tone_cycle_bound;
+        set_flag_floors(1, 0, 0, 0);
 
         // one short tone, so the compute registers hold something
         configure(1, 0, 1, 0);
@@ -914,12 +936,132 @@
         check_status(expected_status, "after the reset that ended the stall");
     endtask
 
+    // saturation flags against the store's timing
+
+    // A header flag that the rule fixes for a case. The case files must agree, so that vectors from a model
+    // without the flags fail too.
+    function automatic void rule_flag(input int number, input int file, input int vector, input bit flag);
+        automatic logic [63:0] word = case_word(number, file, vector * (RESULT_WORDS + 1), 0, 16'h0);
+        automatic string block = file == F_ON_FINISHED || file == F_OFF_FINISHED ? "finished rows" :
+                                 $sformatf("results %0d", vector);
+        automatic string merge = file == F_ON_FINISHED || file == F_ON_RESULTS ? "on" : "off";
+        if (word[17] !== flag)
+            fail($sformatf("header bit 17 of the %s of case %0d with the merge %s is %b in the case files, the rule gives %0d",
+                           block, number, merge, word[17], flag));
+    endfunction
+
+    // headers matched since a step began, against the step's own count
+    function automatic void check_flag_counts(input int headers_before [2][2], input int errors_before, input int expected [2][2],
+                                              input int expected_errors, input string what);
+        automatic string kinds [2] = '{"finished-row", "results"};
+        for (int kind = 0; kind < 2; kind++)
+            for (int flag = 0; flag < 2; flag++)
+                if (flag_headers[kind][flag] - headers_before[kind][flag] != expected[kind][flag])
+                    fail($sformatf("%s gave %0d %s headers with bit 17 at %0d, expected %0d", what,
+                                   flag_headers[kind][flag] - headers_before[kind][flag], kinds[kind], flag,
+                                   expected[kind][flag]));
+        if (error_headers - errors_before != expected_errors)
+            fail($sformatf("%s gave %0d error results, expected %0d", what, error_headers - errors_before,
+                           expected_errors));
+    endfunction
+
+    // Tones n and n + 1 fill both slots, and an error result is held on m_axis from before tone n's merge ends
+    // until tone n + 2 has loaded into the slot that the merge freed. Tone n's finished-row header is formed only
+    // after that, and must carry tone n's own flag. The host may send tone n + 2's rows before tone n's vectors,
+    // because only tone n + 3 has to wait for them.
+    task automatic held_error_across_merge(input int numbers [3], input logic [15:0] tone, input logic [15:0] stray);
+        automatic longint held_from;
+        automatic longint loaded;
+
+        for (int n = 0; n < 3; n++) begin
+            expect_tone(numbers[n], tone + n, 1, 0, 1);
+            send_peer(numbers[n], tone + n);
+        end
+
+        u_host_out.stall = 1;
+        send_channel(numbers[0], tone);
+        send_channel(numbers[1], tone + 1);
+        expect_error_result(stray);
+        send_vector(numbers[0], 0, stray);
+        `WAIT_CYCLES(m_axis_tvalid === 1'b1, tone_cycle_bound, $sformatf("the error result of tone %0d on offer", stray))
+        held_from = cycle;
+        if (m_axis_tdata !== {MARKER, 16'h0000, KIND_RESULTS, 8'h01, stray} || finished_count(tone) != 0)
+            fail($sformatf("bench timing: m_axis offers %h before tone %0d finished, not the error result", m_axis_tdata,
+                           tone));
+
+        // Tone n + 2 can only go into tone n's slot.
+        send_channel(numbers[2], tone + 2);
+        `WAIT_CYCLES(u_host_in.pending() == 0, 3 * tone_cycle_bound, $sformatf("tone %0d loaded into a freed slot", tone + 2))
+        loaded = cycle;
+        repeat (4000) @(posedge clk);
+        if (finished_count(tone) != 0 || m_axis_tvalid !== 1'b1 || m_axis_tdata[16] !== 1'b1)
+            fail($sformatf("bench timing: the error result did not hold tone %0d's finished rows", tone));
+        u_host_out.stall = 0;
+        $display("error result of tone %0d held from cycle %0d to %0d, tone %0d loaded at cycle %0d", stray, held_from,
+                 cycle, tone + 2, loaded);
+
+        for (int n = 0; n < 3; n++) begin
+            wait_tone(tone + n, 3 * tone_cycle_bound);
+            send_vector(numbers[n], 0, tone + n);
+        end
+        wait_outputs(2 * tone_cycle_bound, $sformatf("the outputs of tones %0d to %0d", tone, tone + 2));
+    endtask
+
+    task automatic flag_timing();
+        automatic int headers_before [2][2] = flag_headers;
+        automatic int errors_before = error_headers;
+        automatic int expected [2][2] = '{'{5, 2}, '{7, 1}};
+
+        watchdog_cycles = cycle + 10 * tone_cycle_bound;
+        configure(1, 1, 0, 1);
+
+        // Tone 70 is clean and tone 72 has an input field of -32768, which is clamped while tone 70's
+        // header waits. Then the other way round: tone 73 saturates in its merge and tone 75 is clean.
+        rule_flag(7, F_ON_FINISHED, 0, 0);
+        rule_flag(CASE_INPUT_CLAMP, F_ON_FINISHED, 0, 1);
+        rule_flag(CASE_MERGE_ROTATION, F_ON_FINISHED, 0, 1);
+        held_error_across_merge('{7, 6, CASE_INPUT_CLAMP}, 70, 16'h0079);
+        held_error_across_merge('{CASE_MERGE_ROTATION, 6, 7}, 73, 16'h007A);
+        check_status(expected_status, "after error results held across the end of a merge");
+
+        // A vector with -32768 in payload word 0, right behind its header, whose solve stays in range
+        configure(1, 0, 0, 2);
+        rule_flag(CASE_VECTOR_WORD0, F_OFF_FINISHED, 0, 0);
+        rule_flag(CASE_VECTOR_WORD0, F_OFF_RESULTS, 0, 1);
+        rule_flag(CASE_VECTOR_WORD0, F_OFF_RESULTS, 1, 0);
+        expect_tone(CASE_VECTOR_WORD0, 76, 0, 0, 2);
+        send_channel(CASE_VECTOR_WORD0, 76);
+        wait_tone(76, 2 * tone_cycle_bound);
+        send_vector(CASE_VECTOR_WORD0, 0, 76);
+        `WAIT_CYCLES(expected_output.size() == 1, tone_cycle_bound, "the results of the vector clamped in word 0")
+        if (vector_first_gap != 1)
+            fail($sformatf("bench timing: payload word 0 of the vector followed its header by %0d cycles",
+                           vector_first_gap));
+        expected_status[0] = 1'b1;
+        check_status(expected_status, "after a vector clamped in payload word 0");
+
+        // A vector for a tone that the store does not hold, clamped in its payload word 0, goes in while the
+        // clean second vector of tone 76 is solved. Its clamp shows in STATUS alone.
+        expect_error_result(16'h007B);
+        send_vector(CASE_VECTOR_WORD0, 1, 76);
+        send_vector(CASE_VECTOR_WORD0, 0, 16'h007B);
+        wait_outputs(tone_cycle_bound, "the results of tone 76 and an error result");
+        if (input_last_cycle >= results_header_cycle)
+            fail("bench timing: the dropped vector ended after the results of the solved one began");
+        expected_status[0] = 1'b1;
+        check_status(expected_status, "after a clamped vector dropped during a solve");
+
+        check_flag_counts(headers_before, errors_before, expected, 3, "the flag steps against the store's timing");
+        set_flag_floors(flag_floor[FLAG_FINISHED][0], flag_floor[FLAG_FINISHED][1] + expected[FLAG_FINISHED][1],
+                        flag_floor[FLAG_RESULTS][0], flag_floor[FLAG_RESULTS][1] + expected[FLAG_RESULTS][1]);
+    endtask
+
     // arithmetic: directed cases, bit-exact
 
     task automatic test_arith();
         automatic int merge_cases [5] = '{6, 9, 10, 11, 13};
 
-        watchdog_cycles = 20 * tone_cycle_bound;
+        watchdog_cycles = 30 * tone_cycle_bound;
 
         configure(1, 0, 1, 2);
         for (int k = 6; k < case_count; k++) begin
@@ -946,6 +1088,96 @@
             run_plan(1, 1, 1, 2);
             check_status(expected_status, $sformatf("after case %0d with the merge on", merge_cases[i]));
         end
+
+        arith_flags();
+        flag_timing();
+    endtask
+
+    // Saturation flags of tones in flight together, with the merge on. Each flag case saturates in one
+    // place, and the bench's own table below says which headers must carry bit 17, so that vectors from a
+    // model without the flags fail here too. Saturating tones and vectors alternate with clean ones.
+    typedef struct {
+        int  number;
+        bit  tone_flag;
+        bit  vector_flag [2];
+    } flag_tone_t;
+
+    task automatic arith_flags();
+        automatic flag_tone_t plan [10] = '{
+            '{CASE_MERGE_ROTATION,   1, '{0, 1}},
+            '{CASE_MERGE_GENERATION, 1, '{0, 0}},
+            '{7,                     0, '{0, 0}},
+            '{CASE_ROTATION_CELL,    1, '{0, 0}},
+            '{CASE_SOLVE_SATURATION, 0, '{1, 0}},
+            '{CASE_INPUT_CLAMP,      1, '{0, 1}},
+            '{0,                     0, '{0, 0}},
+            '{CASE_PIVOT_MAGNITUDE,  1, '{0, 0}},
+            '{CASE_PHASE_MULTIPLIER, 1, '{0, 0}},
+            '{12,                    0, '{0, 0}}
+        };
+        automatic int expected [2][2];
+        automatic int headers_before [2][2] = flag_headers;
+        automatic int error_headers_before = error_headers;
+
+        foreach (plan[n]) begin
+            expected[FLAG_FINISHED][int'(plan[n].tone_flag)]++;
+            foreach (plan[n].vector_flag[v])
+                expected[FLAG_RESULTS][int'(plan[n].vector_flag[v])]++;
+        end
+
+        // Tone 5 goes under sequence number 0x0105, so its finished-row header is the one of the interface
+        // document's example of a merge that saturates (0x8000_0105_0302_0005).
+        configure(1, 1, 1, 2);
+        plan_clear();
+        foreach (plan[n])
+            plan_add(plan[n].number, 16'(5 + n), 16'h0105 + n);
+        run_plan(1, 1, 1, 2);
+        check_status(expected_status, "after the flag cases with the merge on");
+
+        // Tones 41 and 42 saturate (a clamped input field, a rotation cell) and meet the newer peer block
+        // of tone 43, so both are dropped. Their events show in STATUS alone, and the clean tones 43 and 44
+        // that take their slots must not carry them.
+        send_peer(7, 43);
+        send_peer(12, 44);
+        expect_tone(7, 43, 1, 1, 2);
+        expect_tone(12, 44, 1, 1, 2);
+        send_channel(CASE_INPUT_CLAMP, 41);
+        send_channel(CASE_ROTATION_CELL, 42);
+        send_channel(7, 43);
+        send_channel(12, 44);
+        wait_tone(43, 3 * tone_cycle_bound);
+        for (int v = 0; v < 2; v++)
+            send_vector(7, v, 43);
+        wait_tone(44, 3 * tone_cycle_bound);
+        for (int v = 0; v < 2; v++)
+            send_vector(12, v, 44);
+        wait_outputs(tone_cycle_bound, "the outputs of tones 43 and 44");
+        if (finished_count(41) != 0 || finished_count(42) != 0)
+            fail("tones 41 and 42, dropped at the merge check, sent finished rows");
+        expected[FLAG_FINISHED][0] += 2;
+        expected[FLAG_RESULTS][0] += 4;
+        expected_status[1] = 1'b1;
+        expected_status[0] = 1'b1;
+        check_status(expected_status, "after two saturating tones dropped at the merge check");
+
+        // A clamped field in a vector that the store does not hold: the error result keeps flags 0x01,
+        // and STATUS bit 0 alone shows the clamp.
+        expect_error_result(16'h0077);
+        send_vector(CASE_INPUT_CLAMP, 1, 16'h0077);
+        expected_status[0] = 1'b1;
+        wait_outputs(tone_cycle_bound, "the error result of a clamped vector");
+        check_status(expected_status, "after a clamped vector with no tone");
+
+        for (int kind = 0; kind < 2; kind++)
+            for (int flag = 0; flag < 2; flag++)
+                if (flag_headers[kind][flag] - headers_before[kind][flag] != expected[kind][flag])
+                    fail($sformatf("the flag cases gave %0d %s headers with bit 17 at %0d, expected %0d",
+                                   flag_headers[kind][flag] - headers_before[kind][flag],
+                                   kind == FLAG_FINISHED ? "finished-row" : "results", flag, expected[kind][flag]));
+        if (error_headers - error_headers_before != 1)
+            fail($sformatf("%0d error results with bit 17 clear after a clamped vector, expected 1",
+                           error_headers - error_headers_before));
+        set_flag_floors(1, expected[FLAG_FINISHED][1], 1, expected[FLAG_RESULTS][1]);
     endtask
 
     // random back-pressure on m_axis and the downstream link, gaps on the inputs
@@ -1107,6 +1339,33 @@
         u_upstream.end_block();
         good_tone(7, 15);
         check_status(expected_status, "after the malformed link blocks");
+
+        // A channel block clamped at payload word 116 and cut by tlast at word 200 is discarded, so its clamp
+        // shows in STATUS alone. The two clean tones after it fill both slots, one of them the discarded block's.
+        begin
+            automatic int headers_before [2][2] = flag_headers;
+            automatic int errors_before = error_headers;
+            automatic int expected [2][2] = '{'{2, 0}, '{2, 0}};
+
+            rule_flag(7, F_ON_FINISHED, 0, 0);
+            rule_flag(6, F_ON_FINISHED, 0, 0);
+            push_channel_words(CASE_INPUT_CLAMP, 16, 0, 201, 200, -1);
+            expected_status[2] = 1'b1;
+            expected_status[0] = 1'b1;
+            send_peer(7, 17);
+            send_peer(6, 18);
+            expect_tone(7, 17, 1, 1, 1);
+            expect_tone(6, 18, 1, 1, 1);
+            send_channel(7, 17);
+            send_channel(6, 18);
+            wait_tone(17, 3 * tone_cycle_bound);
+            send_vector(7, 0, 17);
+            wait_tone(18, 3 * tone_cycle_bound);
+            send_vector(6, 0, 18);
+            wait_outputs(2 * tone_cycle_bound, "the outputs of tones 17 and 18");
+            check_status(expected_status, "after a clamped channel block cut short");
+            check_flag_counts(headers_before, errors_before, expected, 0, "the tones after a clamped channel block cut short");
+        end
     endtask
 
     // link credit after a discarded block, and a restarted block's header against its data
@@ -1126,6 +1385,9 @@
         configure(1, 1, 1, 1);
         `WAIT_CYCLES(up_credit === 1'b1, 200, "up_credit after the enable")
 
+        // Case 14's input fields of -32768 flag its finished rows.
+        set_flag_floors(1, 1, 1, 0);
+
         // The peer block of tone 50 ends with last at payload word 300. The
         // credit must pulse low for four cycles, the peer's block of tone 51
         // goes on that rise, and local tone 50 meets it and is dropped.
@@ -1319,6 +1581,7 @@
         automatic int base;
 
         watchdog_cycles = 12 * tone_cycle_bound;
+        set_flag_floors(1, 0, 0, 0);
         configure(1, 0, 1, 0);
 
         // The downstream peer is reset as tone 2's header is taken and leaves
@@ -1376,6 +1639,7 @@
         automatic int sent;
 
         watchdog_cycles = 6 * tone_cycle_bound;
+        set_flag_floors(1, 0, 0, 0);
         configure(1, 1, 0, 0);
         `WAIT_CYCLES(up_credit === 1'b1, 200, "up_credit after the enable")
 
@@ -1509,6 +1773,7 @@
         automatic longint shortest = 0;
 
         watchdog_cycles = 4 * tone_cycle_bound;
+        set_flag_floors(1, 0, 0, 0);
         configure(1, 1, 0, 0);
         `WAIT_CYCLES(up_credit === 1'b1, 200, "up_credit after the enable")
 
