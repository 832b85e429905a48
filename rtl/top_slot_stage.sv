// Per-slot register stage of the configuration bus and the frame-done pulse.
// We map the bus into the tile's addresses as it enters the stage, and the one register feeds both the tile and the next slot.
// Each stage adds one to a step write, so slot k holds step_base + k + 1, and a source write leaves as the tile's 0x23 only in its own slot, which the slots east of it then ignore.
// The tiles are identical and reset their step to 0, so in the first cycle after a reset each stage writes its own tile's step, k + 1 for the step_base of 0 that a reset sets.
// The bus is idle then, since the input port opens only after every slot has left reset.
module top_slot_stage
  import fdtd_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Configuration bus from the west
  input  logic                     bus_valid,
  input  logic [CFG_ADDR_BITS-1:0] bus_addr,
  input  logic [CFG_DATA_BITS-1:0] bus_data,

  // Configuration bus to the east and to the tile
  output logic                     next_valid,
  output logic                     tile_valid,
  output logic [CFG_ADDR_BITS-1:0] next_addr,
  output logic [CFG_DATA_BITS-1:0] next_data,

  // Frame-done pulse, east to west
  input  logic                     done_in,
  output logic                     done_out
);

  localparam logic [CFG_ADDR_BITS-1:0] OWN_SOURCE = CFG_SOURCE_BASE + CFG_ADDR_BITS'(SLOT);

  logic fresh;
  logic own_source;
  logic step_write;
  logic [STEP_BITS-1:0] step;

  // Tile map
  assign own_source = bus_addr == OWN_SOURCE;
  assign step_write = bus_addr == CFG_STEP;
  assign step = bus_data[STEP_BITS-1:0] + STEP_BITS'(1);

  // High in the first cycle after a reset
  always_ff @(posedge clk) begin
    fresh <= ~rst_n;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      tile_valid <= 1'b0;
      done_out <= 1'b0;
    end else begin
      next_valid <= bus_valid;
      tile_valid <= fresh | bus_valid & (bus_addr <= CFG_STEP | own_source);
      done_out <= done_in;
    end
  end

  // Address and data, with the tile's own step write after a reset
  always_ff @(posedge clk) begin
    if (fresh) begin
      next_addr <= CFG_STEP;
      next_data <= CFG_DATA_BITS'(SLOT + 1);
    end else begin
      next_addr <= own_source ? CFG_SOURCE : bus_addr;
      next_data <= step_write ? {{(CFG_DATA_BITS - STEP_BITS){1'b0}}, step} : bus_data;
    end
  end

endmodule
