// Upstream link receiver: credit, pin registers, a four-word buffer and the block parser.
// up_credit is the registered rx_buffer_free, low in reset. up_ready rises only after the
// credit has been high for three cycles, so a sender that was cut off mid-block has seen the
// rise and restarted from a header before we take any word. The marker never occurs in a
// payload word, so a header is recognised anywhere: one in mid-block ends the partial block
// bad and then starts the new one. Words outside a block are dropped without an event.
module qrd_link_rx (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic [63:0] up_data,
  input  logic        up_valid,
  output logic        up_ready,
  input  logic        up_last,
  output logic        up_credit,

  input  logic        rx_buffer_free,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [1:0]  rx_type,
  output logic [15:0] rx_tone,
  output logic [15:0] rx_sequence,
  output logic [8:0]  rx_index,
  output logic [63:0] rx_data
);

  localparam int          DEPTH       = 4;
  localparam logic [15:0] MARKER      = 16'h8000;
  localparam logic [7:0]  KIND_LINK   = 8'h05;
  localparam logic [8:0]  INDEX_LAST  = 9'd511;
  localparam logic [2:0]  PAUSE_COUNT = 3'd4;

  localparam logic [1:0] TYPE_HEADER  = 2'd0;
  localparam logic [1:0] TYPE_DATA    = 2'd1;
  localparam logic [1:0] TYPE_END_OK  = 2'd2;
  localparam logic [1:0] TYPE_END_BAD = 2'd3;

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_DATA,
    PARSE_DISCARD,
    PARSE_END
  } parse_state_t;

  // Credit. The sender counts a block as sent once its last word has gone, so after we discard
  // a block at a word with last we hold the credit low for four cycles, and the rise that
  // follows pays for the sender's next block.
  logic       credit_q;
  logic [1:0] credit_age_q;
  logic [2:0] pause_q;
  logic       discard_last;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_q     <= 1'b0;
      credit_age_q <= '0;
      pause_q      <= '0;
    end else begin
      credit_q     <= rx_buffer_free & (pause_q == '0);
      credit_age_q <= {credit_age_q[0], credit_q};
      if (discard_last) begin
        pause_q <= PAUSE_COUNT;
      end else if (pause_q != '0) begin
        pause_q <= pause_q - 3'd1;
      end
    end
  end

  assign up_credit = credit_q;

  // Pin registers
  logic        ready_q;
  logic        pin_valid_q;
  logic        pin_ready_q;
  logic [64:0] pin_word_q;
  logic        push;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pin_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      pin_valid_q <= up_valid;
      pin_ready_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_word_q <= {up_last, up_data};
  end

  assign push = pin_valid_q & pin_ready_q;

  // The header checks are made on the pin register and kept with the word, so the parser does
  // not compare 24 bits after the buffer's read multiplexer.
  logic        pin_marker;
  logic        pin_header_good;
  logic [66:0] pin_entry;

  assign pin_marker      = pin_word_q[63:48] == MARKER;
  assign pin_header_good = pin_marker & (pin_word_q[31:24] == KIND_LINK);
  assign pin_entry       = {pin_header_good, pin_marker, pin_word_q};

  // Word buffer. The pointers are one-hot so the head is read through a plain AND-OR.
  logic [66:0]      buffer_word [DEPTH];
  logic [66:0]      head_entry;
  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [2:0]       count_q;
  logic             pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_buffer
    logic        entry_clk;
    logic [66:0] entry_word_q;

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

  // Ready, with the same bound as the stream receiver
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= credit_q & credit_age_q[0] & credit_age_q[1] & ((count_q + 3'(push)) <= 3'(DEPTH - 2));
    end
  end

  assign up_ready = ready_q;

  // Head of the buffer
  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_entry = head_entry | (buffer_word[entry] & {67{read_select_q[entry]}});
    end
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_marker;
  logic        header_good;

  assign head_valid  = count_q != 3'd0;
  assign head_data   = head_entry[63:0];
  assign head_last   = head_entry[64];
  assign head_marker = head_entry[65];
  assign header_good = head_entry[66];

  // Parser
  parse_state_t state_q;
  parse_state_t state_next;
  logic [15:0]  tone_q;
  logic [15:0]  tone_next;
  logic [15:0]  sequence_q;
  logic [15:0]  sequence_next;
  logic [8:0]   index_q;
  logic [8:0]   index_next;
  logic         event_free;
  logic         emit;
  logic [1:0]   emit_type;

  logic         event_valid_q;
  logic [1:0]   event_type_q;
  logic [8:0]   event_index_q;
  logic [63:0]  event_data_q;
  logic         data_clk;

  assign event_free = ~event_valid_q | rx_ready;

  always_comb begin
    state_next    = state_q;
    tone_next     = tone_q;
    sequence_next = sequence_q;
    index_next    = index_q;
    pop           = 1'b0;
    emit          = 1'b0;
    emit_type     = TYPE_DATA;
    discard_last  = 1'b0;

    if (event_free) begin
      unique case (state_q)
        PARSE_IDLE: begin
          if (head_valid) begin
            pop = 1'b1;
            if (head_marker & head_last) begin
              emit         = 1'b1;
              emit_type    = TYPE_END_BAD;
              discard_last = 1'b1;
            end else if (header_good) begin
              emit          = 1'b1;
              emit_type     = TYPE_HEADER;
              tone_next     = head_data[15:0];
              sequence_next = head_data[47:32];
              index_next    = '0;
              state_next    = PARSE_DATA;
            end else if (head_marker) begin
              state_next = PARSE_DISCARD;
            end
          end
        end

        // A header in mid-block stays at the head: this cycle ends the partial block, and the
        // next cycle takes the header from the idle state.
        PARSE_DATA: begin
          if (head_valid) begin
            emit = 1'b1;
            if (head_marker) begin
              emit_type  = TYPE_END_BAD;
              state_next = PARSE_IDLE;
            end else if (head_last & (index_q != INDEX_LAST)) begin
              pop          = 1'b1;
              emit_type    = TYPE_END_BAD;
              state_next   = PARSE_IDLE;
              discard_last = 1'b1;
            end else if (head_last) begin
              pop        = 1'b1;
              state_next = PARSE_END;
            end else if (index_q == INDEX_LAST) begin
              pop        = 1'b1;
              state_next = PARSE_DISCARD;
            end else begin
              pop        = 1'b1;
              index_next = index_q + 9'd1;
            end
          end
        end

        PARSE_DISCARD: begin
          if (head_valid) begin
            if (head_marker) begin
              emit       = 1'b1;
              emit_type  = TYPE_END_BAD;
              state_next = PARSE_IDLE;
            end else begin
              pop = 1'b1;
              if (head_last) begin
                emit         = 1'b1;
                emit_type    = TYPE_END_BAD;
                state_next   = PARSE_IDLE;
                discard_last = 1'b1;
              end
            end
          end
        end

        PARSE_END: begin
          emit       = 1'b1;
          emit_type  = TYPE_END_OK;
          state_next = PARSE_IDLE;
        end

        default: begin
          state_next = PARSE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q       <= PARSE_IDLE;
      tone_q        <= '0;
      sequence_q    <= '0;
      index_q       <= '0;
      event_valid_q <= 1'b0;
      event_type_q  <= TYPE_HEADER;
      event_index_q <= '0;
    end else begin
      state_q    <= state_next;
      tone_q     <= tone_next;
      sequence_q <= sequence_next;
      index_q    <= index_next;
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
    end else begin
      event_data_q <= head_data;
    end
  end

  assign rx_valid    = event_valid_q;
  assign rx_type     = event_type_q;
  assign rx_tone     = tone_q;
  assign rx_sequence = sequence_q;
  assign rx_index    = event_index_q;
  assign rx_data     = event_data_q;

endmodule
