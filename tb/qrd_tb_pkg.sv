// Shared constants and helpers of the testbench
`timescale 1ns/1ps

package qrd_tb_pkg;

    localparam logic [15:0] MARKER = 16'h8000;

    localparam logic [7:0] KIND_CHANNEL  = 8'h01;
    localparam logic [7:0] KIND_VECTOR   = 8'h02;
    localparam logic [7:0] KIND_FINISHED = 8'h03;
    localparam logic [7:0] KIND_RESULTS  = 8'h04;
    localparam logic [7:0] KIND_LINK     = 8'h05;

    // Bench outputs change this long after the clock edge, so that a flop
    // behind a clock gate never sees the new value in the same edge.
    localparam real DRIVE_DELAY = 0.2;

    localparam int ROW_WORDS      = 32;
    localparam int BLOCK_WORDS    = 512;
    localparam int VECTOR_WORDS   = 32;
    localparam int FINISHED_WORDS = 464;
    localparam int RESULT_WORDS   = 8;

    function automatic logic [63:0] header(input logic [7:0] kind, input logic [15:0] sequence_number, input logic [15:0] tone);
        return {MARKER, sequence_number, kind, 8'h00, tone};
    endfunction

    function automatic bit is_header(input logic [63:0] word);
        return word[63:48] == MARKER;
    endfunction

    // xorshift32, so that every simulator draws the same sequence from a seed.
    // The state is passed by value and assigned back by the caller, because an
    // inout argument inside a condition was seen to lose its update.
    function automatic logic [31:0] advance(input logic [31:0] state);
        logic [31:0] next = state;
        next ^= next << 13;
        next ^= next >> 17;
        next ^= next << 5;
        return next;
    endfunction

    function automatic logic [31:0] seed_state(input int seed, input int stream);
        logic [31:0] state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (stream * 32'h6F4A_7C15);
        if (state == 0)
            state = 32'h1;
        repeat (4)
            state = advance(state);
        return state;
    endfunction

endpackage
