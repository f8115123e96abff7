// Shared constants of the engine core
package qrd_pkg;

  // bank pairs
  localparam logic [1:0] PAIR_LA = 2'd0;
  localparam logic [1:0] PAIR_LB = 2'd1;
  localparam logic [1:0] PAIR_P  = 2'd2;
  localparam logic [1:0] PAIR_F  = 2'd3;

  // header word
  localparam logic [15:0] HEADER_MARKER = 16'h8000;
  localparam logic [7:0]  KIND_FINISHED = 8'h03;
  localparam logic [7:0]  KIND_RESULTS  = 8'h04;
  localparam logic [7:0]  KIND_LINK     = 8'h05;
  localparam logic [7:0]  FLAG_ERROR    = 8'h01;

  // event types from the stream and link receivers
  localparam logic [1:0] EVENT_HEADER  = 2'd0;
  localparam logic [1:0] EVENT_DATA    = 2'd1;
  localparam logic [1:0] EVENT_END_OK  = 2'd2;

  // generation cell operations
  localparam logic [1:0] GEN_START  = 2'd0;
  localparam logic [1:0] GEN_ROTATE = 2'd1;
  localparam logic [1:0] GEN_FINISH = 2'd2;
  localparam int         GEN_LATENCY = 15;

  // finished-row store layout, in words of the F pair
  localparam logic [8:0] F_RECIP_BASE   = 9'd456;
  localparam logic [8:0] F_VECTOR_BASE  = 9'd464;
  localparam logic [8:0] F_RESULT_BASE  = 9'd496;
  localparam int         FINISHED_WORDS = 464;

  // first word of finished row i: every row starts on a word boundary
  function automatic logic [8:0] finished_row_base(input logic [3:0] row);
    logic [8:0] base;
    base = '0;
    for (int i = 0; i < 16; i++) begin
      if (i < int'(row)) begin
        base = base + 9'(32 - i / 2);
      end
    end
    return base;
  endfunction

endpackage
