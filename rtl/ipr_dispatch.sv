// TU dispatcher. A beat from the input skid buffer passes three stages and the
// TU bus spine register: P1 takes matrix entries for a descriptor (and for the
// fetches of a new CTU), P2 tests the descriptor against every entry, and P3
// builds the wait mask, sends the CTU's fetch commands to their owners and picks
// the pipe. Top-row TUs also wait for their CTU's fetches, or in CTU row 0 for
// every entry in use when the CTU started. In the cycle the broadcast register
// holds the last beat of entry e, the entry is freed and bit e leaves every mask
// held here, so a pipe that clears its own copies one register later never
// misses a release. A picture's first descriptor is held at the input until
// every beat of the previous picture has left the pipes and the merge register,
// because an output beat does not carry its picture.
module ipr_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   cfg_ctu_size,
  input  logic [12:0]  cfg_pic_width,
  input  logic [12:0]  cfg_pic_height,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         picture_open,
  output logic         matrix_empty,
  output logic [5:0]   tu_valid,
  output logic [127:0] tu_data,
  input  logic [5:0]   tu_ready,
  input  logic         broadcast_valid,
  input  logic [126:0] broadcast_data,
  input  logic [5:0]   pipe_idle,
  input  logic         merge_empty
);

  // The stage registers keep a descriptor as in_data[126:84], which is also its
  // place on the TU bus (tu_data[125:83]). Bit 42 is the end of picture, 41:40
  // the plane, 39:38 the size, 37:31 the mode, 30:18 x, 17:5 y and 4:0 the
  // availability flags.

  logic [15:0]  release_entries;
  logic [5:0]   tu_ready_q;
  logic [12:0]  width_last;
  logic [7:0]   last_column_q;
  logic         stall;
  logic         picture_drained_q;

  // input stage
  logic [7:0]   residual_count_q;
  logic         end_of_picture_q;
  logic         expect_residual;
  logic         take;
  logic         take_descriptor;
  logic         take_residual;
  logic [12:0]  in_x_luma;
  logic [12:0]  in_y_luma;
  logic [7:0]   in_column;
  logic [7:0]   in_row;
  logic         in_top_row;
  logic         in_new_ctu;
  logic [7:0]   current_column_q;
  logic [7:0]   current_row_q;
  logic [12:0]  ctu_offset_mask;

  // P1, allocation
  logic         p1_valid;
  logic         p1_descriptor;
  logic [95:0]  p1_data;
  logic         p1_new_ctu;
  logic         p1_fetch_needed;
  logic         p1_fetch_pair;
  logic         p1_top_row;
  logic [7:0]   p1_column;
  logic [7:0]   p1_row;
  logic         p1_open;
  logic         p1_advance;
  logic         entries_ready;
  logic         allocate;
  logic         allocated_last_q;
  logic [15:0]  allocate_fetch;
  logic [15:0]  ctu_wait_start;
  logic [15:0]  ctu_wait_q;

  // fetches of the CTU being entered
  logic [7:0]   fetch_column_q;
  logic [7:0]   fetch_row_q;
  logic [3:0]   fetch_entry_first_q;
  logic [3:0]   fetch_entry_second_q;
  logic [5:0]   fetch_owner_first_q;
  logic [5:0]   fetch_owner_second_q;
  logic [15:0]  fetch_wait_q;

  // P2, overlap tests
  logic         p2_valid;
  logic         p2_descriptor;
  logic [95:0]  p2_data;
  logic [3:0]   p2_entry;
  logic [15:0]  p2_depend;
  logic         p2_fetch_first;
  logic         p2_fetch_second;
  logic [12:2]  p2_x_left;
  logic [12:2]  p2_x_right;
  logic [12:2]  p2_y_top;
  logic [12:2]  p2_y_below;

  // matrix
  logic [15:0]  overlap;
  logic [15:0]  in_use;
  logic         free_one;
  logic         free_two;
  logic         free_three;
  logic [15:0]  spare_first;
  logic [15:0]  spare_second;
  logic [15:0]  spare_third;
  logic [3:0]   spare_first_index;
  logic [3:0]   spare_second_index;
  logic [3:0]   spare_third_index;

  // P3, mask and send
  logic         p3_valid;
  logic         p3_descriptor;
  logic [95:0]  p3_data;
  logic [3:0]   p3_entry;
  logic [15:0]  p3_overlap;
  logic [15:0]  p3_depend;
  logic         p3_fetch_first;
  logic         p3_fetch_second;
  logic [15:0]  p3_mask;
  logic         send_fetch;
  logic [5:0]   fetch_target;
  logic [5:0]   pick;
  logic [5:0]   pick_higher;
  logic [5:0]   target;
  logic         go;
  logic [5:0]   current_pipe_q;
  logic [5:0]   above_last_q;
  logic [127:0] descriptor_beat;
  logic [127:0] fetch_beat;
  logic [127:0] residual_beat;

  function automatic logic [7:0] ctu_index(input logic [12:0] luma, input logic [1:0] size);
    case (size)
      2'd0:    ctu_index = luma[12:5];
      2'd1:    ctu_index = {1'b0, luma[12:6]};
      default: ctu_index = {2'b0, luma[12:7]};
    endcase
  endfunction

  function automatic logic [2:0] modulo_six(input logic [7:0] value);
    logic [3:0] remainder;
    remainder = '0;
    for (int i = 7; i >= 0; i--) begin
      remainder = {remainder[2:0], value[i]};
      if (remainder >= 4'd6) begin
        remainder = remainder - 4'd6;
      end
    end
    modulo_six = remainder[2:0];
  endfunction

  function automatic logic [5:0] lowest_pipe(input logic [5:0] vector);
    lowest_pipe = vector & (~vector + 6'd1);
  endfunction

  // releases from the broadcast register
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      release_entries[e] = broadcast_valid & broadcast_data[121] & (broadcast_data[125:122] == 4'(e));
    end
  end

  // registered pipe ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tu_ready_q <= '0;
    end else begin
      tu_ready_q <= tu_ready;
    end
  end

  // last CTU column of the picture
  assign width_last = cfg_pic_width - 13'd1;

  always_ff @(posedge clk) begin
    last_column_q <= ctu_index(width_last, cfg_ctu_size);
  end

  // Picture boundary. While the matrix and the TU bus are empty no old TU can
  // reach a pipe, so an idle flag that lags by a cycle is still current. A beat
  // granted by the merge keeps its pipe busy until it sits in the merge
  // register. Old beats left in the output skid buffer go out first, because it
  // is first-in first-out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_drained_q <= 1'b0;
    end else begin
      picture_drained_q <= matrix_empty & ~|tu_valid & (&pipe_idle) & merge_empty;
    end
  end

  // input handshake and residual count
  assign expect_residual = |residual_count_q;
  assign in_ready        = p1_open & (picture_open | picture_drained_q);
  assign take            = in_valid & in_ready;
  assign take_descriptor = take & ~expect_residual;
  assign take_residual   = take & expect_residual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_count_q <= '0;
      end_of_picture_q <= 1'b0;
      picture_open     <= 1'b0;
    end else if (take_descriptor) begin
      case (in_data[123:122])
        2'd0:    residual_count_q <= 8'd2;
        2'd1:    residual_count_q <= 8'd8;
        2'd2:    residual_count_q <= 8'd32;
        default: residual_count_q <= 8'd128;
      endcase
      end_of_picture_q <= in_data[126];
      picture_open     <= 1'b1;
    end else if (take_residual) begin
      residual_count_q <= residual_count_q - 8'd1;
      if (residual_count_q == 8'd1 && end_of_picture_q) begin
        picture_open <= 1'b0;
      end
    end
  end

  // CTU of an incoming descriptor
  assign in_x_luma       = (in_data[125:124] != 2'd0) ? {in_data[113:102], 1'b0} : in_data[114:102];
  assign in_y_luma       = (in_data[125:124] != 2'd0) ? {in_data[100:89], 1'b0} : in_data[101:89];
  assign in_column       = ctu_index(in_x_luma, cfg_ctu_size);
  assign in_row          = ctu_index(in_y_luma, cfg_ctu_size);
  assign ctu_offset_mask = (cfg_ctu_size == 2'd0) ? 13'h1f : (cfg_ctu_size == 2'd1) ? 13'h3f : 13'h7f;
  assign in_top_row      = ~|(in_y_luma & ctu_offset_mask);
  assign in_new_ctu      = ~picture_open | (in_column != current_column_q) | (in_row != current_row_q);

  always_ff @(posedge clk) begin
    if (take_descriptor) begin
      current_column_q <= in_column;
      current_row_q    <= in_row;
    end
  end

  // P1
  assign entries_ready = ~allocated_last_q & (p1_fetch_needed ? (p1_fetch_pair ? free_three : free_two) : free_one);
  assign p1_advance    = p1_valid & ~stall & (~p1_descriptor | entries_ready);
  assign p1_open       = ~p1_valid | p1_advance;
  assign allocate      = p1_valid & p1_descriptor & ~stall & entries_ready;
  assign allocate_fetch = p1_fetch_needed ? (spare_second | (p1_fetch_pair ? spare_third : 16'd0)) : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (p1_open) begin
      p1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      p1_descriptor <= take_descriptor;
      if (take_descriptor) begin
        p1_data <= {53'd0, in_data[126:84]};
      end else begin
        p1_data <= in_data[95:0];
      end
      p1_new_ctu      <= in_new_ctu;
      p1_fetch_needed <= in_new_ctu & (in_row != 8'd0);
      p1_fetch_pair   <= in_column != last_column_q;
      p1_top_row      <= in_top_row;
      p1_column       <= in_column;
      p1_row          <= in_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_last_q <= 1'b0;
    end else begin
      allocated_last_q <= allocate;
    end
  end

  // Entries the current CTU's top-row TUs wait for. Horizon words are shared
  // by neighbouring CTU columns, and in CTU row 0 no fetch holds the CTU back,
  // so we take every entry still in use when its first descriptor is allocated.
  assign ctu_wait_start = p1_fetch_needed ? allocate_fetch : in_use & ~release_entries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_wait_q <= '0;
    end else if (allocate && p1_new_ctu) begin
      ctu_wait_q <= ctu_wait_start;
    end else begin
      ctu_wait_q <= ctu_wait_q & ~release_entries;
    end
  end

  // Fetch commands wait here until P3 sends them. One set is enough, because
  // even a CTU cut down to 8x8 by the picture edge brings 15 beats, so the next
  // CTU start cannot reach P1 before P3 has sent these.
  always_ff @(posedge clk) begin
    if (allocate && p1_fetch_needed) begin
      fetch_column_q       <= p1_column;
      fetch_row_q          <= p1_row;
      fetch_entry_first_q  <= spare_second_index;
      fetch_entry_second_q <= spare_third_index;
      fetch_owner_first_q  <= 6'b1 << modulo_six(p1_column);
      fetch_owner_second_q <= 6'b1 << modulo_six(p1_column + 8'd1);
      fetch_wait_q         <= in_use & ~release_entries;
    end else begin
      fetch_wait_q         <= fetch_wait_q & ~release_entries;
    end
  end

  // P2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (!stall) begin
      p2_valid <= p1_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      p2_descriptor   <= p1_descriptor;
      p2_data         <= p1_data;
      p2_entry        <= spare_first_index;
      p2_fetch_first  <= p1_descriptor & p1_fetch_needed;
      p2_fetch_second <= p1_descriptor & p1_fetch_needed & p1_fetch_pair;
      p2_x_left       <= p1_data[30:20] - 11'd1;
      p2_x_right      <= p1_data[30:20] + (11'd1 << p1_data[39:38]);
      p2_y_top        <= p1_data[17:7] - 11'd1;
      p2_y_below      <= p1_data[17:7] + (11'd1 << p1_data[39:38]);
      if (!p1_top_row) begin
        p2_depend <= '0;
      end else if (p1_new_ctu) begin
        p2_depend <= ctu_wait_start;
      end else begin
        p2_depend <= ctu_wait_q & ~release_entries;
      end
    end else begin
      p2_depend <= p2_depend & ~release_entries;
    end
  end

  dispatch_matrix u_matrix (
    .clk                (clk),
    .rst_n              (rst_n),
    .release_entries    (release_entries),
    .allocate           (allocate),
    .allocate_tu        (spare_first),
    .allocate_fetch     (allocate_fetch),
    .write_plane        (p1_data[41:40]),
    .write_size         (p1_data[39:38]),
    .write_x            (p1_data[30:20]),
    .write_y            (p1_data[17:7]),
    .query_plane        (p2_data[41:40]),
    .query_size         (p2_data[39:38]),
    .query_x            (p2_data[30:20]),
    .query_y            (p2_data[17:7]),
    .query_x_left       (p2_x_left),
    .query_x_right      (p2_x_right),
    .query_y_top        (p2_y_top),
    .query_y_below      (p2_y_below),
    .query_available    (p2_data[4:0]),
    .overlap            (overlap),
    .in_use             (in_use),
    .free_one           (free_one),
    .free_two           (free_two),
    .free_three         (free_three),
    .spare_first        (spare_first),
    .spare_second       (spare_second),
    .spare_third        (spare_third),
    .spare_first_index  (spare_first_index),
    .spare_second_index (spare_second_index),
    .spare_third_index  (spare_third_index)
  );

  // P3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (!stall) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      p3_descriptor   <= p2_descriptor;
      p3_data         <= p2_data;
      p3_entry        <= p2_entry;
      p3_overlap      <= overlap;
      p3_depend       <= p2_depend & ~release_entries;
      p3_fetch_first  <= p2_fetch_first;
      p3_fetch_second <= p2_fetch_second;
    end else begin
      p3_overlap      <= p3_overlap & ~release_entries;
      p3_depend       <= p3_depend & ~release_entries;
      p3_fetch_first  <= p3_fetch_first & ~go;
      p3_fetch_second <= p3_fetch_second & ~(go & ~p3_fetch_first);
    end
  end

  // wait mask
  assign p3_mask = (p3_overlap | p3_depend) & ~release_entries;

  // pipe choice, in turn after the last descriptor's pipe
  assign pick_higher = tu_ready_q & above_last_q;
  assign pick        = (|pick_higher) ? lowest_pipe(pick_higher) : lowest_pipe(tu_ready_q);

  // send: fetch commands first, then the descriptor, then its residuals
  assign send_fetch   = p3_descriptor & (p3_fetch_first | p3_fetch_second);
  assign fetch_target = p3_fetch_first ? fetch_owner_first_q : fetch_owner_second_q;

  always_comb begin
    if (!p3_descriptor) begin
      target = current_pipe_q;
      go     = p3_valid & |(tu_ready_q & current_pipe_q);
    end else if (send_fetch) begin
      target = fetch_target;
      go     = p3_valid & |(tu_ready_q & fetch_target);
    end else begin
      target = pick;
      go     = p3_valid & |tu_ready_q;
    end
  end

  assign stall = p3_valid & (~go | send_fetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_pipe_q <= '0;
      above_last_q   <= '0;
    end else if (go && p3_descriptor && !send_fetch) begin
      current_pipe_q <= pick;
      above_last_q   <= ~(6'((7'(pick) << 1) - 7'd1));
    end
  end

  // TU bus beats
  assign residual_beat   = {32'd0, p3_data};
  assign descriptor_beat = {2'b10, p3_data[42:0], p3_mask, p3_entry, 63'd0};

  always_comb begin
    fetch_beat          = '0;
    fetch_beat[127:126] = 2'b11;
    fetch_beat[82:67]   = fetch_wait_q & ~release_entries;
    if (p3_fetch_first) begin
      fetch_beat[66:63] = fetch_entry_first_q;
      fetch_beat[62:55] = fetch_column_q;
      fetch_beat[46]    = 1'b1;
    end else begin
      fetch_beat[66:63] = fetch_entry_second_q;
      fetch_beat[62:55] = fetch_column_q + 8'd1;
    end
    fetch_beat[54:47]   = fetch_row_q;
  end

  // TU bus spine register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tu_valid <= '0;
    end else begin
      tu_valid <= go ? target : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      if (!p3_descriptor) begin
        tu_data <= residual_beat;
      end else if (send_fetch) begin
        tu_data <= fetch_beat;
      end else begin
        tu_data <= descriptor_beat;
      end
    end else if (tu_data[127]) begin
      tu_data[82:67] <= tu_data[82:67] & ~release_entries;
    end
  end

  assign matrix_empty = ~|in_use & ~p1_valid & ~p2_valid & ~p3_valid;

`ifndef SYNTHESIS
  // A mask on the bus must never name a free entry. Its TU would then wait
  // for whatever TU reuses the entry next, which can depend on it. The check
  // holds off until rst_n has been low at an edge, because a random start can
  // show rst_n high before the reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && (|tu_valid) && tu_data[127]) begin
      assert ((tu_data[82:67] & ~in_use) == 16'd0)
        else $error("ipr_dispatch: wait mask %h names a free entry, in use %h", tu_data[82:67], in_use);
    end
  end
`endif

endmodule
