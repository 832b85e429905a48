// Merge of one tile's records into the record link, taking turns when both wait
module trace_merge
  import fdtd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Record link from the west
  input  logic                   link_in_valid,
  output logic                   link_in_ready,
  input  logic [RECORD_BITS-1:0] link_in_data,

  // Records of the slot's tile
  input  logic                   tile_valid,
  output logic                   tile_ready,
  input  logic [RECORD_BITS-1:0] tile_data,

  // Record link to the east
  output logic                   link_out_valid,
  input  logic                   link_out_ready,
  output logic [RECORD_BITS-1:0] link_out_data
);

  logic link_valid;
  logic link_taken;
  logic [RECORD_BITS-1:0] link_record;
  logic own_valid;
  logic own_taken;
  logic [RECORD_BITS-1:0] own_record;
  logic load;
  logic take_own;
  logic own_turn;
  logic data_clk;

  // Receive buffers
  stream_buffer #(
    .WIDTH(RECORD_BITS)
  ) u_link_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(link_in_valid),
    .in_ready(link_in_ready),
    .in_data(link_in_data),
    .out_valid(link_valid),
    .out_ready(link_taken),
    .out_data(link_record)
  );

  stream_buffer #(
    .WIDTH(RECORD_BITS)
  ) u_tile_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(tile_valid),
    .in_ready(tile_ready),
    .in_data(tile_data),
    .out_valid(own_valid),
    .out_ready(own_taken),
    .out_data(own_record)
  );

  // Choice
  assign load = ~link_out_valid | link_out_ready;
  assign take_own = own_valid & (~link_valid | own_turn);
  assign own_taken = load & take_own;
  assign link_taken = load & link_valid & ~take_own;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_out_valid <= 1'b0;
      own_turn <= 1'b0;
    end else begin
      if (load) begin
        link_out_valid <= link_valid | own_valid;
      end
      if (load && link_valid && own_valid) begin
        own_turn <= ~own_turn;
      end
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(load & (link_valid | own_valid)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    link_out_data <= take_own ? own_record : link_record;
  end

endmodule
