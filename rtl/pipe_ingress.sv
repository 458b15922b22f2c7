// TU queue of one pipe.
// Descriptors, fetch commands and residual beats share one FIFO of 24 slots,
// enough for two 8x8 TUs and the six beats that can still arrive after
// tu_ready falls. Commands leave out of order through two index queues, to
// the gather and to the line buffer, while residuals leave in order. Every
// wait mask held here loses the bit of a broadcast last beat one cycle after
// the dispatcher clears it, so a descriptor in transit sees the clearing.
module pipe_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // TU bus beat from the input register
  input  logic         tu_valid,
  input  logic [127:0] tu_data,
  output logic         tu_ready_next,

  // entry of a broadcast last beat in the edge input register
  input  logic [15:0]  clear_mask,

  // head descriptor for the gather (TU bus bits 125:46)
  output logic         descriptor_valid,
  output logic [79:0]  descriptor_data,
  input  logic         descriptor_take,

  // residual beats in order
  output logic         residual_valid,
  output logic [95:0]  residual_data,
  input  logic         residual_ready,

  // fetch command with an empty mask
  output logic         fetch_valid,
  output logic [127:0] fetch_command,
  input  logic         fetch_ready,

  output logic         busy
);

  localparam int DEPTH = 24;
  localparam int DESCRIPTOR_SLOTS = 8;
  localparam int FETCH_SLOTS = 16;

  // Slot layout of a command (TU bus bits 125:46)
  localparam int MASK_LSB = 21;

  logic [95:0]      slot_data [DEPTH];
  logic [DEPTH-1:0] slot_command;
  logic [4:0]       write_pointer;
  logic [4:0]       free_pointer;
  logic [4:0]       count;

  logic [4:0]       descriptor_index [DESCRIPTOR_SLOTS];
  logic [2:0]       descriptor_write;
  logic [2:0]       descriptor_read;
  logic [3:0]       descriptor_count;

  logic [4:0]       fetch_index [FETCH_SLOTS];
  logic [3:0]       fetch_write;
  logic [3:0]       fetch_read;
  logic [4:0]       fetch_count;

  logic             descriptor_q_valid;
  logic [79:0]      descriptor_q;
  logic             fetch_q_valid;
  logic [36:0]      fetch_q;
  logic             residual_q_valid;
  logic [95:0]      residual_q;

  // incoming beat
  logic        is_command;
  logic        is_fetch;
  logic        is_descriptor;
  logic [95:0] incoming_slot;
  logic        bypass_descriptor;
  logic        queue_descriptor;
  logic        queue_fetch;

  assign is_command = tu_data[127];
  assign is_fetch = tu_data[127] & tu_data[126];
  assign is_descriptor = tu_data[127] & ~tu_data[126];

  always_comb begin
    if (is_command) begin
      incoming_slot = {16'b0, tu_data[125:46]};
      incoming_slot[MASK_LSB +: 16] = tu_data[82:67] & ~clear_mask;
    end else begin
      incoming_slot = tu_data[95:0];
    end
  end

  // A descriptor that finds no other one queued goes straight to the
  // descriptor register, so it skips the index queue and a cycle.
  assign bypass_descriptor = tu_valid & is_descriptor & ~descriptor_q_valid & (descriptor_count == 0);
  assign queue_descriptor = tu_valid & is_descriptor & ~bypass_descriptor;
  assign queue_fetch = tu_valid & is_fetch;

  // shared read port
  logic        read_descriptor;
  logic        read_fetch;
  logic        read_residual;
  logic [4:0]  read_index;
  logic [95:0] read_slot;
  logic        head_taken;
  logic        free_slot;

  assign read_descriptor = ~descriptor_q_valid & (descriptor_count != 0);
  assign read_fetch = ~read_descriptor & ~fetch_q_valid & (fetch_count != 0);

  always_comb begin
    if (read_descriptor) begin
      read_index = descriptor_index[descriptor_read];
    end else if (read_fetch) begin
      read_index = fetch_index[fetch_read];
    end else begin
      read_index = free_pointer;
    end
  end

  assign read_slot = slot_data[read_index];

  // A command slot is free once its index has left its queue.
  assign head_taken = ~((descriptor_count != 0) & (descriptor_index[descriptor_read] == free_pointer))
                    & ~((fetch_count != 0) & (fetch_index[fetch_read] == free_pointer));

  assign read_residual = ~read_descriptor & ~read_fetch & (count != 0) & ~slot_command[free_pointer]
                       & (~residual_q_valid | residual_ready);

  assign free_slot = read_residual | ((count != 0) & slot_command[free_pointer] & head_taken);

  // slots
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (tu_valid && write_pointer == 5'(i)) begin
        slot_data[i] <= incoming_slot;
      end else if (slot_command[i]) begin
        slot_data[i][MASK_LSB +: 16] <= slot_data[i][MASK_LSB +: 16] & ~clear_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_command <= '0;
    end else if (tu_valid) begin
      slot_command[write_pointer] <= is_command;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      free_pointer <= '0;
      count <= '0;
    end else begin
      if (tu_valid) begin
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? '0 : write_pointer + 5'd1;
      end
      if (free_slot) begin
        free_pointer <= (free_pointer == 5'(DEPTH - 1)) ? '0 : free_pointer + 5'd1;
      end
      count <= count + 5'(tu_valid) - 5'(free_slot);
    end
  end

  // index queues
  always_ff @(posedge clk) begin
    if (queue_descriptor) begin
      descriptor_index[descriptor_write] <= write_pointer;
    end
    if (queue_fetch) begin
      fetch_index[fetch_write] <= write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= '0;
      descriptor_read <= '0;
      descriptor_count <= '0;
      fetch_write <= '0;
      fetch_read <= '0;
      fetch_count <= '0;
    end else begin
      if (queue_descriptor) begin
        descriptor_write <= descriptor_write + 3'd1;
      end
      if (read_descriptor) begin
        descriptor_read <= descriptor_read + 3'd1;
      end
      descriptor_count <= descriptor_count + 4'(queue_descriptor) - 4'(read_descriptor);
      if (queue_fetch) begin
        fetch_write <= fetch_write + 4'd1;
      end
      if (read_fetch) begin
        fetch_read <= fetch_read + 4'd1;
      end
      fetch_count <= fetch_count + 5'(queue_fetch) - 5'(read_fetch);
    end
  end

  // descriptor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_q_valid <= 1'b0;
    end else begin
      descriptor_q_valid <= read_descriptor | bypass_descriptor | (descriptor_q_valid & ~descriptor_take);
    end
  end

  always_ff @(posedge clk) begin
    if (read_descriptor) begin
      descriptor_q <= read_slot[79:0];
      descriptor_q[MASK_LSB +: 16] <= read_slot[MASK_LSB +: 16] & ~clear_mask;
    end else if (bypass_descriptor) begin
      descriptor_q <= incoming_slot[79:0];
    end else begin
      descriptor_q[MASK_LSB +: 16] <= descriptor_q[MASK_LSB +: 16] & ~clear_mask;
    end
  end

  assign descriptor_valid = descriptor_q_valid;
  assign descriptor_data = {descriptor_q[79:MASK_LSB + 16],
                            descriptor_q[MASK_LSB +: 16] & ~clear_mask,
                            descriptor_q[MASK_LSB - 1:0]};

  // fetch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q_valid <= 1'b0;
    end else begin
      fetch_q_valid <= read_fetch | (fetch_q_valid & ~(fetch_valid & fetch_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (read_fetch) begin
      fetch_q <= read_slot[36:0];
      fetch_q[MASK_LSB +: 16] <= read_slot[MASK_LSB +: 16] & ~clear_mask;
    end else begin
      fetch_q[MASK_LSB +: 16] <= fetch_q[MASK_LSB +: 16] & ~clear_mask;
    end
  end

  assign fetch_valid = fetch_q_valid & (fetch_q[MASK_LSB +: 16] == 16'b0);
  assign fetch_command = {2'b11, 43'b0, fetch_q, 46'b0};

  // residual register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_q_valid <= 1'b0;
    end else begin
      residual_q_valid <= read_residual | (residual_q_valid & ~residual_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (read_residual) begin
      residual_q <= read_slot;
    end
  end

  assign residual_valid = residual_q_valid;
  assign residual_data = residual_q;

  // Early ready. When ready falls, the queue still has room for the beat that
  // reaches the input register at that edge and for six more behind it.
  assign tu_ready_next = (5'(count) + 5'(tu_valid)) <= 5'(DEPTH - 8);

  assign busy = (count != 0) | descriptor_q_valid | fetch_q_valid | residual_q_valid;

endmodule
