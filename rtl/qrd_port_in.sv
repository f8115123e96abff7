// Writers from the input stream and the upstream link into the banks. Channel rows go to the
// free local slot, host vectors to the finished-row store and link rows to P. Headers are
// held until there is room, and a block the engine cannot take is read to its end and dropped.
module qrd_port_in (
  input  logic        clk,
  input  logic        rst_sync_n,

  // input stream events
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_type,
  input  logic        in_kind,
  input  logic [15:0] in_tone,
  input  logic [15:0] in_sequence,
  input  logic [8:0]  in_index,
  input  logic [63:0] in_data,
  input  logic        in_merge,
  input  logic        in_forward,
  input  logic [2:0]  in_vectors,
  input  logic        in_merge_held,

  // upstream link events
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [1:0]  rx_type,
  input  logic [15:0] rx_tone,
  input  logic [15:0] rx_sequence,
  input  logic [8:0]  rx_index,
  input  logic [63:0] rx_data,

  // sequencer
  input  logic        slot_free_valid,
  input  logic        slot_free,
  output logic        load_begin,
  output logic        load_slot,
  output logic [15:0] load_tone,
  output logic [15:0] load_sequence,
  output logic        load_merge,
  output logic        load_forward,
  output logic [2:0]  load_vectors,
  output logic        merge_pending,
  output logic        load_commit,
  output logic        load_abort,
  input  logic        peer_free,
  output logic        peer_begin,
  output logic [15:0] peer_tone,
  output logic [15:0] peer_sequence,
  output logic        peer_commit,
  output logic        peer_abort,
  input  logic        store_open,
  input  logic [15:0] store_tone,
  input  logic        vector_room,
  input  logic        vector_hold,
  input  logic        error_room,
  output logic        vector_begin,
  output logic        vector_commit,
  output logic        vector_abort,
  output logic        vector_dropped,
  output logic [15:0] vector_dropped_tone,
  output logic        evt_stream_malformed,
  output logic        evt_link_malformed,

  // bank writes
  output logic        stream_write_valid,
  output logic [1:0]  stream_write_pair,
  output logic        stream_write_bank,
  output logic [7:0]  stream_write_address,
  output logic [63:0] stream_write_data,
  input  logic        stream_write_grant,
  output logic        link_write_valid,
  output logic        link_write_bank,
  output logic [7:0]  link_write_address,
  output logic [63:0] link_write_data,
  input  logic        link_write_grant
);

  import qrd_pkg::*;

  typedef enum logic [1:0] {
    TAKE_IDLE,
    TAKE_ROWS,
    TAKE_VECTOR,
    TAKE_DROP
  } take_t;

  // Input stream
  take_t       stream_state_q;
  logic        stream_slot_q;
  logic [15:0] stream_tone_q;
  logic [15:0] stream_sequence_q;
  logic        stream_merge_q;
  logic        stream_forward_q;
  logic [2:0]  stream_vectors_q;
  logic        stream_pending_q;
  logic [1:0]  stream_pair_q;
  logic        stream_bank_q;
  logic [7:0]  stream_address_q;
  logic [63:0] stream_data_q;
  logic        stream_slot_free;
  logic        stream_header_ok;
  logic        stream_accept;
  logic        stream_data;
  logic        vector_match;
  logic [1:0]  stream_settle_q;

  assign vector_match = store_open && in_tone == store_tone;
  assign stream_slot_free = stream_state_q == TAKE_IDLE;

  // A header waits for its slot, or for the store's vector buffer when its tone is the store's.
  always_comb begin
    stream_header_ok = 1'b0;
    if (in_type == EVENT_HEADER) begin
      if (!in_kind) begin
        stream_header_ok = slot_free_valid;
      end else if (vector_match && vector_room) begin
        stream_header_ok = 1'b1;
      end else if (vector_match && vector_hold) begin
        stream_header_ok = 1'b0;
      end else begin
        stream_header_ok = error_room;
      end
    end
  end

  assign stream_data = in_type == EVENT_DATA;

  // A channel block taken with the merge on, from its header at the pins until its slot has it
  assign merge_pending = in_merge_held
                         || (in_valid && in_type == EVENT_HEADER && !in_kind && in_merge)
                         || (load_begin && stream_merge_q);

  // The sequencer sees a block's begin or end two cycles after we take it, so the next header
  // waits that long and is judged against the updated slot and vector counts.
  assign in_ready = in_type == EVENT_HEADER ? stream_header_ok && stream_slot_free && stream_settle_q == '0
                                             : !stream_pending_q || stream_write_grant;
  assign stream_accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stream_state_q       <= TAKE_IDLE;
      stream_slot_q        <= 1'b0;
      stream_tone_q        <= '0;
      stream_sequence_q    <= '0;
      stream_merge_q       <= 1'b0;
      stream_forward_q     <= 1'b0;
      stream_vectors_q     <= '0;
      stream_pending_q     <= 1'b0;
      stream_settle_q      <= '0;
      load_begin           <= 1'b0;
      load_commit          <= 1'b0;
      load_abort           <= 1'b0;
      vector_begin         <= 1'b0;
      vector_commit        <= 1'b0;
      vector_abort         <= 1'b0;
      vector_dropped       <= 1'b0;
      vector_dropped_tone  <= '0;
      evt_stream_malformed <= 1'b0;
    end else begin
      load_begin           <= 1'b0;
      load_commit          <= 1'b0;
      load_abort           <= 1'b0;
      vector_begin         <= 1'b0;
      vector_commit        <= 1'b0;
      vector_abort         <= 1'b0;
      vector_dropped       <= 1'b0;
      evt_stream_malformed <= 1'b0;
      if (stream_write_grant) begin
        stream_pending_q <= 1'b0;
      end
      if (stream_accept && !stream_data) begin
        stream_settle_q <= 2'd2;
      end else if (stream_settle_q != '0) begin
        stream_settle_q <= stream_settle_q - 2'd1;
      end
      if (stream_accept) begin
        case (in_type)
          EVENT_HEADER: begin
            stream_tone_q     <= in_tone;
            stream_sequence_q <= in_sequence;
            stream_merge_q    <= in_merge;
            stream_forward_q  <= in_forward;
            stream_vectors_q  <= in_vectors;
            if (!in_kind) begin
              stream_state_q <= TAKE_ROWS;
              stream_slot_q  <= slot_free;
              load_begin     <= 1'b1;
            end else if (vector_match && vector_room) begin
              stream_state_q <= TAKE_VECTOR;
              vector_begin   <= 1'b1;
            end else begin
              stream_state_q <= TAKE_DROP;
            end
          end
          EVENT_DATA: begin
            if (stream_state_q == TAKE_ROWS || stream_state_q == TAKE_VECTOR) begin
              stream_pending_q <= 1'b1;
            end
          end
          EVENT_END_OK: begin
            stream_state_q <= TAKE_IDLE;
            load_commit    <= stream_state_q == TAKE_ROWS;
            vector_commit  <= stream_state_q == TAKE_VECTOR;
            vector_dropped <= stream_state_q == TAKE_DROP;
          end
          // end of a malformed block
          default: begin
            stream_state_q       <= TAKE_IDLE;
            load_abort           <= stream_state_q == TAKE_ROWS;
            vector_abort         <= stream_state_q == TAKE_VECTOR;
            evt_stream_malformed <= 1'b1;
          end
        endcase
      end
      if (stream_accept && in_type == EVENT_END_OK && stream_state_q == TAKE_DROP) begin
        vector_dropped_tone <= stream_tone_q;
      end
    end
  end

  // The end of a block can overtake its last write only by one cycle, and the sequencer acts later.
  always_ff @(posedge clk) begin
    if (stream_accept && stream_data) begin
      if (stream_state_q == TAKE_ROWS) begin
        stream_pair_q    <= stream_slot_q ? PAIR_LB : PAIR_LA;
        stream_bank_q    <= in_index[0];
        stream_address_q <= {in_index[8:5], in_index[4:1]};
      end else begin
        stream_pair_q    <= PAIR_F;
        stream_bank_q    <= in_index[0];
        stream_address_q <= 8'((F_VECTOR_BASE + {4'd0, in_index[4:0]}) >> 1);
      end
      stream_data_q <= in_data;
    end
  end

  assign load_slot            = stream_slot_q;
  assign load_tone            = stream_tone_q;
  assign load_sequence        = stream_sequence_q;
  assign load_merge           = stream_merge_q;
  assign load_forward         = stream_forward_q;
  assign load_vectors         = stream_vectors_q;
  assign stream_write_valid   = stream_pending_q;
  assign stream_write_pair    = stream_pair_q;
  assign stream_write_bank    = stream_bank_q;
  assign stream_write_address = stream_address_q;
  assign stream_write_data    = stream_data_q;

  // Upstream link
  logic        link_taking_q;
  logic        link_pending_q;
  logic        link_bank_q;
  logic [7:0]  link_address_q;
  logic [63:0] link_data_q;
  logic        link_accept;

  assign rx_ready = rx_type == EVENT_HEADER ? peer_free && !link_taking_q
                                           : !link_pending_q || link_write_grant;
  assign link_accept = rx_valid && rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      link_taking_q      <= 1'b0;
      link_pending_q     <= 1'b0;
      peer_begin         <= 1'b0;
      peer_tone          <= '0;
      peer_sequence      <= '0;
      peer_commit        <= 1'b0;
      peer_abort         <= 1'b0;
      evt_link_malformed <= 1'b0;
    end else begin
      peer_begin         <= 1'b0;
      peer_commit        <= 1'b0;
      peer_abort         <= 1'b0;
      evt_link_malformed <= 1'b0;
      if (link_write_grant) begin
        link_pending_q <= 1'b0;
      end
      if (link_accept) begin
        case (rx_type)
          EVENT_HEADER: begin
            link_taking_q <= 1'b1;
            peer_begin    <= 1'b1;
            peer_tone     <= rx_tone;
            peer_sequence <= rx_sequence;
          end
          EVENT_DATA: begin
            link_pending_q <= link_taking_q;
          end
          EVENT_END_OK: begin
            link_taking_q <= 1'b0;
            peer_commit   <= link_taking_q;
          end
          // end of a malformed block
          default: begin
            link_taking_q      <= 1'b0;
            peer_abort         <= link_taking_q;
            evt_link_malformed <= 1'b1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_accept && rx_type == EVENT_DATA) begin
      link_bank_q    <= rx_index[0];
      link_address_q <= {rx_index[8:5], rx_index[4:1]};
      link_data_q    <= rx_data;
    end
  end

  assign link_write_valid   = link_pending_q;
  assign link_write_bank    = link_bank_q;
  assign link_write_address = link_address_q;
  assign link_write_data    = link_data_q;

endmodule
