// Synchronous reset pipeline, two stages a slot
module reset_pipe
  import fdtd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             west_rst_n,
  output logic [SLOTS-1:0] slot_rst_n,
  output logic             east_rst_n,
  output logic             port_enable
);

  logic [READY_HOLDOFF:1] stage;

  // Stage chain
  always_ff @(posedge clk) begin
    stage <= {stage[READY_HOLDOFF-1:1], rst_n};
  end

  // Taps
  assign west_rst_n = stage[RESET_STAGES_PER_SLOT];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_rst_n[slot] = stage[RESET_STAGES_PER_SLOT * (slot + 1)];
  end

  assign east_rst_n = stage[RESET_EAST_STAGE];

  // The input port opens one cycle after the last tap has left reset and closes
  // at the second edge of a reset, so we take the first stage as well.
  always_ff @(posedge clk) begin
    port_enable <= stage[1] & stage[READY_HOLDOFF];
  end

endmodule
