// Output stream receiver for m_axis
`timescale 1ns/1ps

module axis_sink
    import qrd_tb_pkg::*;
(
    input  logic        clk,
    input  logic        reset_active,
    input  logic [63:0] tdata,
    input  logic        tvalid,
    output logic        tready,
    input  logic        tlast,
    input  logic        tuser
);

    // accepted words, {tuser, tlast, tdata}
    logic [65:0] words [$];

    int          ready_percent = 100;
    bit          stall = 0;
    logic [31:0] random_state = 32'h0BAD_5EED;
    logic        ready_q = 1'b1;
    int          accepted = 0;
    int          protocol_errors = 0;
    string       last_error = "";

    logic        stalled_valid = 1'b0;
    logic [65:0] stalled_word = '0;

    assign #(DRIVE_DELAY) tready = ready_q;

    always @(posedge clk) begin

        // accepted word
        if (tvalid && ready_q) begin
            words.push_back({tuser, tlast, tdata});
            accepted++;
        end

        // a word offered and not taken must stay on the port unchanged
        if (stalled_valid && !reset_active) begin
            if (!tvalid) begin
                protocol_errors++;
                $sformat(last_error, "m_axis_tvalid fell before the word %h was taken", stalled_word[63:0]);
            end else if ({tuser, tlast, tdata} !== stalled_word) begin
                protocol_errors++;
                $sformat(last_error, "m_axis word changed while stalled: %h then %h", stalled_word, {tuser, tlast, tdata});
            end
        end
        stalled_valid <= tvalid && !ready_q && !reset_active;
        stalled_word <= {tuser, tlast, tdata};

        // ready for the next cycle
        if (stall)
            ready_q <= 1'b0;
        else if (ready_percent >= 100)
            ready_q <= 1'b1;
        else begin
            random_state = advance(random_state);
            ready_q <= (random_state % 100) < ready_percent;
        end
    end

endmodule
