// Top-level self-checking testbench of the QR-decomposition engine
`timescale 1ns/1ps

module qrd_tb;
    import qrd_tb_pkg::*;

    // engine ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;

    // Port checks wait for the first reset, because a netlist starts from a random state.
    bit          reset_applied = 0;

    // Edges since rst_n last changed, as seen at a rising edge of clk: 1 is the
    // first edge after the change. The counts are updated after the edge, so
    // every process that samples at the edge sees the same numbers.
    int          low_edges = 0;
    int          high_edges = 1000;
    int          fall_edge;
    int          rise_edge;

    assign fall_edge = rst_n ? 0 : low_edges + 1;
    assign rise_edge = rst_n ? high_edges + 1 : 0;

    always @(posedge clk) begin
        low_edges <= rst_n ? 0 : (low_edges < 1000 ? low_edges + 1 : 1000);
        high_edges <= !rst_n ? 0 : (high_edges < 1000 ? high_edges + 1 : 1000);
    end

    // The domain is in reset from the third or fourth edge after the fall to the
    // fourth or fifth after the rise, so a sample at the fifth edge after the fall
    // and up to the fifth after the rise sees reset values. Protocol checks rest
    // from the fourth edge after the fall to the sixth after the rise.
    // Until the first release the ports are judged only by the quiet rule, because a netlist that
    // starts from random states shows them undefined until the reset acts on the third edge.
    bit          compute_started = 0;

    always @(posedge clk)
        if (reset_applied && rst_n)
            compute_started <= 1;

    wire         compute_quiet = reset_applied && (fall_edge >= 5 || (rise_edge >= 1 && rise_edge <= 5));
    wire         compute_reset_window = !compute_started || fall_edge >= 4 || (rise_edge >= 1 && rise_edge <= 6);
    logic [63:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic        s_axis_tlast;
    logic        s_axis_tuser;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        m_axis_tlast;
    logic        m_axis_tuser;
    logic [63:0] up_data;
    logic        up_valid;
    logic        up_ready;
    logic        up_last;
    logic        up_credit;
    logic [63:0] dn_data;
    logic        dn_valid;
    logic        dn_ready;
    logic        dn_last;
    logic        dn_credit;
    logic        ring_clk_port = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        ring_in_valid;
    logic [47:0] ring_in_data;
    logic        ring_out_valid;
    logic [47:0] ring_out_data;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

`ifdef BENCH_ROTATION_CELLS
    qrd #(.ROTATION_CELLS(`BENCH_ROTATION_CELLS)) dut (.ring_clk(ring_clk_port), .*);
`else
    qrd dut (.ring_clk(ring_clk_port), .*);
`endif

    // rotation cells as the engine reports them in ID
    int          cells = 1;
    logic [31:0] id_expected = 32'h5152_D001;

    // clocks
    real clock_period = 1.0;
    real ring_period = 9.998;
    bit  clk_running = 1;
    bit  ring_clk_running = 1;
    bit  ring_on_clk = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clock_period))
            clock_period = 1.0;
        forever #(clock_period / 2.0) clk = clk_running ? ~clk : 1'b0;
    end

    // The ring clock runs 0.02% fast, so its edges walk across every phase of clk.
    initial begin
        #3.3;
        forever #(ring_period / 2.0) ring_clk_port = ring_clk_running ? ~ring_clk_port : 1'b0;
    end

    // The bench's side of the ring runs on clk while scan_mode puts the ring domain there.
    logic ring_clk;

    assign ring_clk = ring_on_clk ? clk : ring_clk_port;

    longint cycle = 0;
    longint ring_cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge ring_clk)
        ring_cycle <= ring_cycle + 1;

    // host, peers and bench ring hops
    axis_source u_host_in (
        .clk    (clk),
        .tdata  (s_axis_tdata),
        .tvalid (s_axis_tvalid),
        .tready (s_axis_tready),
        .tlast  (s_axis_tlast),
        .tuser  (s_axis_tuser)
    );

    axis_sink u_host_out (
        .clk          (clk),
        .reset_active (compute_reset_window),
        .tdata        (m_axis_tdata),
        .tvalid       (m_axis_tvalid),
        .tready       (m_axis_tready),
        .tlast        (m_axis_tlast),
        .tuser        (m_axis_tuser)
    );

    link_sender u_upstream (
        .clk    (clk),
        .data   (up_data),
        .valid  (up_valid),
        .ready  (up_ready),
        .last   (up_last),
        .credit (up_credit)
    );

    link_receiver u_downstream (
        .clk          (clk),
        .sender_reset (compute_reset_window),
        .data         (dn_data),
        .valid        (dn_valid),
        .ready        (dn_ready),
        .last         (dn_last),
        .credit       (dn_credit)
    );

    logic        hops_reset_n = 1'b0;
    logic        ring_source_valid = 1'b0;
    logic [47:0] ring_source_data = '0;
    logic        ring_sink_valid;
    logic [47:0] ring_sink_data;

    ring_hop_model u_hop_before (
        .ring_clk  (ring_clk),
        .reset_n   (hops_reset_n),
        .in_valid  (ring_source_valid),
        .in_data   (ring_source_data),
        .out_valid (ring_in_valid),
        .out_data  (ring_in_data)
    );

    ring_hop_model u_hop_after (
        .ring_clk  (ring_clk),
        .reset_n   (hops_reset_n),
        .in_valid  (ring_out_valid),
        .in_data   (ring_out_data),
        .out_valid (ring_sink_valid),
        .out_data  (ring_sink_data)
    );

    // failures

    int    errors = 0;
    string first_error = "";
    string first_error_test = "";
    string test_list = "workload";
    string test_name = "workload";
    int    seed = 1;
    int    watchdog_cycles = 400000;
    longint test_start = 0;
    bit    finishing = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors == 1) begin
            first_error = text;
            first_error_test = test_name;
        end
        if (errors <= 40)
            $display("ERROR cycle %0d [%s]: %s", cycle, test_name, text);
    endfunction

    task automatic finish_bench();
        finishing = 1;
        if (u_host_out.protocol_errors > 0)
            fail($sformatf("m_axis protocol: %s", u_host_out.last_error));
        if (u_downstream.protocol_errors > 0)
            fail($sformatf("dn link protocol: %s", u_downstream.first_error));
        if (ring_latency_faults > 0)
            fail($sformatf("%0d ring packets left the engine's hop at the wrong time", ring_latency_faults));
        $display("bench %s: %0d cycles, %0d errors", test_list, cycle, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %s", first_error_test, first_error);
        $finish;
    endtask

    // where the traffic stands, printed with a time-out
    function automatic void report_state();
        $display("  state: s_axis %0d words taken, %0d queued, tready %b | m_axis %0d blocks, in block %b, %0d expected | up %0d blocks sent, %0d queued, credit %b | dn %0d blocks, %0d expected, credit %b",
                 u_host_in.accepted, u_host_in.pending(), s_axis_tready, output_blocks, output_in_block,
                 expected_output.size(), u_upstream.blocks_sent, u_upstream.pending_blocks(), up_credit,
                 u_downstream.received_blocks, expected_forward.size(), dn_credit);
    endfunction

    // watchdog
    initial begin
        forever begin
            @(posedge clk);
            if (cycle - test_start > watchdog_cycles && !finishing) begin
                fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
                report_state();
                finish_bench();
            end
        end
    end

    // Bounded wait on a condition. A time-out ends the run, because the engine
    // is stuck and every later check would only repeat it.
    `define WAIT_CYCLES(condition, limit, what) \
        begin \
            automatic int waited = 0; \
            while (!(condition)) begin \
                @(posedge clk); \
                waited++; \
                if (waited > (limit)) begin \
                    fail($sformatf("timed out after %0d cycles waiting for %s", waited, what)); \
                    report_state(); \
                    finish_bench(); \
                end \
            end \
        end

    // test vectors

    localparam int CASE_LIMIT = 16;
    localparam int FILE_STRIDE = 4096;
    localparam int VECTOR_LIMIT = 7;

    localparam int F_CHANNEL      = 0;
    localparam int F_VECTORS      = 1;
    localparam int F_PEER         = 2;
    localparam int F_OFF_FINISHED = 3;
    localparam int F_OFF_FORWARD  = 4;
    localparam int F_OFF_RESULTS  = 5;
    localparam int F_ON_FINISHED  = 6;
    localparam int F_ON_FORWARD   = 7;
    localparam int F_ON_RESULTS   = 8;
    localparam int F_ERROR        = 9;

    localparam int FILE_OFFSET [0:8] = '{0, 513, 744, 1257, 1722, 2235, 2298, 2763, 3276};

    logic [63:0] case_words [0:CASE_LIMIT*FILE_STRIDE-1];
    logic [63:0] index_words [0:CASE_LIMIT];
    int          case_count = 0;
    int          case_vectors [CASE_LIMIT];
    logic [7:0]  case_status_off [CASE_LIMIT];
    logic [7:0]  case_status_on [CASE_LIMIT];

    task automatic load_file(input int number, input int file, input string name, input int words);
        automatic int base = number * FILE_STRIDE + FILE_OFFSET[file];
        $readmemh($sformatf("tests/cases/case_%02d/%s", number, name), case_words, base, base + words - 1);
    endtask

    task automatic load_cases();
        for (int i = 0; i < CASE_LIMIT * FILE_STRIDE; i++)
            case_words[i] = '0;
        $readmemh("tests/cases/index.hex", index_words);
        case_count = int'(index_words[0]);
        if (case_count < 14 || case_count > CASE_LIMIT)
            fail($sformatf("tests/cases/index.hex lists %0d cases", case_count));
        for (int k = 0; k < case_count && k < CASE_LIMIT; k++) begin
            automatic logic [63:0] entry = index_words[k + 1];
            automatic int number = int'(entry[7:0]);
            automatic int vectors = int'(entry[15:8]);
            if (number != k || vectors > VECTOR_LIMIT)
                fail($sformatf("index entry %0d is %h", k, entry));
            case_vectors[k] = vectors;
            case_status_off[k] = entry[23:16];
            case_status_on[k] = entry[31:24];
            load_file(k, F_CHANNEL, "channel.hex", 513);
            load_file(k, F_PEER, "peer.hex", 513);
            load_file(k, F_OFF_FINISHED, "off_finished.hex", 465);
            load_file(k, F_OFF_FORWARD, "off_forward.hex", 513);
            load_file(k, F_ON_FINISHED, "on_finished.hex", 465);
            load_file(k, F_ON_FORWARD, "on_forward.hex", 513);
            if (vectors > 0) begin
                load_file(k, F_VECTORS, "vectors.hex", 33 * vectors);
                load_file(k, F_OFF_RESULTS, "off_results.hex", 9 * vectors);
                load_file(k, F_ON_RESULTS, "on_results.hex", 9 * vectors);
            end
            if (!is_header(case_words[k * FILE_STRIDE]) || !is_header(case_words[k * FILE_STRIDE + FILE_OFFSET[F_ON_FINISHED]]))
                fail($sformatf("case %0d did not load", k));
        end
    endtask

    // Sequence numbers run a fixed distance ahead of the tone numbers unless a
    // test gives its own, so that every test keeps the order of its tones.
    logic [15:0] sequence_offset = 16'h3C00;

    function automatic logic [15:0] sequence_of(input logic [15:0] tone, input int sequence_number);
        return sequence_number >= 0 ? 16'(sequence_number) : tone + sequence_offset;
    endfunction

    // A word of a case file. Header words take the tone and sequence numbers the test sends the case as.
    function automatic logic [63:0] case_word(input int number, input int file, input int index,
                                              input bit header_word, input logic [15:0] tone,
                                              input int sequence_number = -1);
        automatic logic [63:0] word = case_words[number * FILE_STRIDE + FILE_OFFSET[file] + index];
        if (header_word) begin
            word[15:0] = tone;
            word[47:32] = sequence_of(tone, sequence_number);
        end
        return word;
    endfunction

    // expected blocks

    typedef struct {
        int          number;
        int          file;
        int          first;
        int          length;
        logic [15:0] tone;
        logic [15:0] sequence_number;
        logic        user;
    } block_t;

    block_t expected_output [$];
    block_t expected_errors [$];
    block_t expected_forward [$];
    logic [5:0] expected_status = '0;

    function automatic logic [63:0] block_word(input block_t block, input int index);
        if (block.file == F_ERROR)
            return index == 0 ? {MARKER, 16'h0000, KIND_RESULTS, 8'h01, block.tone} : 64'h0;
        return case_word(block.number, block.file, block.first + index, index == 0, block.tone, block.sequence_number);
    endfunction

    function automatic string block_name(input block_t block);
        case (block.file)
            F_OFF_FINISHED, F_ON_FINISHED: return $sformatf("finished rows of tone %0d (case %0d)", block.tone, block.number);
            F_OFF_RESULTS, F_ON_RESULTS:   return $sformatf("results %0d of tone %0d (case %0d)", block.first / 9, block.tone, block.number);
            F_OFF_FORWARD, F_ON_FORWARD:   return $sformatf("forwarded block of tone %0d (case %0d)", block.tone, block.number);
            F_ERROR:                       return $sformatf("error result of tone %0d", block.tone);
            default:                       return "block";
        endcase
    endfunction

    int finished_target [int];

    function automatic void expect_tone(input int number, input logic [15:0] tone, input bit merge,
                                        input bit forward, input int vectors, input int sequence_number = -1);
        automatic block_t block;
        finished_target[int'(tone)] = finished_count(tone) + 1;
        block.number = number;
        block.tone = tone;
        block.sequence_number = sequence_of(tone, sequence_number);
        block.file = merge ? F_ON_FINISHED : F_OFF_FINISHED;
        block.first = 0;
        block.length = FINISHED_WORDS + 1;
        block.user = 1'b0;
        expected_output.push_back(block);
        for (int v = 0; v < vectors; v++) begin
            block.file = merge ? F_ON_RESULTS : F_OFF_RESULTS;
            block.first = v * (RESULT_WORDS + 1);
            block.length = RESULT_WORDS + 1;
            block.user = 1'b1;
            expected_output.push_back(block);
        end
        if (forward) begin
            block.file = merge ? F_ON_FORWARD : F_OFF_FORWARD;
            block.first = 0;
            block.length = BLOCK_WORDS + 1;
            block.user = 1'b0;
            expected_forward.push_back(block);
        end
        expected_status |= merge ? case_status_on[number][5:0] : case_status_off[number][5:0];
    endfunction

    function automatic void expect_error_result(input logic [15:0] tone);
        automatic block_t block;
        block.number = -1;
        block.file = F_ERROR;
        block.first = 0;
        block.length = RESULT_WORDS + 1;
        block.tone = tone;
        block.sequence_number = 16'h0000;
        block.user = 1'b1;
        expected_errors.push_back(block);
        expected_status[4] = 1'b1;
    endfunction

    function automatic void forget_expectations();
        expected_output.delete();
        expected_errors.delete();
        expected_forward.delete();
    endfunction

    // host side: input stream

    function automatic void send_channel(input int number, input logic [15:0] tone, input int sequence_number = -1);
        for (int i = 0; i <= BLOCK_WORDS; i++)
            u_host_in.push(case_word(number, F_CHANNEL, i, i == 0, tone, sequence_number), i == BLOCK_WORDS, 1'b0);
    endfunction

    // The engine ignores the sequence field of a host vector, so the bench
    // fills it with the complement of the tone's usual number.
    function automatic void send_vector(input int number, input int vector, input logic [15:0] tone);
        for (int i = 0; i <= VECTOR_WORDS; i++)
            u_host_in.push(case_word(number, F_VECTORS, vector * (VECTOR_WORDS + 1) + i, i == 0, tone,
                                     int'(~sequence_of(tone, -1))),
                           i == VECTOR_WORDS, 1'b1);
    endfunction

    function automatic void send_peer(input int number, input logic [15:0] tone, input int sequence_number = -1);
        for (int i = 0; i <= BLOCK_WORDS; i++)
            u_upstream.push(case_word(number, F_PEER, i, i == 0, tone, sequence_number), i == BLOCK_WORDS);
        u_upstream.end_block();
    endfunction

    // output stream checker

    bit     output_in_block = 0;
    bit     output_known = 0;
    block_t output_block;
    int     output_index = 0;
    int     output_mismatches = 0;
    logic   output_user = 1'b0;
    logic [7:0] output_kind = 8'h00;
    int     output_blocks = 0;
    int     finished_headers [int];
    longint finished_header_cycle [int];
    int     results_blocks = 0;
    longint results_last_cycle = 0;
    longint input_last_cycle = 0;

    function automatic int finished_count(input logic [15:0] tone);
        return finished_headers.exists(int'(tone)) ? finished_headers[int'(tone)] : 0;
    endfunction

    function automatic void output_header(input logic [63:0] data, input logic last, input logic user);
        automatic logic [7:0] kind = data[31:24];
        output_in_block = 1;
        output_index = 0;
        output_known = 0;
        output_mismatches = 0;
        output_user = user;
        output_kind = kind;
        if (last)
            fail($sformatf("m_axis_tlast on the header %h", data));

        if (expected_output.size() > 0 && block_word(expected_output[0], 0) == data) begin
            output_block = expected_output.pop_front();
            output_known = 1;
        end else begin
            foreach (expected_errors[i]) begin
                if (!output_known && block_word(expected_errors[i], 0) == data) begin
                    output_block = expected_errors[i];
                    expected_errors.delete(i);
                    output_known = 1;
                end
            end
        end

        if (!output_known) begin
            if (expected_output.size() > 0)
                fail($sformatf("m_axis block %h where %s (%h) was expected", data,
                               block_name(expected_output[0]), block_word(expected_output[0], 0)));
            else
                fail($sformatf("m_axis block %h was not expected", data));
        end else if (user !== output_block.user) begin
            fail($sformatf("m_axis_tuser %b on the header of %s", user, block_name(output_block)));
        end

        if (kind == KIND_FINISHED && data[23:16] == 8'h00) begin
            finished_headers[int'(data[15:0])] = finished_count(data[15:0]) + 1;
            finished_header_cycle[int'(data[15:0])] = cycle;
        end
    endfunction

    function automatic void output_payload(input logic [63:0] data, input logic last, input logic user);
        output_index++;
        if (user !== output_user)
            fail($sformatf("m_axis_tuser changed inside a block at word %0d", output_index));

        // A reciprocal field of a zero diagonal is 0x8000_0000, so only those words may carry the marker.
        if (is_header(data) && !(output_kind == KIND_FINISHED && output_index > FINISHED_WORDS - 8))
            fail($sformatf("m_axis payload word %0d of a block of kind %h carries the marker: %h", output_index - 1,
                           output_kind, data));
        if (output_known) begin
            automatic logic [63:0] expected = block_word(output_block, output_index);
            automatic bit expected_last = output_index == output_block.length - 1;
            if (output_index >= output_block.length) begin
                if (output_index == output_block.length)
                    fail($sformatf("%s runs past its %0d payload words", block_name(output_block), output_block.length - 1));
            end else if (data !== expected || last !== expected_last) begin
                automatic string expected_flag = expected_last ? " with tlast" : "";
                automatic string got_flag = last ? " with tlast" : "";
                output_mismatches++;
                if (output_mismatches <= 4)
                    fail($sformatf("%s, payload word %0d: expected %h%s, got %h%s", block_name(output_block),
                                   output_index - 1, expected, expected_flag, data, got_flag));
            end
        end
        if (last) begin
            output_in_block = 0;
            output_blocks++;
            if (output_known && output_block.user) begin
                results_blocks++;
                results_last_cycle = cycle;
            end
        end
    endfunction

    always @(posedge clk)
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && s_axis_tlast === 1'b1)
            input_last_cycle = cycle;

    always @(posedge clk) begin
        if (compute_reset_window) begin
            // a reset cuts the block in progress, and nothing of it is sent again
            output_in_block = 0;
        end else if (m_axis_tvalid && m_axis_tready) begin
            if (!output_in_block) begin
                if (is_header(m_axis_tdata))
                    output_header(m_axis_tdata, m_axis_tlast, m_axis_tuser);
                else
                    fail($sformatf("m_axis word %h outside a block", m_axis_tdata));
            end else begin
                output_payload(m_axis_tdata, m_axis_tlast, m_axis_tuser);
            end
        end
    end

    // downstream link checker

    int forwarded_blocks = 0;

    always @(posedge clk) begin
        while (u_downstream.received.size() >= BLOCK_WORDS + 1) begin
            automatic logic [63:0] words [$];
            automatic int mismatches = 0;
            for (int i = 0; i <= BLOCK_WORDS; i++)
                words.push_back(u_downstream.received.pop_front());
            forwarded_blocks++;
            if (expected_forward.size() == 0) begin
                fail($sformatf("dn block %h was not expected", words[0]));
            end else begin
                automatic block_t block = expected_forward.pop_front();
                if (words[0] !== block_word(block, 0)) begin
                    fail($sformatf("dn block %h where %s (%h) was expected", words[0], block_name(block), block_word(block, 0)));
                end else begin
                    for (int i = 1; i <= BLOCK_WORDS; i++) begin
                        if (words[i] !== block_word(block, i)) begin
                            mismatches++;
                            if (mismatches <= 4)
                                fail($sformatf("%s, payload word %0d: expected %h, got %h", block_name(block), i - 1,
                                               block_word(block, i), words[i]));
                        end
                    end
                end
            end
        end
    end

    // Each dn_* header must be that of the next expected block, so a block
    // sent out of order or twice is reported at its header.
    logic [15:0] dn_tone = '0;
    int          dn_words = 0;
    int          dn_headers [int];

    function automatic int dn_header_count(input logic [15:0] tone);
        return dn_headers.exists(int'(tone)) ? dn_headers[int'(tone)] : 0;
    endfunction

    always @(posedge clk)
        if (!compute_reset_window && dn_valid === 1'b1 && dn_ready === 1'b1) begin
            if (is_header(dn_data)) begin
                if (expected_forward.size() == 0)
                    fail($sformatf("dn header %h while no block is expected", dn_data));
                else if (dn_data !== block_word(expected_forward[0], 0))
                    fail($sformatf("dn header %h where %s (%h) is next", dn_data, block_name(expected_forward[0]),
                                   block_word(expected_forward[0], 0)));
                dn_tone = dn_data[15:0];
                dn_words = 0;
                dn_headers[int'(dn_data[15:0])] = dn_header_count(dn_data[15:0]) + 1;
            end else begin
                dn_words++;
            end
        end

    // port rules in reset and on the upstream link

    int  credit_high_cycles = 0;
    bit  credit_rose_from_low = 0;
    bit  quiet_checks = 1;

    always @(posedge clk) begin
        if (quiet_checks && compute_quiet) begin
            if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || up_ready !== 1'b0 ||
                up_credit !== 1'b0 || dn_valid !== 1'b0)
                fail($sformatf("compute ports active in reset (edge %0d after the fall, %0d after the rise): s_axis_tready %b m_axis_tvalid %b up_ready %b up_credit %b dn_valid %b",
                               fall_edge, rise_edge, s_axis_tready, m_axis_tvalid, up_ready, up_credit, dn_valid));
        end

        // up_ready comes no earlier than three cycles after a rise of up_credit
        if (up_credit === 1'b1)
            credit_high_cycles = credit_high_cycles < 1000 ? credit_high_cycles + 1 : 1000;
        else
            credit_high_cycles = 0;
        if (!compute_reset_window && up_credit === 1'b1 && up_ready === 1'b1 && credit_high_cycles <= 3 &&
            credit_rose_from_low)
            fail($sformatf("up_ready high %0d cycles after up_credit rose", credit_high_cycles - 1));
    end

    // Only a rise from a low credit is held to the three-cycle rule.
    always @(posedge clk) begin
        if (up_credit !== 1'b1)
            credit_rose_from_low <= 1;
        else if (credit_high_cycles > 3)
            credit_rose_from_low <= 0;
    end

    // upstream credit edges and block ends, by the cycle they were sampled in
    longint credit_fall_cycles [$];
    longint credit_rise_cycles [$];
    longint up_last_cycles [$];
    longint up_header_cycles [$];
    logic   credit_sampled = 1'b0;

    always @(posedge clk) begin
        if (!compute_reset_window) begin
            if (credit_sampled === 1'b1 && up_credit !== 1'b1)
                credit_fall_cycles.push_back(cycle);
            if (credit_sampled !== 1'b1 && up_credit === 1'b1)
                credit_rise_cycles.push_back(cycle);
            if (up_valid === 1'b1 && up_ready === 1'b1) begin
                if (up_last === 1'b1)
                    up_last_cycles.push_back(cycle);
                if (is_header(up_data))
                    up_header_cycles.push_back(cycle);
            end
        end
        credit_sampled = up_credit;
    end

    function automatic int credit_falls_between(input longint first, input longint last);
        automatic int count = 0;
        foreach (credit_fall_cycles[i])
            if (credit_fall_cycles[i] > first && credit_fall_cycles[i] <= last)
                count++;
        return count;
    endfunction

    // ring reset edges, counted as for rst_n
    int ring_low_edges = 0;
    int ring_high_edges = 1000;
    int ring_fall_edge;
    int ring_rise_edge;

    assign ring_fall_edge = ring_rst_n ? 0 : ring_low_edges + 1;
    assign ring_rise_edge = ring_rst_n ? ring_high_edges + 1 : 0;

    always @(posedge ring_clk) begin
        ring_low_edges <= ring_rst_n ? 0 : (ring_low_edges < 1000 ? ring_low_edges + 1 : 1000);
        ring_high_edges <= !ring_rst_n ? 0 : (ring_high_edges < 1000 ? ring_high_edges + 1 : 1000);
        if (quiet_checks && reset_applied && (ring_fall_edge >= 5 || (ring_rise_edge >= 1 && ring_rise_edge <= 5)) &&
            ring_out_valid !== 1'b0)
            fail($sformatf("ring_out_valid high in ring reset (edge %0d after the fall, %0d after the rise)",
                           ring_fall_edge, ring_rise_edge));
    end

    // Every output comes from a register, so it may change only just after
    // its clock's rising edge. A reset pin that acts between edges shows here.
    realtime clk_edge_time = 0;
    realtime ring_edge_time = 0;
    bit      edge_checks = 1;

    always @(posedge clk)
        clk_edge_time = $realtime;

    always @(posedge ring_clk_port)
        ring_edge_time = $realtime;

    always @(s_axis_tready or m_axis_tvalid or m_axis_tdata or m_axis_tlast or m_axis_tuser or up_ready or up_credit or
             dn_valid or dn_data or dn_last)
        if (edge_checks && reset_applied && clk_running && $realtime - clk_edge_time > 0.25 * clock_period)
            fail($sformatf("a compute port changed %.3f ns after the clk edge (rst_n %b)", $realtime - clk_edge_time,
                           rst_n));

    always @(ring_out_valid or ring_out_data)
        if (edge_checks && reset_applied && ring_clk_running && !ring_on_clk &&
            $realtime - ring_edge_time > 0.25 * ring_period)
            fail($sformatf("a ring port changed %.3f ns after the ring_clk edge (ring_rst_n %b)",
                           $realtime - ring_edge_time, ring_rst_n));

    // register ring master

    localparam int RING_LATENCY = 4;
    localparam int HOP_BEFORE = 0;
    localparam int HOP_ENGINE = 1;
    localparam int HOP_AFTER = 2;

    localparam logic [7:0] REG_ID           = 8'h00;
    localparam logic [7:0] REG_CONFIG       = 8'h01;
    localparam logic [7:0] REG_STATUS       = 8'h02;
    localparam logic [7:0] REG_TONES_DONE   = 8'h03;
    localparam logic [7:0] REG_LAST_TONE    = 8'h04;
    localparam logic [7:0] REG_LOCAL_CYCLES = 8'h05;

    localparam logic [1:0] RING_OK       = 2'd0;
    localparam logic [1:0] RING_BUSY     = 2'd1;
    localparam logic [1:0] RING_IN_RESET = 2'd2;
    localparam logic [1:0] RING_BAD      = 2'd3;

    logic [47:0] ring_pending [$];
    int          ring_pending_id [$];
    logic [47:0] ring_answers [int];
    bit          ring_lost [int];
    int          ring_next_id = 0;
    bit          ring_loss_allowed = 0;
    int          ring_edge = 0;
    int          ring_latency_faults = 0;

    // packets on their way round: id, packet and the edge they were sent at
    int          flight_id [$];
    logic [47:0] flight_packet [$];
    int          flight_edge [$];

    always @(posedge ring_clk) begin

        // Every packet comes back exactly RING_LATENCY edges after it was sent.
        // Packets keep their order on the ring, so an arrival belongs to the
        // oldest packet in flight with its operation and address. One that
        // comes back an edge or two off is still delivered, so the test goes
        // on, and counted as a fault.
        if (ring_sink_valid === 1'b1) begin
            automatic int found = -1;
            foreach (flight_edge[i])
                if (found < 0 && flight_edge[i] >= ring_edge - RING_LATENCY - 2 && flight_edge[i] <= ring_edge - 2 &&
                    flight_packet[i][44] == ring_sink_data[44] && flight_packet[i][39:32] == ring_sink_data[39:32])
                    found = i;
            if (found < 0) begin
                fail($sformatf("ring packet %h came back out of any slot", ring_sink_data));
            end else begin
                if (flight_edge[found] != ring_edge - RING_LATENCY) begin
                    ring_latency_faults++;
                    if (ring_latency_faults <= 3)
                        fail($sformatf("ring packet %h came back %0d ring cycles after it was sent, expected %0d (the engine's hop took %0d)",
                                       ring_sink_data, ring_edge - flight_edge[found], RING_LATENCY,
                                       ring_edge - flight_edge[found] - RING_LATENCY + 1));
                end
                ring_answers[flight_id[found]] = ring_sink_data;
                flight_id.delete(found);
                flight_packet.delete(found);
                flight_edge.delete(found);
            end
        end
        while (flight_edge.size() > 0 && flight_edge[0] < ring_edge - RING_LATENCY - 2) begin
            ring_lost[flight_id[0]] = 1;
            if (!ring_loss_allowed)
                fail($sformatf("ring packet %h was lost", flight_packet[0]));
            void'(flight_id.pop_front());
            void'(flight_packet.pop_front());
            void'(flight_edge.pop_front());
        end

        if (ring_pending.size() > 0) begin
            flight_id.push_back(ring_pending_id.pop_front());
            flight_packet.push_back(ring_pending.pop_front());
            flight_edge.push_back(ring_edge);
            ring_source_valid <= 1'b1;
            ring_source_data <= flight_packet[flight_packet.size() - 1];
        end else begin
            ring_source_valid <= 1'b0;
        end
        ring_edge++;
    end

    function automatic logic [47:0] ring_request(input int hops, input bit write, input logic [7:0] address,
                                                 input logic [31:0] data);
        return {1'b0, 2'b00, write, hops[3:0], address, data};
    endfunction

    function automatic int ring_post(input logic [47:0] packet);
        automatic int id = ring_next_id++;
        ring_pending.push_back(packet);
        ring_pending_id.push_back(id);
        return id;
    endfunction

    task automatic ring_wait(input int id, output logic [47:0] answer, output bit lost);
        automatic int waited = 0;
        while (!ring_answers.exists(id) && !ring_lost.exists(id)) begin
            @(posedge ring_clk);
            waited++;
            if (waited > 200) begin
                fail($sformatf("ring request %0d never came back", id));
                break;
            end
        end
        lost = ring_lost.exists(id);
        answer = ring_answers.exists(id) ? ring_answers[id] : '0;
    endtask

    task automatic ring_access(input int hops, input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [47:0] answer, output bit lost);
        automatic int id = ring_post(ring_request(hops, write, address, data));
        ring_wait(id, answer, lost);
    endtask

    // A response must echo the operation and address, with a hop count of 0.
    function automatic void check_answer(input logic [47:0] request, input logic [47:0] answer,
                                         input logic [1:0] status, input bit check_data, input logic [31:0] data,
                                         input string what);
        if (answer[47] !== 1'b1 || answer[44] !== request[44] || answer[43:40] !== 4'd0 ||
            answer[39:32] !== request[39:32])
            fail($sformatf("%s: request %h answered %h", what, request, answer));
        else if (answer[46:45] !== status)
            fail($sformatf("%s: status %0d, expected %0d (answer %h)", what, answer[46:45], status, answer));
        else if (check_data && answer[31:0] !== data)
            fail($sformatf("%s: data %h, expected %h", what, answer[31:0], data));
    endfunction

    task automatic register_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] status);
        automatic logic [47:0] answer;
        automatic bit lost;
        ring_access(HOP_ENGINE, 1'b0, address, 32'h0, answer, lost);
        if (lost || answer[47] !== 1'b1 || answer[39:32] !== address || answer[44] !== 1'b0)
            fail($sformatf("read of register %h answered %h%s", address, answer, lost ? " (lost)" : ""));
        data = answer[31:0];
        status = answer[46:45];
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] status);
        automatic logic [47:0] answer;
        automatic bit lost;
        ring_access(HOP_ENGINE, 1'b1, address, data, answer, lost);
        if (lost || answer[47] !== 1'b1 || answer[39:32] !== address || answer[44] !== 1'b1 || answer[31:0] !== data)
            fail($sformatf("write of %h to register %h answered %h%s", data, address, answer, lost ? " (lost)" : ""));
        status = answer[46:45];
    endtask

    task automatic ring_idle(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    logic [31:0] config_value = '0;

    // CONFIG reaches the compute domain within 8 ring cycles of the answer.
    task automatic configure(input bit enable, input bit merge, input bit forward, input int vectors);
        automatic logic [1:0] status;
        config_value = {25'd0, 3'(vectors), 1'b0, forward, merge, enable};
        register_write(REG_CONFIG, config_value, status);
        if (status !== RING_OK)
            fail($sformatf("CONFIG write answered with status %0d", status));
        ring_idle(9);
    endtask

    task automatic read_checked(input logic [7:0] address, output logic [31:0] data);
        automatic logic [1:0] status;
        register_read(address, data, status);
        if (status !== RING_OK)
            fail($sformatf("read of register %h answered with status %0d", address, status));
    endtask

    // Sticky STATUS bits against the expectation, then cleared. Copies are at most 10 ring cycles old.
    task automatic check_status(input logic [5:0] expected, input string when);
        automatic logic [31:0] value;
        automatic logic [1:0] status;
        ring_idle(12);
        read_checked(REG_STATUS, value);
        if (value[5:0] !== expected)
            fail($sformatf("STATUS %h %s, expected sticky bits %h", value, when, expected));
        if (value[9] !== 1'b0 || value[31:10] !== '0 || value[7:6] !== '0)
            fail($sformatf("STATUS %h %s has bits set outside the sticky events and busy", value, when));
        register_write(REG_STATUS, 32'h3F, status);
        if (status !== RING_OK)
            fail($sformatf("STATUS clear %s answered with status %0d", when, status));
        ring_idle(12);
        read_checked(REG_STATUS, value);
        if (value[5:0] !== 6'h0)
            fail($sformatf("STATUS %h after the clear %s", value, when));
        expected_status = '0;
    endtask

    task automatic check_idle_status(input string when);
        automatic logic [31:0] value;
        ring_idle(12);
        read_checked(REG_STATUS, value);
        if (value[8] !== 1'b0)
            fail($sformatf("STATUS busy bit set %s with no tone in the engine (%h)", when, value));
    endtask

    // resets

    // Asserted asynchronously, away from both clock edges.
    task automatic compute_reset(input int cycles);
        @(posedge clk);
        #(clock_period * 0.3);
        rst_n = 1'b0;
        u_host_in.flush();
        repeat (cycles) @(posedge clk);
        #(clock_period * 0.4);
        rst_n = 1'b1;
    endtask

    // Both resets fall at 1 ns rather than start low, so that their
    // asynchronous assertion is an event in every simulator.
    task automatic start_bench();
        #1;
        rst_n = 1'b0;
        reset_applied = 1;
        ring_rst_n = 1'b0;
        hops_reset_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #(ring_period * 0.3);
        hops_reset_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (20) @(posedge clk);
        #(clock_period * 0.4);
        rst_n = 1'b1;
        ring_idle(6);
    endtask

    // A run can hold several tests. Each after the first starts again from
    // both resets, with the bench models idle and its own watchdog.
    task automatic restart_bench();
        @(posedge clk);
        #(clock_period * 0.3);
        rst_n = 1'b0;
        u_host_in.flush();
        u_upstream.clear();
        u_upstream.in_reset = 1;
        u_downstream.in_reset = 1;
        forget_expectations();
        finished_headers.delete();
        finished_header_cycle.delete();
        finished_target.delete();
        dn_headers.delete();
        output_blocks = 0;
        results_blocks = 0;
        u_upstream.blocks_sent = 0;
        u_upstream.blocks_started = 0;
        u_upstream.restarts = 0;
        u_upstream.rises = 0;
        u_downstream.headers_seen = 0;
        @(posedge ring_clk);
        #(ring_period * 0.3);
        ring_rst_n = 1'b0;
        hops_reset_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #(ring_period * 0.3);
        hops_reset_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (20) @(posedge clk);
        #(clock_period * 0.4);
        rst_n = 1'b1;

        u_host_in.gap_percent = 0;
        u_host_out.stall = 0;
        u_host_out.ready_percent = 100;
        u_upstream.in_reset = 0;
        u_upstream.hold = 0;
        u_upstream.gap_percent = 0;
        u_downstream.in_reset = 0;
        u_downstream.stall = 0;
        u_downstream.ready_percent = 100;
        u_downstream.hold_cycles = 20;
        expected_status = '0;
        config_value = '0;
        ring_idle(6);
        test_start = cycle;
    endtask

    // waiting on the engine

    function automatic bit outputs_done();
        return expected_output.size() == 0 && expected_errors.size() == 0 && expected_forward.size() == 0 &&
               !output_in_block && u_host_in.pending() == 0;
    endfunction

    int tone_cycle_bound = 0;

    task automatic wait_outputs(input int limit, input string what);
        `WAIT_CYCLES(outputs_done(), limit, what)
    endtask

    // the expected blocks alone, for a test whose host is stalled on purpose
    task automatic wait_expected(input int limit, input string what);
        `WAIT_CYCLES(expected_output.size() == 0 && expected_errors.size() == 0 && !output_in_block, limit, what)
    endtask

    // until the finished-row header of the tone's latest expectation has left
    task automatic wait_tone(input logic [15:0] tone, input int limit);
        automatic int target = finished_target.exists(int'(tone)) ? finished_target[int'(tone)] : 1;
        `WAIT_CYCLES(finished_count(tone) >= target, limit, $sformatf("the finished rows of tone %0d", tone))
    endtask

    // One host vector with nothing else in flight. The tone's finished rows and
    // forwarded block have left, and m_axis is always ready. The figure runs
    // from the vector's last word on s_axis to the last word of its results,
    // and the specification bounds it at 960 cycles.
    localparam int SOLVE_CYCLE_BOUND = 960;
    longint solve_cycles = 0;

    task automatic solve_alone(input int number, input logic [15:0] tone, input int vectors);
        automatic int results_before;

        `WAIT_CYCLES(expected_output.size() == vectors && expected_forward.size() == 0 && !output_in_block &&
                     u_host_in.pending() == 0, tone_cycle_bound, "the engine to go idle before the solve")
        repeat (20) @(posedge clk);
        results_before = results_blocks;
        send_vector(number, 0, tone);
        `WAIT_CYCLES(results_blocks > results_before, tone_cycle_bound, "the results of the vector solved alone")
        solve_cycles = results_last_cycle - input_last_cycle;
        $display("FIGURE solve_cycles %0d", solve_cycles);
        if (solve_cycles > SOLVE_CYCLE_BOUND)
            fail($sformatf("a vector solved alone took %0d cycles, more than %0d", solve_cycles, SOLVE_CYCLE_BOUND));
        for (int v = 1; v < vectors; v++)
            send_vector(number, v, tone);
    endtask

    // Tones in order, with the host's ordering rule: rows of three tones
    // ahead, and each tone's vectors once its finished-row header has left.
    int     plan_number [64];
    int     plan_tone [64];
    int     plan_sequence [64];
    int     plan_count = 0;

    function automatic void plan_clear();
        plan_count = 0;
    endfunction

    function automatic void plan_add(input int number, input int tone, input int sequence_number = -1);
        plan_number[plan_count] = number;
        plan_tone[plan_count] = tone;
        plan_sequence[plan_count] = sequence_number;
        plan_count++;
    endfunction

    task automatic run_plan(input bit merge, input bit forward, input bit peer, input int vectors,
                            input bit measure_solve = 0);
        for (int n = 0; n < plan_count; n++) begin
            expect_tone(plan_number[n], plan_tone[n], merge, forward, vectors, plan_sequence[n]);
            if (peer)
                send_peer(plan_number[n], plan_tone[n], plan_sequence[n]);
        end
        for (int n = 0; n < plan_count && n < 3; n++)
            send_channel(plan_number[n], plan_tone[n], plan_sequence[n]);
        for (int n = 0; n < plan_count; n++) begin
            wait_tone(plan_tone[n], tone_cycle_bound * 3);
            if (measure_solve && n == plan_count - 1)
                solve_alone(plan_number[n], plan_tone[n], vectors);
            else
                for (int v = 0; v < vectors; v++)
                    send_vector(plan_number[n], v, plan_tone[n]);
            if (n + 3 < plan_count)
                send_channel(plan_number[n + 3], plan_tone[n + 3], plan_sequence[n + 3]);
        end
        wait_outputs(tone_cycle_bound, "the last outputs of the tones");
    endtask

    // tests

`include "qrd_tb_tests.svh"

    initial begin
        automatic logic [31:0] id_value;

        automatic string names [$];
        automatic int first = 0;

        void'($value$plusargs("test=%s", test_list));
        for (int i = 0; i <= test_list.len(); i++)
            if (i == test_list.len() || test_list[i] == "+") begin
                names.push_back(test_list.substr(first, i - 1));
                first = i + 1;
            end
        void'($value$plusargs("seed=%d", seed));
        u_host_in.random_state = seed_state(seed, 1);
        u_host_out.random_state = seed_state(seed, 2);
        u_upstream.random_state = seed_state(seed, 3);
        u_downstream.random_state = seed_state(seed, 4);

        load_cases();
        start_bench();

        read_checked(REG_ID, id_value);
        if (id_value[31:2] !== 30'h1454_B400 || id_value[1:0] == 2'd0)
            fail($sformatf("ID reads %h, expected 0x5152_D000 plus 1 to 3 rotation cells", id_value));
        else
            cells = int'(id_value[1:0]);
`ifdef BENCH_ROTATION_CELLS
        if (cells != `BENCH_ROTATION_CELLS)
            fail($sformatf("ID reports %0d rotation cells in a build with %0d", cells, `BENCH_ROTATION_CELLS));
`endif
        id_expected = 32'h5152_D000 + cells;

        // A tone with a full merge takes about 15,000 cycles at two cells and scales inversely.
        tone_cycle_bound = 20000 * 2 / cells;

        foreach (names[i]) begin
            test_name = names[i];
            if (i > 0)
                restart_bench();
            case (test_name)
                "workload":      test_workload();
                "links":         test_links();
                "link_reset":    test_link_reset();
                "resets":        test_resets();
                "ring":          test_ring();
                "store": begin
                    test_vectors();
                    test_store();
                end
                "arith":         test_arith();
                "backpressure":  test_backpressure();
                "malformed":     test_malformed();
                "credit":        test_credit();
                "sequence":      test_sequence();
                "forward_order": test_forward_order();
                "merge_hold":    test_merge_hold();
                "enable_drain":  test_enable_drain();
                "config_wait":   test_config_wait();
                "config_held":   test_config_held();
                "credit_rise":   test_credit_rise();
                "credit_drop":   test_credit_drop();
                "clamp_tlast":   test_clamp_tlast();
                default:         fail($sformatf("no test named %s", test_name));
            endcase
            $display("test %s ended at cycle %0d, %0d errors so far", test_name, cycle, errors);
        end

        finish_bench();
    end

endmodule
