// Upstream peer engine: sends link blocks into the up_ port under level credits
`timescale 1ns/1ps

module link_sender
    import qrd_tb_pkg::*;
(
    input  logic        clk,
    output logic [63:0] data,
    output logic        valid,
    input  logic        ready,
    output logic        last,
    input  logic        credit
);

    // queued blocks, words {last, data}, one entry of block_sizes a block
    logic [64:0] queued_words [$];
    int          block_sizes [$];
    int          open_size = 0;

    // block on the wire
    logic [64:0] current [$];
    bit          sending = 0;
    int          position = 0;

    logic [64:0] port_word = '0;
    logic        port_valid = 1'b0;
    logic        credit_previous = 1'b0;
    bit          armed = 0;
    bit          leaving_reset = 1;

    bit          in_reset = 0;
    bit          hold = 0;
    int          gap_percent = 0;
    logic [31:0] random_state = 32'h5EED_0001;

    int          blocks_sent = 0;
    int          blocks_started = 0;
    int          restarts = 0;
    int          rises = 0;

    assign #(DRIVE_DELAY) valid = port_valid;
    assign #(DRIVE_DELAY) {last, data} = port_word;

    // Blocks are built word by word and closed with end_block, so that the
    // caller decides their length and where the last flag goes.
    function automatic void push(input logic [63:0] word, input logic word_last);
        queued_words.push_back({word_last, word});
        open_size++;
    endfunction

    function automatic void end_block();
        block_sizes.push_back(open_size);
        open_size = 0;
    endfunction

    // Forget the block on the wire, as a peer does whose own reset dropped it.
    function automatic void drop_current();
        current.delete();
        sending = 0;
        position = 0;
    endfunction

    function automatic void clear();
        drop_current();
        queued_words.delete();
        block_sizes.delete();
        open_size = 0;
        armed = 0;
    endfunction

    function automatic int pending_blocks();
        return block_sizes.size() + (current.size() > 0 ? 1 : 0);
    endfunction

    always @(posedge clk) begin
        automatic bit rise;
        automatic bit present = !port_valid;

        // A block counts as sent once its last word has gone, whether the receiver kept it or not.
        if (port_valid && ready && !in_reset && sending) begin
            position++;
            present = 1;
            if (port_word[64] || position == current.size()) begin
                sending = 0;
                blocks_sent++;
                current.delete();
            end
        end

        rise = credit && !credit_previous;
        credit_previous <= credit;

        if (in_reset) begin
            // the block on the wire goes again from its header after the reset
            sending = 0;
            position = 0;
            armed = 0;
            leaving_reset = 1;
            port_valid <= 1'b0;
        end else begin
            if (leaving_reset) begin
                rise = credit;
                leaving_reset = 0;
            end
            if (rise)
                rises++;

            // A rise is kept while there is nothing to send, and one that the
            // credit takes back before it is used is gone.
            if (sending && rise) begin
                position = 0;
                restarts++;
                present = 1;
            end else if (rise) begin
                armed = 1;
            end else if (!credit) begin
                armed = 0;
            end

            if (!sending && current.size() == 0 && block_sizes.size() > 0) begin
                repeat (block_sizes.pop_front())
                    current.push_back(queued_words.pop_front());
            end
            if (!sending && armed && credit && current.size() > 0 && !hold) begin
                sending = 1;
                armed = 0;
                position = 0;
                present = 1;
                blocks_started++;
            end

            if (present) begin
                random_state = advance(random_state);
                if (sending && !hold && (random_state % 100) >= gap_percent) begin
                    port_word <= current[position];
                    port_valid <= 1'b1;
                end else begin
                    port_valid <= 1'b0;
                end
            end
        end
    end

endmodule
