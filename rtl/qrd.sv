// Denbigh-QRD engine top level
module qrd #(
  parameter int ROTATION_CELLS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic [63:0] up_data,
  input  logic        up_valid,
  output logic        up_ready,
  input  logic        up_last,
  output logic        up_credit,

  output logic [63:0] dn_data,
  output logic        dn_valid,
  input  logic        dn_ready,
  output logic        dn_last,
  input  logic        dn_credit,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import qrd_pkg::*;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // Clocks and resets
  logic ring_domain_clk;
  logic rst_sync_n;
  logic ring_rst_sync_n;

  qrd_clock_mux u_ring_clock_mux (
    .ring_clk       (ring_clk),
    .clk            (clk),
    .scan_mode      (scan_mode),
    .ring_domain_clk(ring_domain_clk)
  );

  qrd_reset_sync u_reset_sync (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (rst_n),
    .reset_sync_n(rst_sync_n)
  );

  qrd_reset_sync u_ring_reset_sync (
    .clk         (ring_domain_clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (ring_rst_n),
    .reset_sync_n(ring_rst_sync_n)
  );

  // Register ring
  logic        handshake_request;
  logic        handshake_acknowledge;
  logic [5:0]  posted_config;
  logic [5:0]  posted_clear;
  logic [6:0]  readback_status;
  logic [15:0] readback_tones_done;
  logic [15:0] readback_last_tone;
  logic [15:0] readback_local_cycles;
  logic        cfg_enable;
  logic        cfg_merge;
  logic        cfg_forward;
  logic [2:0]  cfg_vectors;
  logic        evt_saturation;
  logic        evt_tone_mismatch;
  logic        evt_stream_malformed;
  logic        evt_link_malformed;
  logic        evt_vector_dropped;
  logic        evt_zero_pivot;
  logic        busy;
  logic        tone_done_pulse;
  logic [15:0] tone_done_number;
  logic [15:0] local_cycles;

  qrd_ring_hop #(
    .ROTATION_CELLS(ROTATION_CELLS)
  ) u_ring_hop (
    .ring_clk             (ring_domain_clk),
    .ring_rst_sync_n      (ring_rst_sync_n),
    .scan_en              (scan_en),
    .compute_reset_n      (rst_sync_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .handshake_request    (handshake_request),
    .handshake_acknowledge(handshake_acknowledge),
    .posted_config        (posted_config),
    .posted_clear         (posted_clear),
    .readback_status      (readback_status),
    .readback_tones_done  (readback_tones_done),
    .readback_last_tone   (readback_last_tone),
    .readback_local_cycles(readback_local_cycles)
  );

  qrd_regs u_regs (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (scan_en),
    .handshake_request    (handshake_request),
    .handshake_acknowledge(handshake_acknowledge),
    .posted_config        (posted_config),
    .posted_clear         (posted_clear),
    .readback_status      (readback_status),
    .readback_tones_done  (readback_tones_done),
    .readback_last_tone   (readback_last_tone),
    .readback_local_cycles(readback_local_cycles),
    .cfg_enable           (cfg_enable),
    .cfg_merge            (cfg_merge),
    .cfg_forward          (cfg_forward),
    .cfg_vectors          (cfg_vectors),
    .evt_saturation       (evt_saturation),
    .evt_tone_mismatch    (evt_tone_mismatch),
    .evt_stream_malformed (evt_stream_malformed),
    .evt_link_malformed   (evt_link_malformed),
    .evt_vector_dropped   (evt_vector_dropped),
    .evt_zero_pivot       (evt_zero_pivot),
    .evt_input_clamped    (in_clamped),
    .busy                 (busy),
    .tone_done_pulse      (tone_done_pulse),
    .tone_done_number     (tone_done_number),
    .local_cycles         (local_cycles)
  );

  // Input stream and upstream link
  logic        in_valid;
  logic        in_ready;
  logic [1:0]  in_type;
  logic        in_kind;
  logic [15:0] in_tone;
  logic [15:0] in_sequence;
  logic [8:0]  in_index;
  logic [63:0] in_data;
  logic        in_clamped;
  logic        in_merge;
  logic        in_forward;
  logic [2:0]  in_vectors;
  logic        in_merge_held;
  logic        rx_valid;
  logic        rx_ready;
  logic [1:0]  rx_type;
  logic [15:0] rx_tone;
  logic [15:0] rx_sequence;
  logic [8:0]  rx_index;
  logic [63:0] rx_data;
  logic        peer_credit;

  qrd_stream_in u_stream_in (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .accept_enable(cfg_enable),
    .cfg_merge    (cfg_merge),
    .cfg_forward  (cfg_forward),
    .cfg_vectors  (cfg_vectors),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_type      (in_type),
    .in_kind      (in_kind),
    .in_tone      (in_tone),
    .in_sequence  (in_sequence),
    .in_index     (in_index),
    .in_data      (in_data),
    .in_clamped   (in_clamped),
    .in_merge     (in_merge),
    .in_forward   (in_forward),
    .in_vectors   (in_vectors),
    .merge_held   (in_merge_held)
  );

  qrd_link_rx u_link_rx (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .up_data       (up_data),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .up_last       (up_last),
    .up_credit     (up_credit),
    .rx_buffer_free(peer_credit),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_type       (rx_type),
    .rx_tone       (rx_tone),
    .rx_sequence   (rx_sequence),
    .rx_index      (rx_index),
    .rx_data       (rx_data)
  );

  // Bank users
  logic [4:0]  read_valid;
  logic [1:0]  read_pair [5];
  logic        read_bank [5];
  logic [7:0]  read_address [5];
  logic [7:0]  read_tag [5];
  logic [4:0]  read_grant;
  logic [4:0]  return_valid;
  logic [7:0]  return_tag [5];
  logic [63:0] return_data [5];
  logic [4:0]  write_valid;
  logic [1:0]  write_pair [5];
  logic        write_bank [5];
  logic [7:0]  write_address [5];
  logic [63:0] write_data [5];
  logic [4:0]  write_grant;
  logic        bank_phase;

  // Sequencer
  logic        slot_free_valid;
  logic        slot_free;
  logic        load_begin;
  logic        load_slot;
  logic [15:0] load_tone;
  logic [15:0] load_sequence;
  logic        load_merge;
  logic        load_forward;
  logic [2:0]  load_vectors;
  logic        merge_pending;
  logic        load_commit;
  logic        load_abort;
  logic        peer_free;
  logic        peer_begin;
  logic [15:0] peer_tone;
  logic [15:0] peer_sequence;
  logic        peer_commit;
  logic        peer_abort;
  logic        store_open;
  logic [15:0] store_tone;
  logic        vector_room;
  logic        vector_hold;
  logic        error_room;
  logic        vector_begin;
  logic        vector_commit;
  logic        vector_abort;
  logic        vector_dropped;
  logic [15:0] vector_dropped_tone;
  logic        step_start;
  logic [1:0]  step_kind;
  logic        step_slot;
  logic        step_busy;
  logic        step_done;
  logic        solve_start;
  logic        solve_done;
  logic        out_command_valid;
  logic [1:0]  out_command_kind;
  logic [15:0] out_command_tone;
  logic [15:0] out_command_sequence;
  logic        out_command_ready;
  logic        out_command_done;
  logic        forward_valid;
  logic [1:0]  forward_pair;
  logic [15:0] forward_tone;
  logic [15:0] forward_sequence;
  logic        forward_done;

  qrd_port_in u_port_in (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_type             (in_type),
    .in_kind             (in_kind),
    .in_tone             (in_tone),
    .in_sequence         (in_sequence),
    .in_index            (in_index),
    .in_data             (in_data),
    .in_merge            (in_merge),
    .in_forward          (in_forward),
    .in_vectors          (in_vectors),
    .in_merge_held       (in_merge_held),
    .rx_valid            (rx_valid),
    .rx_ready            (rx_ready),
    .rx_type             (rx_type),
    .rx_tone             (rx_tone),
    .rx_sequence         (rx_sequence),
    .rx_index            (rx_index),
    .rx_data             (rx_data),
    .slot_free_valid     (slot_free_valid),
    .slot_free           (slot_free),
    .load_begin          (load_begin),
    .load_slot           (load_slot),
    .load_tone           (load_tone),
    .load_sequence       (load_sequence),
    .load_merge          (load_merge),
    .load_forward        (load_forward),
    .load_vectors        (load_vectors),
    .merge_pending       (merge_pending),
    .load_commit         (load_commit),
    .load_abort          (load_abort),
    .peer_free           (peer_free),
    .peer_begin          (peer_begin),
    .peer_tone           (peer_tone),
    .peer_sequence       (peer_sequence),
    .peer_commit         (peer_commit),
    .peer_abort          (peer_abort),
    .store_open          (store_open),
    .store_tone          (store_tone),
    .vector_room         (vector_room),
    .vector_hold         (vector_hold),
    .error_room          (error_room),
    .vector_begin        (vector_begin),
    .vector_commit       (vector_commit),
    .vector_abort        (vector_abort),
    .vector_dropped      (vector_dropped),
    .vector_dropped_tone (vector_dropped_tone),
    .evt_stream_malformed(evt_stream_malformed),
    .evt_link_malformed  (evt_link_malformed),
    .stream_write_valid  (write_valid[2]),
    .stream_write_pair   (write_pair[2]),
    .stream_write_bank   (write_bank[2]),
    .stream_write_address(write_address[2]),
    .stream_write_data   (write_data[2]),
    .stream_write_grant  (write_grant[2]),
    .link_write_valid    (write_valid[3]),
    .link_write_bank     (write_bank[3]),
    .link_write_address  (write_address[3]),
    .link_write_data     (write_data[3]),
    .link_write_grant    (write_grant[3])
  );

  assign write_pair[3] = PAIR_P;

  qrd_seq u_seq (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .cfg_enable          (cfg_enable),
    .cfg_merge           (cfg_merge),
    .slot_free_valid     (slot_free_valid),
    .slot_free           (slot_free),
    .load_begin          (load_begin),
    .load_slot           (load_slot),
    .load_tone           (load_tone),
    .load_sequence       (load_sequence),
    .load_merge          (load_merge),
    .load_forward        (load_forward),
    .load_vectors        (load_vectors),
    .merge_pending       (merge_pending),
    .load_commit         (load_commit),
    .load_abort          (load_abort),
    .peer_free           (peer_free),
    .peer_credit         (peer_credit),
    .peer_begin          (peer_begin),
    .peer_tone           (peer_tone),
    .peer_sequence       (peer_sequence),
    .peer_commit         (peer_commit),
    .peer_abort          (peer_abort),
    .store_open          (store_open),
    .store_tone          (store_tone),
    .vector_room         (vector_room),
    .vector_hold         (vector_hold),
    .vector_commit       (vector_commit),
    .vector_abort        (vector_abort),
    .vector_begin        (vector_begin),
    .vector_dropped      (vector_dropped),
    .vector_dropped_tone (vector_dropped_tone),
    .error_room          (error_room),
    .step_start          (step_start),
    .step_kind           (step_kind),
    .step_slot           (step_slot),
    .step_busy           (step_busy),
    .step_done           (step_done),
    .solve_start         (solve_start),
    .solve_done          (solve_done),
    .out_command_valid   (out_command_valid),
    .out_command_kind    (out_command_kind),
    .out_command_tone    (out_command_tone),
    .out_command_sequence(out_command_sequence),
    .out_command_ready   (out_command_ready),
    .out_command_done    (out_command_done),
    .forward_valid       (forward_valid),
    .forward_pair        (forward_pair),
    .forward_tone        (forward_tone),
    .forward_sequence    (forward_sequence),
    .forward_done        (forward_done),
    .evt_tone_mismatch   (evt_tone_mismatch),
    .evt_vector_dropped  (evt_vector_dropped),
    .busy                (busy),
    .tone_done_pulse     (tone_done_pulse),
    .tone_done_number    (tone_done_number)
  );

  // Generation cell, step engine and rotation array
  logic        op_valid;
  logic [1:0]  op_code;
  logic [31:0] op_value;
  logic        coef_valid;
  logic        coef_skip;
  logic [11:0] coef_c;
  logic [23:0] coef_s;
  logic        start_valid;
  logic        start_zero;
  logic        diag_valid;
  logic [15:0] diag_magnitude;
  logic [23:0] diag_phase;
  logic        diag_phase_one;
  logic [14:0] diag_recip_mantissa;
  logic [3:0]  diag_recip_shift;
  logic        diag_zero;
  logic        gen_saturated;
  logic        job_valid;
  logic [3:0]  job_column;
  logic [3:0]  job_row;
  logic        job_buffer;
  logic        job_capture;
  logic        job_drain;
  logic [3:0]  job_drain_row;
  logic        job_space;
  logic        job_done;
  logic        array_idle;
  logic        row_valid;
  logic        row_drop_low;
  logic [63:0] row_data;
  logic [1:0]  row_pop;
  logic        load_valid;
  logic        load_buffer;
  logic [4:0]  load_word;
  logic [63:0] load_data;
  logic        fence_valid;
  logic        fence_buffer;
  logic [5:0]  fence_word;
  logic [3:0]  fence_column;
  logic        drain_valid;
  logic        drain_buffer;
  logic [4:0]  drain_first;
  logic [4:0]  drain_last;
  logic [3:0]  drain_row;
  logic        drain_finished;
  logic        drain_follow;
  logic [15:0] drain_magnitude;
  logic [23:0] drain_phase;
  logic        drain_phase_one;
  logic [31:0] drain_recip;
  logic        drain_idle;
  logic [5:0]  drain_progress;
  logic        write_space;
  logic        array_write_valid;
  logic [3:0]  array_write_row;
  logic [4:0]  array_write_word;
  logic [63:0] array_write_data;
  logic        array_write_head;
  logic        tap_valid;
  logic [4:0]  tap_word;
  logic [63:0] tap_data;
  logic        finished_valid;
  logic [8:0]  finished_address;
  logic [63:0] finished_data;
  logic        finished_row_done;
  logic        array_saturated;
  logic        sweep_saturation;
  logic        solve_saturation;

  qrd_gen u_gen (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .op_valid           (op_valid),
    .op_code            (op_code),
    .op_value           (op_value),
    .coef_valid         (coef_valid),
    .coef_skip          (coef_skip),
    .coef_c             (coef_c),
    .coef_s             (coef_s),
    .start_valid        (start_valid),
    .start_zero         (start_zero),
    .diag_valid         (diag_valid),
    .diag_magnitude     (diag_magnitude),
    .diag_phase         (diag_phase),
    .diag_phase_one     (diag_phase_one),
    .diag_recip_mantissa(diag_recip_mantissa),
    .diag_recip_shift   (diag_recip_shift),
    .diag_zero          (diag_zero),
    .gen_saturated      (gen_saturated)
  );

  qrd_sweep u_sweep (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .scan_en               (scan_en),
    .bank_phase            (bank_phase),
    .step_start            (step_start),
    .step_kind             (step_kind),
    .step_slot             (step_slot),
    .step_busy             (step_busy),
    .step_done             (step_done),
    .local_cycles          (local_cycles),
    .op_valid              (op_valid),
    .op_code               (op_code),
    .op_value              (op_value),
    .start_valid           (start_valid),
    .start_zero            (start_zero),
    .diag_valid            (diag_valid),
    .diag_magnitude        (diag_magnitude),
    .diag_phase            (diag_phase),
    .diag_phase_one        (diag_phase_one),
    .diag_recip_mantissa   (diag_recip_mantissa),
    .diag_recip_shift      (diag_recip_shift),
    .diag_zero             (diag_zero),
    .gen_saturated         (gen_saturated),
    .coef_valid            (coef_valid),
    .job_valid             (job_valid),
    .job_column            (job_column),
    .job_row               (job_row),
    .job_buffer            (job_buffer),
    .job_capture           (job_capture),
    .job_drain             (job_drain),
    .job_drain_row         (job_drain_row),
    .job_space             (job_space),
    .job_done              (job_done),
    .array_idle            (array_idle),
    .row_valid             (row_valid),
    .row_drop_low          (row_drop_low),
    .row_data              (row_data),
    .row_pop               (row_pop),
    .load_valid            (load_valid),
    .load_buffer           (load_buffer),
    .load_word             (load_word),
    .load_data             (load_data),
    .fence_valid           (fence_valid),
    .fence_buffer          (fence_buffer),
    .fence_word            (fence_word),
    .fence_column          (fence_column),
    .drain_valid           (drain_valid),
    .drain_buffer          (drain_buffer),
    .drain_first           (drain_first),
    .drain_last            (drain_last),
    .drain_row             (drain_row),
    .drain_finished        (drain_finished),
    .drain_follow          (drain_follow),
    .drain_magnitude       (drain_magnitude),
    .drain_phase           (drain_phase),
    .drain_phase_one       (drain_phase_one),
    .drain_recip           (drain_recip),
    .drain_idle            (drain_idle),
    .drain_progress        (drain_progress),
    .write_space           (write_space),
    .write_valid           (array_write_valid),
    .write_row             (array_write_row),
    .write_word            (array_write_word),
    .write_data            (array_write_data),
    .write_head            (array_write_head),
    .tap_valid             (tap_valid),
    .tap_word              (tap_word),
    .tap_data              (tap_data),
    .finished_valid        (finished_valid),
    .finished_address      (finished_address),
    .finished_data         (finished_data),
    .finished_row_done     (finished_row_done),
    .array_saturated       (array_saturated),
    .row_read_valid        (read_valid[0]),
    .row_read_pair         (read_pair[0]),
    .row_read_bank         (read_bank[0]),
    .row_read_address      (read_address[0]),
    .row_read_tag          (read_tag[0]),
    .row_return_valid      (return_valid[0]),
    .row_return_tag        (return_tag[0]),
    .row_return_data       (return_data[0]),
    .pivot_read_valid      (read_valid[1]),
    .pivot_read_pair       (read_pair[1]),
    .pivot_read_bank       (read_bank[1]),
    .pivot_read_address    (read_address[1]),
    .pivot_read_tag        (read_tag[1]),
    .pivot_return_valid    (return_valid[1]),
    .pivot_return_tag      (return_tag[1]),
    .pivot_return_data     (return_data[1]),
    .array_write_valid     (write_valid[0]),
    .array_write_pair      (write_pair[0]),
    .array_write_bank      (write_bank[0]),
    .array_write_address   (write_address[0]),
    .array_write_data      (write_data[0]),
    .finished_write_valid  (write_valid[1]),
    .finished_write_bank   (write_bank[1]),
    .finished_write_address(write_address[1]),
    .finished_write_data   (write_data[1]),
    .evt_zero_pivot        (evt_zero_pivot),
    .evt_saturation        (sweep_saturation)
  );

  assign write_pair[1] = PAIR_F;

  qrd_rot_array #(
    .ROTATION_CELLS(ROTATION_CELLS)
  ) u_array (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_column       (job_column),
    .job_row          (job_row),
    .job_buffer       (job_buffer),
    .job_capture      (job_capture),
    .job_drain        (job_drain),
    .job_drain_row    (job_drain_row),
    .job_space        (job_space),
    .job_done         (job_done),
    .idle             (array_idle),
    .coef_valid       (coef_valid),
    .coef_c           (coef_c),
    .coef_s           (coef_s),
    .row_valid        (row_valid),
    .row_drop_low     (row_drop_low),
    .row_data         (row_data),
    .row_pop          (row_pop),
    .load_valid       (load_valid),
    .load_buffer      (load_buffer),
    .load_word        (load_word),
    .load_data        (load_data),
    .fence_valid      (fence_valid),
    .fence_buffer     (fence_buffer),
    .fence_word       (fence_word),
    .fence_column     (fence_column),
    .drain_valid      (drain_valid),
    .drain_buffer     (drain_buffer),
    .drain_first      (drain_first),
    .drain_last       (drain_last),
    .drain_row        (drain_row),
    .drain_finished   (drain_finished),
    .drain_follow     (drain_follow),
    .drain_magnitude  (drain_magnitude),
    .drain_phase      (drain_phase),
    .drain_phase_one  (drain_phase_one),
    .drain_recip      (drain_recip),
    .drain_idle       (drain_idle),
    .drain_progress   (drain_progress),
    .write_space      (write_space),
    .write_valid      (array_write_valid),
    .write_row        (array_write_row),
    .write_word       (array_write_word),
    .write_data       (array_write_data),
    .write_head       (array_write_head),
    .tap_valid        (tap_valid),
    .tap_word         (tap_word),
    .tap_data         (tap_data),
    .finished_valid   (finished_valid),
    .finished_address (finished_address),
    .finished_data    (finished_data),
    .finished_row_done(finished_row_done),
    .saturated        (array_saturated)
  );

  // Back-substitution
  qrd_solve u_solve (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .solve_start   (solve_start),
    .solve_done    (solve_done),
    .read_valid    (read_valid[4]),
    .read_bank     (read_bank[4]),
    .read_address  (read_address[4]),
    .read_tag      (read_tag[4]),
    .read_grant    (read_grant[4]),
    .return_valid  (return_valid[4]),
    .return_tag    (return_tag[4]),
    .return_data   (return_data[4]),
    .write_valid   (write_valid[4]),
    .write_bank    (write_bank[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .write_grant   (write_grant[4]),
    .evt_saturation(solve_saturation)
  );

  assign read_pair[4]  = PAIR_F;
  assign write_pair[4] = PAIR_F;
  assign evt_saturation = sweep_saturation | solve_saturation;

  // The step engine never presents an entry that is already zero.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(coef_valid && coef_skip))
        else $error("qrd: a skipped rotation reached the generation cell");
    end
  end

  // Output stream: finished rows, results and error results
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_user_q;
  logic        output_busy;
  logic [63:0] output_header;
  logic [8:0]  output_base;
  logic [9:0]  output_count;

  always_comb begin
    output_header = {HEADER_MARKER, out_command_sequence, KIND_FINISHED, 8'd0, out_command_tone};
    output_base   = '0;
    output_count  = 10'(FINISHED_WORDS);
    if (out_command_kind != 2'd0) begin
      output_header = {HEADER_MARKER, out_command_sequence, KIND_RESULTS, out_command_kind == 2'd2 ? FLAG_ERROR : 8'd0,
                       out_command_tone};
      output_base   = F_RESULT_BASE;
      output_count  = 10'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_user_q <= 1'b0;
    end else if (out_command_valid) begin
      out_user_q <= out_command_kind != 2'd0;
    end
  end

  assign out_command_ready = !output_busy;

  qrd_block_reader u_output_reader (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .start       (out_command_valid),
    .start_header(output_header),
    .start_pair  (PAIR_F),
    .start_base  (output_base),
    .start_count (output_count),
    .start_zero  (out_command_kind == 2'd2),
    .busy        (output_busy),
    .read_valid  (read_valid[2]),
    .read_pair   (read_pair[2]),
    .read_bank   (read_bank[2]),
    .read_address(read_address[2]),
    .read_tag    (read_tag[2]),
    .read_grant  (read_grant[2]),
    .return_valid(return_valid[2]),
    .return_tag  (return_tag[2]),
    .return_data (return_data[2]),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_ready   (out_ready),
    .done        (out_command_done)
  );

  qrd_stream_out u_stream_out (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_user     (out_user_q),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser)
  );

  // Downstream link
  logic        tx_start;
  logic        tx_valid;
  logic        tx_ready;
  logic [63:0] tx_data;
  logic        tx_last;
  logic        tx_done;
  logic        forward_busy;

  qrd_block_reader u_forward_reader (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .start       (tx_start),
    .start_header({HEADER_MARKER, forward_sequence, KIND_LINK, 8'd0, forward_tone}),
    .start_pair  (forward_pair),
    .start_base  (9'd0),
    .start_count (10'd512),
    .start_zero  (1'b0),
    .busy        (forward_busy),
    .read_valid  (read_valid[3]),
    .read_pair   (read_pair[3]),
    .read_bank   (read_bank[3]),
    .read_address(read_address[3]),
    .read_tag    (read_tag[3]),
    .read_grant  (read_grant[3]),
    .return_valid(return_valid[3]),
    .return_tag  (return_tag[3]),
    .return_data (return_data[3]),
    .out_valid   (tx_valid),
    .out_data    (tx_data),
    .out_last    (tx_last),
    .out_ready   (tx_ready),
    .done        ()
  );

  qrd_link_tx u_link_tx (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .dn_data           (dn_data),
    .dn_valid          (dn_valid),
    .dn_ready          (dn_ready),
    .dn_last           (dn_last),
    .dn_credit         (dn_credit),
    .tx_block_available(forward_valid),
    .tx_start          (tx_start),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_data           (tx_data),
    .tx_last           (tx_last),
    .tx_done           (tx_done)
  );

  assign forward_done = tx_done;

  // Row-shuffle network and banks
  logic [7:0]  bank_read_request;
  logic [7:0]  bank_write_request;
  logic [7:0]  bank_address [8];
  logic [63:0] bank_write_data [8];
  logic [63:0] bank_read_data [8];

  qrd_shuffle u_shuffle (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .bank_phase        (bank_phase),
    .read_valid        (read_valid),
    .read_pair         (read_pair),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_tag          (read_tag),
    .read_grant        (read_grant),
    .return_valid      (return_valid),
    .return_tag        (return_tag),
    .return_data       (return_data),
    .write_valid       (write_valid),
    .write_pair        (write_pair),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_grant       (write_grant),
    .bank_read_request (bank_read_request),
    .bank_write_request(bank_write_request),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data)
  );

  qrd_sram u_bank_l0 (
    .clk          (clk),
    .read_request (bank_read_request[0]),
    .write_request(bank_write_request[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  qrd_sram u_bank_l1 (
    .clk          (clk),
    .read_request (bank_read_request[1]),
    .write_request(bank_write_request[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  qrd_sram u_bank_l2 (
    .clk          (clk),
    .read_request (bank_read_request[2]),
    .write_request(bank_write_request[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  qrd_sram u_bank_l3 (
    .clk          (clk),
    .read_request (bank_read_request[3]),
    .write_request(bank_write_request[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

  qrd_sram u_bank_p0 (
    .clk          (clk),
    .read_request (bank_read_request[4]),
    .write_request(bank_write_request[4]),
    .address      (bank_address[4]),
    .write_data   (bank_write_data[4]),
    .read_data    (bank_read_data[4])
  );

  qrd_sram u_bank_p1 (
    .clk          (clk),
    .read_request (bank_read_request[5]),
    .write_request(bank_write_request[5]),
    .address      (bank_address[5]),
    .write_data   (bank_write_data[5]),
    .read_data    (bank_read_data[5])
  );

  qrd_sram u_bank_f0 (
    .clk          (clk),
    .read_request (bank_read_request[6]),
    .write_request(bank_write_request[6]),
    .address      (bank_address[6]),
    .write_data   (bank_write_data[6]),
    .read_data    (bank_read_data[6])
  );

  qrd_sram u_bank_f1 (
    .clk          (clk),
    .read_request (bank_read_request[7]),
    .write_request(bank_write_request[7]),
    .address      (bank_address[7]),
    .write_data   (bank_write_data[7]),
    .read_data    (bank_read_data[7])
  );

endmodule
