// Two-entry receive buffer with a registered ready
module stream_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0] count;
  logic [1:0] count_next;
  logic head;
  logic tail;
  logic push;
  logic pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign tail = head ^ count[0];
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  assign out_valid = count != 2'd0;
  assign out_data = entry[head];

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      head <= head ^ pop;
      in_ready <= count_next != 2'd2;
    end
  end

  // Storage
  // The free tail entry takes the input in every cycle that ready is high, so the wide write enable comes
  // from registers alone and never waits for the sender's late valid.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry[tail] <= in_data;
    end
  end

endmodule
