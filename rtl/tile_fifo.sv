// Four-entry FIFO whose head entry drives the outputs straight from flops
module tile_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [2:0]       count,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] store [3];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [1:0] stored;
  logic pop;
  logic head_free;
  logic from_store;
  logic from_push;
  logic to_store;

  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;
  assign from_store = head_free & (stored != 2'd0);
  assign from_push = head_free & (stored == 2'd0) & push;
  assign to_store = push & ~from_push;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      stored <= 2'd0;
      count <= 3'd0;
    end else begin
      if (head_free) begin
        out_valid <= from_store | from_push;
      end
      if (from_store) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      if (to_store) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      stored <= stored + {1'b0, to_store} - {1'b0, from_store};
      count <= count + {2'b0, push} - {2'b0, pop};
    end
  end

  // Head and store
  always_ff @(posedge clk) begin
    if (from_store) begin
      out_data <= store[read_pointer];
    end else if (from_push) begin
      out_data <= push_data;
    end
    if (to_store) begin
      store[write_pointer] <= push_data;
    end
  end

endmodule
