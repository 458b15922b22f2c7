// Horizon writes and gather reads on u_edge and u_left.
// Broadcast beats wait in an eight-beat FIFO and are written as whole words,
// two a beat on each SRAM (a bottom-row beat fills u_edge and its two corner
// words in u_left at the same time). Gather reads use the ports only in cycles
// without a write, and the gather issues them only while the FIFO is empty.
module pipe_horizon (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   ctu_size,

  // broadcast beat from the edge input register
  input  logic         beat_valid,
  input  logic [126:0] beat_data,
  output logic         edge_in_ready_next,
  output logic         beats_waiting,

  // gather reads, data two cycles later
  input  logic         above_read,
  input  logic [1:0]   above_read_plane,
  input  logic [5:0]   above_read_segment,
  input  logic         left_read,
  input  logic [1:0]   left_read_plane,
  input  logic [4:0]   left_read_segment,
  input  logic         left_read_corner,
  output logic [39:0]  above_read_data,
  output logic [39:0]  left_read_data,

  // SRAM wrapper ports
  output logic         edge_request,
  output logic         edge_write,
  output logic [6:0]   edge_address,
  output logic [63:0]  edge_write_data,
  input  logic [63:0]  edge_read_data,
  output logic         left_request,
  output logic         left_write,
  output logic [6:0]   left_address,
  output logic [63:0]  left_write_data,
  input  logic [63:0]  left_read_data_raw,

  output logic         busy
);

  localparam int DEPTH = 8;

  // FIFO entry: samples, corner, flags, plane and word position
  typedef struct packed {
    logic [79:0] samples;
    logic [9:0]  corner;
    logic        right;
    logic        half;
    logic        corner_valid;
    logic [1:0]  plane;
    logic [5:0]  position;
  } entry_t;

  entry_t     entries [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       phase;

  entry_t incoming;

  // Bottom rows keep x mod 2C in words, right columns y mod C.
  always_comb begin
    incoming.samples = beat_data[79:0];
    incoming.corner = beat_data[89:80];
    incoming.right = beat_data[90];
    incoming.half = beat_data[91];
    incoming.corner_valid = beat_data[92];
    incoming.plane = beat_data[94:93];
    incoming.position = beat_data[90] ? {1'b0, beat_data[114:110]} : beat_data[102:97];
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entries[write_pointer] <= incoming;
    end
  end

  // write sequencing
  entry_t head;
  logic   active;
  logic   last_phase;
  logic   pop;

  assign head = entries[read_pointer];
  assign active = count != 0;
  assign last_phase = head.half | phase;
  assign pop = active & last_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      phase <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(beat_valid) - 4'(pop);
      phase <= active & ~last_phase;
    end
  end

  // region masks and bases, in words
  function automatic logic [5:0] above_mask(input logic [1:0] plane, input logic [1:0] size);
    logic [5:0] luma;
    luma = (size == 2'd0) ? 6'd15 : (size == 2'd1) ? 6'd31 : 6'd63;
    return (plane == 2'd0) ? luma : {1'b0, luma[5:1]};
  endfunction

  function automatic logic [4:0] left_mask(input logic [1:0] plane, input logic [1:0] size);
    logic [4:0] luma;
    luma = (size == 2'd0) ? 5'd7 : (size == 2'd1) ? 5'd15 : 5'd31;
    return (plane == 2'd0) ? luma : {1'b0, luma[4:1]};
  endfunction

  function automatic logic [6:0] above_base(input logic [1:0] plane);
    return (plane == 2'd0) ? 7'd0 : (plane == 2'd1) ? 7'd64 : 7'd96;
  endfunction

  function automatic logic [6:0] left_base(input logic [1:0] plane);
    return (plane == 2'd0) ? 7'd0 : (plane == 2'd1) ? 7'd32 : 7'd48;
  endfunction

  function automatic logic [6:0] corner_base(input logic [1:0] plane);
    return (plane == 2'd0) ? 7'd64 : (plane == 2'd1) ? 7'd96 : 7'd112;
  endfunction

  function automatic logic [63:0] word(input logic [39:0] samples);
    return {6'b0, samples[39:30], 6'b0, samples[29:20], 6'b0, samples[19:10], 6'b0, samples[9:0]};
  endfunction

  // write words of the head beat; full beats start on an even word
  logic [5:0]  head_position;
  logic [39:0] head_samples;
  logic [6:0]  write_above_address;
  logic [6:0]  write_left_address;
  logic [6:0]  write_corner_address;
  logic        edge_write_now;
  logic        left_write_now;

  assign head_position = head.position | {5'b0, phase};
  assign head_samples = phase ? head.samples[79:40] : head.samples[39:0];
  assign write_above_address = above_base(head.plane) | {1'b0, head_position & above_mask(head.plane, ctu_size)};
  assign write_left_address = left_base(head.plane) | {2'b0, head_position[4:0] & left_mask(head.plane, ctu_size)};
  assign write_corner_address = corner_base(head.plane) | {2'b0, head_position[4:0] & left_mask(head.plane, ctu_size)};
  assign edge_write_now = active & ~head.right;
  assign left_write_now = active & (head.right | head.corner_valid);

  // read addresses
  logic [6:0] read_above_address;
  logic [6:0] read_left_address;

  assign read_above_address = above_base(above_read_plane)
                            | {1'b0, above_read_segment & above_mask(above_read_plane, ctu_size)};
  assign read_left_address = (left_read_corner ? corner_base(left_read_plane) : left_base(left_read_plane))
                           | {2'b0, left_read_segment & left_mask(left_read_plane, ctu_size)};

  // ports, writes first
  assign edge_request = edge_write_now | above_read;
  assign edge_write = edge_write_now;
  assign edge_address = edge_write_now ? write_above_address : read_above_address;
  assign edge_write_data = word(head_samples);

  assign left_request = left_write_now | left_read;
  assign left_write = left_write_now;
  assign left_address = !left_write_now ? read_left_address
                      : head.right ? write_left_address : write_corner_address;
  assign left_write_data = head.right ? word(head_samples)
                         : {54'b0, phase ? head.samples[39:30] : head.corner};

  // read data
  assign above_read_data = {edge_read_data[57:48], edge_read_data[41:32], edge_read_data[25:16], edge_read_data[9:0]};
  assign left_read_data = {left_read_data_raw[57:48], left_read_data_raw[41:32], left_read_data_raw[25:16],
                           left_read_data_raw[9:0]};

  // Early ready. When ready falls there is room for the beat that reaches the
  // input register at that edge and five more, and the FIFO writes a beat out
  // at least every second cycle, so the six that may follow are always taken.
  assign edge_in_ready_next = (count + 4'(beat_valid)) <= 4'(DEPTH - 7);
  assign beats_waiting = active;
  assign busy = active | beat_valid;

endmodule
