// Input stream port: pin registers, a four-word buffer and the block parser.
// s_axis_tready comes from a register, so it is dropped while three words could still be in
// flight, which keeps the buffer from overflowing and still allows one word every cycle.
// The parser checks each header, counts the payload words and passes the core one event a
// cycle: a header, each data word with its index, and an end that says whether tlast came
// exactly on the last word. A malformed block is swallowed up to its tlast and ends bad.
// An entry field of -32768 in a payload word is passed on as -32767, with a pulse on in_clamped,
// so that the header marker can never appear in a forwarded row.
module qrd_stream_in (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  input  logic        accept_enable,

  output logic        in_valid,
  input  logic        in_ready,
  output logic [1:0]  in_type,
  output logic        in_kind,
  output logic [15:0] in_tone,
  output logic [8:0]  in_index,
  output logic [63:0] in_data,
  output logic        in_clamped
);

  localparam int          DEPTH       = 4;
  localparam logic [31:0] MARKER      = 32'h8000_8000;
  localparam logic [7:0]  KIND_ROWS   = 8'h01;
  localparam logic [7:0]  KIND_VECTOR = 8'h02;
  localparam logic [8:0]  LAST_ROWS   = 9'd511;
  localparam logic [8:0]  LAST_VECTOR = 9'd31;

  localparam logic [1:0] TYPE_HEADER  = 2'd0;
  localparam logic [1:0] TYPE_DATA    = 2'd1;
  localparam logic [1:0] TYPE_END_OK  = 2'd2;
  localparam logic [1:0] TYPE_END_BAD = 2'd3;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_DISCARD,
    PARSE_END
  } parse_state_t;

  // Pin registers
  logic        ready_q;
  logic        pin_valid_q;
  logic        pin_ready_q;
  logic [65:0] pin_word_q;
  logic        push;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pin_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      pin_valid_q <= s_axis_tvalid;
      pin_ready_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_word_q <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  end

  assign push = pin_valid_q & pin_ready_q;

  // The header check is made on the pin register and kept with the word, so the parser does not
  // compare 32 bits after the buffer's read multiplexer.
  logic        pin_header_good;
  logic [3:0]  pin_field_low;
  logic [70:0] pin_entry;

  assign pin_header_good = (pin_word_q[63:32] == MARKER)
                         & ((pin_word_q[31:24] == KIND_ROWS & ~pin_word_q[65])
                          | (pin_word_q[31:24] == KIND_VECTOR & pin_word_q[65]));

  for (genvar field = 0; field < 4; field++) begin : g_field
    assign pin_field_low[field] = pin_word_q[16*field +: 16] == 16'h8000;
  end

  assign pin_entry = {pin_field_low, pin_header_good, pin_word_q};

  // Word buffer. The pointers are one-hot so the head is read through a plain AND-OR.
  logic [70:0]      buffer_word [DEPTH];
  logic [70:0]      head_entry;
  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [2:0]       count_q;
  logic             pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_buffer
    logic        entry_clk;
    logic [70:0] entry_word_q;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_select_q[entry]) | ~rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word_q <= pin_entry;
    end

    assign buffer_word[entry] = entry_word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q  <= DEPTH'(1);
      count_q        <= '0;
    end else begin
      if (push) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  // Ready. The bound leaves out this cycle's pop so the core's ready never reaches the pin
  // register. After this edge at most count_q + push words are buffered and one more can sit
  // in the pin register, and the buffer must still take a word that arrives next cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & ((count_q + 3'(push)) <= 3'(DEPTH - 2));
    end
  end

  assign s_axis_tready = ready_q;

  // Head of the buffer
  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_entry = head_entry | (buffer_word[entry] & {71{read_select_q[entry]}});
    end
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        header_good;
  logic [3:0]  head_field_low;
  logic [63:0] head_clamped;

  assign head_valid     = count_q != 3'd0;
  assign head_data      = head_entry[63:0];
  assign head_last      = head_entry[64];
  assign head_user      = head_entry[65];
  assign header_good    = head_entry[66];
  assign head_field_low = head_entry[70:67];

  // Setting bit 0 of a field turns 0x8000 into 0x8001.
  for (genvar field = 0; field < 4; field++) begin : g_clamp
    assign head_clamped[16*field +: 16] = head_data[16*field +: 16] | {15'd0, head_field_low[field]};
  end

  // Parser
  parse_state_t state_q;
  parse_state_t state_next;
  logic         kind_q;
  logic         kind_next;
  logic [15:0]  tone_q;
  logic [15:0]  tone_next;
  logic [8:0]   index_q;
  logic [8:0]   index_next;
  logic [8:0]   index_last;
  logic         event_free;
  logic         emit;
  logic [1:0]   emit_type;

  logic         event_valid_q;
  logic         clamped_q;
  logic [1:0]   event_type_q;
  logic [8:0]   event_index_q;
  logic [63:0]  event_data_q;
  logic         data_clk;

  assign event_free = ~event_valid_q | in_ready;
  assign index_last = kind_q ? LAST_VECTOR : LAST_ROWS;

  always_comb begin
    state_next = state_q;
    kind_next  = kind_q;
    tone_next  = tone_q;
    index_next = index_q;
    pop        = 1'b0;
    emit       = 1'b0;
    emit_type  = TYPE_DATA;

    if (event_free) begin
      unique case (state_q)
        PARSE_HEADER: begin
          if (head_valid) begin
            pop = 1'b1;
            if (head_last) begin
              emit      = 1'b1;
              emit_type = TYPE_END_BAD;
            end else if (header_good) begin
              emit       = 1'b1;
              emit_type  = TYPE_HEADER;
              kind_next  = head_user;
              tone_next  = head_data[15:0];
              index_next = '0;
              state_next = PARSE_DATA;
            end else begin
              state_next = PARSE_DISCARD;
            end
          end
        end

        PARSE_DATA: begin
          if (head_valid) begin
            pop  = 1'b1;
            emit = 1'b1;
            if (head_last & (index_q != index_last)) begin
              emit_type  = TYPE_END_BAD;
              state_next = PARSE_HEADER;
            end else if (head_last) begin
              state_next = PARSE_END;
            end else if (index_q == index_last) begin
              state_next = PARSE_DISCARD;
            end else begin
              index_next = index_q + 9'd1;
            end
          end
        end

        PARSE_DISCARD: begin
          if (head_valid) begin
            pop = 1'b1;
            if (head_last) begin
              emit       = 1'b1;
              emit_type  = TYPE_END_BAD;
              state_next = PARSE_HEADER;
            end
          end
        end

        PARSE_END: begin
          emit       = 1'b1;
          emit_type  = TYPE_END_OK;
          state_next = PARSE_HEADER;
        end

        default: begin
          state_next = PARSE_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q       <= PARSE_HEADER;
      kind_q        <= 1'b0;
      tone_q        <= '0;
      index_q       <= '0;
      event_valid_q <= 1'b0;
      clamped_q     <= 1'b0;
      event_type_q  <= TYPE_HEADER;
      event_index_q <= '0;
    end else begin
      state_q <= state_next;
      kind_q  <= kind_next;
      tone_q  <= tone_next;
      index_q <= index_next;
      clamped_q <= event_free & emit & (emit_type == TYPE_DATA) & (|head_field_low);
      if (event_free) begin
        event_valid_q <= emit;
        event_type_q  <= emit_type;
        event_index_q <= index_q;
      end
    end
  end

  // Event data
  qrd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((event_free & emit) | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_sync_n) begin
      event_data_q <= '0;
    end else if (emit_type == TYPE_DATA) begin
      event_data_q <= head_clamped;
    end else begin
      event_data_q <= head_data;
    end
  end

  assign in_valid   = event_valid_q;
  assign in_type    = event_type_q;
  assign in_kind    = kind_q;
  assign in_tone    = tone_q;
  assign in_index   = event_index_q;
  assign in_data    = event_data_q;
  assign in_clamped = clamped_q;

endmodule
