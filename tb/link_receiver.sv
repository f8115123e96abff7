// Downstream peer engine: grants level credits on dn_ and collects the blocks
`timescale 1ns/1ps

module link_receiver
    import qrd_tb_pkg::*;
(
    input  logic        clk,
    input  logic        sender_reset,
    input  logic [63:0] data,
    input  logic        valid,
    output logic        ready,
    input  logic        last,
    output logic        credit
);

    // complete blocks, header first
    logic [63:0] received [$];
    int          received_blocks = 0;

    logic [63:0] partial [$];
    bit          receiving = 0;
    bit          abandoned = 0;
    bit          granted = 0;
    bit          buffer_free = 1;
    int          release_countdown = 0;
    int          credit_age = 0;

    bit          in_reset = 0;
    bit          stall = 0;
    int          hold_cycles = 20;
    int          ready_percent = 100;
    logic [31:0] random_state = 32'h0D0E_0F10;
    logic        ready_q = 1'b0;
    logic        credit_q = 1'b0;

    int          protocol_errors = 0;
    string       first_error = "";
    int          headers_seen = 0;
    int          words_in_block = 0;

    logic        stalled_valid = 1'b0;
    logic [64:0] stalled_word = '0;

    // payload pace
    bit          ready_held = 0;
    bit          payload_flowing = 0;

    assign #(DRIVE_DELAY) ready = ready_q;
    assign #(DRIVE_DELAY) credit = credit_q;

    function automatic void error(input string text);
        protocol_errors++;
        if (protocol_errors == 1)
            first_error = text;
        $display("ERROR downstream peer at %0t: %s", $time, text);
    endfunction

    always @(posedge clk) begin

        if (in_reset) begin
            partial.delete();
            receiving = 0;
            abandoned = 0;
            granted = 0;
            buffer_free = 1;
            release_countdown = 0;
            credit_age = 0;
            words_in_block = 0;
            ready_q <= 1'b0;
            credit_q <= 1'b0;
            stalled_valid <= 1'b0;
            ready_held = 0;
            payload_flowing = 0;
        end else begin

            // The engine drops a block that a reset cut, and counts a credit
            // that is high when it leaves reset as a rise.
            if (sender_reset) begin
                if (receiving)
                    abandoned = 1;
                granted = credit_q;
                stalled_valid <= 1'b0;
            end

            // Held to ready from the header on, the payload leaves one word every cycle.
            if (ready_q !== 1'b1 || stall || ready_percent < 100 || sender_reset)
                ready_held = 0;
            if (payload_flowing && ready_held && receiving && !abandoned && valid !== 1'b1)
                error($sformatf("dn_valid low after payload word %0d of block %h with dn_ready high since its header",
                                partial.size() - 2, partial[0]));
            payload_flowing = 0;

            // word taken
            if (valid && ready_q && !sender_reset) begin
                // Payload words never carry the marker, so a marker inside a block is an error.
                if (is_header(data)) begin
                    headers_seen++;
                    if (receiving && !abandoned)
                        error($sformatf("payload word %0d of block %h carries the marker: %h", partial.size() - 1,
                                        partial[0], data));
                    if (!granted)
                        error($sformatf("block %h started without a credit rise", data));
                    if (last)
                        error($sformatf("dn_last on the header %h", data));
                    granted = 0;
                    receiving = 1;
                    abandoned = 0;
                    ready_held = ready_percent >= 100 && !stall;
                    partial.delete();
                    partial.push_back(data);
                end else if (!receiving) begin
                    error($sformatf("word %h outside a block", data));
                end else begin
                    partial.push_back(data);
                    payload_flowing = !last;
                    if (last) begin
                        if (abandoned) begin
                            error($sformatf("a block cut by a reset was finished with dn_last after %0d words", partial.size() - 1));
                        end else if (partial.size() != BLOCK_WORDS + 1) begin
                            error($sformatf("block of %0d payload words", partial.size() - 1));
                        end else begin
                            foreach (partial[i])
                                received.push_back(partial[i]);
                            received_blocks++;
                            buffer_free = 0;
                            release_countdown = hold_cycles > 0 ? hold_cycles : 1;
                        end
                        receiving = 0;
                        abandoned = 0;
                        partial.delete();
                    end else if (partial.size() > BLOCK_WORDS + 1 && !abandoned) begin
                        error($sformatf("block %h runs past 512 payload words", partial[0]));
                        abandoned = 1;
                    end
                end
            end
            words_in_block = receiving ? partial.size() - 1 : 0;

            // A word offered and not taken must stay on the port unchanged,
            // except that a credit fall and rise lets the sender start again
            // from the header, up to when ready returns.
            if (!credit_q || credit_age < 3)
                stalled_valid <= 1'b0;
            else if (stalled_valid && !sender_reset) begin
                if (!valid)
                    error($sformatf("dn_valid fell before the word %h was taken", stalled_word[63:0]));
                else if ({last, data} !== stalled_word)
                    error($sformatf("dn word changed while stalled: %h then %h", stalled_word, {last, data}));
            end
            if (!sender_reset && credit_q && credit_age >= 3) begin
                stalled_valid <= valid && !ready_q;
                stalled_word <= {last, data};
            end

            // buffer release and credit
            if (!buffer_free && release_countdown > 0) begin
                release_countdown--;
                if (release_countdown == 0)
                    buffer_free = 1;
            end
            if (buffer_free && !credit_q)
                granted = 1;
            credit_q <= buffer_free;
            credit_age = credit_q ? credit_age + 1 : 0;

            // Like the engine's own receiver, ready rises no earlier than three
            // cycles after the credit, so a sender that was cut off has seen the rise.
            if (stall || (!receiving && !(credit_q && credit_age >= 3)))
                ready_q <= 1'b0;
            else if (ready_percent >= 100)
                ready_q <= 1'b1;
            else begin
                random_state = advance(random_state);
                ready_q <= (random_state % 100) < ready_percent;
            end
        end
    end

endmodule
