// Four-entry record FIFO that takes up to two records a cycle, with the head entry driving the outputs
module tile_trace_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] first_data,
  input  logic [WIDTH-1:0] second_data,
  output logic [2:0]       count,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] behind;
  logic [DEPTH-1:0][WIDTH-1:0] kept;
  logic [DEPTH-1:0][WIDTH-1:0] moved;
  logic pop;
  logic [2:0] count_kept;
  logic [2:0] count_next;

  assign pop = out_valid & out_ready;
  assign count_kept = count + {2'b0, push_first} + {2'b0, push_second};
  assign count_next = pop ? count_kept - 3'd1 : count_kept;
  assign behind = {entry[DEPTH-1], entry[DEPTH-1:1]};
  assign out_data = entry[0];

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      out_valid <= count_next != 3'd0;
    end
  end

  // Entries without and with a pop
  // We build both from the count alone and let the pop choose last, because the ready arrives late from the merge.
  // A pop moves every entry one place toward the head, and the pushes land right behind the last entry kept.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kept[i] = entry[i];
      if (push_first && count == 3'(i)) begin
        kept[i] = first_data;
      end else if (push_second && count + 3'd1 == 3'(i)) begin
        kept[i] = second_data;
      end

      moved[i] = behind[i];
      if (push_first && count == 3'(i + 1)) begin
        moved[i] = first_data;
      end else if (push_second && count == 3'(i)) begin
        moved[i] = second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || push_first) begin
      entry <= pop ? moved : kept;
    end
  end

`ifndef SYNTHESIS
  // The checks hold from the first reset on. Before it the registers start unknown, and in a gate-level top so does
  // the reset that its pipeline brings here, so a flag with a start value holds them off until a reset has been seen.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The stall enable leaves room for every push, and the second record never comes alone.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) {1'b0, count} + {3'b0, push_first} + {3'b0, push_second} <= 4'(DEPTH) + {3'b0, pop});
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push_first || !push_second);
`endif

endmodule
