// Test sequences of qrd_tb, included inside the module

    // Cycles of a local step with no skipped rotation, if the cells never idle
    // except in the last round of a row.
    function automatic int local_floor_cycles();
        automatic int total = 0;
        for (int j = 0; j < 16; j++)
            total += (15 - j) * 2 * ((64 - j + cells - 1) / cells);
        return total;
    endfunction

    // sustained workload

    task automatic test_workload();
        automatic logic [31:0] local_cycles;
        automatic logic [31:0] value;
        automatic longint header [6];
        automatic longint interval;
        automatic longint residual_interval;

        watchdog_cycles = 10 * tone_cycle_bound;
        configure(1, 1, 1, 2);
        plan_clear();
        for (int k = 0; k < 6; k++)
            plan_add(k, k);
        run_plan(1, 1, 1, 2, 1);

        for (int k = 0; k < 6; k++)
            header[k] = finished_header_cycle.exists(k) ? finished_header_cycle[k] : 0;
        interval = (header[4] - header[1]) / 3;
        residual_interval = header[5] - header[4];

        read_checked(REG_LOCAL_CYCLES, local_cycles);
        $display("FIGURE local_cycles %0d", local_cycles[15:0]);
        $display("FIGURE rotation_cells %0d", cells);
        $display("FIGURE tone_interval_cycles %0d", interval);
        $display("tone interval %0d cycles with full merges, %0d with a residual peer block", interval, residual_interval);

        if (local_cycles[31:16] !== '0 || local_cycles[15:0] < local_floor_cycles())
            fail($sformatf("LOCAL_CYCLES reads %0d, below the floor of %0d cycles at %0d cells",
                           local_cycles, local_floor_cycles(), cells));
        if (local_cycles[15:0] > interval)
            fail($sformatf("LOCAL_CYCLES %0d exceeds the tone interval of %0d cycles", local_cycles[15:0], interval));

        // A residual block is zero in columns 0 to 15, so its merge skips every
        // rotation. Half a full merge (7,344 pairs) on top of the local step means it did not.
        if (residual_interval > local_cycles[15:0] + 7344 / cells)
            fail($sformatf("tone 5 (residual peer block) took %0d cycles against %0d for its local step",
                           residual_interval, local_cycles[15:0]));

        ring_idle(12);
        read_checked(REG_TONES_DONE, value);
        if (value !== 32'd6)
            fail($sformatf("TONES_DONE reads %0d after six tones", value));
        read_checked(REG_LAST_TONE, value);
        if (value !== 32'd5)
            fail($sformatf("LAST_TONE reads %0d, expected 5", value));
        check_idle_status("after the workload");
        check_status(expected_status, "after the workload");
    endtask

    // merge and forwarding settings, tone numbers at the merge

    bit credit_seen = 0;

    always @(posedge clk)
        if (up_credit === 1'b1)
            credit_seen <= 1;

    task automatic test_links();
        automatic logic [31:0] value;

        watchdog_cycles = 12 * tone_cycle_bound;

        // merge off, forwarding on: the local rows go downstream
        configure(1, 0, 1, 2);
        credit_seen = 0;
        plan_clear();
        plan_add(6, 0);
        run_plan(0, 1, 0, 2);
        if (credit_seen)
            fail("up_credit rose with the merge off");

        // merge on, forwarding on: the residual goes downstream
        configure(1, 1, 1, 2);
        plan_clear();
        plan_add(8, 1);
        run_plan(1, 1, 1, 2);

        // merge on, forwarding off
        configure(1, 1, 0, 2);
        plan_clear();
        plan_add(7, 2);
        run_plan(1, 0, 1, 2);

        // merge off, forwarding off
        configure(1, 0, 0, 2);
        plan_clear();
        plan_add(9, 3);
        run_plan(0, 0, 0, 2);
        check_status(expected_status, "after the four settings");

        // Merge switched on at tone 40 while the peer is at tone 0: the peer's block is older and dropped.
        configure(1, 1, 1, 2);
        send_peer(1, 0);
        send_peer(0, 40);
        plan_clear();
        plan_add(0, 40);
        run_plan(1, 1, 0, 2);
        expected_status[1] = 1'b1;
        if (u_upstream.blocks_sent != 4)
            fail($sformatf("the upstream peer sent %0d blocks, expected 4", u_upstream.blocks_sent));

        // Local tone 41 is older than the peer's 42, so tone 41 is dropped and 42 merges.
        expect_tone(3, 42, 1, 1, 2);
        send_peer(3, 42);
        send_channel(2, 41);
        send_channel(3, 42);
        wait_tone(42, 3 * tone_cycle_bound);
        for (int v = 0; v < 2; v++)
            send_vector(3, v, 42);
        wait_outputs(tone_cycle_bound, "the outputs of tone 42");
        expected_status[1] = 1'b1;

        ring_idle(12);
        read_checked(REG_TONES_DONE, value);
        if (value !== 32'd6)
            fail($sformatf("TONES_DONE reads %0d after six finished tones and one dropped", value));
        read_checked(REG_LAST_TONE, value);
        if (value !== 32'd42)
            fail($sformatf("LAST_TONE reads %0d, expected 42", value));
        check_status(expected_status, "after the tone mismatches");
    endtask

    // each side of a link reset alone

    task automatic wait_sender_words(input int words, input string what);
        `WAIT_CYCLES(u_upstream.sending && u_upstream.position >= words, 2 * tone_cycle_bound, what)
    endtask

    task automatic finish_tone(input int number, input logic [15:0] tone, input int vectors);
        wait_tone(tone, 3 * tone_cycle_bound);
        for (int v = 0; v < vectors; v++)
            send_vector(number, v, tone);
        wait_outputs(2 * tone_cycle_bound, $sformatf("the outputs of tone %0d", tone));
    endtask

    task automatic test_link_reset();
        automatic longint restart_cycle;
        automatic int lasts;
        automatic int headers;
        automatic int sent;
        automatic int restarts;
        automatic int base;

        watchdog_cycles = 16 * tone_cycle_bound;
        configure(1, 1, 1, 1);

        // engine reset while its credit is out and unused
        `WAIT_CYCLES(up_credit === 1'b1, 200, "up_credit after the enable")
        compute_reset(20);
        expected_status = '0;

        // peer reset while it holds the credit unused: the high credit counts as a rise when it leaves reset
        `WAIT_CYCLES(up_credit === 1'b1, 200, "up_credit after the compute reset")
        u_upstream.in_reset = 1;
        repeat (20) @(posedge clk);
        u_upstream.in_reset = 0;
        sent = u_upstream.blocks_sent;
        expect_tone(7, 0, 1, 1, 1);
        send_peer(7, 0);
        send_channel(7, 0);
        finish_tone(7, 0, 1);
        if (u_upstream.blocks_sent != sent + 1 || u_upstream.restarts != 0)
            fail($sformatf("one credit gave %0d blocks and %0d restarts", u_upstream.blocks_sent - sent,
                           u_upstream.restarts));

        // upstream peer reset after 200 of 512 words: the engine sees a header in mid-block
        expect_tone(9, 1, 1, 1, 1);
        send_channel(9, 1);
        send_peer(9, 1);
        wait_sender_words(201, "200 words of the peer block of tone 1");
        restart_cycle = cycle;
        lasts = up_last_cycles.size();
        u_upstream.in_reset = 1;
        repeat (30) @(posedge clk);
        u_upstream.in_reset = 0;
        expected_status[3] = 1'b1;
        `WAIT_CYCLES(up_last_cycles.size() > lasts, 2 * tone_cycle_bound, "the last word of the restarted peer block")
        if (credit_falls_between(restart_cycle - 200, up_last_cycles[lasts]) != 0)
            fail("up_credit fell while the peer restarted its block from a header");
        finish_tone(9, 1, 1);
        check_status(expected_status, "after the peer's reset in mid-block");

        // engine reset after 200 words of a peer block: the peer starts it again
        restarts = u_upstream.restarts;
        send_channel(7, 2);
        send_peer(7, 2);
        wait_sender_words(201, "200 words of the peer block of tone 2");
        compute_reset(20);
        expected_status = '0;
        expect_tone(7, 2, 1, 1, 1);
        send_channel(7, 2);
        finish_tone(7, 2, 1);
        if (u_upstream.restarts != restarts + 1)
            fail("the peer block cut by the engine's reset was not started again from its header");

        // engine reset with a whole block held in P: the next local tone is older and dropped
        sent = u_upstream.blocks_sent;
        send_peer(9, 3);
        `WAIT_CYCLES(u_upstream.blocks_sent == sent + 1, 2 * tone_cycle_bound, "the peer block of tone 3")
        repeat (50) @(posedge clk);
        compute_reset(20);
        expected_status = '0;
        send_channel(7, 3);
        send_channel(7, 4);
        send_peer(7, 4);
        expect_tone(7, 4, 1, 1, 1);
        expected_status[1] = 1'b1;

        // downstream peer reset after 200 words of the residual of tone 4
        headers = u_downstream.headers_seen;
        `WAIT_CYCLES(u_downstream.words_in_block >= 200, 3 * tone_cycle_bound, "200 words of the residual of tone 4")
        u_downstream.in_reset = 1;
        repeat (30) @(posedge clk);
        u_downstream.in_reset = 0;
        finish_tone(7, 4, 1);
        if (u_downstream.headers_seen != headers + 2)
            fail($sformatf("the residual of tone 4 was sent with %0d headers around the downstream reset, expected 2",
                           u_downstream.headers_seen - headers));
        check_status(expected_status, "after the resets around tone 4");

        // engine reset while it sends a residual downstream
        expect_tone(9, 5, 1, 1, 0);
        send_peer(9, 5);
        send_channel(9, 5);
        `WAIT_CYCLES(u_downstream.words_in_block >= 200, 3 * tone_cycle_bound, "200 words of the residual of tone 5")
        compute_reset(20);
        forget_expectations();
        expected_status = '0;
        repeat (100) @(posedge clk);
        expect_tone(7, 6, 1, 1, 1);
        send_peer(7, 6);
        send_channel(7, 6);
        finish_tone(7, 6, 1);

        // Engine reset with tone 8 half loaded while the peer's block 8 waits for
        // a credit. The host then sends the rest of tone 8, which is malformed,
        // and the peer's block 8 meets tone 9 and is dropped as the older one.
        check_status(expected_status, "before the reset in tone 8");
        expect_tone(7, 7, 1, 1, 0);
        send_peer(7, 7);
        send_peer(9, 8);
        send_peer(7, 9);
        base = u_host_in.accepted;
        send_channel(7, 7);
        send_channel(9, 8);
        `WAIT_CYCLES(u_host_in.accepted >= base + 513 + 257, 2 * tone_cycle_bound, "half of tone 8")
        if (up_credit === 1'b1 || u_upstream.sending || u_upstream.pending_blocks() != 2)
            fail("bench timing: the peer block of tone 8 was not waiting for a credit at the reset");
        compute_reset(20);
        forget_expectations();
        expected_status = '0;
        for (int i = 257; i <= BLOCK_WORDS; i++)
            u_host_in.push(case_word(9, F_CHANNEL, i, 0, 8), i == BLOCK_WORDS, 1'b0);
        expected_status[2] = 1'b1;
        expected_status[1] = 1'b1;
        expect_tone(7, 9, 1, 1, 1);
        send_channel(7, 9);
        finish_tone(7, 9, 1);
        check_status(expected_status, "after tone 9");
    endtask

    // compute and ring resets alone, in mid-traffic

    real phases [5] = '{0.02, 0.3, 0.5, 0.7, 0.98};

    task automatic check_stream_held(input int cycles, input string why);
        automatic int accepted = u_host_in.accepted;
        repeat (cycles) begin
            @(posedge clk);
            if (s_axis_tready === 1'b1 && s_axis_tvalid === 1'b1) begin
                fail($sformatf("s_axis took a word %s", why));
                break;
            end
        end
        if (u_host_in.accepted != accepted)
            fail($sformatf("s_axis took %0d words %s", u_host_in.accepted - accepted, why));
    endtask

    task automatic test_resets();
        automatic logic [31:0] value;
        automatic logic [47:0] request [4];
        automatic int id [4];
        automatic logic [47:0] answer;
        automatic bit lost;
        automatic int base;

        watchdog_cycles = 14 * tone_cycle_bound;

        // CONFIG is 0 after the bench's ring reset, so nothing is taken,
        // even with a header waiting from the first cycle after rst_n rises.
        @(posedge clk);
        #(clock_period * 0.3);
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        send_channel(9, 0);
        repeat (5) @(posedge clk);
        #(clock_period * 0.4);
        rst_n = 1'b1;
        check_stream_held(300, "with the enable at 0");
        expect_tone(9, 0, 0, 1, 1);
        configure(1, 0, 1, 1);
        finish_tone(9, 0, 1);
        check_status(expected_status, "after tone 0");

        // Compute reset with m_axis held off and a finished block on offer. Ring
        // accesses go on during the reset and in the first ring cycle after it.
        expect_tone(7, 1, 0, 1, 1);
        send_channel(7, 1);
        u_host_out.stall = 1;
        `WAIT_CYCLES(m_axis_tvalid === 1'b1, 2 * tone_cycle_bound, "the finished rows of tone 1 on offer")
        repeat (50) @(posedge clk);
        #(clock_period * 0.3);
        rst_n = 1'b0;
        u_host_in.flush();
        ring_idle(3);

        request[0] = ring_request(HOP_ENGINE, 1'b0, REG_STATUS, 32'h0);
        request[1] = ring_request(HOP_ENGINE, 1'b1, REG_STATUS, 32'h3F);
        request[2] = ring_request(HOP_ENGINE, 1'b0, REG_CONFIG, 32'h0);
        request[3] = ring_request(HOP_ENGINE, 1'b1, REG_CONFIG, config_value);
        for (int i = 0; i < 4; i++)
            id[i] = ring_post(request[i]);
        ring_wait(id[0], answer, lost);
        check_answer(request[0], answer, RING_IN_RESET, 0, 0, "STATUS read in compute reset");
        if (answer[9] !== 1'b1)
            fail($sformatf("STATUS read in compute reset shows bit 9 low (%h)", answer[31:0]));
        ring_wait(id[1], answer, lost);
        check_answer(request[1], answer, RING_IN_RESET, 1, 32'h3F, "STATUS write in compute reset");
        ring_wait(id[2], answer, lost);
        check_answer(request[2], answer, RING_OK, 1, config_value, "CONFIG read in compute reset");
        ring_wait(id[3], answer, lost);
        check_answer(request[3], answer, RING_OK, 1, config_value, "CONFIG write in compute reset");
        ring_idle(10);
        read_checked(REG_ID, value);

        // the next host block waits from before the release
        forget_expectations();
        expected_status = '0;
        send_channel(8, 2);
        expect_tone(8, 2, 0, 1, 1);

        // A read and a write reach the engine's hop at the first ring edge after the release.
        @(posedge ring_clk);
        #1;
        id[0] = ring_post(ring_request(HOP_ENGINE, 1'b0, REG_STATUS, 32'h0));
        id[1] = ring_post(ring_request(HOP_ENGINE, 1'b1, REG_CONFIG, config_value));
        @(posedge ring_clk);
        @(posedge ring_clk);
        #(ring_period * 0.5);
        rst_n = 1'b1;
        ring_wait(id[0], answer, lost);
        if (answer[47] !== 1'b1 || answer[44] !== 1'b0 || (answer[46:45] !== RING_OK && answer[46:45] !== RING_IN_RESET))
            fail($sformatf("STATUS read just after the compute reset answered %h", answer));
        ring_wait(id[1], answer, lost);
        check_answer(ring_request(HOP_ENGINE, 1'b1, REG_CONFIG, config_value), answer, RING_OK, 1, config_value,
                     "CONFIG write just after the compute reset");

        // m_axis stays held and empty after the reset, and the cut block never comes back
        repeat (200) @(posedge clk);
        if (output_in_block)
            fail("m_axis block still open after the reset");
        u_host_out.stall = 0;
        read_checked(REG_CONFIG, value);
        if (value !== config_value)
            fail($sformatf("CONFIG reads %h after a compute reset, expected %h", value, config_value));
        finish_tone(8, 2, 1);
        check_status(expected_status, "after the compute reset with m_axis held");

        // Compute resets at payload words 1, 256 and 511 of a channel block. The
        // host offers only the words up to the reset, so the count is exact.
        for (int step = 0; step < 3; step++) begin
            automatic int word = step == 0 ? 1 : (step == 1 ? 256 : 511);
            automatic logic [15:0] tone = 16'(3 + step);
            base = u_host_in.accepted;
            push_channel_words(9, tone, 0, word + 2, -1, -1);
            `WAIT_CYCLES(u_host_in.accepted >= base + 1 + word, 2 * tone_cycle_bound,
                         $sformatf("payload word %0d of tone %0d", word, tone))
            #(clock_period * 0.3);
            rst_n = 1'b0;
            u_host_in.flush();
            repeat (10) @(posedge clk);
            #(clock_period * 0.4);
            rst_n = 1'b1;
            expected_status = '0;
            if (word == 256) begin
                // the rest of the old block, with no header: discarded up to its tlast
                push_channel_words(9, tone, word + 2, BLOCK_WORDS - word - 1, BLOCK_WORDS, -1);
                expected_status[2] = 1'b1;
            end
            expect_tone(9, tone, 0, 1, 1);
            send_channel(9, tone);
            finish_tone(9, tone, 1);
            check_status(expected_status, $sformatf("after the reset at word %0d", word));
        end

        // Ring reset alone while a tone is in the array. The tone is finished,
        // then the cleared enable keeps the next one out until CONFIG is written.
        configure(1, 0, 1, 0);
        expect_tone(8, 20, 0, 1, 0);
        send_channel(8, 20);
        `WAIT_CYCLES(u_host_in.pending() == 0, tone_cycle_bound, "tone 20 taken")
        repeat (500) @(posedge clk);
        ring_loss_allowed = 1;
        @(posedge ring_clk);
        #(ring_period * 0.3);
        ring_rst_n = 1'b0;
        ring_idle(4);
        for (int i = 0; i < 3; i++)
            id[i] = ring_post(ring_request(HOP_ENGINE, 1'b0, REG_ID, 32'h0));
        for (int i = 0; i < 3; i++) begin
            ring_wait(id[i], answer, lost);
            if (!lost)
                fail($sformatf("a request sent in ring reset came back as %h", answer));
        end

        // A request reaches the engine's hop at the first ring edge after the
        // release. It may be lost, and if answered the answer must be right.
        @(posedge ring_clk);
        #1;
        id[0] = ring_post(ring_request(HOP_ENGINE, 1'b0, REG_ID, 32'h0));
        @(posedge ring_clk);
        @(posedge ring_clk);
        #(ring_period * 0.5);
        ring_rst_n = 1'b1;
        ring_wait(id[0], answer, lost);
        if (!lost)
            check_answer(ring_request(HOP_ENGINE, 1'b0, REG_ID, 32'h0), answer, RING_OK, 1, id_expected,
                         "ID read at the first ring edge after the ring reset");
        ring_idle(4);
        ring_loss_allowed = 0;

        read_checked(REG_CONFIG, value);
        if (value !== 32'h0)
            fail($sformatf("CONFIG reads %h after a ring reset", value));
        wait_tone(20, 2 * tone_cycle_bound);
        wait_outputs(tone_cycle_bound, "the outputs of tone 20");
        send_channel(7, 21);
        ring_idle(12);
        check_stream_held(1000, "after the ring reset cleared the enable");
        expect_tone(7, 21, 0, 1, 1);
        configure(1, 0, 1, 1);
        finish_tone(7, 21, 1);
        check_status(expected_status, "after the ring reset");

        // Each reset pin falls and rises at several phases of its clock in mid-traffic.
        foreach (phases[i])
            compute_reset_phase(phases[i], i % 2 == 0, 16'(30 + i));
        foreach (phases[i])
            ring_reset_phase(phases[i]);
        configure(1, 0, 1, 1);
        expect_tone(7, 40, 0, 1, 1);
        send_channel(7, 40);
        finish_tone(7, 40, 1);
        check_status(expected_status, "after the resets at several phases");
    endtask

    // One sample of the compute ports, just after a clk edge
    task automatic sample_after_edge();
        @(posedge clk);
        #(clock_period * 0.1);
    endtask

    // A compute reset while m_axis holds a finished-row header, and either dn_*
    // holds the forwarded block's header or up_credit is high with P free.
    // Both must stay for two edges after the pin falls, and s_axis_tready too,
    // because a slot is free. From the fourth edge on the ports are low.
    task automatic compute_reset_phase(input real phase, input bit hold_link, input logic [15:0] tone);
        automatic logic [63:0] held_data;
        automatic logic [63:0] held_link;
        automatic string where = $sformatf("after rst_n fell at %.2f of the clk period", phase);

        if (hold_link) begin
            configure(1, 0, 1, 1);
        end else begin
            configure(1, 1, 0, 1);
            send_peer(7, tone);
        end
        send_channel(7, tone);
        u_host_out.stall = 1;
        u_downstream.stall = hold_link;
        `WAIT_CYCLES(m_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 &&
                     (hold_link ? dn_valid === 1'b1 : up_credit === 1'b1 && !u_upstream.sending),
                     3 * tone_cycle_bound, $sformatf("the ports of tone %0d on hold", tone))
        repeat (20) @(posedge clk);
        held_data = m_axis_tdata;
        held_link = dn_data;

        #(clock_period * phase);
        rst_n = 1'b0;
        for (int edge_number = 1; edge_number <= 8; edge_number++) begin
            sample_after_edge();
            if (edge_number <= 2) begin
                if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data)
                    fail($sformatf("m_axis dropped its held word at edge %0d %s", edge_number, where));
                if (s_axis_tready !== 1'b1)
                    fail($sformatf("s_axis_tready fell at edge %0d %s", edge_number, where));
                if (hold_link && (dn_valid !== 1'b1 || dn_data !== held_link))
                    fail($sformatf("dn_* dropped its held word at edge %0d %s", edge_number, where));
                if (!hold_link && up_credit !== 1'b1)
                    fail($sformatf("up_credit fell at edge %0d %s", edge_number, where));
            end else if (edge_number >= 4) begin
                if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || up_ready !== 1'b0 || up_credit !== 1'b0 ||
                    dn_valid !== 1'b0)
                    fail($sformatf("compute ports still active at edge %0d %s", edge_number, where));
            end
        end

        repeat (10) @(posedge clk);
        #(clock_period * phase);
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        forget_expectations();
        expected_status = '0;
        u_host_out.stall = 0;
        u_downstream.stall = 0;
        repeat (200) @(posedge clk);
        if (output_in_block)
            fail($sformatf("m_axis block still open %s", where));
    endtask

    // Back-to-back packets through a ring reset. Those that reach the engine's
    // hop on the first two edges after the fall come back, those from the
    // fourth edge after the fall to the fourth after the rise are lost, and
    // those from the sixth edge after the rise come back again.
    task automatic ring_reset_phase(input real phase);
        automatic logic [47:0] request [24];
        automatic int id [24];
        automatic logic [47:0] answer;
        automatic bit lost;
        automatic int first;
        automatic int fall_first;
        automatic int rise_first;
        automatic string where = $sformatf("ring_rst_n fell and rose at %.2f of the ring_clk period", phase);

        ring_idle(12);
        ring_loss_allowed = 1;
        @(posedge ring_clk);
        #(DRIVE_DELAY);
        first = ring_edge;
        // Every packet has an address of its own, so that the ring master can
        // tell them apart when some are lost. The engine's hop answers an
        // address outside its map with status 3 and data 0.
        for (int i = 0; i < 24; i++) begin
            request[i] = i % 2 == 0 ? ring_request(HOP_ENGINE, 1'b0, 8'(8'h40 + i), 32'h0)
                                    : ring_request(HOP_AFTER, 1'b0, 8'(8'h10 + i), 32'h0);
            id[i] = ring_post(request[i]);
        end
        repeat (3) @(posedge ring_clk);
        #(ring_period * phase);
        ring_rst_n = 1'b0;
        fall_first = ring_edge;
        repeat (8) @(posedge ring_clk);
        #(ring_period * phase);
        ring_rst_n = 1'b1;
        rise_first = ring_edge;

        // Packet i is taken by the bench hop before at edge first + i + 1 and reaches the engine's hop one edge later.
        for (int i = 0; i < 24; i++) begin
            automatic int arrival = first + i + 2;
            automatic int after_fall = arrival - fall_first + 1;
            automatic int after_rise = arrival - rise_first + 1;
            automatic logic [1:0] status = i % 2 == 0 ? RING_BAD : RING_OK;
            automatic logic [31:0] data = i % 2 == 0 ? 32'h0 : 32'hA500_0010 + i;
            ring_wait(id[i], answer, lost);
            if (lost) begin
                if (after_fall <= 2 || after_rise >= 6)
                    fail($sformatf("a packet at edge %0d after the fall and %0d after the rise was lost, %s",
                                   after_fall, after_rise, where));
            end else if (after_fall >= 4 && after_rise <= 4) begin
                fail($sformatf("a packet at edge %0d after the fall and %0d after the rise came back as %h, %s",
                               after_fall, after_rise, answer, where));
            end else begin
                check_answer(request[i], answer, status, 1, data,
                             $sformatf("packet at edge %0d after the fall, %s", after_fall, where));
            end
        end
        ring_idle(4);
        ring_loss_allowed = 0;
        config_value = '0;
    endtask

    // register ring

    task automatic test_ring();
        automatic logic [47:0] request [20];
        automatic int id [20];
        automatic logic [47:0] answer [20];
        automatic bit lost;
        automatic logic [31:0] value;
        automatic logic [1:0] status;
        automatic int before_writes = u_hop_before.writes_performed;
        automatic int after_writes = u_hop_after.writes_performed;
        automatic logic [31:0] first_config = 32'h0000_0005;
        automatic logic [31:0] second_config = 32'h0000_0001;

        watchdog_cycles = 4 * tone_cycle_bound;

        // one short tone, so the compute registers hold something
        configure(1, 0, 1, 0);
        expect_tone(7, 16'h1234, 0, 1, 0);
        send_channel(7, 16'h1234);
        wait_tone(16'h1234, 2 * tone_cycle_bound);
        wait_outputs(tone_cycle_bound, "the outputs of tone 0x1234");
        ring_idle(12);

        // back-to-back packets at the ring's full rate, for this hop and the bench hops on either side
        request[0]  = ring_request(HOP_ENGINE, 1'b0, REG_ID, 32'h0);
        request[1]  = ring_request(HOP_BEFORE, 1'b0, 8'h05, 32'h0);
        request[2]  = ring_request(HOP_AFTER, 1'b1, 8'h07, 32'hC0FF_EE07);
        request[3]  = ring_request(HOP_ENGINE, 1'b1, REG_CONFIG, first_config);
        request[4]  = ring_request(HOP_ENGINE, 1'b1, REG_CONFIG, second_config);
        request[5]  = ring_request(HOP_ENGINE, 1'b0, REG_CONFIG, 32'h0);
        request[6]  = ring_request(HOP_BEFORE, 1'b1, REG_CONFIG, 32'h0000_0077);
        request[7]  = ring_request(3, 1'b1, REG_CONFIG, 32'h0000_0066);
        request[8]  = {1'b1, 2'b00, 1'b1, 4'd0, REG_CONFIG, 32'h0000_0055};
        request[9]  = ring_request(HOP_ENGINE, 1'b0, REG_TONES_DONE, 32'h0);
        request[10] = ring_request(HOP_ENGINE, 1'b0, REG_LAST_TONE, 32'h0);
        request[11] = ring_request(HOP_ENGINE, 1'b0, 8'h40, 32'h0);
        request[12] = ring_request(HOP_ENGINE, 1'b1, REG_ID, 32'h1111_2222);
        request[13] = ring_request(HOP_ENGINE, 1'b1, REG_STATUS, 32'h3F);
        request[14] = ring_request(HOP_ENGINE, 1'b1, REG_STATUS, 32'h3F);
        request[15] = ring_request(HOP_AFTER, 1'b0, 8'h07, 32'h0);
        request[16] = ring_request(HOP_ENGINE, 1'b0, REG_CONFIG, 32'h0);
        request[17] = ring_request(HOP_ENGINE, 1'b1, REG_LOCAL_CYCLES, 32'h0);
        request[18] = ring_request(HOP_ENGINE, 1'b0, 8'hFF, 32'h0);
        request[19] = ring_request(HOP_ENGINE, 1'b0, REG_ID, 32'h0);

        @(posedge ring_clk);
        #1;
        for (int i = 0; i < 20; i++)
            id[i] = ring_post(request[i]);
        for (int i = 0; i < 20; i++)
            ring_wait(id[i], answer[i], lost);

        check_answer(request[0], answer[0], RING_OK, 1, id_expected, "ID read");
        check_answer(request[1], answer[1], RING_OK, 1, 32'hA500_0005, "read answered by the hop before");
        check_answer(request[2], answer[2], RING_OK, 1, 32'hC0FF_EE07, "write answered by the hop after");
        check_answer(request[3], answer[3], RING_OK, 1, first_config, "first of two CONFIG writes");
        check_answer(request[4], answer[4], RING_OK, 1, second_config, "second of two CONFIG writes");
        check_answer(request[5], answer[5], RING_OK, 1, second_config, "CONFIG read after two writes");
        check_answer(request[6], answer[6], RING_OK, 1, 32'h0000_0077, "CONFIG write answered by the hop before");
        if (answer[7] !== {1'b0, 2'b00, 1'b1, 4'd0, REG_CONFIG, 32'h0000_0066})
            fail($sformatf("request past the last hop came back as %h", answer[7]));
        if (answer[8] !== request[8])
            fail($sformatf("a response was changed on its way round: %h came back as %h", request[8], answer[8]));
        check_answer(request[9], answer[9], RING_OK, 1, 32'd1, "TONES_DONE read");
        check_answer(request[10], answer[10], RING_OK, 1, 32'h1234, "LAST_TONE read");
        check_answer(request[11], answer[11], RING_BAD, 1, 32'h0, "read of an address outside the map");
        check_answer(request[12], answer[12], RING_BAD, 1, 32'h1111_2222, "write to ID");
        check_answer(request[13], answer[13], RING_OK, 1, 32'h3F, "STATUS write");
        check_answer(request[14], answer[14], RING_BUSY, 1, 32'h3F, "second STATUS write while the first crosses");
        check_answer(request[15], answer[15], RING_OK, 1, 32'hC0FF_EE07, "read back from the hop after");
        check_answer(request[16], answer[16], RING_OK, 1, second_config, "CONFIG read after the other hops' writes");
        check_answer(request[17], answer[17], RING_BAD, 1, 32'h0, "write to LOCAL_CYCLES");
        check_answer(request[18], answer[18], RING_BAD, 1, 32'h0, "read of address 0xFF");
        check_answer(request[19], answer[19], RING_OK, 1, id_expected, "second ID read");

        // each write performed by exactly one hop
        if (u_hop_before.writes_performed != before_writes + 1 || u_hop_before.registers[REG_CONFIG] !== 32'h77)
            fail($sformatf("the hop before performed %0d writes", u_hop_before.writes_performed - before_writes));
        if (u_hop_after.writes_performed != after_writes + 1 || u_hop_after.registers[7] !== 32'hC0FF_EE07 ||
            u_hop_after.registers[REG_CONFIG] !== 32'hA500_0001)
            fail($sformatf("the hop after performed %0d writes, its registers 1 and 7 hold %h and %h",
                           u_hop_after.writes_performed - after_writes, u_hop_after.registers[REG_CONFIG],
                           u_hop_after.registers[7]));
        config_value = second_config;
        read_checked(REG_CONFIG, value);
        if (value !== second_config)
            fail($sformatf("CONFIG reads %h at the end, expected %h", value, second_config));

        // a later STATUS write, once the first has crossed, is performed
        ring_idle(12);
        register_write(REG_STATUS, 32'h3F, status);
        if (status !== RING_OK)
            fail($sformatf("STATUS write 12 ring cycles after the last answered with status %0d", status));
        ring_idle(12);
        check_idle_status("at the end of the ring test");

        status_write_window();

        ring_on_scan_clock();
    endtask

    // Offsets of a second STATUS write from the first one's response, in ring
    // edges at the hop. Up to the first it is always busy, from the second it
    // is always performed, and in between either is right.
    localparam int STATUS_BUSY_UNTIL = 4;
    localparam int STATUS_FREE_FROM = 11;

    // The rounds run on their own, so each offset is tried with the first
    // write at every ring edge modulo 12, which meets every point of a round.
    task automatic status_write_window();
        automatic logic [47:0] clear = ring_request(HOP_ENGINE, 1'b1, REG_STATUS, 32'h3F);
        automatic logic [47:0] filler = ring_request(HOP_AFTER, 1'b0, 8'h07, 32'h0);
        automatic string performed = "";

        for (int offset = 1; offset <= 12; offset++) begin
            automatic int performed_count = 0;
            for (int start = 0; start < 12; start++) begin
                automatic int id [$];
                automatic logic [47:0] answer;
                automatic logic [47:0] second;
                automatic bit lost;

                ring_idle(12);
                do begin
                    @(posedge ring_clk);
                    #(DRIVE_DELAY);
                end while (ring_edge % 12 != start);
                id.push_back(ring_post(clear));
                for (int i = 1; i < offset; i++)
                    id.push_back(ring_post(filler));
                id.push_back(ring_post(clear));
                foreach (id[i]) begin
                    ring_wait(id[i], answer, lost);
                    if (i == 0)
                        check_answer(clear, answer, RING_OK, 1, 32'h3F, "STATUS write 12 ring cycles after the last");
                    second = answer;
                end

                if (offset <= STATUS_BUSY_UNTIL)
                    check_answer(clear, second, RING_BUSY, 1, 32'h3F,
                                 $sformatf("second STATUS write %0d ring cycles after the first", offset));
                else if (offset >= STATUS_FREE_FROM)
                    check_answer(clear, second, RING_OK, 1, 32'h3F,
                                 $sformatf("second STATUS write %0d ring cycles after the first", offset));
                else
                    check_answer(clear, second, second[46:45] == RING_OK ? RING_OK : RING_BUSY, 1, 32'h3F,
                                 $sformatf("second STATUS write %0d ring cycles after the first", offset));
                if (second[46:45] == RING_OK)
                    performed_count++;
            end
            performed = {performed, $sformatf(" %0d", performed_count)};
        end
        $display("second STATUS writes performed of 12, offsets 1 to 12:%s", performed);
        ring_idle(12);
    endtask

    // Both clocks stop around every change of scan_mode, as the mode is static.
    task automatic stop_clocks();
        clk_running = 0;
        ring_clk_running = 0;
        #(2.0 * ring_period);
    endtask

    // With scan_mode at 1 and scan_en at 0 the ring domain captures on clk,
    // and the ring_clk pin is held low. The hop must still answer in place
    // and pass other packets on, one clk cycle later.
    task automatic ring_on_scan_clock();
        automatic logic [47:0] request [4];
        automatic int id [4];
        automatic logic [47:0] answer [4];
        automatic bit lost;
        automatic logic [31:0] value;
        automatic logic [31:0] scan_config = 32'h0000_0032;

        // In shift mode the reset pins act on the domains directly.
        edge_checks = 0;
        stop_clocks();
        scan_mode = 1'b1;
        ring_on_clk = 1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        clk_running = 1;
        repeat (4) @(posedge clk);
        #(clock_period * 0.4);
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        request[0] = ring_request(HOP_ENGINE, 1'b0, REG_ID, 32'h0);
        request[1] = ring_request(HOP_ENGINE, 1'b1, REG_CONFIG, scan_config);
        request[2] = ring_request(HOP_ENGINE, 1'b0, REG_CONFIG, 32'h0);
        request[3] = ring_request(HOP_AFTER, 1'b0, 8'h07, 32'h0);
        @(posedge ring_clk);
        #(DRIVE_DELAY);
        for (int i = 0; i < 4; i++)
            id[i] = ring_post(request[i]);
        for (int i = 0; i < 4; i++)
            ring_wait(id[i], answer[i], lost);
        check_answer(request[0], answer[0], RING_OK, 1, id_expected, "ID read on the scan clock");
        check_answer(request[1], answer[1], RING_OK, 1, scan_config, "CONFIG write on the scan clock");
        check_answer(request[2], answer[2], RING_OK, 1, scan_config, "CONFIG read on the scan clock");
        check_answer(request[3], answer[3], RING_OK, 1, 32'hC0FF_EE07, "read passed to the hop after on the scan clock");

        // back to func, with both resets as after shift
        stop_clocks();
        scan_mode = 1'b0;
        ring_on_clk = 0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        clk_running = 1;
        ring_clk_running = 1;
        repeat (3) @(posedge ring_clk);
        #(ring_period * 0.3);
        ring_rst_n = 1'b1;
        repeat (20) @(posedge clk);
        #(clock_period * 0.4);
        rst_n = 1'b1;
        ring_idle(4);
        edge_checks = 1;
        config_value = '0;
        read_checked(REG_CONFIG, value);
        if (value !== 32'h0)
            fail($sformatf("CONFIG reads %h after leaving scan mode and both resets", value));
        read_checked(REG_ID, value);
        if (value !== id_expected)
            fail($sformatf("ID reads %h after leaving scan mode", value));
    endtask

    // finished-row store and host vectors

    task automatic test_store();
        automatic int base;
        automatic int blocks;

        watchdog_cycles = cycle + 12 * tone_cycle_bound;

        // a host vector while the store is empty is dropped with an error result
        configure(1, 0, 0, 1);
        expect_error_result(0);
        send_vector(7, 0, 0);
        wait_outputs(tone_cycle_bound, "the error result of a vector sent first");
        check_status(expected_status, "after a vector sent first");

        // Tone 10's vector arrives while tone 11 merges, and is solved. A second
        // vector for tone 10 is one too many and dropped.
        configure(1, 1, 0, 1);
        expect_tone(7, 10, 1, 0, 1);
        expect_tone(0, 11, 1, 0, 1);
        send_peer(7, 10);
        send_peer(0, 11);
        send_channel(7, 10);
        send_channel(0, 11);
        wait_tone(10, 2 * tone_cycle_bound);
        repeat (local_floor_cycles() + 2000) @(posedge clk);
        if (finished_count(11) != 0)
            fail("bench timing: tone 11 finished before tone 10's vector was sent during its merge");
        send_vector(7, 0, 10);
        `WAIT_CYCLES(results_blocks >= 1, tone_cycle_bound, "the result of tone 10")
        expect_error_result(10);
        send_vector(7, 1, 10);
        finish_tone(0, 11, 1);
        check_status(expected_status, "after the vectors of tone 10");

        // m_axis held off for 16,000 cycles across the end of a merge
        expect_tone(7, 12, 1, 0, 1);
        expect_tone(9, 13, 1, 0, 1);
        send_peer(7, 12);
        send_peer(9, 13);
        send_channel(7, 12);
        send_channel(9, 13);
        wait_tone(12, 2 * tone_cycle_bound);
        u_host_out.stall = 1;
        send_vector(7, 0, 12);
        repeat (16000) @(posedge clk);
        u_host_out.stall = 0;
        finish_tone(9, 13, 1);

        // two vectors of one tone with m_axis held: the store takes one at a time
        configure(1, 1, 0, 2);
        expect_tone(7, 14, 1, 0, 2);
        send_peer(7, 14);
        send_channel(7, 14);
        wait_tone(14, 2 * tone_cycle_bound);
        u_host_out.stall = 1;
        send_vector(7, 0, 14);
        send_vector(7, 1, 14);
        repeat (3000) @(posedge clk);
        u_host_out.stall = 0;
        wait_outputs(tone_cycle_bound, "the two results of tone 14");
        check_status(expected_status, "after the held outputs");

        // Rows of tone n + 3 ahead of tone n's vector break the host's rule, and
        // s_axis stalls for good. The store must keep tone 20 meanwhile.
        configure(1, 0, 0, 1);
        expect_tone(7, 20, 0, 0, 0);
        send_channel(7, 20);
        send_channel(9, 21);
        send_channel(7, 22);
        send_channel(9, 23);
        send_vector(7, 0, 20);
        wait_tone(20, 2 * tone_cycle_bound);
        wait_expected(tone_cycle_bound, "the finished rows of tone 20");
        repeat (8000) @(posedge clk);
        base = u_host_in.accepted;
        blocks = output_blocks;
        repeat (12000) @(posedge clk);
        if (u_host_in.pending() == 0 || u_host_in.accepted != base)
            fail($sformatf("s_axis moved on with rows of tone 23 ahead of tone 20's vector (%0d words)",
                           u_host_in.accepted - base));
        if (output_blocks != blocks)
            fail("a block left on m_axis while tone 20 waited for its vector");

        // a reset is the way out
        compute_reset(20);
        forget_expectations();
        expected_status = '0;
        expect_tone(9, 24, 0, 0, 1);
        send_channel(9, 24);
        finish_tone(9, 24, 1);
        check_status(expected_status, "after the reset that ended the stall");
    endtask

    // arithmetic: directed cases, bit-exact

    task automatic test_arith();
        automatic int merge_cases [5] = '{6, 9, 10, 11, 13};

        watchdog_cycles = 20 * tone_cycle_bound;

        configure(1, 0, 1, 2);
        for (int k = 6; k < case_count; k++) begin
            plan_clear();
            plan_add(k, k);
            run_plan(0, 1, 0, 2);
            check_status(expected_status, $sformatf("after case %0d with the merge off", k));
        end

        // The same cases back to back, so that each tone's rows load while the
        // one before is in the array. These tones and the merged ones below
        // set and clear every bit of the tone number between them, and their
        // sequence numbers the same the other way round.
        plan_clear();
        for (int k = 6; k < case_count; k++)
            plan_add(k, 16'hA5A0 + k, 16'h5A50 + k);
        run_plan(0, 1, 0, 2);
        check_status(expected_status, "after the directed cases back to back");

        configure(1, 1, 1, 2);
        foreach (merge_cases[i]) begin
            plan_clear();
            plan_add(merge_cases[i], 16'h5A50 + merge_cases[i], 16'hA5A0 + merge_cases[i]);
            run_plan(1, 1, 1, 2);
            check_status(expected_status, $sformatf("after case %0d with the merge on", merge_cases[i]));
        end
    endtask

    // random back-pressure on m_axis and the downstream link, gaps on the inputs

    bit stall_process = 0;

    task automatic test_backpressure();
        automatic logic [31:0] random_state = seed_state(seed, 7);

        watchdog_cycles = 10 * tone_cycle_bound;
        random_state = advance(random_state);
        u_host_out.ready_percent = 30 + random_state % 50;
        random_state = advance(random_state);
        u_downstream.ready_percent = 30 + random_state % 50;
        random_state = advance(random_state);
        u_downstream.hold_cycles = 1 + random_state % 300;
        random_state = advance(random_state);
        u_host_in.gap_percent = random_state % 40;
        random_state = advance(random_state);
        u_upstream.gap_percent = random_state % 40;
        $display("backpressure: m_axis ready %0d%%, dn ready %0d%%, dn hold %0d, s_axis gaps %0d%%, up gaps %0d%%",
                 u_host_out.ready_percent, u_downstream.ready_percent, u_downstream.hold_cycles,
                 u_host_in.gap_percent, u_upstream.gap_percent);

        // long stalls of m_axis on top of the random ready
        fork
            begin
                stall_process = 1;
                while (stall_process) begin
                    random_state = advance(random_state);
                    repeat (500 + random_state % 4000) @(posedge clk);
                    u_host_out.stall = 1;
                    random_state = advance(random_state);
                    repeat (random_state % 3000) @(posedge clk);
                    u_host_out.stall = 0;
                end
            end
        join_none

        configure(1, 1, 1, 2);
        plan_clear();
        for (int k = 0; k < 4; k++)
            plan_add((k + seed) % 6, 16'(200 + k));
        run_plan(1, 1, 1, 2);
        stall_process = 0;
        u_host_out.stall = 0;
        check_status(expected_status, "after the back-pressured tones");
    endtask

    // malformed blocks on s_axis and on the upstream link

    task automatic push_channel_words(input int number, input logic [15:0] tone, input int first, input int count,
                                      input int last_at, input int user_at);
        for (int i = first; i < first + count; i++) begin
            automatic int index = i <= BLOCK_WORDS ? i : BLOCK_WORDS;
            u_host_in.push(case_word(number, F_CHANNEL, index, i == 0, tone), i == last_at, i == user_at);
        end
    endtask

    task automatic push_peer_words(input int number, input logic [15:0] tone, input int count, input int last_at,
                                   input logic [7:0] kind, input int sequence_number = -1);
        for (int i = 0; i < count; i++) begin
            automatic int index = i <= BLOCK_WORDS ? i : BLOCK_WORDS;
            automatic logic [63:0] word = case_word(number, F_PEER, index, i == 0, tone, sequence_number);
            if (i == 0)
                word[31:24] = kind;
            u_upstream.push(word, i == last_at);
        end
    endtask

    task automatic good_tone(input int number, input logic [15:0] tone);
        expect_tone(number, tone, 1, 1, 1);
        send_channel(number, tone);
        finish_tone(number, tone, 1);
    endtask

    task automatic test_malformed();
        watchdog_cycles = 16 * tone_cycle_bound;
        configure(1, 1, 1, 1);

        // first word not a header
        push_channel_words(9, 0, 1, BLOCK_WORDS, BLOCK_WORDS, -1);
        expected_status[2] = 1'b1;
        send_peer(7, 1);
        good_tone(7, 1);

        // kind and tuser disagree
        for (int i = 0; i <= BLOCK_WORDS; i++)
            u_host_in.push(case_word(9, F_CHANNEL, i, i == 0, 2), i == BLOCK_WORDS, 1'b1);
        // a header with tlast
        u_host_in.push(header(KIND_CHANNEL, sequence_of(2, -1), 2), 1'b1, 1'b0);
        send_peer(9, 2);
        good_tone(9, 2);
        check_status(expected_status, "after blocks with bad headers");

        // tlast early at payload word 200: tone 3 is lost and its peer block dropped as older
        push_channel_words(7, 3, 0, 201, 200, -1);
        send_peer(7, 3);
        send_peer(9, 4);
        expected_status[2] = 1'b1;
        expected_status[1] = 1'b1;
        good_tone(9, 4);

        // no tlast on the last payload word, eight words late
        push_channel_words(7, 5, 0, BLOCK_WORDS + 9, BLOCK_WORDS + 8, -1);
        send_peer(7, 5);
        send_peer(7, 6);
        good_tone(7, 6);
        check_status(expected_status, "after channel blocks of the wrong length");

        // tuser on one payload word is not read
        send_peer(9, 7);
        expect_tone(9, 7, 1, 1, 1);
        push_channel_words(9, 7, 0, BLOCK_WORDS + 1, BLOCK_WORDS, 100);
        wait_tone(7, 3 * tone_cycle_bound);

        // a host vector with an early tlast gets no result, then a good one is solved
        for (int i = 0; i <= 16; i++)
            u_host_in.push(case_word(9, F_VECTORS, i, i == 0, 7), i == 16, 1'b1);
        expected_status[2] = 1'b1;
        send_vector(9, 0, 7);
        wait_outputs(2 * tone_cycle_bound, "the outputs of tone 7");
        check_status(expected_status, "after tuser on a row and a short vector");

        // Link blocks: the bad block is discarded at its last and the credit
        // pulses low, so the peer's next block goes under a credit of its own.
        // The local tone that waited for the bad block then meets a newer one
        // and is dropped.
        send_channel(7, 8);
        push_peer_words(7, 8, BLOCK_WORDS + 1, BLOCK_WORDS, KIND_CHANNEL);
        u_upstream.end_block();
        push_peer_words(9, 9, BLOCK_WORDS + 1, BLOCK_WORDS, KIND_LINK);
        u_upstream.end_block();
        expected_status[3] = 1'b1;
        expected_status[1] = 1'b1;
        good_tone(9, 9);

        // last early at payload word 300
        send_channel(7, 10);
        push_peer_words(9, 10, 301, 300, KIND_LINK);
        u_upstream.end_block();
        push_peer_words(7, 11, BLOCK_WORDS + 1, BLOCK_WORDS, KIND_LINK);
        u_upstream.end_block();
        good_tone(7, 11);

        // no last on the 512th payload word, four words late
        send_channel(7, 12);
        push_peer_words(7, 12, BLOCK_WORDS + 5, BLOCK_WORDS + 4, KIND_LINK);
        u_upstream.end_block();
        push_peer_words(9, 13, BLOCK_WORDS + 1, BLOCK_WORDS, KIND_LINK);
        u_upstream.end_block();
        good_tone(9, 13);

        // a header word with last
        send_channel(7, 14);
        push_peer_words(9, 14, 1, 0, KIND_LINK);
        u_upstream.end_block();
        push_peer_words(7, 15, BLOCK_WORDS + 1, BLOCK_WORDS, KIND_LINK);
        u_upstream.end_block();
        good_tone(7, 15);
        check_status(expected_status, "after the malformed link blocks");
    endtask

    // link credit after a discarded block, and a restarted block's header against its data

    task automatic test_credit();
        automatic int lasts;
        automatic int rises;
        automatic int falls;
        automatic int started;
        automatic longint last_cycle;
        automatic longint fall_cycle;
        automatic longint rise_cycle;
        automatic longint first_header;
        automatic logic [31:0] value;

        watchdog_cycles = 10 * tone_cycle_bound;
        configure(1, 1, 1, 1);
        `WAIT_CYCLES(up_credit === 1'b1, 200, "up_credit after the enable")

        // The peer block of tone 50 ends with last at payload word 300. The
        // credit must pulse low for four cycles, the peer's block of tone 51
        // goes on that rise, and local tone 50 meets it and is dropped.
        lasts = up_last_cycles.size();
        falls = credit_fall_cycles.size();
        rises = credit_rise_cycles.size();
        push_peer_words(7, 50, 301, 300, KIND_LINK);
        u_upstream.end_block();
        send_peer(9, 51);
        expect_tone(9, 51, 1, 1, 1);
        send_channel(7, 50);
        send_channel(9, 51);
        `WAIT_CYCLES(up_last_cycles.size() > lasts, tone_cycle_bound, "the last word of the short peer block")
        last_cycle = up_last_cycles[lasts];
        started = u_upstream.blocks_started;
        `WAIT_CYCLES(credit_rise_cycles.size() > rises, 40, "up_credit to fall and rise after the discarded peer block")
        if (credit_fall_cycles.size() != falls + 1) begin
            fail($sformatf("up_credit fell %0d times after the discarded peer block", credit_fall_cycles.size() - falls));
        end else begin
            fall_cycle = credit_fall_cycles[falls];
            rise_cycle = credit_rise_cycles[rises];
            if (fall_cycle - last_cycle > 8)
                fail($sformatf("up_credit fell %0d cycles after the discarded block's last word", fall_cycle - last_cycle));
            if (rise_cycle - fall_cycle != 4)
                fail($sformatf("up_credit was low for %0d cycles after the discarded block, expected 4",
                               rise_cycle - fall_cycle));
        end
        repeat (2) @(posedge clk);
        if (u_upstream.blocks_started != started + 1)
            fail("the peer did not start its next block on the credit's rise");
        expected_status[3] = 1'b1;
        expected_status[1] = 1'b1;
        finish_tone(9, 51, 1);
        if (finished_count(50) != 0)
            fail("tone 50, whose peer block was lost, sent finished rows");
        check_status(expected_status, "after the peer block discarded at an early last");

        // A header after 200 payload words ends the partial block without a credit pulse.
        lasts = up_last_cycles.size();
        falls = credit_fall_cycles.size();
        first_header = up_header_cycles.size();
        push_peer_words(7, 52, 201, -1, KIND_LINK);
        push_peer_words(7, 52, BLOCK_WORDS + 1, BLOCK_WORDS, KIND_LINK);
        u_upstream.end_block();
        expect_tone(7, 52, 1, 1, 1);
        send_channel(7, 52);
        `WAIT_CYCLES(up_last_cycles.size() > lasts, tone_cycle_bound, "the last word of the restarted peer block")
        if (up_header_cycles.size() != first_header + 2)
            fail($sformatf("%0d headers went on up_* for the restarted block, expected 2", up_header_cycles.size() - first_header));
        else if (credit_falls_between(up_header_cycles[first_header], up_last_cycles[lasts]) != 0)
            fail("up_credit fell when a header ended a partial peer block");
        expected_status[3] = 1'b1;
        finish_tone(7, 52, 1);
        check_status(expected_status, "after a header in mid-block");

        // Case 14 holds header words in its channel payload. With the merge off
        // the forwarded rows must still be 512 payload words without the marker,
        // which the downstream peer checks word by word.
        if (case_count < 15) begin
            fail("tests/cases has no case 14");
            return;
        end
        configure(1, 0, 1, case_vectors[14]);
        plan_clear();
        plan_add(14, 16'h00E4, 16'h8001);
        run_plan(0, 1, 0, case_vectors[14]);
        check_status(expected_status, "after case 14");

        ring_idle(12);
        read_checked(REG_TONES_DONE, value);
        if (value !== 32'd3)
            fail($sformatf("TONES_DONE reads %0d after three finished tones and one dropped", value));
    endtask

    // sequence numbers at the merge when tone numbers start again

    task automatic test_sequence();
        automatic logic [15:0] first = 16'hFFFE;
        automatic logic [31:0] value;
        automatic int lasts;
        automatic int rises;

        watchdog_cycles = 12 * tone_cycle_bound;
        configure(1, 1, 1, 1);

        // Tones 0, 1 and 2 take sequence numbers FFFE to 0000, and the peer's
        // block of tone 2 is lost at an early last. The next update starts at
        // tone 0 again with sequence number 0001, so local tone 2 meets a newer
        // block and is dropped, and the new tone 0 merges with its own block.
        send_peer(7, 0, first);
        send_peer(8, 1, 16'(first + 1));
        push_peer_words(6, 2, 301, 300, KIND_LINK, 16'(first + 2));
        u_upstream.end_block();
        send_peer(0, 0, 16'(first + 3));
        expect_tone(7, 0, 1, 1, 1, first);
        expect_tone(8, 1, 1, 1, 1, 16'(first + 1));
        send_channel(7, 0, first);
        send_channel(8, 1, 16'(first + 1));
        send_channel(6, 2, 16'(first + 2));
        wait_tone(0, 3 * tone_cycle_bound);
        send_vector(7, 0, 0);
        wait_tone(1, 3 * tone_cycle_bound);
        send_vector(8, 0, 1);
        wait_expected(2 * tone_cycle_bound, "the outputs of the first update");
        if (finished_count(2) != 0)
            fail("tone 2, whose peer block was lost, sent finished rows");

        expect_tone(0, 0, 1, 1, 1, 16'(first + 3));
        send_channel(0, 0, 16'(first + 3));
        finish_tone(0, 0, 1);
        expected_status[3] = 1'b1;
        expected_status[1] = 1'b1;
        check_status(expected_status, "after tone numbers started again");

        // Equal sequence numbers with different tone numbers drop both blocks.
        // Then tone 1 of the next sequence number merges with its own block,
        // which a comparison of tone numbers alone would have dropped.
        send_peer(8, 6, 16'(first + 4));
        send_peer(9, 1, 16'(first + 5));
        expect_tone(9, 1, 1, 1, 1, 16'(first + 5));
        send_channel(7, 5, 16'(first + 4));
        send_channel(9, 1, 16'(first + 5));
        finish_tone(9, 1, 1);
        if (finished_count(5) != 0)
            fail("tone 5, whose peer block had another tone number, sent finished rows");
        expected_status[1] = 1'b1;
        check_status(expected_status, "after equal sequence numbers with different tones");

        ring_idle(12);
        read_checked(REG_TONES_DONE, value);
        if (value !== 32'd4)
            fail($sformatf("TONES_DONE reads %0d after four finished tones and two dropped", value));
        read_checked(REG_LAST_TONE, value);
        if (value !== 32'd1)
            fail($sformatf("LAST_TONE reads %0d, expected 1", value));
    endtask

    // vectors_per_tone changed while tones are in flight

    task automatic test_vectors();
        watchdog_cycles = cycle + 10 * tone_cycle_bound;

        // Tone 60 in the store and tones 61 and 62 loaded, all with one vector.
        configure(1, 0, 0, 1);
        expect_tone(7, 60, 0, 0, 1);
        expect_tone(9, 61, 0, 0, 1);
        expect_tone(8, 62, 0, 0, 1);
        send_channel(7, 60);
        send_channel(9, 61);
        send_channel(8, 62);
        wait_tone(60, 2 * tone_cycle_bound);
        `WAIT_CYCLES(u_host_in.pending() == 0, 2 * tone_cycle_bound, "tones 61 and 62 taken")
        configure(1, 0, 0, 2);

        // The store must let each of them go after one vector.
        send_vector(7, 0, 60);
        wait_tone(61, 2 * tone_cycle_bound);
        send_vector(9, 0, 61);
        wait_tone(62, 2 * tone_cycle_bound);
        send_vector(8, 0, 62);

        // A tone taken after the write needs two.
        expect_tone(6, 63, 0, 0, 2);
        send_channel(6, 63);
        finish_tone(6, 63, 2);
        check_status(expected_status, "after the change of vectors_per_tone");
    endtask

    // order of the downstream blocks across restarts

    // The downstream peer stays in reset, with its credit low, until the
    // finished rows of a newer tone have left, so its block is ready too.
    task automatic downstream_reset_until(input logic [15:0] tone);
        u_downstream.in_reset = 1;
        wait_tone(tone, 3 * tone_cycle_bound);
        `WAIT_CYCLES(!output_in_block, tone_cycle_bound, $sformatf("the end of the finished rows of tone %0d", tone))
        repeat (100) @(posedge clk);
        u_downstream.in_reset = 0;
    endtask

    // A channel block whose header has been taken and that waits for a slot
    task automatic wait_held_header(input int header_word, input logic [15:0] tone);
        `WAIT_CYCLES(u_host_in.accepted > header_word, 3 * tone_cycle_bound,
                     $sformatf("the channel header of tone %0d", tone))
        repeat (200) @(posedge clk);
        if (s_axis_tready === 1'b1 || u_host_in.accepted > header_word + BLOCK_WORDS)
            fail($sformatf("bench timing: the channel block of tone %0d did not wait for a slot", tone));
    endtask

    task automatic test_forward_order();
        automatic int base;

        watchdog_cycles = 12 * tone_cycle_bound;
        configure(1, 0, 1, 0);

        // The downstream peer is reset as tone 2's header is taken and leaves
        // reset once tone 3 has finished, then again from payload word 200 of
        // tone 3 until tone 4 has finished. Each restart sends the same block.
        for (int n = 1; n <= 4; n++) begin
            expect_tone(n % 2 == 1 ? 7 : 6, 16'(n), 0, 1, 0);
            send_channel(n % 2 == 1 ? 7 : 6, 16'(n));
        end
        `WAIT_CYCLES(dn_header_count(2) > 0, 3 * tone_cycle_bound, "the forwarded header of tone 2")
        downstream_reset_until(3);
        `WAIT_CYCLES(dn_tone == 3 && dn_words >= 200, 3 * tone_cycle_bound,
                     "payload word 200 of the forwarded block of tone 3")
        downstream_reset_until(4);
        wait_outputs(3 * tone_cycle_bound, "the outputs of tones 1 to 4");

        // With the credit low from the start, tones 5 and 6 finish and tone 7
        // waits for a slot. dn_ready then falls at payload word 300 of tone 6
        // and stays low until tone 7 has finished in the slot of tone 5.
        u_downstream.in_reset = 1;
        base = u_host_in.accepted;
        for (int n = 5; n <= 7; n++) begin
            expect_tone(n % 2 == 1 ? 7 : 6, 16'(n), 0, 1, 0);
            send_channel(n % 2 == 1 ? 7 : 6, 16'(n));
        end
        wait_tone(6, 3 * tone_cycle_bound);
        wait_held_header(base + 2 * (BLOCK_WORDS + 1), 7);
        u_downstream.in_reset = 0;
        `WAIT_CYCLES(dn_tone == 6 && dn_words >= 300, 3 * tone_cycle_bound,
                     "payload word 300 of the forwarded block of tone 6")
        u_downstream.stall = 1;
        wait_tone(7, 3 * tone_cycle_bound);
        repeat (100) @(posedge clk);
        u_downstream.stall = 0;
        wait_outputs(3 * tone_cycle_bound, "the outputs of tones 5 to 7");

        // Tone 8 with the merge off and tone 9 with the merge on both finish
        // while the credit is low. Tone 8's rows go before tone 9's residual.
        u_downstream.in_reset = 1;
        expect_tone(7, 8, 0, 1, 0);
        send_channel(7, 8);
        `WAIT_CYCLES(u_host_in.pending() == 0, tone_cycle_bound, "the channel block of tone 8")
        configure(1, 1, 1, 0);
        expect_tone(6, 9, 1, 1, 0);
        send_peer(6, 9);
        send_channel(6, 9);
        downstream_reset_until(9);
        wait_outputs(2 * tone_cycle_bound, "the outputs of tones 8 and 9");
        check_status(expected_status, "after the downstream restarts");
    endtask

    // merge switched off while a tone taken with it waits for its peer block

    task automatic test_merge_hold();
        automatic int sent;

        watchdog_cycles = 6 * tone_cycle_bound;
        configure(1, 1, 0, 0);
        `WAIT_CYCLES(up_credit === 1'b1, 200, "up_credit after the enable")

        expect_tone(7, 1, 1, 0, 0);
        send_channel(7, 1);
        `WAIT_CYCLES(u_host_in.pending() == 0, tone_cycle_bound, "the channel block of tone 1")
        repeat (100) @(posedge clk);
        configure(1, 0, 0, 0);

        // Tone 1 keeps its merge and gets its peer block, and tone 2 follows without one.
        sent = u_upstream.blocks_sent;
        send_peer(7, 1);
        expect_tone(6, 2, 0, 0, 0);
        send_channel(6, 2);
        `WAIT_CYCLES(u_upstream.blocks_sent > sent, tone_cycle_bound,
                     "the peer block of tone 1, taken with the merge on, after CONFIG switched the merge off")

        // The credit falls after the block's last word and, with no tone left
        // that waits for a peer block, stays low.
        repeat (16) @(posedge clk);
        credit_seen = 0;
        wait_outputs(2 * tone_cycle_bound, "the outputs of tones 1 and 2");
        repeat (100) @(posedge clk);
        if (credit_seen)
            fail("up_credit rose with the merge off and no tone waiting for a peer block");
        check_status(expected_status, "after the merge was switched off under tone 1");
    endtask

    // enable written 0 in mid-block

    task automatic test_enable_drain();
        automatic int positions [4] = '{31, 123, 323, 493};
        automatic int base;

        watchdog_cycles = 8 * tone_cycle_bound;

        // The enable falls after payload word p of a channel block. The rest of
        // the block is taken to its tlast, and the next block waits.
        foreach (positions[i]) begin
            automatic logic [15:0] tone = 16'(1 + i);
            automatic int p = positions[i];

            configure(1, 0, 0, 1);
            if (i == 3)
                expect_tone(7, tone, 0, 0, 1);
            base = u_host_in.accepted;
            push_channel_words(7, tone, 0, p + 2, -1, -1);
            `WAIT_CYCLES(u_host_in.accepted == base + p + 2, tone_cycle_bound,
                         $sformatf("payload word %0d of tone %0d", p, tone))
            configure(0, 0, 0, 1);
            push_channel_words(7, tone, p + 2, BLOCK_WORDS - p - 1, BLOCK_WORDS, -1);
            `WAIT_CYCLES(u_host_in.accepted == base + BLOCK_WORDS + 1, 2000,
                         $sformatf("the rest of tone %0d's channel block after the enable fell at payload word %0d",
                                   tone, p))
            if (i < 3) begin
                send_channel(6, 16'(tone + 10));
                check_stream_held(300, $sformatf("after tone %0d with the enable at 0", tone));
                compute_reset(20);
                forget_expectations();
                expected_status = '0;
            end
        end

        // Tone 4 is finished with the enable at 0, and its vector waits for the enable.
        wait_tone(4, 2 * tone_cycle_bound);
        send_vector(7, 0, 4);
        check_stream_held(300, "with a vector of tone 4 and the enable at 0");
        configure(1, 0, 0, 1);
        wait_outputs(tone_cycle_bound, "the results of tone 4");
        check_status(expected_status, "after the enable fell in mid-block");

        // With m_axis held, tone 11's rows stay in the store and tones 12 and
        // 13 fill both slots, so tone 14 waits for a slot. The enable falls
        // and m_axis is released. Tone 14 loads once a slot is free, and tones
        // 11 to 14 are all finished and sent.
        configure(1, 0, 0, 0);
        u_host_out.stall = 1;
        base = u_host_in.accepted;
        for (int n = 0; n < 4; n++) begin
            expect_tone(n % 2 == 0 ? 7 : 6, 16'(11 + n), 0, 0, 0);
            send_channel(n % 2 == 0 ? 7 : 6, 16'(11 + n));
        end
        wait_held_header(base + 3 * (BLOCK_WORDS + 1), 14);
        configure(0, 0, 0, 0);
        u_host_out.stall = 0;
        wait_outputs(2 * tone_cycle_bound, "tones 11 to 14 with the enable at 0");
        check_status(expected_status, "after the tones held when the enable fell");
    endtask

    // CONFIG written while a channel block waits for a slot

    task automatic test_config_wait();
        automatic int base;

        watchdog_cycles = 10 * tone_cycle_bound;

        // Tones 1 and 2 wait for their peer blocks in both slots, and tone 3
        // waits for a slot. Forwarding on and one vector a tone are written
        // then, and must not reach tone 3.
        configure(1, 1, 0, 0);
        base = u_host_in.accepted;
        for (int n = 1; n <= 3; n++) begin
            expect_tone(n == 2 ? 6 : 7, 16'(n), 1, 0, 0);
            send_channel(n == 2 ? 6 : 7, 16'(n));
        end
        wait_held_header(base + 2 * (BLOCK_WORDS + 1), 3);
        configure(1, 1, 1, 1);
        send_peer(7, 1);
        `WAIT_CYCLES(u_host_in.pending() == 0, 2 * tone_cycle_bound, "tone 3 loaded into the slot of tone 1")

        // Tone 4 is taken with the merge off and one vector, and waits for a
        // slot while the merge is switched on and the count set to 0.
        configure(1, 0, 0, 1);
        base = u_host_in.accepted;
        expect_tone(6, 4, 0, 0, 1);
        send_channel(6, 4);
        wait_held_header(base, 4);
        configure(1, 1, 1, 0);
        send_peer(6, 2);
        send_peer(7, 3);
        finish_tone(6, 4, 1);
        check_status(expected_status, "after CONFIG written while channel blocks waited");
    endtask

    // up_ready after a short credit low

    task automatic test_credit_rise();
        automatic int sent;
        automatic int rises;
        automatic int falls;
        automatic longint shortest = 0;

        watchdog_cycles = 4 * tone_cycle_bound;
        configure(1, 1, 0, 0);
        `WAIT_CYCLES(up_credit === 1'b1, 200, "up_credit after the enable")

        // Tone 30 waits at the merge check while the peer sends three older
        // blocks. The first waits in the P banks for the check, and the next
        // two are dropped as soon as their last words are in, so the credit
        // comes back within a few cycles. Then tone 30's own block merges.
        sent = u_upstream.blocks_sent;
        rises = credit_rise_cycles.size();
        falls = credit_fall_cycles.size();
        expect_tone(7, 30, 1, 0, 0);
        send_channel(7, 30);
        send_peer(6, 27);
        send_peer(7, 28);
        send_peer(6, 29);
        send_peer(7, 30);
        wait_outputs(2 * tone_cycle_bound, "the outputs of tone 30");
        if (u_upstream.blocks_sent != sent + 4)
            fail($sformatf("the upstream peer sent %0d blocks, expected 4", u_upstream.blocks_sent - sent));
        for (int i = falls; i < credit_fall_cycles.size(); i++)
            for (int j = rises; j < credit_rise_cycles.size(); j++)
                if (credit_rise_cycles[j] > credit_fall_cycles[i]) begin
                    if (shortest == 0 || credit_rise_cycles[j] - credit_fall_cycles[i] < shortest)
                        shortest = credit_rise_cycles[j] - credit_fall_cycles[i];
                    break;
                end
        $display("up_credit fell %0d times, and was low for %0d cycles at the shortest",
                 credit_fall_cycles.size() - falls, shortest);
        if (credit_fall_cycles.size() - falls < 3)
            fail("bench timing: the older peer blocks did not each take the credit away");
        expected_status[1] = 1'b1;
        check_status(expected_status, "after older peer blocks dropped at the merge check");
    endtask

    // clamp in the word that carries an early tlast

    task automatic send_cut_block(input bit vector, input int payload_words, input int field);
        automatic int base = u_host_in.accepted;
        automatic string kind = "channel block";
        automatic string what;
        if (vector)
            kind = "host vector";
        what = $sformatf("a %s of %0d payload words cut by tlast", kind, payload_words);
        for (int i = 0; i <= payload_words; i++) begin
            automatic logic [63:0] word = case_word(7, vector ? F_VECTORS : F_CHANNEL, i, i == 0, vector ? 16'd40 : 16'd41);
            if (i == payload_words && field >= 0)
                word[16 * field +: 16] = 16'h8000;
            u_host_in.push(word, i == payload_words, vector);
        end
        `WAIT_CYCLES(u_host_in.accepted == base + payload_words + 1, 2000, what)
        expected_status = field >= 0 ? 6'h05 : 6'h04;
        check_status(expected_status, field >= 0 ? $sformatf("after %s, with -32768 in field %0d of that word", what, field)
                                                 : $sformatf("after %s", what));
    endtask

    task automatic test_clamp_tlast();
        watchdog_cycles = 4 * tone_cycle_bound;
        configure(1, 0, 0, 1);

        // Vectors of tone 40, which the store holds. None of the cut ones is
        // counted, so the whole vector after them is solved.
        expect_tone(7, 40, 0, 0, 1);
        send_channel(7, 40);
        wait_tone(40, 2 * tone_cycle_bound);
        for (int field = 0; field < 4; field++)
            send_cut_block(1, 6, field);
        send_cut_block(1, 6, -1);
        send_vector(7, 0, 40);
        wait_outputs(tone_cycle_bound, "the results of tone 40 after its cut vectors");
        check_status(expected_status, "after the results of tone 40");

        for (int field = 0; field < 4; field++)
            send_cut_block(0, 99, field);
        send_cut_block(0, 99, -1);
    endtask

    // CONFIG written while a channel header waits behind a short block

    function automatic void send_short_vector(input int number, input logic [15:0] tone);
        for (int i = 0; i <= 1; i++)
            u_host_in.push(case_word(number, F_VECTORS, i, i == 0, tone, int'(~sequence_of(tone, -1))), i == 1, 1'b1);
        expected_status[2] = 1'b1;
    endfunction

    // The header must still wait when CONFIG reaches the engine, so no word
    // may pass s_axis between the 72nd cycle after the header and the return
    // of the write.
    longint held_write_cycle = 0;

    task automatic configure_behind_header(input int header_word, input logic [15:0] tone, input bit merge,
                                           input bit forward, input int vectors);
        automatic int taken;

        `WAIT_CYCLES(u_host_in.accepted > header_word, 3 * tone_cycle_bound,
                     $sformatf("the channel header of tone %0d", tone))
        repeat (72) @(posedge clk);
        taken = u_host_in.accepted;
        if (s_axis_tready === 1'b1)
            fail($sformatf("bench timing: the channel header of tone %0d did not wait behind the short block", tone));
        held_write_cycle = cycle;
        configure(1, merge, forward, vectors);
        if (s_axis_tready === 1'b1 || u_host_in.accepted != taken)
            fail($sformatf("bench timing: the channel block of tone %0d moved on before CONFIG reached the engine", tone));
    endtask

    task automatic test_config_held();
        automatic int base;
        automatic int results;
        automatic int falls;
        automatic int lasts;
        automatic logic [31:0] value;

        watchdog_cycles = 12 * tone_cycle_bound;

        // Forwarding turned on while tone 2's header waits behind a short
        // vector of tone 1, whose first vector is being solved.
        configure(1, 0, 0, 2);
        expect_tone(7, 1, 0, 0, 2, 16'h0030);
        send_channel(7, 1, 16'h0030);
        wait_tone(1, 2 * tone_cycle_bound);
        base = u_host_in.accepted;
        results = results_blocks;
        send_vector(7, 0, 1);
        send_short_vector(7, 1);
        expect_tone(6, 2, 0, 0, 2, 16'h0031);
        send_channel(6, 2, 16'h0031);
        configure_behind_header(base + VECTOR_WORDS + 3, 2, 0, 1, 2);
        `WAIT_CYCLES(results_blocks > results, tone_cycle_bound, "the first results of tone 1")
        send_vector(7, 1, 1);

        // Merge switched off under tone 3's header. Tone 3 still merges, and
        // up_credit must stay high until its peer block has been taken.
        configure(1, 1, 0, 2);
        `WAIT_CYCLES(up_credit === 1'b1, 200, "up_credit after the merge was switched on")
        wait_tone(2, 2 * tone_cycle_bound);
        base = u_host_in.accepted;
        results = results_blocks;
        send_vector(6, 0, 2);
        send_short_vector(6, 2);
        expect_tone(8, 3, 1, 0, 2, 16'h0032);
        send_channel(8, 3, 16'h0032);
        falls = credit_fall_cycles.size();
        lasts = up_last_cycles.size();
        configure_behind_header(base + VECTOR_WORDS + 3, 3, 0, 0, 2);
        send_peer(8, 3, 16'h0032);
        `WAIT_CYCLES(up_last_cycles.size() > lasts || credit_fall_cycles.size() > falls, tone_cycle_bound,
                     "the peer block of tone 3 after CONFIG switched the merge off")
        if (up_last_cycles.size() == lasts ||
            (credit_fall_cycles.size() > falls && credit_fall_cycles[falls] <= up_last_cycles[lasts]))
            fail($sformatf("up_credit fell %0d cycles after CONFIG switched the merge off, while tone 3, taken with the merge on, waited for its peer block",
                           credit_fall_cycles[falls] - held_write_cycle));
        `WAIT_CYCLES(results_blocks > results, tone_cycle_bound, "the first results of tone 2")
        send_vector(6, 1, 2);
        repeat (16) @(posedge clk);
        credit_seen = 0;

        // vector count from 1 to 2 under tone 4's header
        configure(1, 0, 0, 1);
        wait_tone(3, 2 * tone_cycle_bound);
        if (credit_seen)
            fail("up_credit rose with the merge off after tone 3 had its peer block");
        base = u_host_in.accepted;
        results = results_blocks;
        send_vector(8, 0, 3);
        send_short_vector(8, 3);
        expect_tone(0, 4, 0, 0, 1, 16'h0033);
        send_channel(0, 4, 16'h0033);
        configure_behind_header(base + VECTOR_WORDS + 3, 4, 0, 0, 2);
        `WAIT_CYCLES(results_blocks > results, tone_cycle_bound, "the first results of tone 3")
        send_vector(8, 1, 3);
        finish_tone(0, 4, 1);
        ring_idle(12);
        read_checked(REG_TONES_DONE, value);
        if (value !== 32'd4)
            fail($sformatf("TONES_DONE reads %0d after tone 4, taken with one vector a tone, had its vector", value));

        // Merge switched on under tone 5's header, which waits behind a short
        // vector to be dropped while two error results wait for m_axis. No
        // tone 9 is in the engine, so its vectors are dropped.
        u_host_out.stall = 1;
        base = u_host_in.accepted;
        for (int v = 0; v < 2; v++) begin
            expect_error_result(9);
            send_vector(0, v, 9);
        end
        send_short_vector(0, 9);
        expect_tone(7, 5, 0, 0, 2, 16'h0034);
        send_channel(7, 5, 16'h0034);
        configure_behind_header(base + 2 * (VECTOR_WORDS + 1) + 2, 5, 1, 0, 2);
        u_host_out.stall = 0;
        `WAIT_CYCLES(finished_count(5) > 0, 2 * tone_cycle_bound,
                     "the finished rows of tone 5, taken with the merge off before CONFIG switched it on")
        finish_tone(7, 5, 2);
        check_status(expected_status, "after CONFIG written under channel headers held behind short blocks");
    endtask

    // up_credit after a tone taken with the merge on is dropped at the tone check

    task automatic test_credit_drop();
        automatic int falls;
        automatic int rises;
        automatic int lasts;

        watchdog_cycles = 6 * tone_cycle_bound;
        configure(1, 1, 0, 0);
        `WAIT_CYCLES(up_credit === 1'b1, 200, "up_credit after the enable")

        // Tone 1 ends its local step and waits for its peer block, and then
        // the merge is switched off.
        send_channel(7, 1, 16'h0020);
        `WAIT_CYCLES(u_host_in.pending() == 0, tone_cycle_bound, "the channel block of tone 1")
        repeat (local_floor_cycles() + 2000) @(posedge clk);
        configure(1, 0, 0, 0);
        if (up_credit !== 1'b1)
            fail("up_credit fell when the merge was switched off while tone 1, taken with it on, waited for its peer block");

        // Equal sequence numbers with another tone number drop both blocks,
        // and the credit must then stay low.
        falls = credit_fall_cycles.size();
        rises = credit_rise_cycles.size();
        lasts = up_last_cycles.size();
        send_peer(8, 2, 16'h0020);
        `WAIT_CYCLES(up_last_cycles.size() > lasts, tone_cycle_bound, "the peer block of tone 2")
        `WAIT_CYCLES(credit_fall_cycles.size() > falls, 100, "up_credit to fall after the peer block of tone 2")
        repeat (2000) @(posedge clk);
        expected_status[1] = 1'b1;
        check_status(expected_status, "after tone 1 and the peer block of tone 2 were dropped");
        if (credit_rise_cycles.size() > rises)
            fail($sformatf("up_credit rose again at cycle %0d, %0d after its fall at cycle %0d, with the merge off and no tone waiting for a peer block",
                           credit_rise_cycles[rises], credit_rise_cycles[rises] - credit_fall_cycles[falls],
                           credit_fall_cycles[falls]));

        // merge on again, then a tone that merges
        rises = credit_rise_cycles.size();
        configure(1, 1, 0, 1);
        if (credit_rise_cycles.size() == rises || up_credit !== 1'b1)
            fail("up_credit did not rise when the merge was switched on again");
        expect_tone(7, 3, 1, 0, 1, 16'h0021);
        send_peer(7, 3, 16'h0021);
        send_channel(7, 3, 16'h0021);
        finish_tone(7, 3, 1);
        check_status(expected_status, "after tone 3 merged");
    endtask
