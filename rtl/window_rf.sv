// Window register file of the tile
// We keep five rows of p for three column pairs, write each incoming pair over the oldest slot, and never shift.
// Each of the fourteen read ports is a one-hot AND-OR mux over the six entries of its row, so an all-zero select reads zero.
// The selects are registered on the stage clock one step ahead, from the centre slot and the edge masks.
module window_rf
  import fdtd_pkg::*;
(
  input  logic                          clk,
  input  logic                          stage_clk,
  input  logic                          scan_en,
  input  logic [2:0]                    write_slot,
  input  logic [4:0][P_BITS-1:0]        write_even,
  input  logic [4:0][P_BITS-1:0]        write_odd,
  input  logic [2:0]                    centre_slot,
  input  logic                          mask_left,
  input  logic                          mask_right,
  input  logic                          mask_above_2,
  input  logic                          mask_above_1,
  input  logic                          mask_below_1,
  input  logic                          mask_below_2,
  output logic [13:0][P_BITS-1:0]       read_data
);

  localparam int PORTS = 14;
  localparam int ENTRIES = 6;

  // Row of each port within the window pair
  function automatic int port_row(int port);
    case (port / 2)
      0, 1, 2: return 2;
      3: return 0;
      4: return 1;
      5: return 3;
      default: return 4;
    endcase
  endfunction

  logic [2:0] slot_clk;
  logic [4:0][1:0][P_BITS-1:0] entry [3];
  logic [2:0] left_slot;
  logic [2:0] right_slot;
  logic [2:0] port_slot [PORTS];
  logic [PORTS-1:0] port_mask;

  // Slot writes
  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic [4:0][1:0][P_BITS-1:0] slot_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_slot[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      slot_data <= {write_odd[4], write_even[4], write_odd[3], write_even[3], write_odd[2], write_even[2], write_odd[1], write_even[1], write_odd[0], write_even[0]};
    end

    assign entry[s] = slot_data;
  end

  // Slots of the left and right pairs
  assign left_slot = {centre_slot[0], centre_slot[2:1]};
  assign right_slot = {centre_slot[1:0], centre_slot[2]};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_slot[p] = centre_slot;
    end
    port_slot[0] = left_slot;
    port_slot[1] = left_slot;
    port_slot[4] = right_slot;
    port_slot[5] = right_slot;
  end

  assign port_mask = {
    {2{mask_below_2}},
    {2{mask_below_1}},
    {2{mask_above_1}},
    {2{mask_above_2}},
    {2{mask_right}},
    2'b00,
    {2{mask_left}}
  };

  // Selects, one step ahead, and read ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [ENTRIES-1:0] select_next;
    logic [ENTRIES-1:0] select;
    logic [ENTRIES-1:0][P_BITS-1:0] term;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign select_next[e] = port_slot[p][e / 2] & ((e % 2) == (p % 2)) & ~port_mask[p];
      assign term[e] = {P_BITS{select[e]}} & entry[e / 2][port_row(p)][e % 2];
    end

    always_ff @(posedge stage_clk) begin
      select <= select_next;
    end

    assign read_data[p] = term[0] | term[1] | term[2] | term[3] | term[4] | term[5];
  end

endmodule
