// Input stream driver for s_axis
`timescale 1ns/1ps

module axis_source
    import qrd_tb_pkg::*;
(
    input  logic        clk,
    output logic [63:0] tdata,
    output logic        tvalid,
    input  logic        tready,
    output logic        tlast,
    output logic        tuser
);

    // queued words, {tuser, tlast, tdata}
    logic [65:0] words [$];
    logic [65:0] port_word = '0;
    logic        port_valid = 1'b0;

    int          gap_percent = 0;
    logic [31:0] random_state = 32'h1234_5678;
    bit          hold = 0;
    bit          flush_request = 0;
    int          accepted = 0;
    int          accepted_in_block = 0;

    assign #(DRIVE_DELAY) tvalid = port_valid;
    assign #(DRIVE_DELAY) {tuser, tlast, tdata} = port_word;

    function automatic void push(input logic [63:0] data, input logic last, input logic user);
        words.push_back({user, last, data});
    endfunction

    // Drop the queue and the word on the port at the next edge, as a host
    // does that abandons its blocks.
    function automatic void flush();
        flush_request = 1;
    endfunction

    function automatic int pending();
        return words.size() + (flush_request ? 1 : 0);
    endfunction

    always @(posedge clk) begin
        automatic bit take_next = !port_valid;

        if (port_valid && tready) begin
            void'(words.pop_front());
            accepted++;
            accepted_in_block = port_word[64] ? 0 : accepted_in_block + 1;
            take_next = 1;
        end

        if (flush_request) begin
            words.delete();
            flush_request = 0;
            accepted_in_block = 0;
            port_valid <= 1'b0;
        end else if (take_next) begin
            random_state = advance(random_state);
            if (words.size() > 0 && !hold && (random_state % 100) >= gap_percent) begin
                port_word <= words[0];
                port_valid <= 1'b1;
            end else begin
                port_valid <= 1'b0;
            end
        end
    end

endmodule
