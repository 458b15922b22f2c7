// TU bus margin of one partition behind a sender with three registers each way
module pipe_margin_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TUS = 400;
  localparam int BEATS = TUS * 3;
  localparam int ROUND_TRIP = 3;

  // ports
  logic         clk;
  logic         rst_n;
  logic         tu_valid;
  logic [127:0] tu_data;
  wire          tu_ready;
  wire          edge_in_ready;
  wire          edge_out_valid;
  wire  [126:0] edge_out_data;
  logic         edge_out_ready;
  wire          rec_valid;
  wire  [127:0] rec_data;
  logic         rec_ready;
  wire          idle;
  wire  [1:0]   scan_out;

  ipr_pipe u_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipe_id        (3'd0),
    .cfg_ctu_size   (2'd0),
    .cfg_pic_width  (13'd32),
    .cfg_pic_height (13'd32),
    .tu_valid       (tu_valid),
    .tu_data        (tu_data),
    .tu_ready       (tu_ready),
    .edge_in_valid  (1'b0),
    .edge_in_data   (127'd0),
    .edge_in_ready  (edge_in_ready),
    .edge_out_valid (edge_out_valid),
    .edge_out_data  (edge_out_data),
    .edge_out_ready (edge_out_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .idle           (idle),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // stimulus and expected beats
  // Every TU is a 4x4 luma TU in DC mode with no neighbor available, so its prediction is 512
  // throughout and each output beat is its residual beat plus 512, clipped to 10 bits.
  logic [127:0] beats [BEATS];
  logic [127:0] expected [TUS * 2];
  int errors;

  function automatic logic [127:0] descriptor(int index);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = 2'b10;
    beat[120:114] = 7'd1;
    beat[113:101] = 13'(4 * (index % 8));
    beat[100:88] = 13'(4 * ((index / 8) % 7));
    beat[66:63] = 4'(index % 16);
    return beat;
  endfunction

  task automatic build_stimulus();
    logic [127:0] residual;
    logic [127:0] output_beat;
    logic signed [11:0] value;
    int sample;
    for (int tu = 0; tu < TUS; tu++) begin
      beats[3 * tu] = descriptor(tu);
      for (int half = 0; half < 2; half++) begin
        residual = '0;
        output_beat = '0;
        output_beat[92:80] = beats[3 * tu][113:101];
        output_beat[105:93] = beats[3 * tu][100:88] + 13'(2 * half);
        output_beat[108] = 1'b1;
        for (int i = 0; i < 8; i++) begin
          value = 12'($urandom_range(1400)) - 12'sd700;
          residual[12 * i +: 12] = value;
          sample = 512 + int'(value);
          sample = sample < 0 ? 0 : sample > 1023 ? 1023 : sample;
          output_beat[10 * i +: 10] = 10'(sample);
        end
        beats[3 * tu + 1 + half] = residual;
        expected[2 * tu + half] = output_beat;
      end
    end
  endtask

  // clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Sender: it registers tu_ready through ROUND_TRIP flops and starts a beat whenever the last
  // of them is high; the beat reaches tu_valid through ROUND_TRIP flops.
  logic [ROUND_TRIP-1:0] ready_seen;
  logic [ROUND_TRIP-1:0] beat_valid_line;
  logic [127:0] beat_data_line [ROUND_TRIP];
  int next_beat;
  bit sending;

  always @(posedge clk) begin
    ready_seen <= {ready_seen[ROUND_TRIP-2:0], tu_ready};
    beat_valid_line <= {beat_valid_line[ROUND_TRIP-2:0], sending && ready_seen[ROUND_TRIP-1] && next_beat < BEATS};
    beat_data_line[0] <= beats[next_beat < BEATS ? next_beat : 0];
    for (int i = 1; i < ROUND_TRIP; i++)
      beat_data_line[i] <= beat_data_line[i-1];
    if (sending && ready_seen[ROUND_TRIP-1] && next_beat < BEATS)
      next_beat <= next_beat + 1;
  end

  assign tu_valid = beat_valid_line[ROUND_TRIP-1];
  assign tu_data = beat_data_line[ROUND_TRIP-1];

  // beats that reach the pipe after tu_ready fell
  int after_fall;
  int most_after_fall;
  int falls;
  bit ready_before;

  always @(posedge clk) begin
    if (rst_n && sending) begin
      if (ready_before && !tu_ready)
        falls <= falls + 1;
      if (tu_ready)
        after_fall = 0;
      else if (tu_valid)
        after_fall = after_fall + 1;
      if (after_fall > most_after_fall)
        most_after_fall = after_fall;
    end
    ready_before <= tu_ready;
  end

  // Receiver of both outputs: a one-cycle ready pulse takes a beat, and nothing more is taken
  // from the pipe in the two cycles after it. Long stalls fill the pipe's queue.
  int rec_count;
  int rec_wait;
  int edge_wait;
  int stall_left;
  int open_left;

  always @(negedge clk) begin
    rec_ready = 1'b0;
    edge_out_ready = 1'b0;
    if (rst_n) begin
      if (stall_left > 0) begin
        stall_left--;
        if (stall_left == 0)
          open_left = $urandom_range(120, 30);
      end else if (open_left > 0) begin
        open_left--;
        if (open_left == 0)
          stall_left = $urandom_range(200, 40);
      end
      if (rec_wait > 0)
        rec_wait--;
      else if (rec_valid === 1'b1 && stall_left == 0) begin
        rec_ready = 1'b1;
        rec_wait = 2;
      end
      if (edge_wait > 0)
        edge_wait--;
      else if (edge_out_valid === 1'b1) begin
        edge_out_ready = 1'b1;
        edge_wait = 2;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && rec_ready) begin
      if (rec_count >= TUS * 2) begin
        $display("FAIL output beat %0d beyond the %0d expected: %032h", rec_count, TUS * 2, rec_data);
        errors++;
      end else if (rec_data !== expected[rec_count]) begin
        if (errors < 5)
          $display("FAIL output beat %0d of TU %0d\n  expected %032h\n  received %032h", rec_count,
                   rec_count / 2, expected[rec_count], rec_data);
        errors++;
      end
      rec_count <= rec_count + 1;
    end
  end

  initial begin
    errors = 0;
    rec_count = 0;
    rec_wait = 0;
    edge_wait = 0;
    stall_left = 100;
    open_left = 0;
    after_fall = 0;
    most_after_fall = 0;
    falls = 0;
    ready_before = 1'b0;
    next_beat = 0;
    sending = 0;
    ready_seen = '0;
    beat_valid_line = '0;
    rec_ready = 1'b0;
    edge_out_ready = 1'b0;
    build_stimulus();
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    sending = 1;

    fork
      wait (rec_count == TUS * 2);
      begin
        repeat (BEATS * 60) @(posedge clk);
        $display("FAIL time-out: %0d of %0d output beats, %0d of %0d input beats sent", rec_count, TUS * 2,
                 next_beat, BEATS);
        errors++;
      end
    join_any
    repeat (40) @(posedge clk);

    $display("tu_ready fell %0d times; at most %0d beats reached the pipe after a fall", falls, most_after_fall);
    if (most_after_fall < 2 * ROUND_TRIP) begin
      $display("FAIL the sender never brought %0d beats after a fall, so the margin went untested", 2 * ROUND_TRIP);
      errors++;
    end
    if (most_after_fall > 2 * ROUND_TRIP) begin
      $display("FAIL %0d beats after a fall, more than the sender's round trip allows", most_after_fall);
      errors++;
    end
    if (errors == 0)
      $display("PIPE-MARGIN PASS: %0d TUs, %0d output beats", TUS, rec_count);
    else
      $display("PIPE-MARGIN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
