// Tone sequencer. Two local slots (A in L0/L1, B in L2/L3) each hold one tone from its load to
// the end of its finish, with the merge and forwarding enables latched when its header was taken.
// We hand the array one step at a time: the local step of a loaded slot, then, once the
// finished-row store is free and (with the merge on) a peer block of the same tone sits in
// P, the merge or the finishing pass. The store then holds that tone until its rows, its
// host vectors' results and the configured number of vectors have all gone out.
module qrd_seq (
  input  logic        clk,
  input  logic        rst_sync_n,

  // configuration
  input  logic        cfg_enable,
  input  logic        cfg_merge,

  // channel rows into a local slot
  output logic        slot_free_valid,
  output logic        slot_free,
  input  logic        load_begin,
  input  logic        load_slot,
  input  logic [15:0] load_tone,
  input  logic [15:0] load_sequence,
  input  logic        load_merge,
  input  logic        load_forward,
  input  logic [2:0]  load_vectors,
  input  logic        merge_pending,
  input  logic        load_commit,
  input  logic        load_abort,

  // peer blocks into P
  output logic        peer_free,
  output logic        peer_credit,
  input  logic        peer_begin,
  input  logic [15:0] peer_tone,
  input  logic [15:0] peer_sequence,
  input  logic        peer_commit,
  input  logic        peer_abort,

  // host vectors
  output logic        store_open,
  output logic [15:0] store_tone,
  output logic        vector_room,
  output logic        vector_hold,
  input  logic        vector_commit,
  input  logic        vector_abort,
  input  logic        vector_begin,
  input  logic        vector_dropped,
  input  logic [15:0] vector_dropped_tone,
  output logic        error_room,

  // array steps
  output logic        step_start,
  output logic [1:0]  step_kind,
  output logic        step_slot,
  input  logic        step_busy,
  input  logic        step_done,

  // back-substitution
  output logic        solve_start,
  input  logic        solve_done,

  // output stream
  output logic        out_command_valid,
  output logic [1:0]  out_command_kind,
  output logic [15:0] out_command_tone,
  output logic [15:0] out_command_sequence,
  input  logic        out_command_ready,
  input  logic        out_command_done,

  // downstream link
  output logic        forward_valid,
  output logic [1:0]  forward_pair,
  output logic [15:0] forward_tone,
  output logic [15:0] forward_sequence,
  input  logic        forward_done,

  // status
  output logic        evt_tone_mismatch,
  output logic        evt_vector_dropped,
  output logic        busy,
  output logic        tone_done_pulse,
  output logic [15:0] tone_done_number
);

  import qrd_pkg::*;

  localparam logic [1:0] STEP_LOCAL  = 2'd0;
  localparam logic [1:0] STEP_MERGE  = 2'd1;
  localparam logic [1:0] STEP_FINISH = 2'd2;

  localparam logic [1:0] OUT_FINISHED = 2'd0;
  localparam logic [1:0] OUT_RESULTS  = 2'd1;
  localparam logic [1:0] OUT_ERROR    = 2'd2;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_LOADING,
    SLOT_LOADED,
    SLOT_LOCAL,
    SLOT_WAITING,
    SLOT_FINISHING,
    SLOT_FORWARDING
  } slot_state_t;

  typedef enum logic [1:0] {
    PEER_FREE,
    PEER_RECEIVING,
    PEER_FULL,
    PEER_FORWARDING
  } peer_state_t;

  // Slots
  slot_state_t slot_state_q [2];
  logic [15:0] slot_tone_q [2];
  logic [15:0] slot_sequence_q [2];
  logic        slot_merge_q [2];
  logic        slot_forward_q [2];
  logic [2:0]  slot_vectors_q [2];
  logic        older_q;

  // P and the finished-row store
  peer_state_t peer_state_q;
  logic [15:0] peer_tone_q;
  logic [15:0] peer_sequence_q;
  logic        store_open_q;
  logic [15:0] store_tone_q;
  logic [15:0] store_sequence_q;
  logic [2:0]  store_vectors_q;
  logic [2:0]  taken_q;
  logic [2:0]  solved_q;
  logic        rows_ready_q;
  logic        rows_sent_q;
  logic        vector_busy_q;
  logic        results_ready_q;
  logic        solving_q;

  // Error results waiting for the output stream
  logic [15:0] error_tone_q [2];
  logic [1:0]  error_count_q;
  logic        error_read_q;
  logic        error_write_q;

  // Step in flight
  logic        step_active_q;
  logic [1:0]  step_kind_q;
  logic        step_slot_q;

  // Choices
  logic        local_ready [2];
  logic        finish_ready [2];
  logic        pick_local;
  logic        pick_local_slot;
  logic        pick_finish;
  logic        oldest_waiting;
  logic        waiting_valid;
  logic        merge_match_q [2];
  logic        drop_local_q [2];
  logic        drop_peer_q [2];
  logic        peer_match;
  logic        drop_local;
  logic        drop_peer;
  logic        store_release;

  assign slot_free_valid = slot_state_q[0] == SLOT_FREE || slot_state_q[1] == SLOT_FREE;
  assign slot_free = slot_state_q[0] == SLOT_FREE ? 1'b0 : 1'b1;

  // With the merge switched off, a tone taken with it on still gets its peer block.
  logic peer_wait [2];
  logic peer_wanted;

  for (genvar s = 0; s < 2; s++) begin : g_peer_wait
    assign peer_wait[s] = slot_merge_q[s]
                          && (slot_state_q[s] == SLOT_LOADING || slot_state_q[s] == SLOT_LOADED
                              || slot_state_q[s] == SLOT_LOCAL || slot_state_q[s] == SLOT_WAITING);
  end

  // Taken from this cycle's state, so no credit is given in the cycle after the last such tone
  // leaves.
  assign peer_wanted = merge_pending || peer_wait[0] || peer_wait[1];

  assign peer_free = peer_state_q == PEER_FREE && cfg_enable && (cfg_merge || peer_wanted);

  // The credit stays up through the block it asked for, so a sender that restarts finds it high.
  assign peer_credit = peer_free || peer_state_q == PEER_RECEIVING;

  for (genvar s = 0; s < 2; s++) begin : g_ready
    assign local_ready[s] = slot_state_q[s] == SLOT_LOADED;
    assign finish_ready[s] = slot_state_q[s] == SLOT_WAITING;
  end

  // The older slot goes first at every step, so tones leave in their load order.
  always_comb begin
    pick_local_slot = older_q;
    if (!local_ready[older_q]) begin
      pick_local_slot = !older_q;
    end
    // A tone with the merge off keeps its local diagonals in the step engine until its
    // finishing pass, so no other local step may run in between.
    pick_local = local_ready[pick_local_slot]
                 && !(finish_ready[!pick_local_slot] && !slot_merge_q[!pick_local_slot]);
  end

  assign oldest_waiting = finish_ready[older_q] ? older_q : !older_q;
  assign waiting_valid = finish_ready[oldest_waiting]
                         && (finish_ready[older_q] || slot_state_q[older_q] == SLOT_FREE
                             || slot_state_q[older_q] == SLOT_FORWARDING);

  // Merge check against each slot. We register it because P and a waiting slot have both held
  // their numbers for hundreds of cycles by the time it is used, which takes the 16-bit
  // subtract out of the dispatch path.
  for (genvar s = 0; s < 2; s++) begin : g_check
    logic [15:0] distance;
    logic        sequence_equal;
    logic        tone_equal;

    assign distance = peer_sequence_q - slot_sequence_q[s];
    assign sequence_equal = distance == 16'd0;
    assign tone_equal = peer_tone_q == slot_tone_q[s];

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        merge_match_q[s] <= 1'b0;
        drop_local_q[s]  <= 1'b0;
        drop_peer_q[s]   <= 1'b0;
      end else begin
        merge_match_q[s] <= sequence_equal && tone_equal;
        drop_local_q[s]  <= !distance[15] && !(sequence_equal && tone_equal);
        drop_peer_q[s]   <= (distance[15] || sequence_equal) && !(sequence_equal && tone_equal);
      end
    end
  end

  assign peer_match = merge_match_q[oldest_waiting];
  assign drop_local = peer_state_q == PEER_FULL && drop_local_q[oldest_waiting];
  assign drop_peer = peer_state_q == PEER_FULL && drop_peer_q[oldest_waiting];
  assign pick_finish = waiting_valid && !store_open_q
                       && (!slot_merge_q[oldest_waiting] || (peer_state_q == PEER_FULL && peer_match));

  // Step dispatch
  always_comb begin
    step_start = 1'b0;
    step_kind  = STEP_LOCAL;
    step_slot  = 1'b0;
    if (!step_active_q && !step_busy) begin
      if (pick_finish) begin
        step_start = 1'b1;
        step_kind  = slot_merge_q[oldest_waiting] ? STEP_MERGE : STEP_FINISH;
        step_slot  = oldest_waiting;
      end else if (pick_local) begin
        step_start = 1'b1;
        step_kind  = STEP_LOCAL;
        step_slot  = pick_local_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      step_active_q <= 1'b0;
      step_kind_q   <= STEP_LOCAL;
      step_slot_q   <= 1'b0;
    end else begin
      if (step_start) begin
        step_active_q <= 1'b1;
        step_kind_q   <= step_kind;
        step_slot_q   <= step_slot;
      end else if (step_done) begin
        step_active_q <= 1'b0;
      end
    end
  end

  // Slot states
  logic mismatch_drop_local;

  assign mismatch_drop_local = waiting_valid && slot_merge_q[oldest_waiting] && drop_local
                               && !(step_start && step_slot == oldest_waiting);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        slot_state_q[s]    <= SLOT_FREE;
        slot_tone_q[s]     <= '0;
        slot_sequence_q[s] <= '0;
        slot_merge_q[s]    <= 1'b0;
        slot_forward_q[s]  <= 1'b0;
        slot_vectors_q[s]  <= '0;
      end else begin
        case (slot_state_q[s])
          SLOT_FREE: begin
            if (load_begin && load_slot == 1'(s)) begin
              slot_state_q[s]    <= SLOT_LOADING;
              slot_tone_q[s]     <= load_tone;
              slot_sequence_q[s] <= load_sequence;
              slot_merge_q[s]    <= load_merge;
              slot_forward_q[s]  <= load_forward;
              slot_vectors_q[s]  <= load_vectors;
            end
          end
          SLOT_LOADING: begin
            if (load_commit && load_slot == 1'(s)) begin
              slot_state_q[s] <= SLOT_LOADED;
            end else if (load_abort && load_slot == 1'(s)) begin
              slot_state_q[s] <= SLOT_FREE;
            end
          end
          SLOT_LOADED: begin
            if (step_start && step_slot == 1'(s)) begin
              slot_state_q[s] <= SLOT_LOCAL;
            end
          end
          SLOT_LOCAL: begin
            if (step_done && step_slot_q == 1'(s)) begin
              slot_state_q[s] <= SLOT_WAITING;
            end
          end
          SLOT_WAITING: begin
            if (step_start && step_slot == 1'(s)) begin
              slot_state_q[s] <= SLOT_FINISHING;
            end else if (mismatch_drop_local && oldest_waiting == 1'(s)) begin
              slot_state_q[s] <= SLOT_FREE;
            end
          end
          SLOT_FINISHING: begin
            if (step_done && step_slot_q == 1'(s)) begin
              // With the merge off the local rows are the forwarded block, so the slot waits for the link.
              if (!slot_merge_q[s] && slot_forward_q[s]) begin
                slot_state_q[s] <= SLOT_FORWARDING;
              end else begin
                slot_state_q[s] <= SLOT_FREE;
              end
            end
          end
          SLOT_FORWARDING: begin
            if (forward_done && forward_pair != PAIR_P && forward_pair[0] == 1'(s)) begin
              slot_state_q[s] <= SLOT_FREE;
            end
          end
          default: begin
            slot_state_q[s] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // Load order: the slot that began loading first is the older one.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      older_q <= 1'b0;
    end else if (slot_state_q[older_q] == SLOT_FREE && slot_state_q[!older_q] != SLOT_FREE
                 && !(load_begin && load_slot == older_q)) begin
      older_q <= !older_q;
    end else if (slot_state_q[older_q] == SLOT_FREE && slot_state_q[!older_q] == SLOT_FREE
                 && load_begin) begin
      older_q <= load_slot;
    end
  end

  // P
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      peer_state_q    <= PEER_FREE;
      peer_tone_q     <= '0;
      peer_sequence_q <= '0;
    end else begin
      case (peer_state_q)
        PEER_FREE: begin
          if (peer_begin) begin
            peer_state_q    <= PEER_RECEIVING;
            peer_tone_q     <= peer_tone;
            peer_sequence_q <= peer_sequence;
          end
        end
        PEER_RECEIVING: begin
          if (peer_commit) begin
            peer_state_q <= PEER_FULL;
          end else if (peer_abort) begin
            peer_state_q <= PEER_FREE;
          end
        end
        PEER_FULL: begin
          if (waiting_valid && slot_merge_q[oldest_waiting] && drop_peer) begin
            peer_state_q <= PEER_FREE;
          end else if (step_done && step_kind_q == STEP_MERGE) begin
            peer_state_q <= slot_forward_q[step_slot_q] ? PEER_FORWARDING : PEER_FREE;
          end
        end
        PEER_FORWARDING: begin
          if (forward_done && forward_pair == PAIR_P) begin
            peer_state_q <= PEER_FREE;
          end
        end
        default: begin
          peer_state_q <= PEER_FREE;
        end
      endcase
    end
  end

  // Forwarded blocks: the residual in P, or the local rows of a tone with the merge off. Up to
  // three wait, in the order their tones finished. The link starts and restarts the oldest, and
  // its end frees that one.
  logic [1:0] forward_order_q [3];
  logic [1:0] forward_count_q;
  logic       forward_push;
  logic [1:0] forward_push_pair;
  logic [1:0] forward_push_index;

  assign forward_push       = step_done && step_kind_q != STEP_LOCAL && slot_forward_q[step_slot_q];
  assign forward_push_pair  = step_kind_q == STEP_MERGE ? PAIR_P : {1'b0, step_slot_q};
  assign forward_push_index = forward_count_q - (forward_done ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      forward_count_q    <= '0;
      forward_order_q[0] <= PAIR_P;
      forward_order_q[1] <= PAIR_P;
      forward_order_q[2] <= PAIR_P;
    end else begin
      if (forward_done) begin
        forward_order_q[0] <= forward_order_q[1];
        forward_order_q[1] <= forward_order_q[2];
      end
      if (forward_push) begin
        forward_order_q[forward_push_index] <= forward_push_pair;
      end
      forward_count_q <= forward_count_q + (forward_push ? 2'd1 : 2'd0) - (forward_done ? 2'd1 : 2'd0);
    end
  end

  assign forward_valid = forward_count_q != '0;
  assign forward_pair  = forward_order_q[0];

  always_comb begin
    forward_tone     = peer_tone_q;
    forward_sequence = peer_sequence_q;
    if (forward_pair != PAIR_P) begin
      forward_tone     = slot_tone_q[forward_pair[0]];
      forward_sequence = slot_sequence_q[forward_pair[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(forward_done && forward_count_q == '0))
        else $error("qrd_seq: a forwarded block ended with none waiting");
      assert (!(forward_push && !forward_done && forward_count_q == 2'd3))
        else $error("qrd_seq: a fourth forwarded block");
    end
  end

  // Finished-row store
  logic finish_step_start;

  assign finish_step_start = step_start && step_kind != STEP_LOCAL;
  assign store_release = store_open_q && rows_sent_q && solved_q == store_vectors_q
                         && !vector_busy_q && !solving_q && !results_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      store_open_q     <= 1'b0;
      store_tone_q     <= '0;
      store_sequence_q <= '0;
      store_vectors_q  <= '0;
      taken_q          <= '0;
      solved_q         <= '0;
      rows_ready_q     <= 1'b0;
      rows_sent_q      <= 1'b0;
      vector_busy_q    <= 1'b0;
      results_ready_q  <= 1'b0;
      solving_q        <= 1'b0;
    end else begin
      if (finish_step_start) begin
        store_open_q     <= 1'b1;
        store_tone_q     <= slot_tone_q[step_slot];
        store_sequence_q <= slot_sequence_q[step_slot];
        store_vectors_q  <= slot_vectors_q[step_slot];
        taken_q          <= '0;
        solved_q         <= '0;
        rows_ready_q     <= 1'b0;
        rows_sent_q      <= 1'b0;
      end else if (store_release) begin
        store_open_q <= 1'b0;
      end
      if (step_done && step_kind_q != STEP_LOCAL) begin
        rows_ready_q <= 1'b1;
      end
      if (out_command_done && out_command_kind == OUT_FINISHED) begin
        rows_sent_q <= 1'b1;
      end
      if (vector_begin) begin
        vector_busy_q <= 1'b1;
        taken_q       <= taken_q + 3'd1;
      end
      if (vector_abort) begin
        vector_busy_q <= 1'b0;
        taken_q       <= taken_q - 3'd1;
      end
      if (solve_start) begin
        solving_q <= 1'b1;
      end
      if (solve_done) begin
        solving_q       <= 1'b0;
        results_ready_q <= 1'b1;
      end
      if (out_command_done && out_command_kind == OUT_RESULTS) begin
        results_ready_q <= 1'b0;
        vector_busy_q   <= 1'b0;
        solved_q        <= solved_q + 3'd1;
      end
    end
  end

  // A committed vector is solved once the finished rows are in the store.
  logic vector_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      vector_ready_q <= 1'b0;
    end else if (vector_commit) begin
      vector_ready_q <= 1'b1;
    end else if (solve_start) begin
      vector_ready_q <= 1'b0;
    end
  end

  assign solve_start = vector_ready_q && rows_ready_q && !solving_q && !results_ready_q;

  assign store_open  = store_open_q;
  assign store_tone  = store_tone_q;
  assign vector_room = !vector_busy_q && taken_q < store_vectors_q;
  assign vector_hold = vector_busy_q && taken_q < store_vectors_q;
  assign error_room  = error_count_q < 2'd2;

  // Error results
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      error_count_q <= '0;
      error_read_q  <= 1'b0;
      error_write_q <= 1'b0;
    end else begin
      if (vector_dropped) begin
        error_write_q <= !error_write_q;
      end
      if (out_command_done && out_command_kind == OUT_ERROR) begin
        error_read_q <= !error_read_q;
      end
      error_count_q <= error_count_q + (vector_dropped ? 2'd1 : 2'd0)
                       - (out_command_done && out_command_kind == OUT_ERROR ? 2'd1 : 2'd0);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_error
    logic [15:0] tone_q;

    always_ff @(posedge clk) begin
      if (vector_dropped && error_write_q == 1'(e)) begin
        tone_q <= vector_dropped_tone;
      end
    end

    assign error_tone_q[e] = tone_q;
  end

  // Output stream: a tone's finished rows, then its results; error results between blocks
  logic        out_busy_q;
  logic [1:0]  out_kind_q;

  always_comb begin
    out_command_valid    = 1'b0;
    out_command_kind     = out_kind_q;
    out_command_tone     = store_tone_q;
    out_command_sequence = store_sequence_q;
    if (!out_busy_q && out_command_ready) begin
      if (rows_ready_q && !rows_sent_q && store_open_q) begin
        out_command_valid = 1'b1;
        out_command_kind  = OUT_FINISHED;
        out_command_tone  = store_tone_q;
      end else if (results_ready_q && rows_sent_q) begin
        out_command_valid = 1'b1;
        out_command_kind  = OUT_RESULTS;
        out_command_tone  = store_tone_q;
      end else if (error_count_q != '0) begin
        out_command_valid    = 1'b1;
        out_command_kind     = OUT_ERROR;
        out_command_tone     = error_tone_q[error_read_q];
        out_command_sequence = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_busy_q <= 1'b0;
      out_kind_q <= OUT_FINISHED;
    end else begin
      if (out_command_valid) begin
        out_busy_q <= 1'b1;
        out_kind_q <= out_command_kind;
      end else if (out_command_done) begin
        out_busy_q <= 1'b0;
      end
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      evt_tone_mismatch  <= 1'b0;
      evt_vector_dropped <= 1'b0;
      tone_done_pulse    <= 1'b0;
      tone_done_number   <= '0;
    end else begin
      evt_tone_mismatch  <= waiting_valid && slot_merge_q[oldest_waiting] && (drop_local || drop_peer)
                            && !(step_start && step_slot == oldest_waiting);
      evt_vector_dropped <= vector_dropped;
      tone_done_pulse    <= store_release;
      if (store_release) begin
        tone_done_number <= store_tone_q;
      end
    end
  end

  assign busy = slot_state_q[0] != SLOT_FREE || slot_state_q[1] != SLOT_FREE
                || peer_state_q != PEER_FREE || store_open_q;

endmodule
