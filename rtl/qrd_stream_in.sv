// Input stream port: pin registers, a four-word buffer and the block parser.
// s_axis_tready comes from a register, so it is dropped while three words could still be in
// flight, which keeps the buffer from overflowing and still allows one word every cycle.
// The parser checks each header, counts the payload words and passes the core one event a
// cycle: a header, each data word with its index, and an end that says whether tlast came
// exactly on the last word. A malformed block is swallowed up to its tlast and ends bad.
// The merge and forwarding enables and the vector count are latched in the pin register with
// every word and kept with it in the buffer, so a header takes the values it met at the pins.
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
  input  logic        cfg_merge,
  input  logic        cfg_forward,
  input  logic [2:0]  cfg_vectors,

  output logic        in_valid,
  input  logic        in_ready,
  output logic [1:0]  in_type,
  output logic        in_kind,
  output logic [15:0] in_tone,
  output logic [15:0] in_sequence,
  output logic [8:0]  in_index,
  output logic [63:0] in_data,
  output logic        in_clamped,
  output logic        in_merge,
  output logic        in_forward,
  output logic [2:0]  in_vectors,
  output logic        merge_held
);

  localparam int          DEPTH       = 4;
  localparam logic [15:0] MARKER      = 16'h8000;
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
  logic [4:0]  pin_config_q;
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
    pin_word_q   <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    pin_config_q <= {cfg_vectors, cfg_forward, cfg_merge};
  end

  assign push = pin_valid_q & pin_ready_q;

  // The header check is made on the pin register and kept with the word, so the parser does not
  // compare 24 bits after the buffer's read multiplexer.
  logic        pin_header_good;
  logic [3:0]  pin_field_low;
  logic [75:0] pin_entry;

  assign pin_header_good = (pin_word_q[63:48] == MARKER)
                         & ((pin_word_q[31:24] == KIND_ROWS & ~pin_word_q[65])
                          | (pin_word_q[31:24] == KIND_VECTOR & pin_word_q[65]));

  for (genvar field = 0; field < 4; field++) begin : g_field
    assign pin_field_low[field] = pin_word_q[16*field +: 16] == 16'h8000;
  end

  assign pin_entry = {pin_config_q, pin_field_low, pin_header_good, pin_word_q};

  // Word buffer. The pointers are one-hot so the head is read through a plain AND-OR.
  logic [75:0]      buffer_word [DEPTH];
  logic [75:0]      head_entry;
  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [2:0]       count_q;
  logic             pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_buffer
    logic        entry_clk;
    logic [75:0] entry_word_q;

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
  // The enable acts at block boundaries only. A word's tlast is seen in the pin register a
  // cycle after the word was taken, so while the enable is 0 we take a word only after a cycle
  // with ready low, when we know that the block is still open.
  logic block_open_q;
  logic block_open;

  assign block_open = push ? ~pin_word_q[64] : block_open_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      block_open_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      block_open_q <= block_open;
      ready_q      <= (accept_enable | (block_open & ~ready_q)) & ((count_q + 3'(push)) <= 3'(DEPTH - 2));
    end
  end

  assign s_axis_tready = ready_q;

  // Head of the buffer
  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_entry = head_entry | (buffer_word[entry] & {76{read_select_q[entry]}});
    end
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        header_good;
  logic [3:0]  head_field_low;
  logic        head_merge;
  logic        head_forward;
  logic [2:0]  head_vectors;
  logic [63:0] head_clamped;

  assign head_valid     = count_q != 3'd0;
  assign head_data      = head_entry[63:0];
  assign head_last      = head_entry[64];
  assign head_user      = head_entry[65];
  assign header_good    = head_entry[66];
  assign head_field_low = head_entry[70:67];
  assign head_merge     = head_entry[71];
  assign head_forward   = head_entry[72];
  assign head_vectors   = head_entry[75:73];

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
  logic [15:0]  sequence_q;
  logic [15:0]  sequence_next;
  logic [8:0]   index_q;
  logic [8:0]   index_next;
  logic [8:0]   index_last;
  logic         merge_q;
  logic         merge_next;
  logic         forward_q;
  logic         forward_next;
  logic [2:0]   vectors_q;
  logic [2:0]   vectors_next;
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
    state_next    = state_q;
    kind_next     = kind_q;
    tone_next     = tone_q;
    sequence_next = sequence_q;
    index_next    = index_q;
    merge_next    = merge_q;
    forward_next  = forward_q;
    vectors_next  = vectors_q;
    pop           = 1'b0;
    emit          = 1'b0;
    emit_type     = TYPE_DATA;

    if (event_free) begin
      unique case (state_q)
        PARSE_HEADER: begin
          if (head_valid) begin
            pop = 1'b1;
            if (head_last) begin
              emit      = 1'b1;
              emit_type = TYPE_END_BAD;
            end else if (header_good) begin
              emit          = 1'b1;
              emit_type     = TYPE_HEADER;
              kind_next     = head_user;
              tone_next     = head_data[15:0];
              sequence_next = head_data[47:32];
              index_next    = '0;
              merge_next    = head_merge;
              forward_next  = head_forward;
              vectors_next  = head_vectors;
              state_next    = PARSE_DATA;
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
      sequence_q    <= '0;
      index_q       <= '0;
      merge_q       <= 1'b0;
      forward_q     <= 1'b0;
      vectors_q     <= '0;
      event_valid_q <= 1'b0;
      clamped_q     <= 1'b0;
      event_type_q  <= TYPE_HEADER;
      event_index_q <= '0;
    end else begin
      state_q    <= state_next;
      kind_q     <= kind_next;
      tone_q     <= tone_next;
      sequence_q <= sequence_next;
      index_q    <= index_next;
      merge_q    <= merge_next;
      forward_q  <= forward_next;
      vectors_q  <= vectors_next;
      // every payload word, the one that ends a block early included
      clamped_q  <= event_free & emit & (state_q == PARSE_DATA) & (|head_field_low);
      if (event_free) begin
        event_valid_q <= emit;
        event_type_q  <= emit_type;
        event_index_q <= index_q;
      end
    end
  end

  // Channel headers taken with the merge on and not yet parsed. The sequencer keeps the upstream
  // credit for them when the merge is switched off, so the count includes the header in the pin
  // register from the cycle it was taken. A block's first word is a header to the parser too.
  logic       held_push;
  logic       held_pop;
  logic [2:0] held_count_q;

  assign held_push = push & ~block_open_q & pin_header_good & ~pin_word_q[65] & ~pin_word_q[64]
                   & pin_config_q[0];
  assign held_pop  = pop & (state_q == PARSE_HEADER) & header_good & ~head_user & ~head_last & head_merge;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      held_count_q <= '0;
    end else begin
      held_count_q <= held_count_q + 3'(held_push) - 3'(held_pop);
    end
  end

  assign merge_held = held_push | (held_count_q != 3'd0);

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

  assign in_valid    = event_valid_q;
  assign in_type     = event_type_q;
  assign in_kind     = kind_q;
  assign in_tone     = tone_q;
  assign in_sequence = sequence_q;
  assign in_index    = event_index_q;
  assign in_data     = event_data_q;
  assign in_clamped  = clamped_q;
  assign in_merge    = merge_q;
  assign in_forward  = forward_q;
  assign in_vectors  = vectors_q;

endmodule
