// Back-substitution control. For rows 15 down to 0 we issue the terms R[i][k] x_k, k = 63 down to
// i+1, one a cycle into the multiply-accumulate unit, with x_k below 16 from our own results. The
// finished-row words, the host vector (read once per solve and kept) and each row's reciprocal and
// right-hand side share the F pair's read slots, each asking only in its own bank's slot. The 16
// results then go back to the store as eight words.
module qrd_solve (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        solve_start,
  output logic        solve_done,

  output logic        read_valid,
  output logic        read_bank,
  output logic [7:0]  read_address,
  output logic [7:0]  read_tag,
  input  logic        read_grant,
  input  logic        return_valid,
  input  logic [7:0]  return_tag,
  input  logic [63:0] return_data,

  output logic        write_valid,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,

  output logic        evt_saturation
);

  import qrd_pkg::*;

  localparam logic [1:0] TAG_ROW    = 2'd0;
  localparam logic [1:0] TAG_VECTOR = 2'd1;
  localparam logic [1:0] TAG_RECIP  = 2'd2;
  localparam logic [1:0] TAG_RHS    = 2'd3;

  localparam logic [3:0] ROW_DEPTH   = 4'd8;
  localparam logic [3:0] START_WORDS = 4'd4;

  // The crossbar gives F0 its read slot while its phase is 0 and F1 while it is 1. We keep a copy
  // of that phase from the same reset, so that each stream asks only in its own bank's slot. A
  // copy out of step would cost slots, never words.
  logic slot_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_bank_q <= 1'b0;
    end else begin
      slot_bank_q <= !slot_bank_q;
    end
  end

  // Stream state
  logic [8:0] row_address_q;
  logic       row_open_q;
  logic [3:0] row_credit_q;
  logic [4:0] vector_word_q;
  logic       vector_open_q;
  logic [4:0] vector_lead_q;
  logic       row_first_q;
  logic [3:0] setup_row_q;
  logic       setup_open_q;
  logic       recip_sent_q;
  logic       rhs_sent_q;

  // Slot requests
  logic       setup_want;
  logic       row_want;
  logic       vector_want;
  logic       take_setup;
  logic       take_row;
  logic       take_vector;
  logic [8:0] setup_address;
  logic [8:0] walk_address;
  logic [1:0] walk_tag;
  logic       row_step;
  logic       vector_step;
  logic       recip_step;
  logic       rhs_step;

  assign setup_want  = setup_open_q && !(recip_sent_q && rhs_sent_q) && setup_row_q[1] == slot_bank_q;
  assign row_want    = row_open_q && row_credit_q != '0 && row_address_q[0] == slot_bank_q;
  assign vector_want = vector_open_q && vector_word_q[0] == slot_bank_q;

  // The reciprocal and right-hand side are two reads a row, and go first. Between the other two
  // streams, the one with fewer words ahead of the terms gets the slot.
  assign take_setup  = setup_want;
  assign take_row    = !setup_want && row_want && (row_first_q || !vector_want);
  assign take_vector = !setup_want && vector_want && !(row_first_q && row_want);

  assign setup_address = recip_sent_q ? F_VECTOR_BASE + {5'd0, setup_row_q[3:1]}
                                      : F_RECIP_BASE + {5'd0, setup_row_q[3:1]};

  always_comb begin
    walk_address = row_address_q;
    walk_tag     = TAG_ROW;
    if (take_setup) begin
      walk_address = setup_address;
      walk_tag     = recip_sent_q ? TAG_RHS : TAG_RECIP;
    end else if (take_vector) begin
      walk_address = F_VECTOR_BASE + {4'd0, vector_word_q};
      walk_tag     = TAG_VECTOR;
    end
  end

  assign read_valid   = take_setup || take_row || take_vector;
  assign read_bank    = walk_address[0];
  assign read_address = walk_address[8:1];
  assign read_tag     = {1'b0, vector_word_q, walk_tag};

  assign row_step    = read_grant && take_row;
  assign vector_step = read_grant && take_vector;
  assign recip_step  = read_grant && take_setup && !recip_sent_q;
  assign rhs_step    = read_grant && take_setup && recip_sent_q;

  // Term side, used by the streams
  logic       term_go;
  logic       term_first;
  logic       row_pop;
  logic       vector_use;
  logic       setup_taken;
  logic [3:0] row_pending;

  assign row_pending = ROW_DEPTH - row_credit_q;

  // The rows are read from the top of the store down, so their words form one descending run from
  // the last word below the reciprocals to word 0, and both banks alternate throughout.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      row_address_q <= '0;
      row_open_q    <= 1'b0;
      row_credit_q  <= ROW_DEPTH;
      vector_word_q <= '0;
      vector_open_q <= 1'b0;
      vector_lead_q <= '0;
      row_first_q   <= 1'b1;
      setup_row_q   <= '0;
      setup_open_q  <= 1'b0;
      recip_sent_q  <= 1'b0;
      rhs_sent_q    <= 1'b0;
    end else begin
      row_credit_q <= row_credit_q - (row_step ? 4'd1 : 4'd0) + (row_pop ? 4'd1 : 4'd0);
      vector_lead_q <= vector_lead_q + (vector_step ? 5'd1 : 5'd0) - (vector_use ? 5'd1 : 5'd0);
      row_first_q <= {1'b0, row_pending} <= vector_lead_q;

      if (solve_start) begin
        row_address_q <= F_RECIP_BASE - 9'd1;
        row_open_q    <= 1'b1;
        vector_word_q <= 5'd31;
        vector_open_q <= 1'b1;
        vector_lead_q <= '0;
        setup_row_q   <= 4'd15;
        setup_open_q  <= 1'b1;
        recip_sent_q  <= 1'b0;
        rhs_sent_q    <= 1'b0;
      end

      if (row_step) begin
        row_address_q <= row_address_q - 9'd1;
        if (row_address_q == '0) begin
          row_open_q <= 1'b0;
        end
      end

      if (vector_step) begin
        vector_word_q <= vector_word_q - 5'd1;
        if (vector_word_q == 5'd8) begin
          vector_open_q <= 1'b0;
        end
      end

      if (recip_step) begin
        recip_sent_q <= 1'b1;
      end
      if (rhs_step) begin
        rhs_sent_q <= 1'b1;
      end

      // The next row's reads wait for this row's first term to empty the hold.
      if (setup_taken) begin
        recip_sent_q <= 1'b0;
        rhs_sent_q   <= 1'b0;
        setup_row_q  <= setup_row_q - 4'd1;
        if (setup_row_q == 4'd0) begin
          setup_open_q <= 1'b0;
        end
      end
    end
  end

  // Returned words
  logic [63:0] row_word_q [8];
  logic [2:0]  row_write_q;
  logic [2:0]  row_read_q;
  logic [3:0]  row_count_q;
  logic        row_push;
  logic        vector_push;
  logic [18:0] recip_q;
  logic [31:0] rhs_q;
  logic        recip_valid_q;
  logic        rhs_valid_q;
  logic [31:8] vector_valid_q;
  logic [31:0] solution [64];
  logic [63:0] solution_valid;

  assign row_push    = return_valid && return_tag[1:0] == TAG_ROW;
  assign vector_push = return_valid && return_tag[1:0] == TAG_VECTOR;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      row_write_q    <= '0;
      row_read_q     <= '0;
      row_count_q    <= '0;
      recip_valid_q  <= 1'b0;
      rhs_valid_q    <= 1'b0;
      recip_q        <= '0;
      rhs_q          <= '0;
      vector_valid_q <= '0;
    end else begin
      if (row_push) begin
        row_write_q <= row_write_q + 3'd1;
      end
      if (row_pop) begin
        row_read_q <= row_read_q + 3'd1;
      end
      row_count_q <= row_count_q + (row_push ? 4'd1 : 4'd0) - (row_pop ? 4'd1 : 4'd0);

      if (return_valid && return_tag[1:0] == TAG_RECIP) begin
        recip_valid_q <= 1'b1;
        recip_q       <= setup_row_q[0] ? {return_data[51:48], return_data[46:32]} : {return_data[19:16], return_data[14:0]};
      end
      if (return_valid && return_tag[1:0] == TAG_RHS) begin
        rhs_valid_q <= 1'b1;
        rhs_q       <= setup_row_q[0] ? return_data[63:32] : return_data[31:0];
      end
      if (setup_taken) begin
        recip_valid_q <= 1'b0;
        rhs_valid_q   <= 1'b0;
      end

      if (solve_start) begin
        vector_valid_q <= '0;
      end else if (vector_push) begin
        vector_valid_q[return_tag[6:2]] <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_row_queue
    logic [63:0] data_q;
    logic        load;
    logic        load_clk;

    assign load = row_push && row_write_q == 3'(e);

    qrd_clock_gate u_gate (
      .clk        (clk),
      .enable     (load | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (load_clk)
    );

    always_ff @(posedge load_clk) begin
      data_q <= return_data;
    end

    assign row_word_q[e] = data_q;
  end

  // Host vector words 8 to 31, kept for every row
  for (genvar w = 8; w < 32; w++) begin : g_vector
    logic [63:0] data_q;
    logic        load;
    logic        load_clk;

    assign load = vector_push && return_tag[6:2] == 5'(w);

    qrd_clock_gate u_gate (
      .clk        (clk),
      .enable     (load | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (load_clk)
    );

    always_ff @(posedge load_clk) begin
      data_q <= return_data;
    end

    assign solution[2 * w]     = data_q[31:0];
    assign solution[2 * w + 1] = data_q[63:32];
  end

  // Term issue
  logic        issuing_q;
  logic        term_open_q;
  logic [3:0]  term_row_q;
  logic [5:0]  term_k_q;
  logic [31:0] result_q [16];
  logic [15:0] result_valid_q;
  logic [3:0]  result_row_q;
  logic        term_last;
  logic        term_odd;
  logic [31:0] term_coefficient;
  logic [31:0] term_solution;
  logic        solution_ready;

  // x_k below 16 are our own results
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      solution_valid[k] = result_valid_q[k];
    end
    for (int k = 16; k < 64; k++) begin
      solution_valid[k] = vector_valid_q[k / 2];
    end
  end

  assign term_odd = term_k_q[0] ^ term_row_q[0];
  assign term_first = term_k_q == 6'd63;
  assign term_last = term_k_q == {2'd0, term_row_q} + 6'd1;
  assign term_coefficient = term_odd ? row_word_q[row_read_q][63:32] : row_word_q[row_read_q][31:0];
  assign term_solution = solution[term_k_q];
  assign solution_ready = solution_valid[term_k_q];
  assign term_go = issuing_q && term_open_q && row_count_q != '0 && solution_ready
                   && (!term_first || (recip_valid_q && rhs_valid_q));
  assign setup_taken = term_go && term_first;
  assign row_pop = term_go && (!term_odd || term_last);
  assign vector_use = term_go && term_row_q == 4'd15 && !term_k_q[0];

  // Row 15 needs a read for almost every term while the vector comes in, so its first term waits
  // for START_WORDS row words. With that lead no later term waits for a word.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issuing_q   <= 1'b0;
      term_open_q <= 1'b0;
      term_row_q  <= '0;
      term_k_q    <= '0;
    end else begin
      if (row_count_q >= START_WORDS) begin
        term_open_q <= 1'b1;
      end
      if (solve_start) begin
        issuing_q   <= 1'b1;
        term_open_q <= 1'b0;
        term_row_q  <= 4'd15;
        term_k_q    <= 6'd63;
      end else if (term_go) begin
        if (term_last) begin
          term_k_q <= 6'd63;
          if (term_row_q == 4'd0) begin
            issuing_q <= 1'b0;
          end else begin
            term_row_q <= term_row_q - 4'd1;
          end
        end else begin
          term_k_q <= term_k_q - 6'd1;
        end
      end
    end
  end

  // Multiply-accumulate unit
  logic        mac_valid_q;
  logic        mac_first_q;
  logic        mac_last_q;
  logic [31:0] mac_coefficient_q;
  logic [31:0] mac_solution_q;
  logic [31:0] mac_rhs_q;
  logic [14:0] mac_mantissa_q;
  logic [3:0]  mac_shift_q;
  logic        mac_clk;
  logic        result_valid;
  logic [31:0] result_solution;
  logic        result_saturated;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mac_valid_q <= 1'b0;
      mac_first_q <= 1'b0;
      mac_last_q  <= 1'b0;
    end else begin
      mac_valid_q <= term_go;
      mac_first_q <= term_go && term_first;
      mac_last_q  <= term_go && term_last;
    end
  end

  qrd_clock_gate u_mac_gate (
    .clk        (clk),
    .enable     (term_go | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    mac_coefficient_q <= term_coefficient;
    mac_solution_q    <= term_solution;
    if (term_first) begin
      mac_rhs_q      <= rhs_q;
      mac_mantissa_q <= recip_q[14:0];
      mac_shift_q    <= recip_q[18:15];
    end
  end

  qrd_backsub u_backsub (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .term_valid        (mac_valid_q),
    .term_first        (mac_first_q),
    .term_last         (mac_last_q),
    .term_coefficient  (mac_coefficient_q),
    .term_solution     (mac_solution_q),
    .row_rhs           (mac_rhs_q),
    .row_recip_mantissa(mac_mantissa_q),
    .row_recip_shift   (mac_shift_q),
    .result_valid      (result_valid),
    .result_solution   (result_solution),
    .result_saturated  (result_saturated)
  );

  // Results
  logic [3:0] write_word_q;
  logic       writing_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result_valid_q <= '0;
      result_row_q   <= '0;
      writing_q      <= 1'b0;
      write_word_q   <= '0;
      solve_done     <= 1'b0;
      evt_saturation <= 1'b0;
    end else begin
      solve_done     <= 1'b0;
      evt_saturation <= result_valid && result_saturated;
      if (solve_start) begin
        result_valid_q <= '0;
        result_row_q   <= 4'd15;
      end else if (result_valid) begin
        result_valid_q[result_row_q] <= 1'b1;
        result_row_q                 <= result_row_q - 4'd1;
        if (result_row_q == 4'd0) begin
          writing_q    <= 1'b1;
          write_word_q <= '0;
        end
      end
      if (writing_q && write_grant) begin
        if (write_word_q == 4'd7) begin
          writing_q  <= 1'b0;
          solve_done <= 1'b1;
        end else begin
          write_word_q <= write_word_q + 4'd1;
        end
      end
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_result
    logic [31:0] value_q;
    logic        result_load;
    logic        result_clk;

    assign result_load = result_valid && result_row_q == 4'(r);

    qrd_clock_gate u_gate (
      .clk        (clk),
      .enable     (result_load | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      value_q <= result_solution;
    end

    assign result_q[r] = value_q;
    assign solution[r] = value_q;
  end

  assign write_valid   = writing_q;
  assign write_bank    = write_word_q[0];
  assign write_address = 8'((F_RESULT_BASE + {5'd0, write_word_q[2:0]}) >> 1);
  assign write_data    = {result_q[{write_word_q[2:0], 1'b1}], result_q[{write_word_q[2:0], 1'b0}]};

  // Every grant must fall in the slot we expect.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(read_grant && read_bank != slot_bank_q))
        else $error("qrd_solve: read granted outside the expected bank slot");
    end
  end

endmodule
