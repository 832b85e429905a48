// Stencil tile
// We buffer each window column pair, write it into the window register file and compute the pair before it in two lanes of eleven stages, one point a lane.
// The data stages run on clocks gated by the control's single stall enable, and the results leave through the output and trace buffers.
module fdtd_tile
  import fdtd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]    cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]    cfg_data,
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [WINDOW_BITS-1:0]      in_data,
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [PAIR_BITS-1:0]        out_data,
  output logic                        trc_valid,
  input  logic                        trc_ready,
  output logic [RECORD_BITS-1:0]      trc_data,
  input  logic                        scan_en,
  input  logic                        scan_in,
  output logic                        scan_out
);

  logic buffer_valid;
  logic buffer_pop;
  logic [WINDOW_BITS-1:0] window;
  logic [4:0][P_BITS-1:0] write_even;
  logic [4:0][P_BITS-1:0] write_odd;

  logic profile_write;
  logic [4:0] profile_index;
  logic [D_BITS-1:0] profile_data;
  logic [COORD_BITS-1:0] last_column;
  logic [COORD_BITS-1:0] last_row;
  logic [P_BITS-1:0] source;

  logic stage_enable;
  logic write_enable;
  logic stage_clk;
  logic write_clk;
  logic [2:0] write_slot;
  logic [2:0] centre_slot;
  logic mask_left;
  logic mask_right;
  logic mask_above_2;
  logic mask_above_1;
  logic mask_below_1;
  logic mask_below_2;
  logic [COORD_BITS-2:0] centre_pair;
  logic [COORD_BITS-1:0] centre_row;
  logic [13:0][P_BITS-1:0] read_data;
  logic [LANES-1:0][D_BITS-1:0] factor;

  logic [LANES-1:0] receiver_next;
  logic [LANES-1:0][P_BITS-1:0] new_p;
  logic [LANES-1:0][P_BITS-1:0] old_p;
  logic [LANES-1:0][MODEL_BITS-1:0] model;

  // Scan chain is stitched after synthesis
  assign scan_out = 1'b0;

  // Input buffer
  stream_buffer #(
    .WIDTH(WINDOW_BITS)
  ) u_in_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(buffer_valid),
    .out_ready(buffer_pop),
    .out_data(window)
  );

  for (genvar r = 0; r < 5; r++) begin : g_row
    assign write_even[r] = window[2*P_BITS*r +: P_BITS];
    assign write_odd[r] = window[2*P_BITS*r+P_BITS +: P_BITS];
  end

  // Control
  tile_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .profile_write(profile_write),
    .profile_index(profile_index),
    .profile_data(profile_data),
    .last_column(last_column),
    .last_row(last_row),
    .source(source),
    .buffer_valid(buffer_valid),
    .buffer_pop(buffer_pop),
    .stage_enable(stage_enable),
    .write_enable(write_enable),
    .write_slot(write_slot),
    .centre_slot(centre_slot),
    .mask_left(mask_left),
    .mask_right(mask_right),
    .mask_above_2(mask_above_2),
    .mask_above_1(mask_above_1),
    .mask_below_1(mask_below_1),
    .mask_below_2(mask_below_2),
    .centre_pair(centre_pair),
    .centre_row(centre_row),
    .receiver_next(receiver_next),
    .new_p(new_p),
    .old_p(old_p),
    .model(model),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .trc_valid(trc_valid),
    .trc_ready(trc_ready),
    .trc_data(trc_data)
  );

  // Clock gates of the window and damping stages and of the pending side data
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // Window
  window_rf u_window (
    .clk(clk),
    .stage_clk(stage_clk),
    .scan_en(scan_en),
    .write_slot(write_slot),
    .write_even(write_even),
    .write_odd(write_odd),
    .centre_slot(centre_slot),
    .mask_left(mask_left),
    .mask_right(mask_right),
    .mask_above_2(mask_above_2),
    .mask_above_1(mask_above_1),
    .mask_below_1(mask_below_1),
    .mask_below_2(mask_below_2),
    .read_data(read_data)
  );

  // Damping
  damping u_damping (
    .clk(clk),
    .stage_clk(stage_clk),
    .rst_n(rst_n),
    .profile_write(profile_write),
    .profile_index(profile_index),
    .profile_data(profile_data),
    .last_column(last_column),
    .last_row(last_row),
    .pair(centre_pair),
    .row(centre_row),
    .factor(factor)
  );

  // Lanes, each on its own gate of the stall enable
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    lane u_lane (
      .stage_clk(lane_clk),
      .write_clk(write_clk),
      .write_p_old(window[5*2*P_BITS+l*P_BITS +: P_BITS]),
      .write_model(window[6*2*P_BITS+l*MODEL_BITS +: MODEL_BITS]),
      .centre(read_data[2+l]),
      .x_minus_2(read_data[l]),
      .x_minus_1(read_data[1+l]),
      .x_plus_1(read_data[3+l]),
      .x_plus_2(read_data[4+l]),
      .y_minus_2(read_data[6+l]),
      .y_minus_1(read_data[8+l]),
      .y_plus_1(read_data[10+l]),
      .y_plus_2(read_data[12+l]),
      .source(source),
      .damping(factor[l]),
      .receiver_next(receiver_next[l]),
      .new_p(new_p[l]),
      .old_p(old_p[l]),
      .model(model[l])
    );
  end

endmodule
