// Siberut-IPR top: six TU pipes on the switched rail around an always-on
// spine. Beats enter through the input skid buffer to the dispatcher, which
// drives the TU bus. Edge beats return through the crossbar's broadcast
// register to every pipe, and reconstructed beats leave through the merge
// chain and the output skid buffer. Every pipe output is clamped before the
// spine uses it, and the power controller gates, resets and releases the pipes.
module ipr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         itx_valid,
  input  logic [127:0] itx_data,
  output logic         itx_ready,
  output logic         lf_valid,
  output logic [127:0] lf_data,
  input  logic         lf_ready,
  input  logic [39:0]  ring_in,
  output logic [39:0]  ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CLAMP_WIDTH = 262;

  logic              core_reset_n;
  logic              ring_reset_n;

  logic              power_on;
  logic [1:0]        ctu_size;
  logic [12:0]       pic_width;
  logic [12:0]       pic_height;
  logic              core_write;
  logic [1:0]        core_write_select;
  logic [12:0]       core_write_data;

  logic              ring_write_request;
  logic [1:0]        ring_write_select;
  logic [12:0]       ring_write_data;
  logic [1:0]        held_select;
  logic [12:0]       held_data;
  logic              write_pending;
  logic              write_acknowledged;
  logic              core_in_reset;
  logic [1:0]        ring_power_state;

  logic [1:0]        power_state;
  logic              input_enable;
  logic              input_captured_valid;
  logic              spine_empty;

  logic              dispatch_in_valid;
  logic [127:0]      dispatch_in_data;
  logic              dispatch_in_ready;
  logic              picture_open;
  logic              matrix_empty;
  logic [5:0]        tu_valid;
  logic [127:0]      tu_data;

  logic              input_empty;
  logic [127:0]      input_captured_data;
  logic              crossbar_empty;
  logic              merge_empty;
  logic              output_empty;

  logic              broadcast_valid;
  logic [126:0]      broadcast_data;
  logic [5:0]        edge_out_ready;
  logic [5:0]        rec_ready;
  logic              merge_valid;
  logic [127:0]      merge_data;
  logic              merge_ready;

  logic [5:0]        pipe_release;
  logic [5:0]        pipe_reset_n;
  logic [5:0]        pipe_clock_enable;
  logic [5:0]        pipe_clk;

  // raw pipe outputs
  logic [5:0]        raw_tu_ready;
  logic [5:0]        raw_edge_in_ready;
  logic [5:0]        raw_edge_out_valid;
  logic [5:0][126:0] raw_edge_out_data;
  logic [5:0]        raw_rec_valid;
  logic [5:0][127:0] raw_rec_data;
  logic [5:0]        raw_idle;
  logic [5:0][1:0]   raw_scan_out;

  // clamped pipe outputs
  logic [5:0]        pipe_tu_ready;
  logic [5:0]        pipe_edge_in_ready;
  logic [5:0]        pipe_edge_out_valid;
  logic [5:0][126:0] pipe_edge_out_data;
  logic [5:0]        pipe_rec_valid;
  logic [5:0][127:0] pipe_rec_data;
  logic [5:0]        pipe_idle;
  logic [5:0][1:0]   pipe_scan_out;

  // reset synchronizers
  ipr_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  ipr_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_n)
  );

  // register ring
  ipr_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .core_in_reset      (core_in_reset),
    .power_state        (ring_power_state),
    .write_pending      (write_pending),
    .write_acknowledged (write_acknowledged),
    .held_select        (held_select),
    .held_data          (held_data),
    .write_request      (ring_write_request),
    .write_select       (ring_write_select),
    .write_data         (ring_write_data)
  );

  ipr_ring_bridge u_ring_bridge (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .write_request      (ring_write_request),
    .write_select       (ring_write_select),
    .write_data         (ring_write_data),
    .held_select        (held_select),
    .held_data          (held_data),
    .write_pending      (write_pending),
    .write_acknowledged (write_acknowledged),
    .core_in_reset      (core_in_reset),
    .ring_power_state   (ring_power_state),
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .power_state        (power_state),
    .core_write         (core_write),
    .core_write_select  (core_write_select),
    .core_write_data    (core_write_data)
  );

  ipr_core_regs u_core_regs (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .write        (core_write),
    .write_select (core_write_select),
    .write_data   (core_write_data),
    .power_on     (power_on),
    .ctu_size     (ctu_size),
    .pic_width    (pic_width),
    .pic_height   (pic_height)
  );

  // power control
  assign spine_empty = input_empty & crossbar_empty & merge_empty & output_empty;

  ipr_power u_power (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .power_on             (power_on),
    .captured_valid          (input_captured_valid),
    .captured_descriptor     (input_captured_data[127]),
    .captured_end_of_picture (input_captured_data[126]),
    .captured_size           (input_captured_data[123:122]),
    .input_ready             (itx_ready),
    .picture_open         (picture_open),
    .matrix_empty         (matrix_empty),
    .pipe_idle            (pipe_idle),
    .spine_empty          (spine_empty),
    .state                (power_state),
    .input_enable         (input_enable),
    .release_q            (pipe_release),
    .pipe_reset_n_q       (pipe_reset_n),
    .clock_enable_q       (pipe_clock_enable)
  );

  // input
  ipr_input_stage #(
    .WIDTH (128)
  ) u_input (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .enable         (input_enable),
    .in_valid       (itx_valid),
    .in_data        (itx_data),
    .in_ready       (itx_ready),
    .out_valid      (dispatch_in_valid),
    .out_data       (dispatch_in_data),
    .out_ready      (dispatch_in_ready),
    .empty          (input_empty),
    .captured_valid (input_captured_valid),
    .captured_data  (input_captured_data)
  );

  ipr_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .cfg_ctu_size       (ctu_size),
    .cfg_pic_width      (pic_width),
    .cfg_pic_height     (pic_height),
    .in_valid           (dispatch_in_valid),
    .in_data            (dispatch_in_data),
    .in_ready           (dispatch_in_ready),
    .picture_open       (picture_open),
    .matrix_empty       (matrix_empty),
    .tu_valid           (tu_valid),
    .tu_data            (tu_data),
    .tu_ready           (pipe_tu_ready),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .pipe_idle          (pipe_idle),
    .merge_empty        (merge_empty)
  );

  // edge crossbar
  ipr_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .edge_out_valid  (pipe_edge_out_valid),
    .edge_out_data   (pipe_edge_out_data),
    .edge_out_ready  (edge_out_ready),
    .edge_in_ready   (pipe_edge_in_ready),
    .broadcast_valid (broadcast_valid),
    .broadcast_data  (broadcast_data),
    .empty           (crossbar_empty)
  );

  // output
  ipr_merge u_merge (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .rec_valid (pipe_rec_valid),
    .rec_data  (pipe_rec_data),
    .rec_ready (rec_ready),
    .out_valid (merge_valid),
    .out_data  (merge_data),
    .out_ready (merge_ready),
    .empty     (merge_empty)
  );

  ipr_skid #(
    .WIDTH (128)
  ) u_output_skid (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .in_valid   (merge_valid),
    .in_data    (merge_data),
    .in_ready   (merge_ready),
    .out_valid  (lf_valid),
    .out_data   (lf_data),
    .out_ready  (lf_ready),
    .empty      (output_empty)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // pipe 0
  ipr_clock_gate u_pipe_clock_gate0 (
    .clk       (clk),
    .enable    (pipe_clock_enable[0]),
    .test_mode (test_mode),
    .gated_clk (pipe_clk[0])
  );

  ipr_pipe u_pipe0 (
    .clk            (pipe_clk[0]),
    .rst_n          (pipe_reset_n[0]),
    .pipe_id        (3'd0),
    .cfg_ctu_size   (ctu_size),
    .cfg_pic_width  (pic_width),
    .cfg_pic_height (pic_height),
    .tu_valid       (tu_valid[0]),
    .tu_data        (tu_data),
    .tu_ready       (raw_tu_ready[0]),
    .edge_in_valid  (broadcast_valid),
    .edge_in_data   (broadcast_data),
    .edge_in_ready  (raw_edge_in_ready[0]),
    .edge_out_valid (raw_edge_out_valid[0]),
    .edge_out_data  (raw_edge_out_data[0]),
    .edge_out_ready (edge_out_ready[0]),
    .rec_valid      (raw_rec_valid[0]),
    .rec_data       (raw_rec_data[0]),
    .rec_ready      (rec_ready[0]),
    .idle           (raw_idle[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (raw_scan_out[0])
  );

  ipr_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp0 (
    .data_in       ({raw_scan_out[0], raw_idle[0], raw_rec_data[0], raw_rec_valid[0], raw_edge_out_data[0], raw_edge_out_valid[0], raw_edge_in_ready[0], raw_tu_ready[0]}),
    .release_clamp (pipe_release[0]),
    .test_mode     (test_mode),
    .data_out      ({pipe_scan_out[0], pipe_idle[0], pipe_rec_data[0], pipe_rec_valid[0], pipe_edge_out_data[0], pipe_edge_out_valid[0], pipe_edge_in_ready[0], pipe_tu_ready[0]})
  );

  // pipe 1
  ipr_clock_gate u_pipe_clock_gate1 (
    .clk       (clk),
    .enable    (pipe_clock_enable[1]),
    .test_mode (test_mode),
    .gated_clk (pipe_clk[1])
  );

  ipr_pipe u_pipe1 (
    .clk            (pipe_clk[1]),
    .rst_n          (pipe_reset_n[1]),
    .pipe_id        (3'd1),
    .cfg_ctu_size   (ctu_size),
    .cfg_pic_width  (pic_width),
    .cfg_pic_height (pic_height),
    .tu_valid       (tu_valid[1]),
    .tu_data        (tu_data),
    .tu_ready       (raw_tu_ready[1]),
    .edge_in_valid  (broadcast_valid),
    .edge_in_data   (broadcast_data),
    .edge_in_ready  (raw_edge_in_ready[1]),
    .edge_out_valid (raw_edge_out_valid[1]),
    .edge_out_data  (raw_edge_out_data[1]),
    .edge_out_ready (edge_out_ready[1]),
    .rec_valid      (raw_rec_valid[1]),
    .rec_data       (raw_rec_data[1]),
    .rec_ready      (rec_ready[1]),
    .idle           (raw_idle[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (raw_scan_out[1])
  );

  ipr_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp1 (
    .data_in       ({raw_scan_out[1], raw_idle[1], raw_rec_data[1], raw_rec_valid[1], raw_edge_out_data[1], raw_edge_out_valid[1], raw_edge_in_ready[1], raw_tu_ready[1]}),
    .release_clamp (pipe_release[1]),
    .test_mode     (test_mode),
    .data_out      ({pipe_scan_out[1], pipe_idle[1], pipe_rec_data[1], pipe_rec_valid[1], pipe_edge_out_data[1], pipe_edge_out_valid[1], pipe_edge_in_ready[1], pipe_tu_ready[1]})
  );

  // pipe 2
  ipr_clock_gate u_pipe_clock_gate2 (
    .clk       (clk),
    .enable    (pipe_clock_enable[2]),
    .test_mode (test_mode),
    .gated_clk (pipe_clk[2])
  );

  ipr_pipe u_pipe2 (
    .clk            (pipe_clk[2]),
    .rst_n          (pipe_reset_n[2]),
    .pipe_id        (3'd2),
    .cfg_ctu_size   (ctu_size),
    .cfg_pic_width  (pic_width),
    .cfg_pic_height (pic_height),
    .tu_valid       (tu_valid[2]),
    .tu_data        (tu_data),
    .tu_ready       (raw_tu_ready[2]),
    .edge_in_valid  (broadcast_valid),
    .edge_in_data   (broadcast_data),
    .edge_in_ready  (raw_edge_in_ready[2]),
    .edge_out_valid (raw_edge_out_valid[2]),
    .edge_out_data  (raw_edge_out_data[2]),
    .edge_out_ready (edge_out_ready[2]),
    .rec_valid      (raw_rec_valid[2]),
    .rec_data       (raw_rec_data[2]),
    .rec_ready      (rec_ready[2]),
    .idle           (raw_idle[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (raw_scan_out[2])
  );

  ipr_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp2 (
    .data_in       ({raw_scan_out[2], raw_idle[2], raw_rec_data[2], raw_rec_valid[2], raw_edge_out_data[2], raw_edge_out_valid[2], raw_edge_in_ready[2], raw_tu_ready[2]}),
    .release_clamp (pipe_release[2]),
    .test_mode     (test_mode),
    .data_out      ({pipe_scan_out[2], pipe_idle[2], pipe_rec_data[2], pipe_rec_valid[2], pipe_edge_out_data[2], pipe_edge_out_valid[2], pipe_edge_in_ready[2], pipe_tu_ready[2]})
  );

  // pipe 3
  ipr_clock_gate u_pipe_clock_gate3 (
    .clk       (clk),
    .enable    (pipe_clock_enable[3]),
    .test_mode (test_mode),
    .gated_clk (pipe_clk[3])
  );

  ipr_pipe u_pipe3 (
    .clk            (pipe_clk[3]),
    .rst_n          (pipe_reset_n[3]),
    .pipe_id        (3'd3),
    .cfg_ctu_size   (ctu_size),
    .cfg_pic_width  (pic_width),
    .cfg_pic_height (pic_height),
    .tu_valid       (tu_valid[3]),
    .tu_data        (tu_data),
    .tu_ready       (raw_tu_ready[3]),
    .edge_in_valid  (broadcast_valid),
    .edge_in_data   (broadcast_data),
    .edge_in_ready  (raw_edge_in_ready[3]),
    .edge_out_valid (raw_edge_out_valid[3]),
    .edge_out_data  (raw_edge_out_data[3]),
    .edge_out_ready (edge_out_ready[3]),
    .rec_valid      (raw_rec_valid[3]),
    .rec_data       (raw_rec_data[3]),
    .rec_ready      (rec_ready[3]),
    .idle           (raw_idle[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (raw_scan_out[3])
  );

  ipr_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp3 (
    .data_in       ({raw_scan_out[3], raw_idle[3], raw_rec_data[3], raw_rec_valid[3], raw_edge_out_data[3], raw_edge_out_valid[3], raw_edge_in_ready[3], raw_tu_ready[3]}),
    .release_clamp (pipe_release[3]),
    .test_mode     (test_mode),
    .data_out      ({pipe_scan_out[3], pipe_idle[3], pipe_rec_data[3], pipe_rec_valid[3], pipe_edge_out_data[3], pipe_edge_out_valid[3], pipe_edge_in_ready[3], pipe_tu_ready[3]})
  );

  // pipe 4
  ipr_clock_gate u_pipe_clock_gate4 (
    .clk       (clk),
    .enable    (pipe_clock_enable[4]),
    .test_mode (test_mode),
    .gated_clk (pipe_clk[4])
  );

  ipr_pipe u_pipe4 (
    .clk            (pipe_clk[4]),
    .rst_n          (pipe_reset_n[4]),
    .pipe_id        (3'd4),
    .cfg_ctu_size   (ctu_size),
    .cfg_pic_width  (pic_width),
    .cfg_pic_height (pic_height),
    .tu_valid       (tu_valid[4]),
    .tu_data        (tu_data),
    .tu_ready       (raw_tu_ready[4]),
    .edge_in_valid  (broadcast_valid),
    .edge_in_data   (broadcast_data),
    .edge_in_ready  (raw_edge_in_ready[4]),
    .edge_out_valid (raw_edge_out_valid[4]),
    .edge_out_data  (raw_edge_out_data[4]),
    .edge_out_ready (edge_out_ready[4]),
    .rec_valid      (raw_rec_valid[4]),
    .rec_data       (raw_rec_data[4]),
    .rec_ready      (rec_ready[4]),
    .idle           (raw_idle[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (raw_scan_out[4])
  );

  ipr_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp4 (
    .data_in       ({raw_scan_out[4], raw_idle[4], raw_rec_data[4], raw_rec_valid[4], raw_edge_out_data[4], raw_edge_out_valid[4], raw_edge_in_ready[4], raw_tu_ready[4]}),
    .release_clamp (pipe_release[4]),
    .test_mode     (test_mode),
    .data_out      ({pipe_scan_out[4], pipe_idle[4], pipe_rec_data[4], pipe_rec_valid[4], pipe_edge_out_data[4], pipe_edge_out_valid[4], pipe_edge_in_ready[4], pipe_tu_ready[4]})
  );

  // pipe 5
  ipr_clock_gate u_pipe_clock_gate5 (
    .clk       (clk),
    .enable    (pipe_clock_enable[5]),
    .test_mode (test_mode),
    .gated_clk (pipe_clk[5])
  );

  ipr_pipe u_pipe5 (
    .clk            (pipe_clk[5]),
    .rst_n          (pipe_reset_n[5]),
    .pipe_id        (3'd5),
    .cfg_ctu_size   (ctu_size),
    .cfg_pic_width  (pic_width),
    .cfg_pic_height (pic_height),
    .tu_valid       (tu_valid[5]),
    .tu_data        (tu_data),
    .tu_ready       (raw_tu_ready[5]),
    .edge_in_valid  (broadcast_valid),
    .edge_in_data   (broadcast_data),
    .edge_in_ready  (raw_edge_in_ready[5]),
    .edge_out_valid (raw_edge_out_valid[5]),
    .edge_out_data  (raw_edge_out_data[5]),
    .edge_out_ready (edge_out_ready[5]),
    .rec_valid      (raw_rec_valid[5]),
    .rec_data       (raw_rec_data[5]),
    .rec_ready      (rec_ready[5]),
    .idle           (raw_idle[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (raw_scan_out[5])
  );

  ipr_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp5 (
    .data_in       ({raw_scan_out[5], raw_idle[5], raw_rec_data[5], raw_rec_valid[5], raw_edge_out_data[5], raw_edge_out_valid[5], raw_edge_in_ready[5], raw_tu_ready[5]}),
    .release_clamp (pipe_release[5]),
    .test_mode     (test_mode),
    .data_out      ({pipe_scan_out[5], pipe_idle[5], pipe_rec_data[5], pipe_rec_valid[5], pipe_edge_out_data[5], pipe_edge_out_valid[5], pipe_edge_in_ready[5], pipe_tu_ready[5]})
  );

endmodule
