// Step engine of the rotation array. For one step (local triangularization, merge, or the
// finishing pass of a tone with the merge off) we walk the columns, fetch each row's entry in
// the column to decide whether its rotation is skipped, present the generation cell's
// operations, queue one job per rotation to the array and stream the row's words to it. We
// also move pivot rows between the banks and the two pivot buffers, and keep every bank
// access on its pair's fixed read and write cycles.
module qrd_sweep (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        bank_phase,

  // step control
  input  logic        step_start,
  input  logic [1:0]  step_kind,
  input  logic        step_slot,
  output logic        step_busy,
  output logic        step_done,
  output logic [15:0] local_cycles,

  // generation cell
  output logic        op_valid,
  output logic [1:0]  op_code,
  output logic [31:0] op_value,
  input  logic        start_valid,
  input  logic        start_zero,
  input  logic        diag_valid,
  input  logic [15:0] diag_magnitude,
  input  logic [23:0] diag_phase,
  input  logic        diag_phase_one,
  input  logic [14:0] diag_recip_mantissa,
  input  logic [3:0]  diag_recip_shift,
  input  logic        diag_zero,
  input  logic        gen_saturated,
  input  logic        coef_valid,

  // rotation array
  output logic        job_valid,
  output logic [3:0]  job_column,
  output logic [3:0]  job_row,
  output logic        job_buffer,
  output logic        job_capture,
  output logic        job_drain,
  output logic [3:0]  job_drain_row,
  input  logic        job_space,
  input  logic        job_done,
  input  logic        array_idle,
  output logic        row_valid,
  output logic        row_drop_low,
  output logic [63:0] row_data,
  input  logic [1:0]  row_pop,
  output logic        load_valid,
  output logic        load_buffer,
  output logic [4:0]  load_word,
  output logic [63:0] load_data,
  output logic        fence_valid,
  output logic        fence_buffer,
  output logic [5:0]  fence_word,
  output logic [3:0]  fence_column,
  output logic        drain_valid,
  output logic        drain_buffer,
  output logic [4:0]  drain_first,
  output logic [4:0]  drain_last,
  output logic [3:0]  drain_row,
  output logic        drain_finished,
  output logic        drain_follow,
  output logic [15:0] drain_magnitude,
  output logic [23:0] drain_phase,
  output logic        drain_phase_one,
  output logic [31:0] drain_recip,
  input  logic        drain_idle,
  input  logic [5:0]  drain_progress,
  output logic        write_space,
  input  logic        write_valid,
  input  logic [3:0]  write_row,
  input  logic [4:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        write_head,
  input  logic        tap_valid,
  input  logic [4:0]  tap_word,
  input  logic [63:0] tap_data,
  input  logic        finished_valid,
  input  logic [8:0]  finished_address,
  input  logic [63:0] finished_data,
  input  logic        finished_row_done,
  input  logic        array_saturated,

  // bank requests: rows and fetches, pivot loads, row writes, finished-row writes
  output logic        row_read_valid,
  output logic [1:0]  row_read_pair,
  output logic        row_read_bank,
  output logic [7:0]  row_read_address,
  output logic [7:0]  row_read_tag,
  input  logic        row_return_valid,
  input  logic [7:0]  row_return_tag,
  input  logic [63:0] row_return_data,
  output logic        pivot_read_valid,
  output logic [1:0]  pivot_read_pair,
  output logic        pivot_read_bank,
  output logic [7:0]  pivot_read_address,
  output logic [7:0]  pivot_read_tag,
  input  logic        pivot_return_valid,
  input  logic [7:0]  pivot_return_tag,
  input  logic [63:0] pivot_return_data,
  output logic        array_write_valid,
  output logic [1:0]  array_write_pair,
  output logic        array_write_bank,
  output logic [7:0]  array_write_address,
  output logic [63:0] array_write_data,
  output logic        finished_write_valid,
  output logic        finished_write_bank,
  output logic [7:0]  finished_write_address,
  output logic [63:0] finished_write_data,

  // status events
  output logic        evt_zero_pivot,
  output logic        evt_saturation
);

  import qrd_pkg::*;

  localparam logic [1:0] STEP_LOCAL  = 2'd0;
  localparam logic [1:0] STEP_MERGE  = 2'd1;
  localparam logic [1:0] STEP_FINISH = 2'd2;
  localparam int         ROW_FIFO_DEPTH = 16;
  localparam int         GEN_SPACING = 11;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREP,
    S_ROWS,
    S_END,
    S_TAIL
  } state_t;

  state_t      state_q;
  logic [1:0]  kind_q;
  logic        slot_q;
  logic [4:0]  column_q;
  logic        is_local;
  logic        is_merge;
  logic        is_finish;
  logic [1:0]  row_pair;
  logic [1:0]  local_pair;

  assign is_local  = kind_q == STEP_LOCAL;
  assign is_merge  = kind_q == STEP_MERGE;
  assign is_finish = kind_q == STEP_FINISH;
  assign local_pair = slot_q ? PAIR_LB : PAIR_LA;
  assign row_pair = is_merge ? PAIR_P : local_pair;

  // Generation cell pacing
  logic [4:0] rotate_timer_q;
  logic [4:0] start_timer_q;
  logic [4:0] diag_timer_q;
  logic       rotate_free;
  logic       start_free;
  logic       op_rotate;
  logic       op_finish;
  logic       op_start;

  assign rotate_free = rotate_timer_q == '0;
  assign start_free = start_timer_q == '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rotate_timer_q <= '0;
      start_timer_q  <= '0;
      diag_timer_q   <= '0;
    end else begin
      if (op_rotate) begin
        rotate_timer_q <= 5'(GEN_SPACING - 1);
      end else if (!rotate_free) begin
        rotate_timer_q <= rotate_timer_q - 5'd1;
      end
      if (op_start) begin
        start_timer_q <= 5'(GEN_SPACING - 1);
      end else if (!start_free) begin
        start_timer_q <= start_timer_q - 5'd1;
      end
      if (op_finish && !is_finish) begin
        diag_timer_q <= 5'(GEN_LATENCY);
      end else if (diag_timer_q != '0) begin
        diag_timer_q <= diag_timer_q - 5'd1;
      end
    end
  end

  // Row scoreboard: a row whose rotation is still on its way back to the banks is not fetched
  logic [15:0] pending_q;
  logic        head_written;
  logic [3:0]  head_row;

  // Y fetch queue
  logic [31:0] fetch_value_q [4];
  logic [2:0]  fetch_head_q;
  logic [2:0]  fetch_tail_q;
  logic [2:0]  fetch_issued_q;
  logic [4:0]  fetch_column_q;
  logic [4:0]  fetch_row_q;
  logic        fetch_more;
  logic        fetch_want;
  logic        fetch_bank;
  logic        fetch_go;
  logic [2:0]  fetch_open;
  logic        fetch_ready;
  logic [31:0] fetch_value;
  logic        fetch_pop;

  // Decisions
  logic [4:0]  decide_row_q;
  logic        decide_last;
  logic        decide_rotate;
  logic        decide_skip;
  logic        capture_row;

  // Pivot loader
  logic        loader_busy_q;
  logic [3:0]  loader_row_q;
  logic        loader_buffer_q;
  logic [4:0]  loader_word_q;
  logic [5:0]  loader_returns_q;
  logic        loader_interlock_q;
  logic        loader_issuing_q;
  logic        loader_first_q;
  logic        loader_wait_drain_q;
  logic        loader_go;
  logic        loader_clear;
  logic        loader_done;
  logic        load_request;
  logic        load_request_buffer;
  logic [3:0]  load_request_row;
  logic        load_request_interlock;
  logic        load_started_q;
  logic        fallback_load_q;
  logic [4:0]  load_request_word;

  // Drains issued by the step
  logic        drain_issue;
  logic        drain_last_buffer_q;
  logic        extra_pending_q;
  logic [3:0]  extra_row_q;
  logic [7:0]  extra_jobs_q;
  logic        fallback_drain_q;
  logic [3:0]  fallback_row_q;
  logic [7:0]  fallback_jobs_q;
  logic [7:0]  finish_jobs_q;
  logic        extra_wait;
  logic        fallback_wait;
  logic        hold_wait;
  logic [1:0]  tail_drains_q;
  logic [4:0]  drains_finished_q;
  logic [4:0]  rows_finished_q;

  // Next pivot
  logic        next_x_valid_q;
  logic [31:0] next_x_q;
  logic        start_sent_q;
  logic        next_ready_q;

  // Diagonals
  logic        diag_first_q;
  logic [3:0]  diag_column_q;
  logic        diag_hold_q;
  logic [15:0] hold_magnitude_q;
  logic [23:0] hold_phase_q;
  logic        hold_phase_one_q;
  logic [31:0] hold_recip_q;
  logic [7:0]  hold_jobs_q;
  logic [15:0] store_magnitude_q [16];
  logic [23:0] store_phase_q [16];
  logic        store_phase_one_q [16];
  logic [31:0] store_recip_q [16];

  // Job counts
  logic [7:0]  jobs_pushed_q;
  logic [7:0]  jobs_done_q;

  // Row reader
  logic [3:0]  read_row_q [4];
  logic [3:0]  read_column_q [4];
  logic [2:0]  read_head_q;
  logic [2:0]  read_tail_q;
  logic        read_fresh_q;
  logic [4:0]  read_word_q;
  logic [4:0]  read_word;
  logic        read_open;
  logic        read_drop;
  logic        read_go;
  logic [5:0]  credit_q;


  // Finished-row write queue
  logic [63:0] finish_data_q [4];
  logic [8:0]  finish_address_q [4];
  logic [1:0]  finish_read_q;
  logic [1:0]  finish_write_q;
  logic [2:0]  finish_count_q;
  logic        finish_go;

  // Local cycle count
  logic        counting_q;
  logic [15:0] cycle_count_q;
  logic [15:0] last_write_q;

  // Step state
  logic        tail_ready;
  logic        step_finished;
  logic        finish_ok;
  logic        next_pivot_needed;

  assign next_pivot_needed = column_q != 5'd15 || state_q == S_PREP;
  assign capture_row = is_local && decide_row_q == column_q + 5'd1;

  // Y fetches
  assign fetch_open = (fetch_tail_q - fetch_head_q) + (fetch_issued_q - fetch_tail_q);
  assign fetch_more = !is_finish && state_q != S_IDLE && state_q != S_TAIL
                      && fetch_row_q != 5'd16 && fetch_column_q != 5'd16;
  assign fetch_bank = fetch_column_q[1];
  assign fetch_want = fetch_more && fetch_open < 3'd4 && !pending_q[fetch_row_q[3:0]];
  // A pivot load goes ahead of fetches once one entry is waiting for a decision, because the
  // next decision is at least a row sweep away while the load feeds the sweep in progress.
  assign fetch_go = fetch_want && bank_phase == fetch_bank && !read_go
                    && !(loader_go && local_pair == row_pair && loader_word_q[0] == fetch_bank);
  assign fetch_ready = fetch_tail_q != fetch_head_q;
  assign fetch_value = fetch_value_q[fetch_head_q[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fetch_head_q   <= '0;
      fetch_tail_q   <= '0;
      fetch_issued_q <= '0;
      fetch_column_q <= '0;
      fetch_row_q    <= '0;
    end else begin
      if (step_start) begin
        fetch_column_q <= '0;
        fetch_row_q    <= step_kind == STEP_LOCAL ? 5'd1 : 5'd0;
      end else begin
        if (fetch_go) begin
          fetch_issued_q <= fetch_issued_q + 3'd1;
          if (fetch_row_q == 5'd15) begin
            fetch_row_q <= 5'd16;
          end else begin
            fetch_row_q <= fetch_row_q + 5'd1;
          end
        end else if (fetch_row_q == 5'd16 && fetch_column_q == column_q
                     && (state_q == S_END || state_q == S_TAIL)
                     && fetch_column_q != 5'd15) begin
          // The next column's fetches start once every decision of this one is made.
          fetch_column_q <= fetch_column_q + 5'd1;
          fetch_row_q    <= is_local ? fetch_column_q + 5'd2 : 5'd0;
        end
      end
      if (row_return_valid && row_return_tag[7]) begin
        fetch_tail_q <= fetch_tail_q + 3'd1;
      end
      if (fetch_pop) begin
        fetch_head_q <= fetch_head_q + 3'd1;
      end
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_fetch
    logic [31:0] value_q;
    logic        value_load;
    logic        value_clk;

    assign value_load = row_return_valid && row_return_tag[7] && fetch_tail_q[1:0] == 2'(f);

    qrd_clock_gate u_gate (
      .clk        (clk),
      .enable     (value_load | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value_q <= row_return_tag[0] ? row_return_data[63:32] : row_return_data[31:0];
    end

    assign fetch_value_q[f] = value_q;
  end

  // Decisions
  assign decide_last = decide_row_q == 5'd15;
  assign decide_skip = state_q == S_ROWS && fetch_ready && fetch_value == '0;
  assign decide_rotate = state_q == S_ROWS && fetch_ready && fetch_value != '0
                         && rotate_free && job_space && read_tail_q - read_head_q < 3'd4;
  assign fetch_pop = decide_skip || decide_rotate;

  assign op_rotate = decide_rotate;

  // A skipped first row of a local column leaves the next pivot row in the banks, so it is
  // loaded from there, after the old pivot in that buffer has gone back. The merge and the
  // finishing pass load every pivot row, each once the drain of the row two columns back is under way.
  assign load_request = !loader_busy_q && column_q != 5'd16
                        && ((is_local && fallback_load_q)
                            || (!load_started_q && state_q == S_PREP)
                            || (!is_local && !load_started_q
                                && (state_q == S_ROWS || state_q == S_END)
                                && next_pivot_needed && drains_finished_q >= column_q));
  assign load_request_row = state_q == S_PREP ? 4'd0 : column_q[3:0] + 4'd1;
  assign load_request_buffer = state_q == S_PREP ? 1'b0 : !column_q[0];
  assign load_request_interlock = state_q != S_PREP;

  // A local pivot row is loaded from the word that its capture would have started at, since
  // the word below its own diagonal goes back from the buffer too.
  assign load_request_word = state_q == S_PREP ? 5'd0
                           : is_local ? {1'b0, column_q[4:1]}
                                      : 5'((column_q + 5'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_started_q  <= 1'b0;
      fallback_load_q <= 1'b0;
    end else begin
      if (op_finish || state_q == S_IDLE) begin
        load_started_q <= 1'b0;
      end else if (load_request) begin
        load_started_q <= 1'b1;
      end
      // The loader may still be bringing in the step's first pivot, so a fallback waits its turn.
      if (decide_skip && capture_row) begin
        fallback_load_q <= 1'b1;
      end else if (load_request || state_q == S_IDLE) begin
        fallback_load_q <= 1'b0;
      end
    end
  end

  // Pivot loader
  assign loader_clear = !loader_interlock_q
                        || (!loader_wait_drain_q && (drain_progress == 6'd32
                                                  || drain_last_buffer_q != loader_buffer_q
                                                  || drain_progress > {1'b0, loader_word_q}));
  assign loader_go = loader_busy_q && loader_issuing_q && loader_clear
                     && (loader_first_q || fetch_open != '0
                         || !(fetch_want && bank_phase == fetch_bank && !read_go && local_pair == row_pair))
                     && bank_phase == loader_word_q[0]
                     && !(read_go && row_pair == local_pair && read_word[0] == loader_word_q[0]);
  assign loader_done = loader_busy_q && loader_returns_q == 6'd32;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      loader_busy_q      <= 1'b0;
      loader_row_q       <= '0;
      loader_buffer_q    <= 1'b0;
      loader_word_q      <= '0;
      loader_returns_q   <= '0;
      loader_interlock_q <= 1'b0;
      loader_issuing_q   <= 1'b0;
      loader_first_q     <= 1'b0;
      loader_wait_drain_q <= 1'b0;
    end else begin
      if (load_request) begin
        loader_busy_q      <= 1'b1;
        loader_row_q       <= load_request_row;
        loader_buffer_q    <= load_request_buffer;
        loader_word_q      <= load_request_word;
        loader_returns_q   <= {1'b0, load_request_word};
        loader_interlock_q <= load_request_interlock;
        loader_issuing_q   <= 1'b1;
        loader_first_q     <= 1'b1;
        // A fallback load waits for its own old pivot's drain to be issued, and no other.
        loader_wait_drain_q <= is_local && fallback_drain_q && !drain_issue;
      end else begin
        if (drain_issue && fallback_drain_q) begin
          loader_wait_drain_q <= 1'b0;
        end
        if (loader_go) begin
          loader_first_q <= 1'b0;
          loader_word_q <= loader_word_q + 5'd1;
          if (loader_word_q == 5'd31) begin
            loader_issuing_q <= 1'b0;
          end
        end
        if (pivot_return_valid) begin
          loader_returns_q <= loader_returns_q + 6'd1;
        end
        if (loader_done) begin
          loader_busy_q <= 1'b0;
        end
      end
    end
  end

  assign pivot_read_valid   = loader_go;
  assign pivot_read_pair    = local_pair;
  assign pivot_read_bank    = loader_word_q[0];
  assign pivot_read_address = {loader_row_q, loader_word_q[4:1]};
  assign pivot_read_tag     = {1'b0, loader_row_q[0], 1'b0, loader_word_q};

  assign fence_valid  = loader_busy_q;
  assign fence_buffer = loader_buffer_q;
  assign fence_word   = loader_returns_q;
  assign fence_column = loader_row_q;

  always_comb begin
    load_valid  = pivot_return_valid;
    load_buffer = loader_buffer_q;
    load_word   = pivot_return_tag[4:0];
    load_data   = pivot_return_data;
  end

  // Next pivot entry, from a captured word or a loaded one
  logic       tap_hit;
  logic       loaded_hit;
  logic [4:0] next_column;

  assign next_column = state_q == S_PREP ? 5'd0 : column_q + 5'd1;
  assign tap_hit = tap_valid && is_local && tap_word == {1'b0, next_column[4:1]};
  assign loaded_hit = pivot_return_valid && pivot_return_tag[4:0] == {2'b0, loader_row_q[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      next_x_valid_q <= 1'b0;
      next_x_q       <= '0;
    end else begin
      if (tap_hit && !next_x_valid_q && !start_sent_q) begin
        next_x_valid_q <= 1'b1;
        next_x_q       <= next_column[0] ? tap_data[63:32] : tap_data[31:0];
      end else if (loaded_hit && !is_finish) begin
        next_x_valid_q <= 1'b1;
        next_x_q       <= loader_row_q[0] ? pivot_return_data[63:32] : pivot_return_data[31:0];
      end else if (op_start) begin
        next_x_valid_q <= 1'b0;
      end
      if (state_q == S_IDLE) begin
        next_x_valid_q <= 1'b0;
      end
    end
  end

  // Generation cell operations
  // The finishing pass of a tone with the merge off steps through its columns without the
  // generation cell, so its FINISH only moves the column on.
  assign finish_ok = rotate_free && start_free && diag_timer_q == '0 && !diag_hold_q && !extra_pending_q
                     && (!next_pivot_needed || start_sent_q || is_finish)
                     && (!next_pivot_needed || next_ready_q)
                     && (state_q == S_PREP || state_q == S_END);
  assign op_finish = finish_ok && !op_rotate;
  assign op_start = !is_finish && next_x_valid_q && start_free && !start_sent_q
                    && !op_rotate && !op_finish;

  always_comb begin
    op_valid = op_rotate || (op_finish && !is_finish) || op_start;
    op_code  = GEN_ROTATE;
    op_value = fetch_value;
    if (op_finish) begin
      op_code = GEN_FINISH;
    end else if (op_start) begin
      op_code  = GEN_START;
      op_value = next_x_q;
    end
  end

  // Next pivot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_sent_q <= 1'b0;
      next_ready_q <= 1'b0;
    end else begin
      if (op_start) begin
        start_sent_q <= 1'b1;
      end
      // The array holds back reads of a row it is still capturing, so a captured pivot is
      // ready as soon as its diagonal is seen. A loaded one is ready when its last word is back.
      if (tap_hit) begin
        next_ready_q <= 1'b1;
      end
      // The array's fence lets a local pivot row be used while it is still arriving.
      if (loader_done || (is_local && loaded_hit)) begin
        next_ready_q <= 1'b1;
      end
      if (op_finish || state_q == S_IDLE) begin
        start_sent_q <= 1'b0;
        next_ready_q <= 1'b0;
      end
    end
  end

  // Step state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q      <= S_IDLE;
      kind_q       <= STEP_LOCAL;
      slot_q       <= 1'b0;
      column_q     <= '0;
      decide_row_q <= '0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (step_start) begin
            state_q  <= S_PREP;
            kind_q   <= step_kind;
            slot_q   <= step_slot;
            column_q <= '0;
          end
        end
        S_PREP: begin
          if (op_finish) begin
            state_q      <= is_finish ? S_END : S_ROWS;
            decide_row_q <= is_local ? 5'd1 : 5'd0;
          end
        end
        S_ROWS: begin
          if (fetch_pop && decide_last) begin
            state_q <= S_END;
          end else if (fetch_pop) begin
            decide_row_q <= decide_row_q + 5'd1;
          end
        end
        S_END: begin
          if (op_finish) begin
            column_q <= column_q + 5'd1;
            if (column_q == 5'd15) begin
              state_q <= S_TAIL;
            end else if (is_finish || (is_local && column_q == 5'd14)) begin
              state_q <= S_END;
            end else begin
              state_q      <= S_ROWS;
              decide_row_q <= is_local ? column_q + 5'd2 : 5'd0;
            end
          end
        end
        S_TAIL: begin
          if (step_finished) begin
            state_q <= S_IDLE;
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // Jobs and the row scoreboard
  assign job_valid     = decide_rotate;
  assign job_column    = column_q[3:0];
  assign job_row       = decide_row_q[3:0];
  assign job_buffer    = column_q[0];
  assign job_capture   = capture_row;
  assign job_drain     = capture_row && column_q != 5'd0;
  assign job_drain_row = column_q[3:0] - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_q     <= '0;
      jobs_pushed_q <= '0;
      jobs_done_q   <= '0;
    end else begin
      for (int r = 0; r < 16; r++) begin
        if (decide_rotate && !capture_row && decide_row_q == 5'(r)) begin
          pending_q[r] <= 1'b1;
        end else if (head_written && head_row == 4'(r)) begin
          pending_q[r] <= 1'b0;
        end
      end
      if (decide_rotate) begin
        jobs_pushed_q <= jobs_pushed_q + 8'd1;
      end
      if (job_done) begin
        jobs_done_q <= jobs_done_q + 8'd1;
      end
    end
  end

  // Row reader
  assign read_open = read_head_q != read_tail_q;
  assign read_word = read_fresh_q ? {2'b0, read_column_q[read_head_q[1:0]][3:1]} : read_word_q;
  assign read_drop = read_fresh_q && read_column_q[read_head_q[1:0]][0];
  // The array's row stream has the bank first. Fetches for the next decisions take the slots
  // it leaves, which are plenty, because the entry queue fills faster than three cells drain it.
  assign read_go = read_open && bank_phase == read_word[0]
                   && credit_q >= (read_drop ? 6'd1 : 6'd2);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_head_q  <= '0;
      read_tail_q  <= '0;
      read_fresh_q <= 1'b1;
      read_word_q  <= '0;
      credit_q     <= 6'(ROW_FIFO_DEPTH);
    end else begin
      if (decide_rotate) begin
        read_tail_q <= read_tail_q + 3'd1;
      end
      if (read_go) begin
        if (read_word == 5'd31) begin
          read_head_q  <= read_head_q + 3'd1;
          read_fresh_q <= 1'b1;
        end else begin
          read_fresh_q <= 1'b0;
          read_word_q  <= read_word + 5'd1;
        end
      end
      credit_q <= credit_q - (read_go ? (read_drop ? 6'd1 : 6'd2) : 6'd0) + {4'd0, row_pop};
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_read_job
    logic [3:0] row_q;
    logic [3:0] column_q_held;

    always_ff @(posedge clk) begin
      if (decide_rotate && read_tail_q[1:0] == 2'(q)) begin
        row_q         <= decide_row_q[3:0];
        column_q_held <= column_q[3:0];
      end
    end

    assign read_row_q[q] = row_q;
    assign read_column_q[q] = column_q_held;
  end

  always_comb begin
    row_read_valid   = fetch_go || read_go;
    row_read_pair    = row_pair;
    row_read_bank    = fetch_go ? fetch_bank : read_word[0];
    row_read_address = fetch_go ? {fetch_row_q[3:0], 2'b0, fetch_column_q[3:2]}
                                : {read_row_q[read_head_q[1:0]], read_word[4:1]};
    row_read_tag     = fetch_go ? {1'b1, 6'd0, fetch_column_q[0]} : {7'd0, read_drop};
  end

  assign row_valid    = row_return_valid && !row_return_tag[7];
  assign row_drop_low = row_return_tag[0];
  assign row_data     = row_return_data;

  // Drains
  always_comb begin
    drain_valid     = 1'b0;
    drain_buffer    = 1'b0;
    drain_first     = '0;
    drain_last      = 5'd31;
    drain_row       = '0;
    drain_finished  = 1'b0;
    drain_follow    = 1'b0;
    drain_magnitude = hold_magnitude_q;
    drain_phase     = hold_phase_q;
    drain_phase_one = hold_phase_one_q;
    drain_recip     = hold_recip_q;
    if (drain_idle) begin
      if (!is_local && diag_hold_q && !hold_wait) begin
        drain_valid    = 1'b1;
        drain_buffer   = diag_column_q[0];
        drain_first    = 5'((diag_column_q + 4'd1) >> 1);
        drain_row      = diag_column_q;
        drain_finished = 1'b1;
      end else if (is_local && fallback_drain_q && !fallback_wait) begin
        drain_valid  = 1'b1;
        drain_buffer = fallback_row_q[0];
        drain_first  = {2'b0, fallback_row_q[3:1]};
        drain_row    = fallback_row_q;
      end else if (is_local && extra_pending_q && !fallback_drain_q && !extra_wait) begin
        drain_valid  = 1'b1;
        drain_buffer = extra_row_q[0];
        drain_first  = 5'((extra_row_q - 4'd1) >> 1);
        drain_last   = 5'((extra_row_q - 4'd1) >> 1);
        drain_row    = extra_row_q;
      end else if (is_local && tail_ready && tail_drains_q != 2'd2) begin
        drain_valid  = 1'b1;
        drain_buffer = tail_drains_q[0];
        drain_first  = 5'd7;
        drain_row    = tail_drains_q[0] ? 4'd15 : 4'd14;
        drain_follow = 1'b1;
      end
    end
  end

  assign drain_issue = drain_valid;

  // A pivot row goes back only after every rotation of its column has left the array.
  assign extra_wait    = 8'(jobs_done_q - extra_jobs_q) >= 8'd128;
  assign fallback_wait = 8'(jobs_done_q - fallback_jobs_q) >= 8'd128;
  assign hold_wait     = 8'(jobs_done_q - hold_jobs_q) >= 8'd128;
  // The tail drains start once the step's last rotation is queued, and trail its packer.
  assign tail_ready = is_local && !loader_busy_q && !extra_pending_q && !fallback_drain_q
                      && (state_q == S_TAIL || column_q == 5'd15 || (column_q == 5'd14 && state_q == S_END));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drain_last_buffer_q <= 1'b0;
      extra_pending_q     <= 1'b0;
      extra_row_q         <= '0;
      extra_jobs_q        <= '0;
      fallback_drain_q    <= 1'b0;
      fallback_row_q      <= '0;
      fallback_jobs_q     <= '0;
      finish_jobs_q       <= '0;
      tail_drains_q       <= '0;
      drains_finished_q   <= '0;
      rows_finished_q     <= '0;
    end else begin
      if (drain_issue) begin
        drain_last_buffer_q <= drain_buffer;
      end
      if (op_finish) begin
        finish_jobs_q <= jobs_pushed_q;
      end
      if (state_q == S_IDLE) begin
        tail_drains_q     <= '0;
        drains_finished_q <= '0;
        rows_finished_q   <= '0;
        extra_pending_q   <= 1'b0;
        fallback_drain_q  <= 1'b0;
      end else begin
        // The swap in the next column returns pivot p from word (p+1)/2 on, so the word below it
        // (the diagonal of an odd row, or the zeroed word of an even row captured in an odd
        // column) goes back on its own.
        if (is_local && op_finish && state_q == S_END && column_q != 5'd0 && column_q != 5'd15) begin
          extra_pending_q <= 1'b1;
          extra_row_q     <= column_q[3:0];
          extra_jobs_q    <= column_q[0] ? jobs_pushed_q : finish_jobs_q;
        end else if (drain_issue && !drain_finished && extra_pending_q && !fallback_drain_q) begin
          extra_pending_q <= 1'b0;
        end
        if (decide_skip && capture_row && column_q != 5'd0) begin
          fallback_drain_q <= 1'b1;
          fallback_row_q   <= column_q[3:0] - 4'd1;
          fallback_jobs_q  <= finish_jobs_q;
        end else if (drain_issue && fallback_drain_q) begin
          fallback_drain_q <= 1'b0;
        end
        if (drain_issue && tail_ready && !fallback_drain_q && !extra_pending_q) begin
          tail_drains_q <= tail_drains_q + 2'd1;
        end
        if (drain_issue && drain_finished) begin
          drains_finished_q <= drains_finished_q + 5'd1;
        end
        if (finished_row_done) begin
          rows_finished_q <= rows_finished_q + 5'd1;
        end
      end
    end
  end

  // Diagonals: the first FINISH of a step only activates column 0
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      diag_first_q     <= 1'b1;
      diag_column_q    <= '0;
      diag_hold_q      <= 1'b0;
      hold_magnitude_q <= '0;
      hold_phase_q     <= '0;
      hold_phase_one_q <= 1'b0;
      hold_recip_q     <= '0;
      hold_jobs_q      <= '0;
    end else begin
      if (step_start) begin
        diag_first_q  <= 1'b1;
        diag_column_q <= '0;
      end else if (diag_valid) begin
        if (diag_first_q) begin
          diag_first_q <= 1'b0;
        end else begin
          if (is_local) begin
            diag_column_q <= diag_column_q + 4'd1;
          end else begin
            diag_hold_q      <= 1'b1;
            hold_magnitude_q <= diag_magnitude;
            hold_phase_q     <= diag_phase;
            hold_phase_one_q <= diag_phase_one;
            hold_recip_q     <= diag_recip;
          end
        end
      end else if (op_finish && is_finish && state_q == S_END) begin
        // The finishing pass takes the diagonals that the local step left, not the generation cell's.
        diag_hold_q      <= 1'b1;
        hold_magnitude_q <= store_magnitude_q[column_q[3:0]];
        hold_phase_q     <= store_phase_q[column_q[3:0]];
        hold_phase_one_q <= store_phase_one_q[column_q[3:0]];
        hold_recip_q     <= store_recip_q[column_q[3:0]];
      end
      if (op_finish) begin
        hold_jobs_q <= jobs_pushed_q;
      end
      if (drain_issue && drain_finished) begin
        diag_hold_q   <= 1'b0;
        diag_column_q <= diag_column_q + 4'd1;
      end
    end
  end

  // Local diagonals, for the finishing pass of a tone with the merge off
  logic [31:0] diag_recip;

  assign diag_recip = {diag_zero, 10'd0, 1'b0, diag_recip_shift, 1'b0, diag_recip_mantissa};

  for (genvar r = 0; r < 16; r++) begin : g_store
    logic        store;
    logic        store_clk;
    logic [15:0] magnitude_q;
    logic [23:0] phase_q;
    logic        phase_one_q;
    logic [31:0] recip_q;

    assign store = diag_valid && !diag_first_q && is_local && diag_column_q == 4'(r);

    qrd_clock_gate u_gate (
      .clk        (clk),
      .enable     (store | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (store_clk)
    );

    always_ff @(posedge store_clk) begin
      magnitude_q <= diag_magnitude;
      phase_q     <= diag_phase;
      phase_one_q <= diag_phase_one;
      recip_q     <= diag_recip;
    end

    assign store_magnitude_q[r] = magnitude_q;
    assign store_phase_q[r]     = phase_q;
    assign store_phase_one_q[r] = phase_one_q;
    assign store_recip_q[r]     = recip_q;
  end

  // Write queues to the row pair, one for each bank, so a word for one bank never waits behind
  // a word for the other. Each bank has its own write cycles, so at most one queue issues a cycle.
  logic [63:0] queue_data_q [2][4];
  logic [3:0]  queue_row_q [2][4];
  logic [3:0]  queue_half_q [2][4];
  logic        queue_head_q [2][4];
  logic [1:0]  queue_read_q [2];
  logic [1:0]  queue_write_q [2];
  logic [2:0]  queue_count_q [2];
  logic        queue_bank;
  logic        queue_go;
  logic        queue_empty;

  assign queue_bank  = !bank_phase;
  assign queue_go    = queue_count_q[queue_bank] != '0;
  assign queue_empty = queue_count_q[0] == '0 && queue_count_q[1] == '0;
  assign write_space = queue_count_q[0] < 3'd3 && queue_count_q[1] < 3'd3;
  assign head_written = queue_go && queue_head_q[queue_bank][queue_read_q[queue_bank]];
  assign head_row = queue_row_q[queue_bank][queue_read_q[queue_bank]];

  for (genvar k = 0; k < 2; k++) begin : g_queue_bank
    logic push;
    logic pop;

    assign push = write_valid && write_word[0] == 1'(k);
    assign pop  = queue_go && queue_bank == 1'(k);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        queue_read_q[k]  <= '0;
        queue_write_q[k] <= '0;
        queue_count_q[k] <= '0;
      end else begin
        if (push) begin
          queue_write_q[k] <= queue_write_q[k] + 2'd1;
        end
        if (pop) begin
          queue_read_q[k] <= queue_read_q[k] + 2'd1;
        end
        queue_count_q[k] <= queue_count_q[k] + (push ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_entry
      logic        entry_clk;
      logic        entry_load;
      logic [63:0] data_q;
      logic [3:0]  row_q;
      logic [3:0]  half_q;
      logic        head_q;

      assign entry_load = push && queue_write_q[k] == 2'(q);

      qrd_clock_gate u_gate (
        .clk        (clk),
        .enable     (entry_load | ~rst_sync_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= write_data;
        row_q  <= write_row;
        half_q <= write_word[4:1];
        head_q <= write_head;
      end

      assign queue_data_q[k][q] = data_q;
      assign queue_row_q[k][q]  = row_q;
      assign queue_half_q[k][q] = half_q;
      assign queue_head_q[k][q] = head_q;
    end
  end

  assign array_write_valid   = queue_go;
  assign array_write_pair    = row_pair;
  assign array_write_bank    = queue_bank;
  assign array_write_address = {queue_row_q[queue_bank][queue_read_q[queue_bank]],
                                queue_half_q[queue_bank][queue_read_q[queue_bank]]};
  assign array_write_data    = queue_data_q[queue_bank][queue_read_q[queue_bank]];

  // Finished-row write queue
  assign finish_go = finish_count_q != '0 && bank_phase != finish_address_q[finish_read_q][0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      finish_read_q  <= '0;
      finish_write_q <= '0;
      finish_count_q <= '0;
    end else begin
      if (finished_valid) begin
        finish_write_q <= finish_write_q + 2'd1;
      end
      if (finish_go) begin
        finish_read_q <= finish_read_q + 2'd1;
      end
      finish_count_q <= finish_count_q + (finished_valid ? 3'd1 : 3'd0) - (finish_go ? 3'd1 : 3'd0);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_finish
    logic        entry_clk;
    logic        entry_load;
    logic [63:0] data_q;
    logic [8:0]  address_q;

    assign entry_load = finished_valid && finish_write_q == 2'(q);

    qrd_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q    <= finished_data;
      address_q <= finished_address;
    end

    assign finish_data_q[q]    = data_q;
    assign finish_address_q[q] = address_q;
  end

  assign finished_write_valid   = finish_go;
  assign finished_write_bank    = finish_address_q[finish_read_q][0];
  assign finished_write_address = finish_address_q[finish_read_q][8:1];
  assign finished_write_data    = finish_data_q[finish_read_q];

  // Step end
  assign step_finished = state_q == S_TAIL && array_idle && drain_idle && !loader_busy_q
                         && diag_timer_q == '0 && !diag_hold_q
                         && queue_empty && finish_count_q == '0 && !write_valid && !finished_valid
                         && (is_local ? tail_drains_q == 2'd2 && !extra_pending_q && !fallback_drain_q
                                      : rows_finished_q == 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      step_done <= 1'b0;
    end else begin
      step_done <= step_finished;
    end
  end

  assign step_busy = state_q != S_IDLE;

  // Local cycle count, from the step's first bank read to its last bank write
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      counting_q    <= 1'b0;
      cycle_count_q <= '0;
      last_write_q  <= '0;
      local_cycles  <= '0;
    end else begin
      if (step_start && step_kind == STEP_LOCAL) begin
        counting_q    <= 1'b0;
        cycle_count_q <= '0;
        last_write_q  <= '0;
      end else if (is_local && state_q != S_IDLE) begin
        if (!counting_q && (row_read_valid || pivot_read_valid)) begin
          counting_q    <= 1'b1;
          cycle_count_q <= 16'd1;
        end else if (counting_q) begin
          cycle_count_q <= cycle_count_q + 16'd1;
        end
        if (queue_go) begin
          last_write_q <= cycle_count_q + 16'd1;
        end
        if (step_finished) begin
          local_cycles <= last_write_q;
        end
      end
    end
  end

  // Status events
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      evt_zero_pivot <= 1'b0;
      evt_saturation <= 1'b0;
    end else begin
      evt_zero_pivot <= (start_valid && start_zero)
                        || (drain_issue && drain_finished && drain_recip[31]);
      evt_saturation <= ((start_valid || coef_valid) && gen_saturated) || array_saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(write_valid && queue_count_q[write_word[0]] == 3'd4))
        else $error("qrd_sweep: write queue overflow");
      assert (!(finished_valid && finish_count_q == 3'd4))
        else $error("qrd_sweep: finished-row queue overflow");
      assert (!(op_rotate && op_finish))
        else $error("qrd_sweep: two generation-cell operations in one cycle");
    end
  end

endmodule
