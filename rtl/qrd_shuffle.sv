// Row-shuffle network: the registered crossbar between the eight banks and their users. Every
// user presents a request for one pair and one bank of it. We grant each bank one read in its
// read cycles and one write in its write cycles, by fixed priority, with the array's own traffic
// first. The winners go into the per-bank output registers, which drive the banks 40 to 80 um
// away, and each read comes back through a per-user register four cycles after its request.
module qrd_shuffle (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  output logic        bank_phase,

  // reads: array rows, pivot loads, output stream, downstream link, back-substitution
  input  logic [4:0]  read_valid,
  input  logic [1:0]  read_pair [5],
  input  logic        read_bank [5],
  input  logic [7:0]  read_address [5],
  input  logic [7:0]  read_tag [5],
  output logic [4:0]  read_grant,
  output logic [4:0]  return_valid,
  output logic [7:0]  return_tag [5],
  output logic [63:0] return_data [5],

  // writes: array rows, finished rows, input stream, upstream link, results
  input  logic [4:0]  write_valid,
  input  logic [1:0]  write_pair [5],
  input  logic        write_bank [5],
  input  logic [7:0]  write_address [5],
  input  logic [63:0] write_data [5],
  output logic [4:0]  write_grant,

  // banks
  output logic [7:0]  bank_read_request,
  output logic [7:0]  bank_write_request,
  output logic [7:0]  bank_address [8],
  output logic [63:0] bank_write_data [8],
  input  logic [63:0] bank_read_data [8]
);

  localparam int USERS = 5;
  localparam int RETURN_DELAY = 3;

  // Bank cycles: bank 0 of a pair reads while the phase is 0 and writes while it is 1.
  logic phase_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  assign bank_phase = phase_q;

  // Per-bank arbitration
  logic [USERS-1:0] read_hit [8];
  logic [USERS-1:0] write_hit [8];
  logic [USERS-1:0] read_win [8];
  logic [USERS-1:0] write_win [8];
  logic [7:0]       bank_read;
  logic [7:0]       bank_write;
  logic [7:0]       read_address_next [8];
  logic [7:0]       write_address_next [8];
  logic [63:0]      write_data_next [8];

  for (genvar b = 0; b < 8; b++) begin : g_arbiter
    always_comb begin
      for (int u = 0; u < USERS; u++) begin
        read_hit[b][u]  = read_valid[u] && {read_pair[u], read_bank[u]} == 3'(b) && phase_q == 1'(b % 2);
        write_hit[b][u] = write_valid[u] && {write_pair[u], write_bank[u]} == 3'(b) && phase_q != 1'(b % 2);
      end
      read_win[b]  = read_hit[b] & ~(read_hit[b] - 5'd1);
      write_win[b] = write_hit[b] & ~(write_hit[b] - 5'd1);
      read_address_next[b]  = '0;
      write_address_next[b] = '0;
      write_data_next[b]    = '0;
      for (int u = 0; u < USERS; u++) begin
        if (read_win[b][u]) begin
          read_address_next[b] = read_address[u];
        end
        if (write_win[b][u]) begin
          write_address_next[b] = write_address[u];
          write_data_next[b]    = write_data[u];
        end
      end
    end

    assign bank_read[b]  = |read_hit[b];
    assign bank_write[b] = |write_hit[b];
  end

  always_comb begin
    read_grant  = '0;
    write_grant = '0;
    for (int b = 0; b < 8; b++) begin
      read_grant  = read_grant | read_win[b];
      write_grant = write_grant | write_win[b];
    end
  end

  // Bank L0 output registers
  logic        bank_l0_re_q;
  logic        bank_l0_we_q;
  logic [7:0]  bank_l0_addr_q;
  logic [63:0] bank_l0_wdata_q;
  logic        bank_l0_addr_clk;
  logic        bank_l0_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_l0_re_q <= 1'b0;
      bank_l0_we_q <= 1'b0;
    end else begin
      bank_l0_re_q <= bank_read[0];
      bank_l0_we_q <= bank_write[0];
    end
  end

  qrd_clock_gate u_bank_l0_addr_gate (
    .clk        (clk),
    .enable     (bank_read[0] | bank_write[0] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_l0_addr_clk)
  );

  always_ff @(posedge bank_l0_addr_clk) begin
    bank_l0_addr_q <= bank_read[0] ? read_address_next[0] : write_address_next[0];
  end

  qrd_clock_gate u_bank_l0_wdata_gate (
    .clk        (clk),
    .enable     (bank_write[0] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_l0_wdata_clk)
  );

  always_ff @(posedge bank_l0_wdata_clk) begin
    bank_l0_wdata_q <= write_data_next[0];
  end

  assign bank_read_request[0]  = bank_l0_re_q;
  assign bank_write_request[0] = bank_l0_we_q;
  assign bank_address[0]       = bank_l0_addr_q;
  assign bank_write_data[0]    = bank_l0_wdata_q;

  // Bank L1 output registers
  logic        bank_l1_re_q;
  logic        bank_l1_we_q;
  logic [7:0]  bank_l1_addr_q;
  logic [63:0] bank_l1_wdata_q;
  logic        bank_l1_addr_clk;
  logic        bank_l1_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_l1_re_q <= 1'b0;
      bank_l1_we_q <= 1'b0;
    end else begin
      bank_l1_re_q <= bank_read[1];
      bank_l1_we_q <= bank_write[1];
    end
  end

  qrd_clock_gate u_bank_l1_addr_gate (
    .clk        (clk),
    .enable     (bank_read[1] | bank_write[1] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_l1_addr_clk)
  );

  always_ff @(posedge bank_l1_addr_clk) begin
    bank_l1_addr_q <= bank_read[1] ? read_address_next[1] : write_address_next[1];
  end

  qrd_clock_gate u_bank_l1_wdata_gate (
    .clk        (clk),
    .enable     (bank_write[1] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_l1_wdata_clk)
  );

  always_ff @(posedge bank_l1_wdata_clk) begin
    bank_l1_wdata_q <= write_data_next[1];
  end

  assign bank_read_request[1]  = bank_l1_re_q;
  assign bank_write_request[1] = bank_l1_we_q;
  assign bank_address[1]       = bank_l1_addr_q;
  assign bank_write_data[1]    = bank_l1_wdata_q;

  // Bank L2 output registers
  logic        bank_l2_re_q;
  logic        bank_l2_we_q;
  logic [7:0]  bank_l2_addr_q;
  logic [63:0] bank_l2_wdata_q;
  logic        bank_l2_addr_clk;
  logic        bank_l2_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_l2_re_q <= 1'b0;
      bank_l2_we_q <= 1'b0;
    end else begin
      bank_l2_re_q <= bank_read[2];
      bank_l2_we_q <= bank_write[2];
    end
  end

  qrd_clock_gate u_bank_l2_addr_gate (
    .clk        (clk),
    .enable     (bank_read[2] | bank_write[2] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_l2_addr_clk)
  );

  always_ff @(posedge bank_l2_addr_clk) begin
    bank_l2_addr_q <= bank_read[2] ? read_address_next[2] : write_address_next[2];
  end

  qrd_clock_gate u_bank_l2_wdata_gate (
    .clk        (clk),
    .enable     (bank_write[2] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_l2_wdata_clk)
  );

  always_ff @(posedge bank_l2_wdata_clk) begin
    bank_l2_wdata_q <= write_data_next[2];
  end

  assign bank_read_request[2]  = bank_l2_re_q;
  assign bank_write_request[2] = bank_l2_we_q;
  assign bank_address[2]       = bank_l2_addr_q;
  assign bank_write_data[2]    = bank_l2_wdata_q;

  // Bank L3 output registers
  logic        bank_l3_re_q;
  logic        bank_l3_we_q;
  logic [7:0]  bank_l3_addr_q;
  logic [63:0] bank_l3_wdata_q;
  logic        bank_l3_addr_clk;
  logic        bank_l3_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_l3_re_q <= 1'b0;
      bank_l3_we_q <= 1'b0;
    end else begin
      bank_l3_re_q <= bank_read[3];
      bank_l3_we_q <= bank_write[3];
    end
  end

  qrd_clock_gate u_bank_l3_addr_gate (
    .clk        (clk),
    .enable     (bank_read[3] | bank_write[3] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_l3_addr_clk)
  );

  always_ff @(posedge bank_l3_addr_clk) begin
    bank_l3_addr_q <= bank_read[3] ? read_address_next[3] : write_address_next[3];
  end

  qrd_clock_gate u_bank_l3_wdata_gate (
    .clk        (clk),
    .enable     (bank_write[3] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_l3_wdata_clk)
  );

  always_ff @(posedge bank_l3_wdata_clk) begin
    bank_l3_wdata_q <= write_data_next[3];
  end

  assign bank_read_request[3]  = bank_l3_re_q;
  assign bank_write_request[3] = bank_l3_we_q;
  assign bank_address[3]       = bank_l3_addr_q;
  assign bank_write_data[3]    = bank_l3_wdata_q;

  // Bank P0 output registers
  logic        bank_p0_re_q;
  logic        bank_p0_we_q;
  logic [7:0]  bank_p0_addr_q;
  logic [63:0] bank_p0_wdata_q;
  logic        bank_p0_addr_clk;
  logic        bank_p0_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_p0_re_q <= 1'b0;
      bank_p0_we_q <= 1'b0;
    end else begin
      bank_p0_re_q <= bank_read[4];
      bank_p0_we_q <= bank_write[4];
    end
  end

  qrd_clock_gate u_bank_p0_addr_gate (
    .clk        (clk),
    .enable     (bank_read[4] | bank_write[4] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_p0_addr_clk)
  );

  always_ff @(posedge bank_p0_addr_clk) begin
    bank_p0_addr_q <= bank_read[4] ? read_address_next[4] : write_address_next[4];
  end

  qrd_clock_gate u_bank_p0_wdata_gate (
    .clk        (clk),
    .enable     (bank_write[4] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_p0_wdata_clk)
  );

  always_ff @(posedge bank_p0_wdata_clk) begin
    bank_p0_wdata_q <= write_data_next[4];
  end

  assign bank_read_request[4]  = bank_p0_re_q;
  assign bank_write_request[4] = bank_p0_we_q;
  assign bank_address[4]       = bank_p0_addr_q;
  assign bank_write_data[4]    = bank_p0_wdata_q;

  // Bank P1 output registers
  logic        bank_p1_re_q;
  logic        bank_p1_we_q;
  logic [7:0]  bank_p1_addr_q;
  logic [63:0] bank_p1_wdata_q;
  logic        bank_p1_addr_clk;
  logic        bank_p1_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_p1_re_q <= 1'b0;
      bank_p1_we_q <= 1'b0;
    end else begin
      bank_p1_re_q <= bank_read[5];
      bank_p1_we_q <= bank_write[5];
    end
  end

  qrd_clock_gate u_bank_p1_addr_gate (
    .clk        (clk),
    .enable     (bank_read[5] | bank_write[5] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_p1_addr_clk)
  );

  always_ff @(posedge bank_p1_addr_clk) begin
    bank_p1_addr_q <= bank_read[5] ? read_address_next[5] : write_address_next[5];
  end

  qrd_clock_gate u_bank_p1_wdata_gate (
    .clk        (clk),
    .enable     (bank_write[5] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_p1_wdata_clk)
  );

  always_ff @(posedge bank_p1_wdata_clk) begin
    bank_p1_wdata_q <= write_data_next[5];
  end

  assign bank_read_request[5]  = bank_p1_re_q;
  assign bank_write_request[5] = bank_p1_we_q;
  assign bank_address[5]       = bank_p1_addr_q;
  assign bank_write_data[5]    = bank_p1_wdata_q;

  // Bank F0 output registers
  logic        bank_f0_re_q;
  logic        bank_f0_we_q;
  logic [7:0]  bank_f0_addr_q;
  logic [63:0] bank_f0_wdata_q;
  logic        bank_f0_addr_clk;
  logic        bank_f0_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_f0_re_q <= 1'b0;
      bank_f0_we_q <= 1'b0;
    end else begin
      bank_f0_re_q <= bank_read[6];
      bank_f0_we_q <= bank_write[6];
    end
  end

  qrd_clock_gate u_bank_f0_addr_gate (
    .clk        (clk),
    .enable     (bank_read[6] | bank_write[6] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_f0_addr_clk)
  );

  always_ff @(posedge bank_f0_addr_clk) begin
    bank_f0_addr_q <= bank_read[6] ? read_address_next[6] : write_address_next[6];
  end

  qrd_clock_gate u_bank_f0_wdata_gate (
    .clk        (clk),
    .enable     (bank_write[6] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_f0_wdata_clk)
  );

  always_ff @(posedge bank_f0_wdata_clk) begin
    bank_f0_wdata_q <= write_data_next[6];
  end

  assign bank_read_request[6]  = bank_f0_re_q;
  assign bank_write_request[6] = bank_f0_we_q;
  assign bank_address[6]       = bank_f0_addr_q;
  assign bank_write_data[6]    = bank_f0_wdata_q;

  // Bank F1 output registers
  logic        bank_f1_re_q;
  logic        bank_f1_we_q;
  logic [7:0]  bank_f1_addr_q;
  logic [63:0] bank_f1_wdata_q;
  logic        bank_f1_addr_clk;
  logic        bank_f1_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_f1_re_q <= 1'b0;
      bank_f1_we_q <= 1'b0;
    end else begin
      bank_f1_re_q <= bank_read[7];
      bank_f1_we_q <= bank_write[7];
    end
  end

  qrd_clock_gate u_bank_f1_addr_gate (
    .clk        (clk),
    .enable     (bank_read[7] | bank_write[7] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_f1_addr_clk)
  );

  always_ff @(posedge bank_f1_addr_clk) begin
    bank_f1_addr_q <= bank_read[7] ? read_address_next[7] : write_address_next[7];
  end

  qrd_clock_gate u_bank_f1_wdata_gate (
    .clk        (clk),
    .enable     (bank_write[7] | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (bank_f1_wdata_clk)
  );

  always_ff @(posedge bank_f1_wdata_clk) begin
    bank_f1_wdata_q <= write_data_next[7];
  end

  assign bank_read_request[7]  = bank_f1_re_q;
  assign bank_write_request[7] = bank_f1_we_q;
  assign bank_address[7]       = bank_f1_addr_q;
  assign bank_write_data[7]    = bank_f1_wdata_q;

  // Read returns: the bank's read data register holds the word two cycles after the request
  // reaches the bank, and we take it into the user's return register a cycle later.
  for (genvar u = 0; u < USERS; u++) begin : g_return
    logic       valid_q [RETURN_DELAY];
    logic [2:0] bank_q [RETURN_DELAY];
    logic [7:0] tag_q [RETURN_DELAY];
    logic       return_valid_q;
    logic [7:0] return_tag_q;
    logic [63:0] return_data_q;
    logic       return_clk;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        for (int s = 0; s < RETURN_DELAY; s++) begin
          valid_q[s] <= 1'b0;
        end
        return_valid_q <= 1'b0;
      end else begin
        valid_q[0] <= read_grant[u];
        for (int s = 1; s < RETURN_DELAY; s++) begin
          valid_q[s] <= valid_q[s-1];
        end
        return_valid_q <= valid_q[RETURN_DELAY-1];
      end
    end

    always_ff @(posedge clk) begin
      bank_q[0] <= {read_pair[u], read_bank[u]};
      tag_q[0]  <= read_tag[u];
      for (int s = 1; s < RETURN_DELAY; s++) begin
        bank_q[s] <= bank_q[s-1];
        tag_q[s]  <= tag_q[s-1];
      end
    end

    qrd_clock_gate u_return_gate (
      .clk        (clk),
      .enable     (valid_q[RETURN_DELAY-1] | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_tag_q  <= tag_q[RETURN_DELAY-1];
      return_data_q <= bank_read_data[bank_q[RETURN_DELAY-1]];
    end

    assign return_valid[u] = return_valid_q;
    assign return_tag[u]   = return_tag_q;
    assign return_data[u]  = return_data_q;
  end

  // The array's users own their pairs, so they never lose an arbitration.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(read_valid[0] && !read_grant[0]))
        else $error("qrd_shuffle: array row read not granted");
      assert (!(write_valid[0] && !write_grant[0]))
        else $error("qrd_shuffle: array write not granted");
      assert (!(write_valid[1] && !write_grant[1]))
        else $error("qrd_shuffle: finished-row write not granted");
    end
  end

endmodule
