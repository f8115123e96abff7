// Rotation array. The pivot row of the current column sits in one of two pivot buffers while
// the rows rotated against it stream through ROTATION_CELLS cells, one element pair per cell
// every two cycles, from an entry queue that absorbs the banks' word rate. The other buffer
// takes the next pivot row (captured from the cells or loaded from the banks) and gives back
// the finished one, either to the banks or through the phase multiplier to the finished-row store.
module qrd_rot_array #(
  parameter int ROTATION_CELLS = 2
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // rotation jobs, one per generation-cell ROTATE, in the same order
  input  logic        job_valid,
  input  logic [3:0]  job_column,
  input  logic [3:0]  job_row,
  input  logic        job_buffer,
  input  logic        job_capture,
  input  logic        job_drain,
  input  logic [3:0]  job_drain_row,
  output logic        job_space,
  output logic        job_done,
  output logic        idle,
  input  logic        coef_valid,
  input  logic [11:0] coef_c,
  input  logic [23:0] coef_s,

  // words of the rotated rows
  input  logic        row_valid,
  input  logic        row_drop_low,
  input  logic [63:0] row_data,
  output logic [1:0]  row_pop,

  // pivot loads from the banks
  input  logic        load_valid,
  input  logic        load_buffer,
  input  logic [4:0]  load_word,
  input  logic [63:0] load_data,
  input  logic        fence_valid,
  input  logic        fence_buffer,
  input  logic [5:0]  fence_word,
  input  logic [3:0]  fence_column,

  // pivot drains
  input  logic        drain_valid,
  input  logic        drain_buffer,
  input  logic [4:0]  drain_first,
  input  logic [4:0]  drain_last,
  input  logic [3:0]  drain_row,
  input  logic        drain_finished,
  input  logic        drain_follow,
  input  logic [15:0] drain_magnitude,
  input  logic [23:0] drain_phase,
  input  logic        drain_phase_one,
  input  logic [31:0] drain_recip,
  output logic        drain_idle,
  output logic [5:0]  drain_progress,

  // words back to the banks of the step's row pair
  input  logic        write_space,
  output logic        write_valid,
  output logic [3:0]  write_row,
  output logic [4:0]  write_word,
  output logic [63:0] write_data,
  output logic        write_head,

  // captured words of the next pivot row
  output logic        tap_valid,
  output logic [4:0]  tap_word,
  output logic [63:0] tap_data,

  // finished-row store
  output logic        finished_valid,
  output logic [8:0]  finished_address,
  output logic [63:0] finished_data,
  output logic        finished_row_done,

  output logic        saturated
);

  import qrd_pkg::*;

  localparam int CELLS = ROTATION_CELLS;
  localparam int FIFO_DEPTH = 16;
  localparam int CELL_LATENCY = 5;

  // Job queue
  logic [3:0]  job_column_q [4];
  logic [3:0]  job_row_q [4];
  logic        job_buffer_q [4];
  logic        job_capture_q [4];
  logic        job_drain_q [4];
  logic [3:0]  job_drain_row_q [4];
  logic [11:0] job_c_q [4];
  logic [23:0] job_s_q [4];
  logic [2:0]  job_tail_q;
  logic [2:0]  coef_tail_q;
  logic [2:0]  feed_q;
  logic [2:0]  round_q;
  logic [2:0]  pack_q;
  logic        pack_done;
  logic [2:0]  jobs_open;

  assign jobs_open = job_tail_q - pack_q;
  assign job_space = jobs_open < 3'd3;
  assign idle = jobs_open == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      job_tail_q  <= '0;
      coef_tail_q <= '0;
      pack_q      <= '0;
    end else begin
      if (job_valid) begin
        job_tail_q <= job_tail_q + 3'd1;
      end
      if (coef_valid) begin
        coef_tail_q <= coef_tail_q + 3'd1;
      end
      if (pack_done) begin
        pack_q <= pack_q + 3'd1;
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_job
    logic job_clk;
    logic job_load;
    logic coef_load;

    assign job_load  = job_valid && job_tail_q[1:0] == 2'(j);
    assign coef_load = coef_valid && coef_tail_q[1:0] == 2'(j);

    qrd_clock_gate u_gate (
      .clk        (clk),
      .enable     (job_load | coef_load | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (job_clk)
    );

    logic [3:0]  column_q;
    logic [3:0]  row_q;
    logic        buffer_q;
    logic        capture_q;
    logic        drain_q;
    logic [3:0]  drain_row_q;
    logic [11:0] c_q;
    logic [23:0] s_q;

    always_ff @(posedge job_clk) begin
      if (job_load) begin
        column_q    <= job_column;
        row_q       <= job_row;
        buffer_q    <= job_buffer;
        capture_q   <= job_capture;
        drain_q     <= job_drain;
        drain_row_q <= job_drain_row;
      end
      if (coef_load) begin
        c_q <= coef_c;
        s_q <= coef_s;
      end
    end

    assign job_column_q[j]    = column_q;
    assign job_row_q[j]       = row_q;
    assign job_buffer_q[j]    = buffer_q;
    assign job_capture_q[j]   = capture_q;
    assign job_drain_q[j]     = drain_q;
    assign job_drain_row_q[j] = drain_row_q;
    assign job_c_q[j]         = c_q;
    assign job_s_q[j]         = s_q;
  end

  // Pivot buffers
  logic [63:0] pivot_q [2][32];
  logic        pivot_write_a;
  logic        pivot_buffer_a;
  logic [4:0]  pivot_word_a;
  logic [63:0] pivot_data_a;
  logic        pivot_write_b;
  logic        pivot_buffer_b;
  logic [4:0]  pivot_word_b;
  logic [63:0] pivot_data_b;
  logic        pivot_write_c;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar w = 0; w < 32; w++) begin : g_word
      logic hit_a;
      logic hit_b;
      logic hit_c;
      logic word_clk;

      assign hit_a = pivot_write_a && pivot_buffer_a == 1'(b) && pivot_word_a == 5'(w);
      assign hit_b = pivot_write_b && pivot_buffer_b == 1'(b) && pivot_word_b == 5'(w);
      assign hit_c = pivot_write_c && load_buffer == 1'(b) && load_word == 5'(w);

      qrd_clock_gate u_gate (
        .clk        (clk),
        .enable     (hit_a | hit_b | hit_c | ~rst_sync_n),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      logic [63:0] word_q;

      always_ff @(posedge word_clk) begin
        if (hit_a) begin
          word_q <= pivot_data_a;
        end else if (hit_b) begin
          word_q <= pivot_data_b;
        end else if (hit_c) begin
          word_q <= load_data;
        end
      end

      always_ff @(posedge clk) begin
        if (rst_sync_n) begin
          assert (32'(hit_a) + 32'(hit_b) + 32'(hit_c) <= 1)
            else $error("qrd_rot_array: two writes to one pivot word");
        end
      end

      assign pivot_q[b][w] = word_q;
    end
  end

  // Entry queues
  logic [$clog2(FIFO_DEPTH):0] row_count;
  logic [$clog2(FIFO_DEPTH):0] pivot_count;
  logic [31:0]                 row_head [CELLS];
  logic [31:0]                 pivot_head [CELLS];
  logic [1:0]                  pop_count;
  logic                        pivot_read_valid_q;
  logic                        pivot_read_drop_q;
  logic [63:0]                 pivot_read_data_q;

  qrd_entry_fifo #(
    .DEPTH  (FIFO_DEPTH),
    .POP_MAX(CELLS)
  ) u_row_fifo (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .push_low  (row_valid & ~row_drop_low),
    .push_high (row_valid),
    .push_data (row_data),
    .pop_count (pop_count),
    .count     (row_count),
    .head      (row_head)
  );

  qrd_entry_fifo #(
    .DEPTH  (FIFO_DEPTH),
    .POP_MAX(CELLS)
  ) u_pivot_fifo (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .push_low  (pivot_read_valid_q & ~pivot_read_drop_q),
    .push_high (pivot_read_valid_q),
    .push_data (pivot_read_data_q),
    .pop_count (pop_count),
    .count     (pivot_count),
    .head      (pivot_head)
  );

  assign row_pop = pop_count;

  // Pivot feeder
  logic       feed_fresh_q;
  logic [4:0] feed_word_q;
  logic [4:0] feed_word;
  logic [1:0] feed_index;
  logic [1:0] feed_previous;
  logic       feed_open;
  logic       feed_clear;
  logic       feed_credit;
  logic       feed_read;
  logic [4:0] pack_word;
  logic       pack_fresh_q;
  logic [4:0] pack_word_q;
  logic [$clog2(FIFO_DEPTH)+1:0] pivot_committed;

  assign feed_index = feed_q[1:0];
  assign feed_previous = feed_index - 2'd1;
  assign feed_open = feed_q != job_tail_q;
  assign feed_word = feed_fresh_q ? {2'd0, job_column_q[feed_index][3:1]} : feed_word_q;
  assign pivot_committed = ($clog2(FIFO_DEPTH)+2)'(pivot_count) + (pivot_read_valid_q ? ($clog2(FIFO_DEPTH)+2)'(2) : '0);
  assign feed_credit = pivot_committed + ($clog2(FIFO_DEPTH)+2)'(2) <= ($clog2(FIFO_DEPTH)+2)'(FIFO_DEPTH);

  // A pivot word may be read for the next rotation only once the rotation before it has
  // written that word back, or when that rotation used the other buffer without capturing.
  // A pivot row still being loaded is read only below the loader's fence, by the jobs of its
  // own column. Jobs of the column before still read the old pivot in that buffer.
  always_comb begin
    feed_clear = 1'b0;
    if (fence_valid && fence_buffer == job_buffer_q[feed_index] && fence_column == job_column_q[feed_index]
        && {1'b0, feed_word} >= fence_word) begin
      feed_clear = 1'b0;
    end else if (pack_q == feed_q) begin
      feed_clear = 1'b1;
    end else if (pack_q == feed_q - 3'd1) begin
      if (job_buffer_q[feed_previous] != job_buffer_q[feed_index] && !job_capture_q[feed_previous]) begin
        feed_clear = 1'b1;
      end else if (!pack_fresh_q && pack_word_q > feed_word) begin
        feed_clear = 1'b1;
      end
    end
  end

  assign feed_read = feed_open && feed_credit && feed_clear;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      feed_q             <= '0;
      feed_fresh_q       <= 1'b1;
      feed_word_q        <= '0;
      pivot_read_valid_q <= 1'b0;
      pivot_read_drop_q  <= 1'b0;
    end else begin
      pivot_read_valid_q <= feed_read;
      pivot_read_drop_q  <= feed_read && feed_fresh_q && job_column_q[feed_index][0];
      if (feed_read) begin
        if (feed_word == 5'd31) begin
          feed_q       <= feed_q + 3'd1;
          feed_fresh_q <= 1'b1;
        end else begin
          feed_fresh_q <= 1'b0;
          feed_word_q  <= feed_word + 5'd1;
        end
      end
    end
  end

  logic feed_data_clk;

  qrd_clock_gate u_feed_gate (
    .clk        (clk),
    .enable     (feed_read | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (feed_data_clk)
  );

  always_ff @(posedge feed_data_clk) begin
    pivot_read_data_q <= pivot_q[job_buffer_q[feed_index]][feed_word];
  end

  // Round issue
  logic       round_fresh_q;
  logic [6:0] round_remaining_q;
  logic [6:0] round_remaining;
  logic       round_wait_q;
  logic [1:0] round_index;
  logic [1:0] round_lanes;
  logic       round_go;
  logic       round_last;
  logic [2:0] coef_open;

  assign round_index = round_q[1:0];
  assign coef_open = coef_tail_q - round_q;
  assign round_remaining = round_fresh_q ? 7'd64 - {3'd0, job_column_q[round_index]} : round_remaining_q;
  assign round_lanes = round_remaining < 7'(CELLS) ? round_remaining[1:0] : 2'(CELLS);
  assign round_last = round_remaining == {5'd0, round_lanes};
  assign round_go = round_q != job_tail_q && coef_open != 3'd0 && !round_wait_q
                    && row_count >= ($clog2(FIFO_DEPTH)+1)'(round_lanes)
                    && pivot_count >= ($clog2(FIFO_DEPTH)+1)'(round_lanes);
  assign pop_count = round_go ? round_lanes : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      round_q           <= '0;
      round_fresh_q     <= 1'b1;
      round_remaining_q <= '0;
      round_wait_q      <= 1'b0;
    end else begin
      round_wait_q <= round_go;
      if (round_go) begin
        if (round_last) begin
          round_q       <= round_q + 3'd1;
          round_fresh_q <= 1'b1;
        end else begin
          round_fresh_q     <= 1'b0;
          round_remaining_q <= round_remaining - {5'd0, round_lanes};
        end
      end
    end
  end

  // Cell operand registers
  logic [CELLS-1:0] lane_valid_q;
  logic [CELLS-1:0] lane_eliminate_q;
  logic [31:0]      lane_pivot_q [CELLS];
  logic [31:0]      lane_other_q [CELLS];
  logic [11:0]      lane_c_q;
  logic [23:0]      lane_s_q;
  logic             operand_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lane_valid_q     <= '0;
      lane_eliminate_q <= '0;
    end else begin
      for (int l = 0; l < CELLS; l++) begin
        lane_valid_q[l]     <= round_go && 2'(l) < round_lanes;
        lane_eliminate_q[l] <= round_go && round_fresh_q && l == 0;
      end
    end
  end

  qrd_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (round_go | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    lane_c_q <= job_c_q[round_index];
    lane_s_q <= job_s_q[round_index];
    for (int l = 0; l < CELLS; l++) begin
      lane_pivot_q[l] <= pivot_head[l];
      lane_other_q[l] <= row_head[l];
    end
  end

  // Round tags follow the cells. A new job's first round can arrive in the cycle that the
  // previous job's last word leaves, so the odd-column seed travels with the round.
  logic [1:0] tag_lanes_q [CELL_LATENCY+1];
  logic       tag_first_q [CELL_LATENCY+1];
  logic       tag_valid_q [CELL_LATENCY+1];
  logic       tag_seed_q [CELL_LATENCY+1];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int s = 0; s <= CELL_LATENCY; s++) begin
        tag_valid_q[s] <= 1'b0;
        tag_lanes_q[s] <= '0;
        tag_first_q[s] <= 1'b0;
        tag_seed_q[s]  <= 1'b0;
      end
    end else begin
      tag_valid_q[0] <= round_go;
      tag_lanes_q[0] <= round_lanes;
      tag_first_q[0] <= round_fresh_q;
      tag_seed_q[0]  <= round_fresh_q && job_column_q[round_index][0];
      for (int s = 1; s <= CELL_LATENCY; s++) begin
        tag_valid_q[s] <= tag_valid_q[s-1];
        tag_lanes_q[s] <= tag_lanes_q[s-1];
        tag_first_q[s] <= tag_first_q[s-1];
        tag_seed_q[s]  <= tag_seed_q[s-1];
      end
    end
  end

  // Cells
  logic [CELLS-1:0] cell_valid;
  logic [CELLS-1:0] cell_saturated;
  logic [31:0]      cell_pivot [CELLS];
  logic [31:0]      cell_other [CELLS];

  for (genvar l = 0; l < CELLS; l++) begin : g_cell
    qrd_rot_cell u_cell (
      .clk             (clk),
      .rst_sync_n      (rst_sync_n),
      .scan_en         (scan_en),
      .pair_valid      (lane_valid_q[l]),
      .pair_eliminate  (lane_eliminate_q[l]),
      .pair_c          (lane_c_q),
      .pair_s          (lane_s_q),
      .pair_pivot      (lane_pivot_q[l]),
      .pair_other      (lane_other_q[l]),
      .result_valid    (cell_valid[l]),
      .result_pivot    (cell_pivot[l]),
      .result_other    (cell_other[l]),
      .result_saturated(cell_saturated[l])
    );
  end

  // Packer: entries back into bank words
  logic [1:0]  pack_index;
  logic        arrive;
  logic        arrive_seed;
  logic [2:0]  arrive_count;
  logic [31:0] arrive_x [4];
  logic [31:0] arrive_y [4];
  logic [31:0] acc_x_q [4];
  logic [31:0] acc_y_q [4];
  logic [2:0]  acc_count_q;
  logic [31:0] acc_x_next [4];
  logic [31:0] acc_y_next [4];
  logic [2:0]  acc_count_next;
  logic [2:0]  base_count;
  logic        emit;
  logic [63:0] emit_x;
  logic [63:0] emit_y;
  logic        emit_capture;
  logic        emit_last;

  assign pack_index = pack_q[1:0];
  assign arrive = tag_valid_q[CELL_LATENCY];
  assign arrive_seed = arrive && tag_seed_q[CELL_LATENCY];
  assign emit = acc_count_q >= 3'd2;
  assign emit_x = {acc_x_q[1], acc_x_q[0]};
  assign emit_y = {acc_y_q[1], acc_y_q[0]};
  assign pack_word = pack_fresh_q ? {2'd0, job_column_q[pack_index][3:1]} : pack_word_q;
  assign emit_capture = job_capture_q[pack_index];
  assign emit_last = emit && pack_word == 5'd31;
  assign pack_done = emit_last;
  assign job_done = emit_last;

  // The first word of an odd column starts with the zero left in column j-1.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      arrive_x[k] = '0;
      arrive_y[k] = '0;
    end
    arrive_count = '0;
    if (arrive) begin
      if (arrive_seed) begin
        arrive_count = 3'd1;
      end
      for (int l = 0; l < CELLS; l++) begin
        if (2'(l) < tag_lanes_q[CELL_LATENCY]) begin
          arrive_x[arrive_count[1:0]] = cell_pivot[l];
          arrive_y[arrive_count[1:0]] = cell_other[l];
          arrive_count = arrive_count + 3'd1;
        end
      end
    end
  end

  always_comb begin
    base_count = emit ? acc_count_q - 3'd2 : acc_count_q;
    for (int k = 0; k < 4; k++) begin
      if (emit) begin
        acc_x_next[k] = k < 2 ? acc_x_q[k+2] : '0;
        acc_y_next[k] = k < 2 ? acc_y_q[k+2] : '0;
      end else begin
        acc_x_next[k] = acc_x_q[k];
        acc_y_next[k] = acc_y_q[k];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (3'(k) >= base_count && 3'(k) < base_count + arrive_count) begin
        acc_x_next[k] = arrive_x[2'(3'(k) - base_count)];
        acc_y_next[k] = arrive_y[2'(3'(k) - base_count)];
      end
    end
    acc_count_next = base_count + arrive_count;
  end

  logic acc_clk;

  qrd_clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (arrive | emit | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int k = 0; k < 4; k++) begin
      acc_x_q[k] <= acc_x_next[k];
      acc_y_q[k] <= acc_y_next[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      acc_count_q  <= '0;
      pack_fresh_q <= 1'b1;
      pack_word_q  <= '0;
    end else begin
      acc_count_q <= acc_count_next;
      if (emit) begin
        if (emit_last) begin
          pack_fresh_q <= 1'b1;
        end else begin
          pack_fresh_q <= 1'b0;
          pack_word_q  <= pack_word + 5'd1;
        end
      end
    end
  end

  // Drain engine
  logic        drain_active_q;
  logic        drain_buffer_q;
  logic [4:0]  drain_word_q;
  logic [4:0]  drain_last_q;
  logic [3:0]  drain_row_q;
  logic        drain_finished_q;
  logic        drain_pace_q;
  logic        drain_follow_q;
  logic        drain_behind;
  logic        drain_step;
  logic        finishing_q;
  logic        finished_done;

  // A following drain trails the last rotation's packer, so it only reads words already written.
  assign drain_behind = !drain_follow_q || jobs_open == 3'd0
                        || (jobs_open == 3'd1 && !pack_fresh_q && pack_word_q > drain_word_q);
  assign drain_step = drain_active_q && !emit && drain_behind
                      && (drain_finished_q ? !drain_pace_q : write_space);
  assign drain_idle = !drain_active_q && !finishing_q;
  assign drain_progress = drain_active_q ? {1'b0, drain_word_q} : 6'd32;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drain_active_q   <= 1'b0;
      drain_buffer_q   <= 1'b0;
      drain_word_q     <= '0;
      drain_last_q     <= '0;
      drain_row_q      <= '0;
      drain_finished_q <= 1'b0;
      drain_follow_q   <= 1'b0;
      drain_pace_q     <= 1'b0;
      finishing_q      <= 1'b0;
    end else begin
      drain_pace_q <= drain_step && drain_finished_q;
      if (drain_valid && drain_idle) begin
        drain_active_q   <= 1'b1;
        drain_buffer_q   <= drain_buffer;
        drain_word_q     <= drain_first;
        drain_last_q     <= drain_last;
        drain_row_q      <= drain_row;
        drain_finished_q <= drain_finished;
        drain_follow_q   <= drain_follow;
        finishing_q      <= drain_finished;
      end else if (drain_step) begin
        if (drain_word_q == drain_last_q) begin
          drain_active_q <= 1'b0;
        end else begin
          drain_word_q <= drain_word_q + 5'd1;
        end
      end
      if (finished_done) begin
        finishing_q <= 1'b0;
      end
    end
  end

  // Shadow read port, shared by the swap and the drain engine
  logic        shadow_buffer;
  logic [4:0]  shadow_word;
  logic [63:0] shadow_data;

  assign shadow_buffer = emit ? !job_buffer_q[pack_index] : drain_buffer_q;
  assign shadow_word = emit ? pack_word : drain_word_q;
  assign shadow_data = pivot_q[shadow_buffer][shadow_word];

  // Buffer writes
  assign pivot_write_a  = emit;
  assign pivot_buffer_a = job_buffer_q[pack_index];
  assign pivot_word_a   = pack_word;
  assign pivot_data_a   = emit_x;
  assign pivot_write_b  = emit && emit_capture;
  assign pivot_buffer_b = !job_buffer_q[pack_index];
  assign pivot_word_b   = pack_word;
  assign pivot_data_b   = emit_y;
  assign pivot_write_c  = load_valid;

  // Bank write stream
  logic        write_valid_q;
  logic [3:0]  write_row_q;
  logic [4:0]  write_word_q;
  logic [63:0] write_data_q;
  logic        write_head_q;
  logic [4:0]  tap_word_q;
  logic [63:0] tap_data_q;
  logic        tap_valid_q;
  logic        write_from_pack;
  logic        write_from_drain;
  logic        write_clk;

  assign write_from_pack = emit && (!emit_capture || job_drain_q[pack_index]);
  assign write_from_drain = drain_step && !drain_finished_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_valid_q <= 1'b0;
      write_head_q  <= 1'b0;
    end else begin
      write_valid_q <= write_from_pack || write_from_drain;
      write_head_q  <= write_from_pack && !emit_capture
                       && pack_word == 5'((job_column_q[pack_index] + 4'd1) >> 1);
    end
  end

  qrd_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_from_pack | write_from_drain | emit | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_from_pack) begin
      write_row_q  <= emit_capture ? job_drain_row_q[pack_index] : job_row_q[pack_index];
      write_word_q <= pack_word;
      write_data_q <= emit_capture ? shadow_data : emit_y;
    end else begin
      write_row_q  <= drain_row_q;
      write_word_q <= drain_word_q;
      write_data_q <= shadow_data;
    end
    tap_word_q <= pack_word;
    tap_data_q <= emit_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tap_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= emit && emit_capture;
    end
  end

  assign write_valid = write_valid_q;
  assign write_row   = write_row_q;
  assign write_word  = write_word_q;
  assign write_data  = write_data_q;
  assign write_head  = write_head_q;
  assign tap_valid   = tap_valid_q;
  assign tap_word    = tap_word_q;
  assign tap_data    = tap_data_q;

  // Phase multiplier path
  logic        phase_valid_q;
  logic [63:0] phase_data_q;
  logic [23:0] phase_factor_q;
  logic        phase_one_q;
  logic [15:0] row_magnitude_q;
  logic [31:0] row_recip_q;
  logic [31:0] held_recip_q;
  logic [3:0]  finished_row_q;
  logic        phase_clk;
  logic        phase_result_valid;
  logic [63:0] phase_result;
  logic        phase_saturated;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phase_valid_q <= 1'b0;
    end else begin
      phase_valid_q <= drain_step && drain_finished_q;
    end
  end

  qrd_clock_gate u_phase_gate (
    .clk        (clk),
    .enable     ((drain_step & drain_finished_q) | (drain_valid & drain_idle) | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (drain_valid && drain_idle) begin
      phase_factor_q  <= drain_phase;
      phase_one_q     <= drain_phase_one;
      row_magnitude_q <= drain_magnitude;
      row_recip_q     <= drain_recip;
      finished_row_q  <= drain_row;
    end else begin
      phase_data_q <= shadow_data;
    end
  end

  qrd_phase_mul u_phase_mul (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .word_valid      (phase_valid_q),
    .word_data       (phase_data_q),
    .word_phase      (phase_factor_q),
    .word_phase_one  (phase_one_q),
    .result_valid    (phase_result_valid),
    .result_data     (phase_result),
    .result_saturated(phase_saturated)
  );

  // Realign each finished row to start on a word boundary, with (m, 0) on the diagonal.
  // An even row replaces the low entry of its first word. An odd row starts from the
  // word after its diagonal and carries one entry, so it ends with a padded word.
  logic [31:0] carry_q;
  logic        first_q;
  logic [5:0]  results_left_q;
  logic [1:0]  tail_q;
  logic [8:0]  address_q;
  logic        out_valid_q;
  logic [8:0]  out_address_q;
  logic [63:0] out_data_q;
  logic        done_q;
  logic [31:0] diagonal;
  logic        row_odd;
  logic        last_result;

  assign diagonal = {16'd0, row_magnitude_q};
  assign row_odd = finished_row_q[0];
  assign last_result = phase_result_valid && results_left_q == 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first_q        <= 1'b0;
      results_left_q <= '0;
      tail_q         <= '0;
      address_q      <= '0;
      out_valid_q    <= 1'b0;
      done_q         <= 1'b0;
      carry_q        <= '0;
      held_recip_q   <= '0;
      out_address_q  <= '0;
      out_data_q     <= '0;
    end else begin
      out_valid_q <= 1'b0;
      done_q      <= 1'b0;
      if (drain_valid && drain_idle && drain_finished) begin
        first_q        <= 1'b1;
        results_left_q <= 6'd32 - {1'b0, drain_first};
        address_q      <= finished_row_base(drain_row);
        carry_q        <= {16'd0, drain_magnitude};
        tail_q         <= '0;
      end else if (phase_result_valid) begin
        first_q        <= 1'b0;
        results_left_q <= results_left_q - 6'd1;
        address_q      <= address_q + 9'd1;
        out_valid_q    <= 1'b1;
        out_address_q  <= address_q;
        if (row_odd) begin
          out_data_q <= {phase_result[31:0], carry_q};
          carry_q    <= phase_result[63:32];
        end else if (first_q) begin
          out_data_q <= {phase_result[63:32], diagonal};
        end else begin
          out_data_q <= phase_result;
        end
        if (last_result) begin
          tail_q <= row_odd ? 2'd2 : 2'd3;
        end
      end else if (tail_q == 2'd2) begin
        out_valid_q   <= 1'b1;
        out_address_q <= address_q;
        out_data_q    <= {32'd0, carry_q};
        tail_q        <= 2'd3;
      end else if (tail_q == 2'd3) begin
        tail_q <= 2'd0;
        if (row_odd) begin
          out_valid_q   <= 1'b1;
          out_address_q <= F_RECIP_BASE + {5'd0, finished_row_q[3:1]};
          out_data_q    <= {row_recip_q, held_recip_q};
        end else begin
          held_recip_q <= row_recip_q;
        end
        done_q <= 1'b1;
      end
    end
  end

  assign finished_done     = done_q;
  assign finished_valid    = out_valid_q;
  assign finished_address  = out_address_q;
  assign finished_data     = out_data_q;
  assign finished_row_done = done_q;

  // Saturation events
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (|(cell_valid & cell_saturated)) || (phase_result_valid && phase_saturated);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(job_valid && jobs_open == 3'd4))
        else $error("qrd_rot_array: job queue overflow");
      assert (!(arrive && acc_count_next > 3'd4))
        else $error("qrd_rot_array: packer overflow");
      assert (!(cell_valid[0] != arrive))
        else $error("qrd_rot_array: cell results out of step with their tags");
    end
  end

endmodule
