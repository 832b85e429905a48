// Feeder top of Grayling-FDTD.
// Input beats enter at the west end, pass through eight slots of feeder and tile, one time step a slot, and leave packed at the east end.
// The configuration bus and the record link run west to east with one register stage a slot, and the frame-done pulse runs back west the same way.
module fdtd_top
  import fdtd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [IN_BITS-1:0]      in_data,
  input  logic                    in_tag,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [OUT_BITS-1:0]     out_data,
  output logic                    trc_valid,
  input  logic                    trc_ready,
  output logic [RECORD_BITS-1:0]  trc_data,
  input  logic                    scan_en,
  input  logic [SLOTS-1:0]        scan_in,
  output logic [SLOTS-1:0]        scan_out
);

  logic west_rst_n;
  logic [SLOTS-1:0] slot_rst_n;
  logic east_rst_n;
  logic port_enable;

  logic beat_valid;
  logic beat_ready;
  logic [1:0] beat_kind;
  logic [SLOTS*CFG_DATA_BITS-1:0] beat_fields;
  logic writes_done;

  logic bus_valid [SLOTS+1];
  logic [CFG_ADDR_BITS-1:0] bus_addr [SLOTS+1];
  logic [CFG_DATA_BITS-1:0] bus_data [SLOTS+1];
  logic [SLOTS-1:0] tile_cfg_valid;
  logic [SLOTS:0] done;

  logic [SLOTS:0] pair_valid;
  logic [SLOTS:0] pair_ready;
  logic [PAIR_BITS-1:0] pair_data [SLOTS+1];
  logic [SLOTS-1:0] window_valid;
  logic [SLOTS-1:0] window_ready;
  logic [WINDOW_BITS-1:0] window_data [SLOTS];

  logic [SLOTS-1:0] record_valid;
  logic [SLOTS-1:0] record_ready;
  logic [RECORD_BITS-1:0] record_data [SLOTS];
  logic [SLOTS:0] link_valid;
  // Slot 0 has no record link from the west
  // verilator lint_off UNUSEDSIGNAL
  logic [SLOTS:0] link_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [RECORD_BITS-1:0] link_data [SLOTS+1];

  // The flow stitches the tile chains and the top's own flops into the scan outputs.
  // verilator lint_off UNUSEDSIGNAL
  logic [SLOTS-1:0] tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_out = '0;

  // Reset
  reset_pipe u_reset_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .west_rst_n(west_rst_n),
    .slot_rst_n(slot_rst_n),
    .east_rst_n(east_rst_n),
    .port_enable(port_enable)
  );

  // West end
  ingest u_ingest (
    .clk(clk),
    .rst_n(west_rst_n),
    .port_enable(port_enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .cfg_valid(bus_valid[0]),
    .cfg_addr(bus_addr[0]),
    .cfg_size(bus_data[0][SIZE_BITS-1:0]),
    .writes_done(writes_done),
    .frame_done(done[0]),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_kind(beat_kind),
    .beat_fields(beat_fields),
    .pair_valid(pair_valid[0]),
    .pair_ready(pair_ready[0]),
    .pair_data(pair_data[0])
  );

  cfg_decode u_cfg_decode (
    .clk(clk),
    .rst_n(west_rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_kind(beat_kind),
    .beat_fields(beat_fields),
    .cfg_valid(bus_valid[0]),
    .cfg_addr(bus_addr[0]),
    .cfg_data(bus_data[0]),
    .writes_done(writes_done)
  );

  assign link_valid[0] = 1'b0;
  assign link_data[0] = '0;

  // Slots
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    top_slot_stage #(
      .SLOT(k)
    ) u_stage (
      .clk(clk),
      .rst_n(slot_rst_n[k]),
      .bus_valid(bus_valid[k]),
      .bus_addr(bus_addr[k]),
      .bus_data(bus_data[k]),
      .next_valid(bus_valid[k+1]),
      .tile_valid(tile_cfg_valid[k]),
      .next_addr(bus_addr[k+1]),
      .next_data(bus_data[k+1]),
      .done_in(done[k+1]),
      .done_out(done[k])
    );

    feeder u_feeder (
      .clk(clk),
      .rst_n(slot_rst_n[k]),
      .scan_en(scan_en),
      .cfg_valid(tile_cfg_valid[k]),
      .cfg_addr(bus_addr[k+1]),
      .cfg_size(bus_data[k+1][SIZE_BITS-1:0]),
      .in_valid(pair_valid[k]),
      .in_ready(pair_ready[k]),
      .in_data(pair_data[k]),
      .window_valid(window_valid[k]),
      .window_ready(window_ready[k]),
      .window_data(window_data[k])
    );

    trace_merge u_merge (
      .clk(clk),
      .rst_n(slot_rst_n[k]),
      .scan_en(scan_en),
      .link_in_valid(link_valid[k]),
      .link_in_ready(link_ready[k]),
      .link_in_data(link_data[k]),
      .tile_valid(record_valid[k]),
      .tile_ready(record_ready[k]),
      .tile_data(record_data[k]),
      .link_out_valid(link_valid[k+1]),
      .link_out_ready(link_ready[k+1]),
      .link_out_data(link_data[k+1])
    );
  end

  // Tiles, named for the floorplan
  fdtd_tile u_tile_0 (
    .clk(clk),
    .rst_n(slot_rst_n[0]),
    .cfg_valid(tile_cfg_valid[0]),
    .cfg_addr(bus_addr[1]),
    .cfg_data(bus_data[1]),
    .in_valid(window_valid[0]),
    .in_ready(window_ready[0]),
    .in_data(window_data[0]),
    .out_valid(pair_valid[1]),
    .out_ready(pair_ready[1]),
    .out_data(pair_data[1]),
    .trc_valid(record_valid[0]),
    .trc_ready(record_ready[0]),
    .trc_data(record_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  fdtd_tile u_tile_1 (
    .clk(clk),
    .rst_n(slot_rst_n[1]),
    .cfg_valid(tile_cfg_valid[1]),
    .cfg_addr(bus_addr[2]),
    .cfg_data(bus_data[2]),
    .in_valid(window_valid[1]),
    .in_ready(window_ready[1]),
    .in_data(window_data[1]),
    .out_valid(pair_valid[2]),
    .out_ready(pair_ready[2]),
    .out_data(pair_data[2]),
    .trc_valid(record_valid[1]),
    .trc_ready(record_ready[1]),
    .trc_data(record_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  fdtd_tile u_tile_2 (
    .clk(clk),
    .rst_n(slot_rst_n[2]),
    .cfg_valid(tile_cfg_valid[2]),
    .cfg_addr(bus_addr[3]),
    .cfg_data(bus_data[3]),
    .in_valid(window_valid[2]),
    .in_ready(window_ready[2]),
    .in_data(window_data[2]),
    .out_valid(pair_valid[3]),
    .out_ready(pair_ready[3]),
    .out_data(pair_data[3]),
    .trc_valid(record_valid[2]),
    .trc_ready(record_ready[2]),
    .trc_data(record_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  fdtd_tile u_tile_3 (
    .clk(clk),
    .rst_n(slot_rst_n[3]),
    .cfg_valid(tile_cfg_valid[3]),
    .cfg_addr(bus_addr[4]),
    .cfg_data(bus_data[4]),
    .in_valid(window_valid[3]),
    .in_ready(window_ready[3]),
    .in_data(window_data[3]),
    .out_valid(pair_valid[4]),
    .out_ready(pair_ready[4]),
    .out_data(pair_data[4]),
    .trc_valid(record_valid[3]),
    .trc_ready(record_ready[3]),
    .trc_data(record_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

  fdtd_tile u_tile_4 (
    .clk(clk),
    .rst_n(slot_rst_n[4]),
    .cfg_valid(tile_cfg_valid[4]),
    .cfg_addr(bus_addr[5]),
    .cfg_data(bus_data[5]),
    .in_valid(window_valid[4]),
    .in_ready(window_ready[4]),
    .in_data(window_data[4]),
    .out_valid(pair_valid[5]),
    .out_ready(pair_ready[5]),
    .out_data(pair_data[5]),
    .trc_valid(record_valid[4]),
    .trc_ready(record_ready[4]),
    .trc_data(record_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(tile_scan_out[4])
  );

  fdtd_tile u_tile_5 (
    .clk(clk),
    .rst_n(slot_rst_n[5]),
    .cfg_valid(tile_cfg_valid[5]),
    .cfg_addr(bus_addr[6]),
    .cfg_data(bus_data[6]),
    .in_valid(window_valid[5]),
    .in_ready(window_ready[5]),
    .in_data(window_data[5]),
    .out_valid(pair_valid[6]),
    .out_ready(pair_ready[6]),
    .out_data(pair_data[6]),
    .trc_valid(record_valid[5]),
    .trc_ready(record_ready[5]),
    .trc_data(record_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5]),
    .scan_out(tile_scan_out[5])
  );

  fdtd_tile u_tile_6 (
    .clk(clk),
    .rst_n(slot_rst_n[6]),
    .cfg_valid(tile_cfg_valid[6]),
    .cfg_addr(bus_addr[7]),
    .cfg_data(bus_data[7]),
    .in_valid(window_valid[6]),
    .in_ready(window_ready[6]),
    .in_data(window_data[6]),
    .out_valid(pair_valid[7]),
    .out_ready(pair_ready[7]),
    .out_data(pair_data[7]),
    .trc_valid(record_valid[6]),
    .trc_ready(record_ready[6]),
    .trc_data(record_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6]),
    .scan_out(tile_scan_out[6])
  );

  fdtd_tile u_tile_7 (
    .clk(clk),
    .rst_n(slot_rst_n[7]),
    .cfg_valid(tile_cfg_valid[7]),
    .cfg_addr(bus_addr[8]),
    .cfg_data(bus_data[8]),
    .in_valid(window_valid[7]),
    .in_ready(window_ready[7]),
    .in_data(window_data[7]),
    .out_valid(pair_valid[8]),
    .out_ready(pair_ready[8]),
    .out_data(pair_data[8]),
    .trc_valid(record_valid[7]),
    .trc_ready(record_ready[7]),
    .trc_data(record_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7]),
    .scan_out(tile_scan_out[7])
  );

  // East end
  egress u_egress (
    .clk(clk),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .cfg_valid(bus_valid[SLOTS]),
    .cfg_addr(bus_addr[SLOTS]),
    .cfg_size(bus_data[SLOTS][SIZE_BITS-1:0]),
    .pair_valid(pair_valid[SLOTS]),
    .pair_ready(pair_ready[SLOTS]),
    .pair_data(pair_data[SLOTS]),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .frame_done(done[SLOTS])
  );

  trace_queue u_trace_queue (
    .clk(clk),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid[SLOTS]),
    .link_ready(link_ready[SLOTS]),
    .link_data(link_data[SLOTS]),
    .trc_valid(trc_valid),
    .trc_ready(trc_ready),
    .trc_data(trc_data)
  );

endmodule
