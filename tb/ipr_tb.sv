// Self-checking top-level testbench of ipr_top
module ipr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ipr_tb_pkg::*;

  localparam int MAX_LINES = 65536;
  localparam int LAST_BEAT_HOLD = 400;
  localparam int ALTERNATION_CYCLES = 100;
  localparam int QUIET_CYCLES = 30;
  localparam int MAX_SERIES = 64;

  // ports
  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          itx_valid;
  logic [127:0]  itx_data;
  wire           itx_ready;
  wire           lf_valid;
  wire  [127:0]  lf_data;
  logic          lf_ready;
  logic [39:0]   ring_in;
  wire  [39:0]   ring_out;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  ipr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .itx_valid  (itx_valid),
    .itx_data   (itx_data),
    .itx_ready  (itx_ready),
    .lf_valid   (lf_valid),
    .lf_data    (lf_data),
    .lf_ready   (lf_ready),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  string cases_dir;
  real   clk_period_ns;
  int    watchdog_cycles;
  int    stall_limit;
  int    errors;

  // clk domain bookkeeping
  int    cycle;
  int    reset_edges;
  int    reset_lost;
  bit    reset_has_acted;
  bit    pipes_known_off;
  int    power_on_cycle;
  int    last_progress_cycle;

  // case in the itx driver
  string         itx_case;
  logic [127:0]  itx_beats [0:MAX_LINES-1];
  int            itx_accept_cycle [0:MAX_LINES-1];
  int            itx_offer_cycle [0:MAX_LINES-1];
  bit            itx_ready_after [0:MAX_LINES-1];
  int            itx_count;
  int            itx_next;
  bit            itx_enable;
  bit            itx_drop;
  bit            itx_must_block;
  int            itx_pause_at;
  int            itx_gap_percent;
  int            itx_gap_max;
  int            itx_gap_left;
  int            itx_sweep_period;
  int            itx_sweep_gap;
  int            itx_swept;
  bit            itx_fire;
  bit            itx_hold_check;
  logic [127:0]  itx_previous_data;
  int            itx_first_accept;
  int            itx_last_accept;
  real           itx_first_accept_ns;

  // DRAIN rule at the itx port
  bit            drain_known;
  bit            drain_ready_before;
  bit            drain_open_before;
  int            drain_left_before;

  // case in the lf checker
  string         expected_case;
  logic [127:0]  expected_beats [0:MAX_LINES-1];
  int            expected_cycle [0:MAX_LINES-1];
  bit            expected_seen [0:MAX_LINES-1];
  int            expected_index [bit [27:0]];
  int            expected_count;
  int            expected_received;
  int            lf_last_cycle;
  real           lf_last_ns;

  // series of pictures sent back to back, two cases in turn
  bit            series_active;
  int            series_pictures;
  int            series_first [0:MAX_SERIES-1];
  string         series_names [0:1];
  int            series_outputs [0:1];
  logic [127:0]  series_expected [bit [28:0]];
  bit            series_seen [bit [27:0]];
  int            series_output;
  int            series_received;
  int            series_first_out [0:MAX_SERIES-1];
  int            series_last_out [0:MAX_SERIES-1];

  // lf_ready pattern
  int            lf_mode;
  int            lf_pulses;
  int            lf_stall_left;
  int            lf_phase;
  int            lf_phase_left;
  bit            lf_hold_check;
  logic [127:0]  lf_previous_data;

  // case geometry
  logic [31:0]   meta [0:4];
  int            case_ctu_code;
  int            case_width;
  int            case_height;

  // ring
  logic [39:0]   ring_requests [$];
  logic [39:0]   ring_replies [$];
  int            ring_reply_count;
  int            ring_collected;
  int            ring_cycle;
  int            ring_edges;
  int            ring_background;
  event          ring_request_sent;

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    $finish;
  endfunction

  task automatic end_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // clocks
  task automatic run_clk();
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  endtask

  // The ring clock starts off the core clock's edges and keeps its own period.
  task automatic run_ring_clk();
    ring_clk = 1'b0;
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // case files
  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic string case_path(string name, string file);
    return {cases_dir, "/", name, "/", file};
  endfunction

  task automatic read_meta(string name, output int beats, output int outputs);
    string path;
    path = case_path(name, "meta.hex");
    if (!readable(path))
      fatal($sformatf("cannot read %s", path));
    for (int i = 0; i < 5; i++)
      meta[i] = '1;
    $readmemh(path, meta);
    for (int i = 0; i < 5; i++)
      if (meta[i] === '1)
        fatal($sformatf("%s holds fewer than 5 values", path));
    beats = int'(meta[0]);
    outputs = int'(meta[1]);
    if (beats < 1 || beats > MAX_LINES || outputs < 1 || outputs > MAX_LINES || meta[2] > 2)
      fatal($sformatf("%s holds %0d input beats, %0d output beats and CTU code %0d", path, beats, outputs, meta[2]));
    case_ctu_code = int'(meta[2]);
    case_width = int'(meta[3]);
    case_height = int'(meta[4]);
  endtask

  // All ones is never a legal beat (plane 3, nonzero high bits), so it marks lines the file did not fill.
  task automatic load_itx(string name);
    int beats;
    int outputs;
    string path;
    read_meta(name, beats, outputs);
    path = case_path(name, "itx.hex");
    if (!readable(path))
      fatal($sformatf("cannot read %s", path));
    for (int i = 0; i < MAX_LINES; i++) begin
      itx_beats[i] = '1;
      itx_accept_cycle[i] = -1;
      itx_offer_cycle[i] = -1;
      itx_ready_after[i] = 0;
    end
    $readmemh(path, itx_beats);
    if (itx_beats[beats-1] === '1 || (beats < MAX_LINES && itx_beats[beats] !== '1))
      fatal($sformatf("%s does not hold the %0d beats of meta.hex", path, beats));
    if (!is_descriptor(itx_beats[0]) || !itx_beats[beats-1-residual_last_offset(beats)][126])
      fatal($sformatf("%s does not start with a descriptor or end with an end-of-picture TU", path));
    itx_case = name;
    itx_first_accept = -1;
    itx_last_accept = -1;
    itx_next = 0;
    itx_swept = -1;
    itx_count = beats;
    $display("itx driver: case %s, %0d beats", name, beats);
  endtask

  // Offset from the last beat back to the last descriptor
  function automatic int residual_last_offset(int beats);
    for (int i = beats - 1; i >= 0; i--)
      if (is_descriptor(itx_beats[i]))
        return beats - 1 - i;
    return 0;
  endfunction

  task automatic load_expected(string name);
    int beats;
    int outputs;
    string path;
    logic [27:0] key;
    read_meta(name, beats, outputs);
    path = case_path(name, "expected.hex");
    if (!readable(path))
      fatal($sformatf("cannot read %s", path));
    for (int i = 0; i < MAX_LINES; i++) begin
      expected_beats[i] = '1;
      expected_cycle[i] = -1;
      expected_seen[i] = 0;
    end
    $readmemh(path, expected_beats);
    if (expected_beats[outputs-1] === '1 || (outputs < MAX_LINES && expected_beats[outputs] !== '1))
      fatal($sformatf("%s does not hold the %0d beats of meta.hex", path, outputs));
    expected_index.delete();
    for (int i = 0; i < outputs; i++) begin
      key = beat_key(expected_beats[i]);
      if (expected_index.exists(key))
        fatal($sformatf("%s holds two beats at %s", path, beat_text(expected_beats[i])));
      expected_index[key] = i;
    end
    expected_case = name;
    expected_count = outputs;
    expected_received = 0;
    $display("lf checker: case %s, %0d beats", name, outputs);
  endtask

  task automatic load_case(string name);
    load_expected(name);
    load_itx(name);
  endtask

  // Pictures of two cases in turn, as one input stream with no gap between pictures
  task automatic load_series(string first, string second, int pictures);
    int beats;
    int outputs;
    int offset;
    int total;
    int shape [0:2];
    string name;
    string path;
    if (pictures < 2 || pictures > MAX_SERIES)
      fatal($sformatf("series of %0d pictures", pictures));
    series_names[0] = first;
    series_names[1] = second;
    series_expected.delete();
    for (int slot = 0; slot < 2; slot++) begin
      load_expected(series_names[slot]);
      series_outputs[slot] = expected_count;
      for (int i = 0; i < expected_count; i++)
        series_expected[{1'(slot), beat_key(expected_beats[i])}] = expected_beats[i];
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      itx_beats[i] = '1;
      itx_accept_cycle[i] = -1;
      itx_offer_cycle[i] = -1;
      itx_ready_after[i] = 0;
    end
    offset = 0;
    total = 0;
    for (int picture = 0; picture < pictures; picture++) begin
      name = series_names[picture % 2];
      read_meta(name, beats, outputs);
      if (picture == 0) begin
        shape[0] = case_ctu_code;
        shape[1] = case_width;
        shape[2] = case_height;
      end else if (shape[0] != case_ctu_code || shape[1] != case_width || shape[2] != case_height) begin
        fatal($sformatf("%s and %s differ in CTU size or picture size", first, second));
      end
      if (offset + beats > MAX_LINES)
        fatal($sformatf("series of %0d pictures holds over %0d input beats", pictures, MAX_LINES));
      path = case_path(name, "itx.hex");
      if (!readable(path))
        fatal($sformatf("cannot read %s", path));
      $readmemh(path, itx_beats, offset, offset + beats - 1);
      if (itx_beats[offset + beats - 1] === '1 || !is_descriptor(itx_beats[offset]))
        fatal($sformatf("%s does not hold the %0d beats of meta.hex", path, beats));
      series_first[picture] = offset;
      offset += beats;
      total += outputs;
    end
    itx_case = $sformatf("%s and %s", first, second);
    itx_first_accept = -1;
    itx_last_accept = -1;
    itx_next = 0;
    itx_swept = -1;
    itx_count = offset;
    expected_case = itx_case;
    expected_count = total;
    expected_received = 0;
    series_pictures = pictures;
    series_output = 0;
    series_received = 0;
    series_seen.delete();
    series_active = 1;
    $display("series: %0d pictures of %s in turn, %0d input beats, %0d output beats", pictures, itx_case,
             itx_count, expected_count);
  endtask

  // lf checker
  function automatic void take_beat(logic [127:0] beat, int at_cycle);
    logic [27:0] key;
    int index;
    if (series_active) begin
      take_series_beat(beat, at_cycle);
      return;
    end
    key = beat_key(beat);
    if (!expected_index.exists(key)) begin
      fail($sformatf("lf beat outside %s: %s", expected_case, beat_text(beat)));
      return;
    end
    index = expected_index[key];
    if (expected_case == itx_case && itx_first_accept < 0)
      fail($sformatf("lf beat of %s before any of its input beats was taken: %s", expected_case, beat_text(beat)));
    if (expected_seen[index]) begin
      fail($sformatf("lf beat repeated in %s: %s", expected_case, beat_text(beat)));
      return;
    end
    expected_seen[index] = 1;
    expected_cycle[index] = at_cycle;
    expected_received++;
    lf_last_cycle = at_cycle;
    lf_last_ns = $realtime + clk_period_ns / 2.0;
    last_progress_cycle = at_cycle;
    if (beat !== expected_beats[index])
      fail($sformatf("lf beat %0d of %s differs\n  expected %032h %s\n  received %032h %s",
                     expected_received, expected_case, expected_beats[index], beat_text(expected_beats[index]),
                     beat, beat_text(beat)));
  endfunction

  // In a series a beat belongs to the picture whose beats are leaving. A beat that matches
  // the next picture instead ends the run, since every later beat would count against the
  // wrong picture.
  function automatic void take_series_beat(logic [127:0] beat, int at_cycle);
    logic [27:0] key;
    bit slot;
    bit [28:0] own;
    bit [28:0] next;
    key = beat_key(beat);
    slot = 1'(series_output % 2);
    own = {slot, key};
    next = {~slot, key};
    if (series_output >= series_pictures) begin
      fail($sformatf("lf beat after the last picture of the series: %s", beat_text(beat)));
      return;
    end
    if (!series_seen.exists(key) && series_expected.exists(own) && series_expected[own] === beat) begin
      if (itx_next <= series_first[series_output])
        fail($sformatf("lf beat of picture %0d before any of its input beats was taken: %s",
                       series_output, beat_text(beat)));
      if (series_received == 0)
        series_first_out[series_output] = at_cycle;
      series_last_out[series_output] = at_cycle;
      series_seen[key] = 1;
      series_received++;
      expected_received++;
      lf_last_cycle = at_cycle;
      lf_last_ns = $realtime + clk_period_ns / 2.0;
      last_progress_cycle = at_cycle;
      if (series_received == series_outputs[slot]) begin
        series_output++;
        series_received = 0;
        series_seen.delete();
      end
      return;
    end
    if (series_output + 1 < series_pictures && series_expected.exists(next) && series_expected[next] === beat) begin
      fail($sformatf("lf beat of picture %0d (%s) left with %0d of %0d beats of picture %0d (%s) still to come: %s",
                     series_output + 1, series_names[~slot], series_outputs[slot] - series_received,
                     series_outputs[slot], series_output, series_names[slot], beat_text(beat)));
      report_missing();
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    end else if (series_seen.exists(key)) begin
      fail($sformatf("lf beat repeated in picture %0d (%s): %s", series_output, series_names[slot], beat_text(beat)));
    end else if (!series_expected.exists(own)) begin
      fail($sformatf("lf beat outside picture %0d (%s): %s", series_output, series_names[slot], beat_text(beat)));
    end else begin
      fail($sformatf("lf beat of picture %0d (%s) differs\n  expected %032h %s\n  received %032h %s",
                     series_output, series_names[slot], series_expected[own], beat_text(series_expected[own]),
                     beat, beat_text(beat)));
    end
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    if (series_active) begin
      foreach (series_expected[key])
        if (key[28] == 1'(series_output % 2) && !series_seen.exists(key[27:0]) && shown < 5) begin
          $display("  missing in picture %0d: %s", series_output, beat_text(series_expected[key]));
          shown++;
        end
      return;
    end
    for (int i = 0; i < expected_count && shown < 5; i++)
      if (!expected_seen[i]) begin
        $display("  missing %s", beat_text(expected_beats[i]));
        shown++;
      end
  endfunction

  // Low stretches of up to 600 cycles, high stretches and random toggling, in random turns
  // (mode 1), low but for single cycles that the run asks for (mode 2), or low for 100 to 600
  // cycles and high for 10 to 100 in turn (mode 3)
  function automatic logic choose_lf_ready();
    if (lf_mode == 0)
      return 1'b1;
    if (lf_mode == 3) begin
      if (lf_phase_left == 0) begin
        lf_phase = lf_phase == 1 ? 0 : 1;
        lf_phase_left = lf_phase == 1 ? $urandom_range(100, 10) : $urandom_range(600, 100);
      end
      lf_phase_left--;
      return 1'(lf_phase);
    end
    if (lf_mode == 2) begin
      if (lf_pulses == 0)
        return 1'b0;
      lf_pulses--;
      return 1'b1;
    end
    if (lf_stall_left > 0) begin
      lf_stall_left--;
      return 1'b0;
    end
    if (lf_phase_left == 0) begin
      lf_phase = $urandom_range(2);
      case (lf_phase)
        0:       lf_phase_left = $urandom_range(600, 50);
        1:       lf_phase_left = $urandom_range(200, 20);
        default: lf_phase_left = $urandom_range(400, 100);
      endcase
    end
    lf_phase_left--;
    case (lf_phase)
      0:       return 1'b0;
      1:       return 1'b1;
      default: return 1'($urandom_range(1));
    endcase
  endfunction

  // clk edge count and reset tracking
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n)
      reset_edges = reset_edges + 1;
    else
      reset_edges = 0;
    if (reset_edges == 1) begin
      reset_lost = 0;
      drain_known = 0;
    end
    if (reset_edges >= 3)
      reset_has_acted = 1;
    if (reset_edges >= 4)
      pipes_known_off = 1;
  end

  // Test controls. The flow times scan_en and test_mode as static (a multicycle path in the
  // partition, a maximum delay at the top), so every run here must hold both at 0 throughout.
  always @(scan_en, test_mode)
    if ($realtime > 0.0 || scan_en !== 1'b0 || test_mode !== 1'b0)
      fail($sformatf("scan_en %b test_mode %b changed during a functional run", scan_en, test_mode));

  // clk domain driver and monitor. Everything is decided at the falling edge, where the
  // outputs of the unit are settled and the inputs take effect at the next rising edge.
  always @(negedge clk) begin
    bit holding;
    bit offer;

    // quiet outputs and unknowns
    if (reset_has_acted) begin
      // The core's reset is asserted from the second clk edge after rst_n falls and acts at the
      // third, so itx_ready must be low before the third and lf_valid from it.
      if (!rst_n && ((reset_edges >= 2 && itx_ready !== 1'b0) || (reset_edges >= 3 && lf_valid !== 1'b0)))
        fail($sformatf("itx_ready %b lf_valid %b at clk edge %0d of a core reset", itx_ready, lf_valid, reset_edges));
      else if (pipes_known_off && (itx_ready !== 1'b0 || lf_valid !== 1'b0))
        fail($sformatf("itx_ready %b lf_valid %b while the pipes are OFF", itx_ready, lf_valid));
      if ($isunknown({itx_ready, lf_valid}))
        fail($sformatf("unknown control output: itx_ready %b lf_valid %b", itx_ready, lf_valid));
      if (lf_valid === 1'b1 && $isunknown(lf_data))
        fail("unknown lf_data while lf_valid");
    end

    // held output beat
    if (lf_hold_check && rst_n && reset_edges == 0) begin
      if (lf_valid !== 1'b1)
        fail($sformatf("lf_valid dropped before lf_ready took the beat %s", beat_text(lf_previous_data)));
      else if (lf_data !== lf_previous_data)
        fail($sformatf("lf_data changed while not taken: %s to %s", beat_text(lf_previous_data), beat_text(lf_data)));
    end

    // output beats
    if (reset_has_acted)
      lf_ready = choose_lf_ready();
    else
      lf_ready = 1'b0;
    lf_hold_check = reset_has_acted && lf_valid === 1'b1 && !lf_ready;
    lf_previous_data = lf_data;
    if (reset_has_acted && lf_valid === 1'b1 && lf_ready)
      take_beat(lf_data, cycle + 1);

    // beat taken at the rising edge just passed
    holding = 0;
    if (itx_fire) begin
      itx_accept_cycle[itx_next] = cycle;
      itx_ready_after[itx_next] = itx_ready === 1'b1;
      if (reset_edges >= 3)
        fail($sformatf("itx beat %0d of %s taken at clk edge %0d after rst_n fell, with the core in reset",
                       itx_next, itx_case, reset_edges));
      else if (reset_edges > 0)
        reset_lost++;
      else if (itx_must_block || pipes_known_off)
        fail($sformatf("itx beat %0d of %s taken while no beat may be taken", itx_next, itx_case));
      else if (cycle < power_on_cycle + 16)
        fail($sformatf("itx beat taken %0d cycles after POWER=1, within RESTORE's 16-cycle pipe reset",
                       cycle - power_on_cycle));
      if (itx_first_accept < 0) begin
        itx_first_accept = cycle;
        itx_first_accept_ns = $realtime - clk_period_ns / 2.0;
      end
      itx_last_accept = cycle;
      last_progress_cycle = cycle;
      itx_next++;
      itx_fire = 0;
    end else begin
      holding = itx_valid;
    end

    // next input beat
    if (!holding || itx_drop) begin
      offer = itx_enable && !itx_drop && itx_next < itx_count && itx_next != itx_pause_at;
      if (offer && itx_sweep_period > 0 && itx_swept != itx_next && is_descriptor(itx_beats[itx_next])) begin
        itx_swept = itx_next;
        itx_gap_left = itx_sweep_gap;
        itx_sweep_gap = (itx_sweep_gap + 1) % itx_sweep_period;
      end
      if (offer && itx_gap_left > 0) begin
        itx_gap_left--;
        offer = 0;
      end else if (offer && itx_gap_percent > 0 && $urandom_range(99) < itx_gap_percent) begin
        itx_gap_left = $urandom_range(itx_gap_max - 1);
        offer = 0;
      end
      itx_valid = offer;
      if (offer && itx_offer_cycle[itx_next] < 0)
        itx_offer_cycle[itx_next] = cycle;
      if (offer)
        itx_data = itx_beats[itx_next];
      else
        itx_data = {$urandom, $urandom, $urandom, $urandom};
    end

    // the driver's own rule: a beat not taken stays on the port
    if (itx_hold_check && !itx_drop && rst_n && reset_edges == 0 &&
        (itx_valid !== 1'b1 || itx_data !== itx_previous_data))
      fail("itx beat withdrawn before it was taken");
    itx_hold_check = itx_valid && itx_ready !== 1'b1;
    itx_previous_data = itx_data;
    itx_fire = itx_valid && itx_ready === 1'b1;

    // DRAIN rule: itx_ready is high only if the open picture has a beat to come after those
    // taken up to the edge before the previous one and the one that the previous cycle may have taken
    if (drain_known && rst_n && itx_ready === 1'b1 &&
        !(drain_open_before && drain_left_before - int'(drain_ready_before) >= 1))
      fail($sformatf("itx_ready high in DRAIN with %0d beats of %s to come two edges back and itx_ready %0d in the cycle before",
                     drain_open_before ? drain_left_before : 0, itx_case, drain_ready_before));
    drain_ready_before = itx_ready === 1'b1;
    drain_open_before = itx_next > 0 && itx_next < itx_count;
    drain_left_before = itx_count - itx_next;
  end

  // ring
  function automatic logic [39:0] background_frame();
    logic [39:0] frame;
    int choice;
    choice = $urandom_range(99);
    if (ring_background == 0 || (ring_background == 1 && choice < 40))
      return '0;
    frame = 40'({$urandom, $urandom});
    if (ring_background == 1 && choice < 70) begin
      frame[39] = 1'b0;
      return frame;
    end
    frame[39] = 1'b1;
    if (ring_claimable(frame))
      frame[38:35] = 4'($urandom_range(15, 1));
    return frame;
  endfunction

  always @(posedge ring_clk)
    ring_edges = ring_edges + 1;

  // The unit registers the frame at the rising edge, so at the falling edge ring_out shows
  // the frame that ring_in still holds.
  always @(negedge ring_clk) begin
    logic [39:0] captured;
    captured = ring_in;
    ring_cycle++;
    if (ring_edges > 0 && ring_claimable(captured)) begin
      if (ring_out[39] !== 1'b1 || ring_out[38:35] !== 4'd15 || ring_out[32:24] !== captured[32:24] ||
          ring_out[34:33] === RING_REQUEST || $isunknown(ring_out))
        fail($sformatf("ring reply malformed: sent %s, received %s", ring_text(captured), ring_text(ring_out)));
      ring_replies.push_back(ring_out);
      ring_reply_count++;
    end else if (ring_edges > 0 && ring_out !== ring_forward(captured)) begin
      fail($sformatf("ring frame altered in passing: sent %s, received %s", ring_text(captured), ring_text(ring_out)));
    end
    if (ring_requests.size() > 0) begin
      ring_in = ring_requests.pop_front();
      -> ring_request_sent;
    end else begin
      ring_in = background_frame();
    end
  end

  task automatic ring_collect(input logic [39:0] request, output logic [1:0] status, output logic [23:0] data);
    logic [39:0] reply;
    wait (ring_reply_count > ring_collected);
    ring_collected++;
    reply = ring_replies.pop_front();
    status = reply[34:33];
    data = reply[23:0];
    if (status == RING_UNCLAIMED && data !== request[23:0])
      fail($sformatf("unclaimed ring reply changed the data: sent %s, received %s", ring_text(request), ring_text(reply)));
    if (status == RING_RETRY && !(request[32] && core_register(request[31:24])))
      fail($sformatf("retry for a frame other than a core register write: %s", ring_text(request)));
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [23:0] data,
                             output logic [1:0] status, output logic [23:0] read_data);
    logic [39:0] request;
    request = ring_frame(1'b1, 4'd0, RING_REQUEST, write, address, data);
    ring_requests.push_back(request);
    ring_collect(request, status, read_data);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [23:0] value);
    logic [1:0] status;
    ring_access(1'b0, address, 24'h5a5a5a, status, value);
    if (status != RING_DONE)
      fail($sformatf("read of register 0x%02h answered with status %0d", address, status));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [23:0] expected, input string when);
    logic [23:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h reads 0x%06h %s, expected 0x%06h", address, value, when, expected));
  endtask

  // Core writes are repeated while the node answers retry.
  task automatic core_write(input logic [7:0] address, input logic [23:0] value);
    logic [1:0] status;
    logic [23:0] data;
    int retries;
    retries = 0;
    forever begin
      ring_access(1'b1, address, value, status, data);
      if (status == RING_DONE)
        break;
      if (status != RING_RETRY)
        fatal($sformatf("write of 0x%06h to register 0x%02h answered with status %0d", value, address, status));
      retries++;
      if (retries > 200)
        fatal($sformatf("write to register 0x%02h still answered retry after %0d tries", address, retries));
      wait_ring(1);
    end
  endtask

  task automatic wait_write_acknowledged(input bit expect_pending);
    logic [23:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      ring_read(REG_STATUS, status);
      if (poll == 0 && expect_pending && !status[3])
        fail("STATUS bit 3 clear right after a core register write");
      if (!status[3])
        return;
    end
    fatal("STATUS bit 3 stays set after a core register write");
  endtask

  task automatic core_write_checked(input logic [7:0] address, input logic [23:0] value);
    core_write(address, value);
    wait_write_acknowledged(1);
    ring_expect(address, value & register_mask(address), "after its write");
  endtask

  function automatic logic [1:0] next_power_state(logic [1:0] state);
    case (state)
      POWER_ON:    return POWER_DRAIN;
      POWER_DRAIN: return POWER_OFF;
      POWER_OFF:   return POWER_RESTORE;
      default:     return POWER_ON;
    endcase
  endfunction

  // Polls STATUS until the power state reaches target. Reads may skip states but never go
  // back or leave the path from start to target.
  task automatic wait_power(input logic [1:0] start, input logic [1:0] target, input int max_polls, input string when);
    logic [1:0] path [0:3];
    logic [23:0] status;
    int length;
    int position;
    bit found;
    length = 1;
    path[0] = start;
    while (path[length-1] != target) begin
      path[length] = next_power_state(path[length-1]);
      length++;
    end
    position = 0;
    for (int poll = 0; poll < max_polls; poll++) begin
      ring_read(REG_STATUS, status);
      found = 0;
      for (int j = position; j < length; j++)
        if (path[j] == status[1:0] && !found) begin
          position = j;
          found = 1;
        end
      if (!found)
        fatal($sformatf("power state reads %s %s, after %s on the way from %s to %s", power_name(status[1:0]), when,
                        power_name(path[position]), power_name(start), power_name(target)));
      if (status[1:0] == target)
        return;
      wait_ring(2);
    end
    fatal($sformatf("power state still %s after %0d reads %s", power_name(path[position]), max_polls, when));
  endtask

  // Polls until an off request has taken the pipes OFF. From the first read that shows the
  // state gone from ON, itx_ready is held to the DRAIN rule.
  task automatic wait_off(input int max_polls, input string when);
    logic [23:0] status;
    for (int poll = 0; poll < max_polls; poll++) begin
      ring_read(REG_STATUS, status);
      if (status[1:0] == POWER_RESTORE)
        fatal($sformatf("power state reads RESTORE %s", when));
      if (status[1:0] != POWER_ON) begin
        drain_known = 1;
        if (status[1:0] == POWER_OFF) begin
          pipes_known_off = 1;
          return;
        end
        wait_power(POWER_DRAIN, POWER_OFF, max_polls, when);
        pipes_known_off = 1;
        return;
      end
      wait_ring(2);
    end
    fatal($sformatf("power state still ON after %0d reads %s", max_polls, when));
  endtask

  // Driver controls change between a falling and a rising edge, so that the driver acts on
  // them at the next falling edge.
  task automatic settle();
    @(negedge clk);
    #(clk_period_ns / 4.0);
  endtask

  task automatic settle_at(input int target, input string what);
    if (cycle >= target)
      fatal($sformatf("%s due after cycle %0d, now %0d", what, target, cycle));
    while (cycle < target)
      @(negedge clk);
    #(clk_period_ns / 4.0);
  endtask

  // An off request from the ring; sent_cycle is the cycle in which its frame entered the ring.
  // With offer_held set, the held beat is offered first in cycle sent_cycle + latency - 1 + offset,
  // so that offset 0 offers it at the edge where the state leaves ON if that edge comes
  // latency cycles after the frame.
  task automatic request_off(output int sent_cycle, input bit offer_held, input int latency, input int offset);
    int sent;
    fork
      core_write(REG_POWER, 24'h0);
      begin
        @(ring_request_sent);
        sent = cycle;
        if (offer_held) begin
          settle_at(sent + latency - 2 + offset, "release of the held beat");
          itx_pause_at = -1;
        end
      end
    join
    sent_cycle = sent;
  endtask

  // bring-up
  // A PIC_WIDTH write may already have been taken right after the reset.
  task automatic check_reset_registers(input bit width_written);
    logic [23:0] status;
    logic [1:0] reply_status;
    logic [23:0] data;
    ring_expect(REG_ID, ID_VALUE, "after reset");
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(REG_STATUS, status);
      if (status[1:0] != POWER_OFF)
        fail($sformatf("power state %s after core reset, expected OFF", power_name(status[1:0])));
      if (!status[2])
        break;
      if (poll == 19)
        fatal("STATUS bit 2 stays set after core reset release");
    end
    if (width_written) begin
      wait_write_acknowledged(0);
      ring_expect(REG_PIC_WIDTH, 24'(case_width), "after its write right after reset");
    end else begin
      if (status[3])
        fail("STATUS bit 3 set with no write issued");
      ring_expect(REG_PIC_WIDTH, 24'h0, "after reset");
    end
    ring_expect(REG_POWER, 24'h0, "after reset");
    ring_expect(REG_CTU_SIZE, 24'h0, "after reset");
    ring_expect(REG_PIC_HEIGHT, 24'h0, "after reset");
    ring_expect(8'h3c, 24'h0, "(unused address)");
    ring_access(1'b1, 8'h3d, 24'habcdef, reply_status, data);
    if (reply_status != RING_DONE)
      fail($sformatf("write to an unused address answered with status %0d", reply_status));
    ring_expect(8'h3d, 24'h0, "(unused address, after a write)");
  endtask

  // Two core writes in consecutive ring cycles: the second finds the first pending and has no
  // effect. Writes to read-only registers are claimed and ignored.
  task automatic check_write_rules();
    logic [1:0] status [0:1];
    logic [23:0] data;
    logic [39:0] request [0:1];
    request[0] = ring_frame(1'b1, 4'd0, RING_REQUEST, 1'b1, REG_CTU_SIZE, 24'h2);
    request[1] = ring_frame(1'b1, 4'd0, RING_REQUEST, 1'b1, REG_PIC_HEIGHT, 24'h1ff8);
    ring_requests.push_back(request[0]);
    ring_requests.push_back(request[1]);
    ring_collect(request[0], status[0], data);
    ring_collect(request[1], status[1], data);
    if (status[0] != RING_DONE || status[1] != RING_RETRY)
      fail($sformatf("back-to-back core writes answered with status %0d and %0d, expected 1 and 2", status[0], status[1]));
    wait_write_acknowledged(0);
    ring_expect(REG_CTU_SIZE, 24'h2, "after its write");
    ring_expect(REG_PIC_HEIGHT, 24'h0, "after a write answered retry");
    ring_access(1'b1, REG_ID, 24'h000001, status[0], data);
    ring_access(1'b1, REG_STATUS, 24'h00000f, status[1], data);
    if (status[0] != RING_DONE || status[1] != RING_DONE)
      fail($sformatf("writes to ID and STATUS answered with status %0d and %0d, expected 1", status[0], status[1]));
    ring_expect(REG_ID, ID_VALUE, "after a write to it");
    ring_read(REG_STATUS, data);
    if (data[3:0] != {2'b00, POWER_OFF})
      fail($sformatf("STATUS 0x%06h after a write to it, expected OFF and nothing pending", data));
  endtask

  task automatic configure();
    core_write_checked(REG_CTU_SIZE, 24'(case_ctu_code));
    core_write_checked(REG_PIC_WIDTH, 24'(case_width));
    core_write_checked(REG_PIC_HEIGHT, 24'(case_height));
  endtask

  task automatic power_on();
    drain_known = 0;
    core_write(REG_POWER, 24'h1);
    pipes_known_off = 0;
    itx_must_block = 0;
    power_on_cycle = cycle;
    wait_power(POWER_OFF, POWER_ON, 60, "after POWER=1");
    wait_write_acknowledged(0);
    ring_expect(REG_POWER, 24'h1, "after POWER=1");
  endtask

  // Resets are held from time 0. The first input beat is offered while the core is still in
  // reset, and must wait for POWER=1.
  task automatic bring_up(string name);
    load_case(name);
    start_up();
  endtask

  task automatic start_up();
    wait (reset_has_acted);
    itx_enable = 1;
    wait_ring(6);
    #1.1;
    ring_rst_n = 1'b1;
    wait_clk(5);
    #0.3;
    rst_n = 1'b1;
    wait_ring(4);
    check_reset_registers(0);
    check_write_rules();
    configure();
    power_on();
  endtask

  task automatic wait_picture_done(string what);
    last_progress_cycle = cycle;
    while (expected_received < expected_count || itx_next < itx_count) begin
      @(negedge clk);
      if (cycle - last_progress_cycle > stall_limit) begin
        fail($sformatf("%s stalled: %0d of %0d input beats taken, %0d of %0d output beats received",
                       what, itx_next, itx_count, expected_received, expected_count));
        if (itx_next < itx_count)
          $display("  next input beat %0d: %032h", itx_next, itx_beats[itx_next]);
        report_missing();
        end_run();
      end
    end
    $display("%s complete at cycle %0d: %0d input beats, %0d output beats", what, cycle, itx_count, expected_count);
  endtask

  // Tail after the last picture, to see that nothing else arrives
  task automatic finish_quietly();
    wait_clk(300);
    if (expected_received != expected_count)
      fail("output beats missing at the end");
    end_run();
  endtask

  // runs
  task automatic run_workload();
    int samples;
    int cycles;
    real rate;
    bring_up("workload");
    wait_picture_done("workload");
    samples = case_width * case_height * 3 / 2;
    if (expected_count * 8 != samples)
      fail($sformatf("workload case covers %0d samples, the picture has %0d", expected_count * 8, samples));
    cycles = lf_last_cycle - itx_first_accept + 1;
    rate = real'(samples) / real'(cycles);
    $display("workload: %0d samples in %0d cycles (first input beat at cycle %0d, last output beat at %0d)",
             samples, cycles, itx_first_accept, lf_last_cycle);
    $display("FIGURE samples_per_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", itx_first_accept_ns);
    $display("FIGURE workload_end_ns %0.1f", lf_last_ns);
    if (rate < 3.0)
      fail($sformatf("workload sustains %0.3f samples per cycle, below 3.0", rate));
    finish_quietly();
  endtask

  task automatic run_modes();
    bring_up("modes");
    wait_picture_done("modes");
    itx_enable = 0;
    load_case("dc");
    configure();
    itx_enable = 1;
    wait_picture_done("dc");
    finish_quietly();
  endtask

  task automatic run_random();
    bring_up("random");
    wait_picture_done("random");
    finish_quietly();
  endtask

  task automatic run_ctu128();
    bring_up("ctu128");
    wait_picture_done("ctu128");
    finish_quietly();
  endtask

  // Time from TU A's last output beat to TU B's first, where B predicts from A
  task automatic run_loop();
    int a_descriptor;
    int a_last_residual;
    int a_last_output;
    int b_first_output;
    logic [127:0] beat;
    bring_up("loop");
    wait_picture_done("loop");
    a_descriptor = -1;
    for (int i = 0; i < itx_count; i++)
      if (is_descriptor(itx_beats[i]) && itx_beats[i][125:124] == 0 && itx_beats[i][114:102] == 0 &&
          itx_beats[i][101:89] == 0 && a_descriptor < 0)
        a_descriptor = i;
    if (a_descriptor < 0)
      fatal("loop case has no TU at (0, 0)");
    a_last_residual = a_descriptor + residual_beats(itx_beats[a_descriptor]);
    a_last_output = -1;
    b_first_output = -1;
    for (int i = 0; i < expected_count; i++) begin
      beat = expected_beats[i];
      if (beat[107:106] == 0 && beat[92:80] < 8 && beat[105:93] < 8 && expected_cycle[i] > a_last_output)
        a_last_output = expected_cycle[i];
      if (beat[107:106] == 0 && beat[92:80] >= 8 && beat[92:80] < 16 && beat[105:93] < 8 &&
          (b_first_output < 0 || expected_cycle[i] < b_first_output))
        b_first_output = expected_cycle[i];
    end
    if (a_last_output < 0 || b_first_output < 0)
      fatal("loop case lacks the beats of TU A at (0, 0) or TU B at (8, 0)");
    $display("loop: A's last residual taken at cycle %0d, A's last output at %0d, B's first output at %0d",
             itx_accept_cycle[a_last_residual], a_last_output, b_first_output);
    $display("FIGURE loop_cycles %0d", b_first_output - a_last_output);
    $display("FIGURE loop_residual_cycles %0d", b_first_output - itx_accept_cycle[a_last_residual]);
    if (b_first_output <= itx_accept_cycle[a_last_residual])
      fail("TU B left before TU A's last residual beat was taken");
    finish_quietly();
  endtask

  // Ring reset against a claimed off request, with the pipes ON and idle. ring_rst_n falls
  // phase ns after the ring edge that comes edges_before edges ahead of the edge that registers
  // the request (0 puts the fall after that edge), and is held for ten ring cycles. A request
  // answered done must take the pipes OFF, and an unclaimed one must change nothing.
  task automatic ring_reset_near_write(input int edges_before, input real phase);
    logic [39:0] request;
    logic [1:0] reply_status;
    logic [23:0] data;
    logic [23:0] status;
    string when;
    request = ring_frame(1'b1, 4'd0, RING_REQUEST, 1'b1, REG_POWER, 24'h0);
    repeat (4)
      ring_requests.push_back(40'd0);
    ring_requests.push_back(request);

    // The request goes onto ring_in 20 ns after the first filler and is registered 2.5 ns later.
    @(ring_request_sent);
    fork
      begin
        #(22.5 - 5.0 * real'(edges_before) + phase);
        ring_rst_n = 1'b0;
        #50.0;
        ring_rst_n = 1'b1;
      end
      ring_collect(request, reply_status, data);
    join
    wait_ring(4);

    when = $sformatf("after POWER=0 answered with status %0d, ring_rst_n falling %0.1f ns after the edge %0d before its claim",
                     reply_status, phase, edges_before);
    $display("ring reset %0.1f ns after the edge %0d before an off request: status %0d", phase, edges_before, reply_status);
    if (reply_status == RING_DONE) begin
      wait_off(200, when);
      power_on();
    end else if (reply_status == RING_UNCLAIMED) begin
      for (int poll = 0; poll < 20; poll++) begin
        ring_read(REG_STATUS, status);
        if (status[3:0] != {2'b00, POWER_ON})
          fatal($sformatf("STATUS 0x%06h %s, expected ON and nothing pending", status, when));
      end
    end else begin
      fail($sformatf("POWER=0 near a ring reset answered with status %0d", reply_status));
    end
  endtask

  // Both resets together after a POWER=1 write has completed, with the pipes ON. The
  // reset clears the core and nothing may come back after it, so the pipes stay OFF.
  task automatic both_resets_after_write(input bit core_first);
    logic [23:0] status;
    string when;
    when = $sformatf("after both resets, %0s released first", core_first ? "rst_n" : "ring_rst_n");
    wait_ring(2);
    #1.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(10);
    #1.1;
    if (core_first)
      rst_n = 1'b1;
    else
      ring_rst_n = 1'b1;
    wait_ring(3);
    #1.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(4);
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(REG_STATUS, status);
      if (!status[2])
        break;
      if (poll == 19)
        fatal($sformatf("STATUS bit 2 stays set %s", when));
    end
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(REG_STATUS, status);
      if (status[3:0] != {2'b00, POWER_OFF})
        fatal($sformatf("STATUS 0x%06h %s, expected OFF and nothing pending", status, when));
    end
    ring_expect(REG_POWER, 24'h0, when);
  endtask

  // Core reset against a POWER=1 write registered delay ns after rst_n falls, with the pipes
  // OFF. rst_n is held for ten ring cycles. A write answered done must bring the pipes ON after
  // the reset, and one answered retry must change nothing.
  task automatic core_reset_near_write(input real delay);
    logic [39:0] request;
    logic [1:0] reply_status;
    logic [23:0] data;
    logic [23:0] status;
    string when;
    request = ring_frame(1'b1, 4'd0, RING_REQUEST, 1'b1, REG_POWER, 24'h1);
    repeat (8)
      ring_requests.push_back(40'd0);
    ring_requests.push_back(request);

    // The request goes onto ring_in 40 ns after the first filler and is registered 2.5 ns later.
    @(ring_request_sent);
    fork
      begin
        #(42.5 - delay);
        rst_n = 1'b0;
        #50.0;
        rst_n = 1'b1;
      end
      ring_collect(request, reply_status, data);
    join
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(REG_STATUS, status);
      if (!status[2])
        break;
      if (poll == 19)
        fatal("STATUS bit 2 stays set after core reset release");
    end

    when = $sformatf("after POWER=1 answered with status %0d, registered %0.1f ns after rst_n fell",
                     reply_status, delay);
    $display("POWER=1 registered %0.1f ns into a core reset: status %0d", delay, reply_status);
    if (reply_status == RING_DONE) begin
      pipes_known_off = 0;
      drain_known = 0;
      power_on_cycle = cycle;
      wait_power(POWER_OFF, POWER_ON, 100, when);
      wait_write_acknowledged(0);
      ring_expect(REG_POWER, 24'h1, when);
      core_write(REG_POWER, 24'h0);
      wait_off(200, $sformatf("after POWER=0 following the write %0.1f ns into a core reset", delay));
      wait_write_acknowledged(0);
    end else if (reply_status == RING_RETRY) begin
      for (int poll = 0; poll < 20; poll++) begin
        ring_read(REG_STATUS, status);
        if (status[3:0] != {2'b00, POWER_OFF})
          fatal($sformatf("STATUS 0x%06h %s, expected OFF and nothing pending", status, when));
      end
      ring_expect(REG_POWER, 24'h0, when);
    end else begin
      fail($sformatf("POWER=1 during a core reset answered with status %0d", reply_status));
    end
  endtask

  // Core reset in the middle of small_a, then small_b from the first cycle after it, then a
  // second core reset inside the loop picture and the loop picture again
  task automatic run_reset_core();
    real write_delays [0:8] = '{5.2, 7.2, 8.7, 10.2, 11.7, 13.2, 15.2, 20.2, 30.2};
    logic [23:0] status;
    logic [1:0] reply_status;
    logic [23:0] data;
    logic [39:0] request;
    bring_up("small_a");
    wait (itx_next >= itx_count / 2);
    if (expected_received == 0 || expected_received >= expected_count)
      fatal("small_a is not in mid-traffic at the core reset");
    // POWER=1 again, which changes nothing while ON, is still crossing when rst_n asserts. It is
    // lost with the core state and must not come back after the reset.
    core_write(REG_POWER, 24'h1);
    $display("core reset at cycle %0d: %0d of %0d input beats taken, %0d of %0d output beats received",
             cycle, itx_next, itx_count, expected_received, expected_count);
    #0.3;
    rst_n = 1'b0;
    wait (reset_edges >= 3);
    @(negedge clk);
    itx_drop = 1;
    itx_enable = 0;

    // ring during the core reset
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(REG_STATUS, status);
      if (status[2])
        break;
      if (poll == 19)
        fatal("STATUS bit 2 never set during core reset");
    end
    wait_ring(2);
    ring_read(REG_STATUS, status);
    if (!status[2] || status[1:0] != POWER_OFF)
      fail($sformatf("STATUS 0x%06h during core reset, expected bit 2 and OFF", status));
    ring_expect(REG_CTU_SIZE, 24'h0, "during core reset");
    ring_expect(REG_POWER, 24'h0, "during core reset");
    ring_access(1'b1, REG_PIC_HEIGHT, 24'h10, reply_status, data);
    if (reply_status != RING_RETRY)
      fail($sformatf("core register write during core reset answered with status %0d, expected retry", reply_status));
    ring_expect(REG_ID, ID_VALUE, "during core reset");

    // beats lost with the reset
    $display("core reset: %0d beats of small_a taken at the two edges after rst_n fell, dropped with the picture",
             reset_lost);

    // small_b waits on the port when the reset ends
    load_case("small_b");
    itx_drop = 0;
    itx_enable = 1;
    wait_clk(10);
    if (itx_valid !== 1'b1)
      fatal("small_b's first beat is not offered before the core reset ends");

    // A ring write reaches the node at the first ring edge after rst_n rises.
    request = ring_frame(1'b1, 4'd0, RING_REQUEST, 1'b1, REG_PIC_WIDTH, 24'(case_width));
    ring_requests.push_back(request);
    @(ring_request_sent);
    #0.5;
    rst_n = 1'b1;
    ring_collect(request, reply_status, data);
    $display("write at the first ring edge after core reset answered with status %0d", reply_status);
    if (reply_status != RING_DONE && reply_status != RING_RETRY)
      fail($sformatf("write right after core reset answered with status %0d", reply_status));
    wait_ring(4);
    check_reset_registers(reply_status == RING_DONE);
    configure();
    ring_read(REG_STATUS, status);
    if (status[3:0] != {2'b00, POWER_OFF})
      fail($sformatf("STATUS 0x%06h before POWER=1 after core reset, expected OFF and nothing pending", status));
    ring_expect(REG_POWER, 24'h0, "before POWER=1 after core reset");
    power_on();
    wait_picture_done("small_b after core reset");

    // A second core reset lands inside the loop picture's first TU where a beat is offered
    // with itx_ready high, so that the first edge takes a beat that is lost with the TU.
    itx_enable = 0;
    load_case("loop");
    configure();
    itx_enable = 1;
    wait (itx_next >= 4);
    for (int i = 0; itx_ready !== 1'b1 || itx_valid !== 1'b1; i++) begin
      if (i == 1000)
        fatal("no beat of the loop picture offered with itx_ready high in 1000 cycles");
      settle();
    end
    $display("second core reset at cycle %0d: %0d of %0d input beats taken, %0d of %0d output beats received",
             cycle, itx_next, itx_count, expected_received, expected_count);
    rst_n = 1'b0;
    wait (reset_edges >= 3);
    @(negedge clk);
    itx_drop = 1;
    itx_enable = 0;
    wait_clk(3);
    $display("second core reset: %0d beats of the loop picture taken at the two edges after rst_n fell, dropped with the picture",
             reset_lost);

    // the loop picture again after the second reset
    load_case("loop");
    itx_drop = 0;
    itx_enable = 1;
    wait_clk(10);
    settle();
    rst_n = 1'b1;
    wait_ring(4);
    check_reset_registers(0);
    configure();
    power_on();
    wait_picture_done("loop after a second core reset");

    // POWER=1 writes at a range of delays into a core reset, the pipes OFF
    core_write(REG_POWER, 24'h0);
    wait_off(200, "after POWER=0 following the loop picture");
    wait_write_acknowledged(0);
    foreach (write_delays[i])
      core_reset_near_write(write_delays[i]);
    finish_quietly();
  endtask

  // Ring reset in the middle of small_a, with frames for other nodes passing. An off request is
  // still crossing to the core when the ring reset asserts, and must take effect.
  task automatic run_reset_ring();
    logic [23:0] status;
    logic [1:0] reply_status;
    logic [23:0] data;
    logic [39:0] request;
    logic [1:0] burst_status [0:7];
    int first_served;
    itx_gap_percent = 50;
    itx_gap_max = 4;
    bring_up("small_a");
    wait (itx_next >= itx_count / 4);
    $display("ring reset at cycle %0d: %0d of %0d input beats taken, %0d of %0d output beats received",
             cycle, itx_next, itx_count, expected_received, expected_count);
    ring_background = 2;
    core_write(REG_POWER, 24'h0);
    #1.1;
    ring_rst_n = 1'b0;
    wait_ring(3);

    // claimable frames leave unclaimed
    ring_access(1'b0, REG_ID, 24'h123456, reply_status, data);
    if (reply_status != RING_UNCLAIMED)
      fail($sformatf("read of ID during ring reset answered with status %0d, expected unclaimed", reply_status));
    ring_access(1'b1, REG_PIC_WIDTH, 24'h1ff8, reply_status, data);
    if (reply_status != RING_UNCLAIMED)
      fail($sformatf("write during ring reset answered with status %0d, expected unclaimed", reply_status));
    ring_access(1'b0, REG_STATUS, 24'h000000, reply_status, data);
    if (reply_status != RING_UNCLAIMED)
      fail($sformatf("read of STATUS during ring reset answered with status %0d, expected unclaimed", reply_status));
    wait_ring(8);

    // Reads from the first ring edge after the release, one a cycle. Frames before the
    // synchronized release leave unclaimed, every later one is served.
    for (int i = 0; i < 8; i++)
      ring_requests.push_back(ring_frame(1'b1, 4'd0, RING_REQUEST, 1'b0, REG_ID, 24'(i)));
    @(ring_request_sent);
    #0.5;
    ring_rst_n = 1'b1;
    first_served = -1;
    for (int i = 0; i < 8; i++) begin
      request = ring_frame(1'b1, 4'd0, RING_REQUEST, 1'b0, REG_ID, 24'(i));
      ring_collect(request, burst_status[i], data);
      if (burst_status[i] == RING_DONE && first_served < 0)
        first_served = i;
      if (burst_status[i] == RING_DONE && data !== ID_VALUE)
        fail($sformatf("ID reads 0x%06h right after ring reset", data));
      if (burst_status[i] != RING_DONE && (first_served >= 0 || burst_status[i] != RING_UNCLAIMED))
        fail($sformatf("read %0d after ring reset answered with status %0d", i, burst_status[i]));
    end
    $display("after ring reset, %0d frames left unclaimed before the first served one", first_served);
    if (first_served < 0 || first_served > 3)
      fail("ring node does not serve frames within three ring cycles of its reset release");
    if (itx_next >= itx_count)
      fatal("small_a input ended before the ring reset was released");
    ring_background = 1;

    // Copies of core registers are cleared, the core is untouched.
    ring_expect(REG_PIC_WIDTH, 24'h0, "after ring reset");
    ring_expect(REG_CTU_SIZE, 24'h0, "after ring reset");
    ring_read(REG_STATUS, status);
    if (status[2:0] != {1'b0, POWER_DRAIN})
      fail($sformatf("STATUS 0x%06h after ring reset, expected DRAIN from the off request and no core reset", status));
    else
      drain_known = 1;
    wait_picture_done("small_a across ring reset");
    wait_power(POWER_DRAIN, POWER_OFF, 100, "after small_a with the off request");
    pipes_known_off = 1;

    // next picture
    itx_gap_percent = 0;
    itx_enable = 0;
    load_case("small_b");
    configure();
    itx_enable = 1;
    power_on();
    wait_picture_done("small_b after ring reset");

    // A core write claimed at the ring edge that samples a one-cycle ring reset, or one edge
    // after it. The core echoes the write and then the cleared toggle, and neither echo may
    // update the copy that the reset cleared.
    for (int early = 0; early <= 1; early++) begin
      request = ring_frame(1'b1, 4'd0, RING_REQUEST, 1'b1, REG_PIC_HEIGHT, 24'(case_height + 8 + 8 * early));
      wait_ring(1);
      if (early) begin
        #1.1;
        ring_rst_n = 1'b0;
      end
      ring_requests.push_back(request);
      @(ring_request_sent);
      #1.1;
      if (!early) begin
        ring_rst_n = 1'b0;
        wait_ring(1);
        #1.1;
      end
      ring_rst_n = 1'b1;
      ring_collect(request, reply_status, data);
      wait_ring(12);
      ring_expect(REG_PIC_HEIGHT, 24'h0, $sformatf("after a write claimed %0s a one-cycle ring reset",
                                                   early ? "one edge after" : "at"));
      ring_read(REG_STATUS, status);
      if (status[3])
        fail($sformatf("STATUS 0x%06h after a one-cycle ring reset, expected no write pending", status));
    end

    // off requests around a ten-cycle ring reset, at two phases of the fall
    for (int edges_before = 0; edges_before <= 4; edges_before++) begin
      ring_reset_near_write(edges_before, 1.1);
      ring_reset_near_write(edges_before, 3.9);
    end

    // Two rounds with one more POWER=1 in the second, so that one round finds the
    // request toggle set.
    both_resets_after_write(1'b0);
    power_on();
    core_write_checked(REG_POWER, 24'h1);
    both_resets_after_write(1'b1);
    finish_quietly();
  endtask

  // Waits until beat index has been taken, at most edges edges after it was first offered
  task automatic expect_taken(input int index, input int edges, input string what);
    while (itx_offer_cycle[index] < 0)
      settle();
    while (itx_next <= index && cycle < itx_offer_cycle[index] + edges)
      settle();
    if (itx_next <= index)
      fail($sformatf("%s not taken at the %0d edges after it was offered in cycle %0d", what, edges, itx_offer_cycle[index]));
  endtask

  // At OFF the picture on the port has been taken whole, with all its output, or (if allowed)
  // not at all.
  task automatic expect_whole(input bit none_allowed, input string what);
    if ((itx_next != 0 || !none_allowed) && (itx_next != itx_count || expected_received != expected_count)) begin
      fail($sformatf("OFF with %0d of %0d input beats and %0d of %0d output beats of %s",
                     itx_next, itx_count, expected_received, expected_count, what));
      report_missing();
    end
  endtask

  // Restores the pipes and waits for the picture on the port
  task automatic restore_and_finish(input string what);
    itx_must_block = itx_next < itx_count;
    wait_clk(20);
    power_on();
    wait_picture_done(what);
  endtask

  // Off requests around the boundaries of the loop picture, each followed by a restore
  task automatic run_boundaries();
    string outcome;
    string expected_outcome;
    int last;
    int holds [0:1];
    int sent;
    int fall;
    int latency;
    int taken;

    itx_enable = 0;
    load_case("loop");
    configure();
    last = itx_count - 1;
    holds[0] = last - residual_last_offset(itx_count);
    holds[1] = last - 1;

    // held inside the end-of-picture TU
    for (int trial = 0; trial < 2; trial++) begin
      if (trial > 0)
        load_case("loop");
      itx_pause_at = holds[trial];
      itx_enable = 1;
      wait (itx_next == holds[trial]);
      wait_clk(30);
      request_off(sent, 0, 0, 0);
      wait_power(POWER_ON, POWER_DRAIN, 20, $sformatf("with the loop picture held at beat %0d", holds[trial]));
      drain_known = 1;
      itx_pause_at = -1;
      wait_off(60, $sformatf("after the loop picture held at beat %0d", holds[trial]));
      expect_whole(0, $sformatf("the loop picture held at beat %0d", holds[trial]));
      power_on();
    end

    // Just after the picture, with the next one waiting on the port in OFF. The edge where
    // itx_ready falls is the one where the state leaves ON, which the sweeps below aim at.
    load_case("loop");
    wait_picture_done("loop before an idle off request");
    settle();
    if (itx_ready !== 1'b1)
      fatal("itx_ready low in ON with no beat offered, so the off request's edge cannot be seen");
    fall = -1;
    fork
      request_off(sent, 0, 0, 0);
      begin
        while (itx_ready === 1'b1)
          @(negedge clk);
        fall = cycle;
      end
    join
    latency = fall - sent;
    $display("idle off request: frame sent in cycle %0d, itx_ready low from cycle %0d", sent, fall);
    fork
      wait_off(40, "after an off request just after the loop picture");
      while (!pipes_known_off) begin
        @(negedge clk);
        if (itx_ready !== 1'b0 && !pipes_known_off)
          fail($sformatf("itx_ready %b after an off request with no picture open", itx_ready));
      end
    join
    load_case("loop");
    restore_and_finish("loop offered in OFF");

    // last beat at each edge around the one leaving ON
    for (int offset = -3; offset <= 2; offset++) begin
      load_case("loop");
      itx_pause_at = last;
      wait (itx_next == last);
      wait_clk(100);
      request_off(sent, 1, latency, offset);
      expect_taken(last, 2, $sformatf("loop's last beat offered at edge %s from the one leaving ON", edge_text(offset)));
      taken = itx_accept_cycle[last] - (sent + latency);
      $display("loop's last beat offered at edge %s from the one leaving ON, taken at edge %s", edge_text(offset), edge_text(taken));
      wait_off(60, $sformatf("after loop's last beat at edge %s", edge_text(offset)));
      expect_whole(0, $sformatf("the loop picture, last beat at edge %s", edge_text(offset)));
      power_on();
    end

    // next picture's descriptor at each edge around the one leaving ON
    for (int offset = -3; offset <= 2; offset++) begin
      load_case("loop");
      itx_pause_at = 0;
      wait_clk(20);
      request_off(sent, 1, latency, offset);
      wait_off(60, $sformatf("after loop's descriptor offered at edge %s", edge_text(offset)));
      expect_whole(1, $sformatf("the loop picture, descriptor at edge %s", edge_text(offset)));
      if (itx_next == 0)
        outcome = "held over OFF";
      else if (itx_ready_after[0])
        outcome = "opened in ON";
      else
        outcome = "opened at the edge leaving ON";
      // The bench's clocks are locked to each other, so the state leaves ON a fixed number of
      // cycles after the request's frame, as in the idle request above.
      expected_outcome = offset < 0 ? "opened in ON" : offset == 0 ? "opened at the edge leaving ON" : "held over OFF";
      $display("loop's descriptor offered at edge %s from the one leaving ON: %s", edge_text(offset), outcome);
      if (outcome != expected_outcome)
        fail($sformatf("loop's descriptor offered at edge %s from the one where an idle off request took itx_ready low: %s, expected %s",
                       edge_text(offset), outcome, expected_outcome));
      restore_and_finish($sformatf("loop, descriptor at edge %s", edge_text(offset)));
    end
  endtask

  // queue ends in a 4x4 Cr TU, whose three beats fit in the input queue. Its descriptor is held
  // back in DRAIN until the rest of the picture has left the unit, and the TU must still be
  // taken and sent out before OFF.
  task automatic run_short_last_tu();
    int descriptor;
    int outputs;
    itx_enable = 0;
    load_case("queue");
    configure();
    descriptor = itx_count - 1 - residual_last_offset(itx_count);
    if (residual_beats(itx_beats[descriptor]) != 2)
      fatal("queue does not end in a TU of side 4");
    outputs = expected_count - residual_beats(itx_beats[descriptor]);
    itx_pause_at = descriptor;
    itx_enable = 1;
    wait (itx_next == descriptor);
    core_write(REG_POWER, 24'h0);
    wait_power(POWER_ON, POWER_DRAIN, 20, "with queue's last TU held back");
    drain_known = 1;
    wait (expected_received == outputs);
    wait_clk(100);
    $display("queue's last TU offered at cycle %0d, after the other %0d output beats", cycle, outputs);
    settle();
    itx_pause_at = -1;
    wait_off(60, "after queue's last TU");
    expect_whole(0, "queue with its last TU held back");
    power_on();
  endtask

  // Off request in the middle of a TU and of small_a, with small_a's last beat held back in
  // DRAIN until the queue has emptied; restore, and small_b's last beat in DRAIN with the output
  // held; off requests around picture boundaries and before a short last TU; then an idle off
  // request
  task automatic run_power();
    logic [23:0] status;
    int descriptor;
    int pause;
    int last;
    int first_high;
    logic previous;
    int pulses;
    int high;
    int taken;
    bring_up("small_a");
    descriptor = -1;
    for (int i = itx_count / 2; i < itx_count && descriptor < 0; i++)
      if (is_descriptor(itx_beats[i]) && residual_beats(itx_beats[i]) >= 8)
        descriptor = i;
    for (int i = itx_count / 2; i < itx_count && descriptor < 0; i++)
      if (is_descriptor(itx_beats[i]) && residual_beats(itx_beats[i]) >= 2)
        descriptor = i;
    if (descriptor < 0)
      fatal("small_a has no TU with two residual beats in its second half");
    pause = descriptor + 1 + residual_beats(itx_beats[descriptor]) / 2;
    itx_pause_at = pause;
    wait (itx_next == pause);
    $display("off request at cycle %0d, after %0d residual beats of TU %s", cycle, pause - descriptor - 1,
             descriptor_text(itx_beats[descriptor]));
    core_write(REG_POWER, 24'h0);
    wait_power(POWER_ON, POWER_DRAIN, 20, "after an off request in an open picture");
    for (int poll = 0; poll < 4; poll++) begin
      wait_ring(3);
      ring_read(REG_STATUS, status);
      if (status[1:0] != POWER_DRAIN)
        fail($sformatf("power state %s while the picture is open, expected DRAIN", power_name(status[1:0])));
    end
    drain_known = 1;

    // last beat held back until the queue has emptied
    last = itx_count - 1;
    itx_pause_at = last;
    wait (itx_next == last);
    first_high = -1;
    previous = 1'bx;
    for (int i = 0; i < LAST_BEAT_HOLD; i++) begin
      @(negedge clk);
      if (itx_ready === 1'b1 && first_high < 0)
        first_high = i;
      if (i > LAST_BEAT_HOLD - ALTERNATION_CYCLES && (itx_ready !== ~previous || $isunknown(itx_ready)))
        fail($sformatf("itx_ready %b after %b with small_a's last beat held back in DRAIN for %0d cycles",
                       itx_ready, previous, i));
      previous = itx_ready;
    end
    $display("small_a's last beat held back in DRAIN from cycle %0d: itx_ready first high after %0d cycles",
             itx_accept_cycle[last - 1], first_high);
    settle();
    itx_pause_at = -1;
    expect_taken(last, 2, "small_a's last beat after the queue emptied");

    // small_b is offered as soon as small_a's input ends, and must wait.
    wait (itx_next == itx_count);
    itx_must_block = 1;
    load_itx("small_b");
    wait_power(POWER_DRAIN, POWER_OFF, 400, "while small_a drains");
    if (expected_received != expected_count) begin
      fail($sformatf("power state OFF with %0d of %0d small_a output beats received", expected_received, expected_count));
      report_missing();
    end
    pipes_known_off = 1;
    $display("small_a drained, OFF read at cycle %0d", cycle);
    wait_clk(100);
    if (itx_valid !== 1'b1 || itx_next != 0)
      fail("small_b's first beat is not waiting on the port in OFF");

    // restore, and small_b's second half in DRAIN
    load_expected("small_b");
    power_on();
    wait (itx_next >= itx_count / 2);
    core_write(REG_POWER, 24'h0);
    wait_power(POWER_ON, POWER_DRAIN, 20, "after an off request in small_b");
    drain_known = 1;

    // Output held, with the last beat held back and output beats let through one at a time
    // until that beat is next. Once itx_ready has been high with it next, the queue has room
    // and takes no beat, so ready alternates and the beat is taken with the output still held.
    last = itx_count - 1;
    itx_pause_at = last;
    wait (itx_next >= last - 20);
    lf_mode = 2;
    pulses = 0;
    while (itx_next < last) begin
      taken = itx_next;
      for (int i = 0; i < QUIET_CYCLES; i++)
        settle();
      if (itx_next == taken) begin
        if (pulses == 200)
          fatal($sformatf("small_b input stopped at beat %0d of %0d after 200 single output beats", itx_next, itx_count));
        lf_pulses = 1;
        pulses++;
      end
    end
    high = 0;
    for (int i = 0; i < QUIET_CYCLES; i++) begin
      settle();
      if (itx_ready === 1'b1)
        high++;
    end
    $display("small_b's last beat next after %0d single output beats, itx_ready high in %0d of %0d cycles",
             pulses, high, QUIET_CYCLES);
    itx_pause_at = -1;
    if (high > 0) begin
      expect_taken(last, 2, "small_b's last beat with the output held and room in the queue");
    end else begin
      wait_clk(100);
      lf_mode = 0;
      expect_taken(last, 150, "small_b's last beat");
    end
    lf_mode = 0;
    $display("small_b's last beat offered in cycle %0d, taken in cycle %0d", itx_offer_cycle[last], itx_accept_cycle[last]);
    wait_power(POWER_DRAIN, POWER_OFF, 400, "while small_b drains");
    pipes_known_off = 1;
    if (expected_received != expected_count) begin
      fail($sformatf("power state OFF with %0d of %0d small_b output beats received", expected_received, expected_count));
      report_missing();
    end
    power_on();
    run_boundaries();
    run_short_last_tu();

    // idle off request
    wait_clk(100);
    core_write(REG_POWER, 24'h0);
    wait_power(POWER_ON, POWER_OFF, 20, "after an idle off request");
    pipes_known_off = 1;
    for (int poll = 0; poll < 4; poll++) begin
      wait_ring(4);
      ring_read(REG_STATUS, status);
      if (status[1:0] != POWER_OFF)
        fail($sformatf("power state %s after an idle off request reached OFF", power_name(status[1:0])));
    end
    finish_quietly();
  endtask

  // Random lf_ready stretches and input gaps inside TUs, with one long output stall in which
  // the unit must stop taking input once its buffers are full.
  task automatic run_backpressure();
    int stall_start;
    int ready_cycles;
    lf_mode = 1;
    itx_gap_percent = 10;
    itx_gap_max = 40;
    bring_up("random");
    wait (itx_next >= itx_count / 3);
    lf_stall_left = 3000;
    wait (lf_stall_left <= 1000);
    stall_start = itx_next;
    if (stall_start >= itx_count)
      fatal("random input ended before the long output stall");
    // With dispatch stopped and the queue full, itx_ready stays low in gaps as well.
    ready_cycles = 0;
    while (lf_stall_left > 0) begin
      @(negedge clk);
      if (itx_ready !== 1'b0)
        ready_cycles++;
    end
    if (ready_cycles > 0)
      fail($sformatf("itx_ready not low in %0d cycles of the last 1000 without lf_ready", ready_cycles));
    if (itx_next != stall_start)
      fail($sformatf("%0d input beats taken after 2000 cycles without lf_ready", itx_next - stall_start));
    $display("long output stall: input stopped at beat %0d of %0d", stall_start, itx_count);
    wait_picture_done("random under backpressure");
    reset_with_input_offered(0.1, "small_a");
    reset_with_input_offered(0.5, "small_b");
    reset_with_input_offered(0.9, "small_a");
    finish_quietly();
  endtask

  // Core reset falling at a point of the clk cycle while a beat is offered with itx_ready high.
  // The monitor fails a beat taken from the third edge on, and the picture then runs again.
  task automatic reset_with_input_offered(input real phase, input string name);
    itx_enable = 0;
    load_case(name);
    configure();
    itx_enable = 1;
    wait (itx_next >= itx_count / 2);
    do begin
      @(posedge clk);
      #(phase * clk_period_ns);
    end while (itx_ready !== 1'b1 || itx_valid !== 1'b1);
    rst_n = 1'b0;
    wait (reset_edges >= 3);
    @(negedge clk);
    itx_drop = 1;
    itx_enable = 0;
    wait_clk(4);
    $display("core reset %0.1f ns after a clk edge: %0d beats of %s taken at the two edges after rst_n fell",
             phase * clk_period_ns, reset_lost, name);
    load_case(name);
    itx_drop = 0;
    settle();
    rst_n = 1'b1;
    wait_ring(4);
    check_reset_registers(0);
    configure();
    power_on();
    itx_enable = 1;
    wait_picture_done($sformatf("%s after a core reset", name));
  endtask

  // Edge beats and line-buffer writes at every offset from the work they meet. Each descriptor
  // is held back by one cycle more than the one before, up to a period, so that the part
  // column's bottom-row beats reach its owner back to back in varied orders (line128), and
  // broadcast beats arrive in every cycle of a consumer's horizon reads (column).
  task automatic run_offsets();
    itx_sweep_period = 40;
    itx_sweep_gap = 0;
    bring_up("line128");
    wait_picture_done("line128");
    itx_enable = 0;
    load_case("column");
    configure();
    itx_sweep_period = 37;
    itx_sweep_gap = 0;
    itx_enable = 1;
    wait_picture_done("column");
    finish_quietly();
  endtask

  // Pictures one after another with the pipes ON. The registers are written between pictures,
  // while none is in flight. +picture=NAME runs that picture alone.
  task automatic run_pictures(input string names [$]);
    string only;
    if ($value$plusargs("picture=%s", only)) begin
      names.delete();
      names.push_back(only);
    end
    bring_up(names[0]);
    wait_picture_done(names[0]);
    for (int i = 1; i < names.size(); i++) begin
      itx_enable = 0;
      load_case(names[i]);
      configure();
      itx_enable = 1;
      wait_picture_done(names[i]);
    end
  endtask

  // Mean cycles that a picture's first descriptor waits at the port, from the output's last
  // beat of one picture to its first of the next, and from first beat to first beat
  task automatic report_boundaries();
    int waited;
    int gap;
    int pictures;
    waited = 0;
    gap = 0;
    pictures = series_pictures - 1;
    for (int picture = 1; picture < series_pictures; picture++) begin
      waited += itx_accept_cycle[series_first[picture]] - itx_accept_cycle[series_first[picture] - 1] - 1;
      gap += series_first_out[picture] - series_last_out[picture - 1];
    end
    $display("FIGURE picture_port_wait_cycles %0.1f", real'(waited) / real'(pictures));
    $display("FIGURE picture_output_gap_cycles %0.1f", real'(gap) / real'(pictures));
    $display("FIGURE picture_period_cycles %0.1f",
             real'(series_first_out[series_pictures - 1] - series_first_out[0]) / real'(pictures));
  endtask

  task automatic send_series(string first, string second, int pictures);
    itx_enable = 0;
    load_series(first, second, pictures);
    configure();
    itx_enable = 1;
    wait_picture_done($sformatf("series of %s", itx_case));
  endtask

  // Single-CTU pictures back to back at full rate, first with lf_ready high to measure the
  // boundaries, then while lf_ready is low for 100 to 600 cycles at a time, at four shapes.
  // The pipes are ON and no picture is in flight.
  task automatic run_order();
    string pairs [4][2];
    int pictures [4];
    pairs = '{'{"tiny16_a", "tiny16_b"}, '{"tiny8_a", "tiny8_b"}, '{"tiny8x16_a", "tiny8x16_b"},
              '{"tiny16x8_a", "tiny16x8_b"}};
    pictures = '{12, 12, 8, 8};
    lf_mode = 0;
    send_series(pairs[0][0], pairs[0][1], pictures[0]);
    report_boundaries();
    lf_mode = 3;
    for (int shape = 0; shape < 4; shape++)
      send_series(pairs[shape][0], pairs[shape][1], pictures[shape]);
    series_active = 0;
  endtask

  // watchdog
  task automatic watchdog();
    #(real'(watchdog_cycles) * clk_period_ns);
    report_missing();
    $display("BENCH FAIL watchdog: %s still running after %0d cycles (%0d of %0d input beats, %0d of %0d output beats)",
             test_name, watchdog_cycles, itx_next, itx_count, expected_received, expected_count);
    $finish;
  endtask

  initial begin
    // bench state
    errors = 0;
    cycle = 0;
    reset_edges = 0;
    reset_lost = 0;
    reset_has_acted = 0;
    pipes_known_off = 0;
    power_on_cycle = -100;
    last_progress_cycle = 0;
    itx_count = 0;
    itx_next = 0;
    itx_enable = 0;
    itx_drop = 0;
    itx_must_block = 0;
    itx_pause_at = -1;
    itx_gap_percent = 0;
    itx_gap_max = 1;
    itx_gap_left = 0;
    itx_sweep_period = 0;
    itx_sweep_gap = 0;
    itx_swept = -1;
    itx_fire = 0;
    itx_hold_check = 0;
    itx_previous_data = '0;
    itx_first_accept = -1;
    itx_last_accept = -1;
    itx_first_accept_ns = 0.0;
    drain_known = 0;
    drain_ready_before = 0;
    drain_open_before = 0;
    drain_left_before = 0;
    expected_count = 0;
    expected_received = 0;
    lf_last_cycle = -1;
    lf_last_ns = 0.0;
    lf_mode = 0;
    lf_pulses = 0;
    lf_stall_left = 0;
    lf_phase = 0;
    lf_phase_left = 0;
    lf_hold_check = 0;
    lf_previous_data = '0;
    series_active = 0;
    series_pictures = 0;
    series_output = 0;
    series_received = 0;
    ring_reply_count = 0;
    ring_collected = 0;
    ring_cycle = 0;
    ring_edges = 0;
    ring_background = 1;

    // ports
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    itx_valid = 1'b0;
    itx_data = '0;
    lf_ready = 1'b0;
    ring_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    stall_limit = 5000;
    case (test_name)
      "workload":     watchdog_cycles = 60000;
      "modes":        watchdog_cycles = 150000;
      "random":       watchdog_cycles = 100000;
      "ctu128":       watchdog_cycles = 150000;
      "loop":         watchdog_cycles = 20000;
      "reset_core":   watchdog_cycles = 60000;
      "reset_ring":   watchdog_cycles = 60000;
      "power":        watchdog_cycles = 60000;
      "backpressure": watchdog_cycles = 250000;
      "line":         watchdog_cycles = 200000;
      "dependency":   watchdog_cycles = 120000;
      "offsets":      watchdog_cycles = 60000;
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s, clk period %0.3f ns, ring_clk period 5.000 ns", test_name, clk_period_ns);

    fork
      run_clk();
      run_ring_clk();
      watchdog();
    join_none

    case (test_name)
      "workload":     run_workload();
      "modes":        run_modes();
      "random":       run_random();
      "ctu128":       run_ctu128();
      "loop":         run_loop();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "power":        run_power();
      "backpressure": run_backpressure();
      "line": begin
        run_pictures('{"line32", "line64", "line128"});
        finish_quietly();
      end
      "dependency": begin
        run_pictures('{"column", "corner_a", "corner_b", "queue"});
        run_order();
        finish_quietly();
      end
      "offsets":      run_offsets();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
