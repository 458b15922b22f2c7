// Input stage of the inverse-transform port. Every accepted beat is registered
// at the pin in the capture register and enters a three-entry queue one cycle
// later, whose head register drives the dispatcher. The ready flop is computed a
// cycle ahead from registered state only, so no port signal reaches it: it
// counts the beat that may still arrive at the coming edge and keeps room for one
// more.
module ipr_input_stage #(
  parameter WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             empty,
  output logic             captured_valid,
  output logic [WIDTH-1:0] captured_data
);

  logic             ready_q;
  logic             capture_valid_q;
  logic [WIDTH-1:0] capture_data_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [1:0]       spare_valid_q;
  logic [WIDTH-1:0] spare_data_q [2];
  logic             spare_write_q;
  logic             spare_read_q;
  logic             out_open;
  logic             spare_empty;
  logic             spare_push;
  logic             spare_pop;
  logic             departure;
  logic [2:0]       count;
  logic [2:0]       committed;

  // capture at the pin
  always_ff @(posedge clk) begin
    capture_valid_q <= rst_n & in_valid & ready_q;
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      capture_data_q <= in_data;
    end
  end

  // queue: head register and two spare entries
  assign out_open = ~out_valid_q | out_ready;
  assign spare_empty = ~|spare_valid_q;
  assign spare_pop = out_open & ~spare_empty;
  assign spare_push = capture_valid_q & ~(out_open & spare_empty);
  assign departure = out_valid_q & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 2'b00;
      spare_write_q <= 1'b0;
      spare_read_q <= 1'b0;
    end else begin
      if (out_open) begin
        out_valid_q <= ~spare_empty | capture_valid_q;
      end
      if (spare_pop) begin
        spare_valid_q[spare_read_q] <= 1'b0;
        spare_read_q <= ~spare_read_q;
      end
      if (spare_push) begin
        spare_valid_q[spare_write_q] <= 1'b1;
        spare_write_q <= ~spare_write_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_open) begin
      out_data_q <= spare_empty ? capture_data_q : spare_data_q[spare_read_q];
    end
  end

  always_ff @(posedge clk) begin
    if (spare_push) begin
      spare_data_q[spare_write_q] <= capture_data_q;
    end
  end

  // Ready a cycle ahead. The beats held after the coming edge, plus the one that
  // may arrive there while ready is high, plus one more, must fit in the queue.
  assign count = 3'(out_valid_q) + 3'(spare_valid_q[0]) + 3'(spare_valid_q[1]);
  assign committed = count + 3'(capture_valid_q) - 3'(departure) + 3'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & (committed <= 3'd2);
    end
  end

  // The synchronized reset clears the queue at the next edge, so it lowers ready
  // at once rather than through the flop.
  assign in_ready = ready_q & rst_n;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign empty = ~capture_valid_q & ~out_valid_q & spare_empty;
  assign captured_valid = capture_valid_q;
  assign captured_data = capture_data_q;

endmodule
