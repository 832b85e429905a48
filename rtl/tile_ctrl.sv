// Control of the tile
// We count the incoming window pairs, keep the last pair written as pending until the next write or the frame's flush step computes it, and hand the window its slot pointers and edge masks.
// One registered enable advances the whole pipeline, and we predict the buffers' room one cycle ahead so that it never lets a buffer overflow.
// The output and trace buffers take the pairs and records leaving stage 11, both records of a pair in the same cycle, and an output counter gives the records their position.
module tile_ctrl
  import fdtd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]            cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]            cfg_data,
  output logic                                profile_write,
  output logic [4:0]                          profile_index,
  output logic [D_BITS-1:0]                   profile_data,
  output logic [COORD_BITS-1:0]               last_column,
  output logic [COORD_BITS-1:0]               last_row,
  output logic signed [P_BITS-1:0]            source,
  input  logic                                buffer_valid,
  output logic                                buffer_pop,
  output logic                                stage_enable,
  output logic                                write_enable,
  output logic [2:0]                          write_slot,
  output logic [2:0]                          centre_slot,
  output logic                                mask_left,
  output logic                                mask_right,
  output logic                                mask_above_2,
  output logic                                mask_above_1,
  output logic                                mask_below_1,
  output logic                                mask_below_2,
  output logic [COORD_BITS-2:0]               centre_pair,
  output logic [COORD_BITS-1:0]               centre_row,
  input  logic [LANES-1:0]                    receiver_next,
  input  logic [LANES-1:0][P_BITS-1:0]        new_p,
  input  logic [LANES-1:0][P_BITS-1:0]        old_p,
  input  logic [LANES-1:0][MODEL_BITS-1:0]    model,
  output logic                                out_valid,
  input  logic                                out_ready,
  output logic [PAIR_BITS-1:0]                out_data,
  output logic                                trc_valid,
  input  logic                                trc_ready,
  output logic [RECORD_BITS-1:0]              trc_data
);

  localparam int LAST = 11;
  localparam logic [2:0] BUFFER_DEPTH = 3'd4;

  logic cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_write_addr;
  logic [CFG_DATA_BITS-1:0] cfg_write_data;
  logic restart;
  logic [STEP_BITS-1:0] step;
  logic [COORD_BITS-2:0] last_pair;

  logic [COORD_BITS-2:0] in_pair;
  logic [COORD_BITS-1:0] in_row;
  logic in_row_end;
  logic in_frame_end;

  logic pending;
  logic pending_last;
  logic [2:0] pending_slot;
  logic flush;
  logic write;

  logic advance;
  logic advance_next;
  logic [LAST:0] valid;

  logic [COORD_BITS-2:0] out_pair;
  logic [COORD_BITS-1:0] out_row;
  logic retire;
  logic [PAIR_BITS-1:0] out_push_data;
  logic [2:0] out_count;

  logic [RECORD_BITS-1:0] record [LANES];
  logic record_even;
  logic record_odd;
  logic trace_push;
  logic trace_push_both;
  logic [2:0] trace_count;
  logic [3:0] trace_taken;

  logic next_valid;
  logic [1:0] next_records;
  logic out_room;
  logic trace_room;

  // Configuration bus, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_addr <= cfg_addr;
    cfg_write_data <= cfg_data;
  end

  // Configuration registers
  // We keep W - 1 and H - 1 modulo 1024, which is all that the counters and distances need.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_column <= COORD_BITS'(MAX_WIDTH - 1);
      last_row <= COORD_BITS'(MAX_HEIGHT - 1);
      step <= '0;
      source <= '0;
    end else if (cfg_write) begin
      case (cfg_write_addr)
        CFG_WIDTH: last_column <= {cfg_write_data[COORD_BITS-1:2], 2'b00} - 1'b1;
        CFG_HEIGHT: last_row <= cfg_write_data[COORD_BITS-1:0] - 1'b1;
        CFG_STEP: step <= cfg_write_data[STEP_BITS-1:0];
        CFG_SOURCE: source <= cfg_write_data;
        default: ;
      endcase
    end
  end

  assign profile_write = cfg_write & (cfg_write_addr < CFG_ADDR_BITS'(PROFILE_ENTRIES));
  assign profile_index = cfg_write_addr[4:0];
  assign profile_data = cfg_write_data[D_BITS-1:0];
  assign restart = cfg_write & ((cfg_write_addr == CFG_WIDTH) | (cfg_write_addr == CFG_HEIGHT));
  assign last_pair = last_column[COORD_BITS-1:1];

  // Steps of the window
  assign flush = pending & pending_last;
  assign write = buffer_valid & ~flush;
  assign buffer_pop = advance & write;
  assign write_enable = buffer_pop;
  assign write_slot = {3{buffer_pop}} & {pending_slot[1:0], pending_slot[2]};
  assign centre_slot = pending_slot;
  assign stage_enable = advance | ~rst_n;

  // Position of the incoming pair
  assign in_row_end = in_pair == last_pair;
  assign in_frame_end = in_row_end & (in_row == last_row);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      in_pair <= '0;
      in_row <= '0;
    end else if (buffer_pop) begin
      if (in_frame_end) begin
        in_pair <= '0;
        in_row <= '0;
      end else if (in_row_end) begin
        in_pair <= '0;
        in_row <= in_row + 1'b1;
      end else begin
        in_pair <= in_pair + 1'b1;
      end
    end
  end

  // Pending pair and its edge masks
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      pending <= 1'b0;
      pending_slot <= 3'b100;
    end else if (buffer_pop) begin
      pending <= 1'b1;
      pending_slot <= {pending_slot[1:0], pending_slot[2]};
    end else if (advance && flush) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      pending_last <= in_frame_end;
      centre_pair <= in_pair;
      centre_row <= in_row;
      mask_left <= in_pair == '0;
      mask_right <= in_row_end;
      mask_above_2 <= in_row[COORD_BITS-1:1] == '0;
      mask_above_1 <= in_row == '0;
      mask_below_1 <= in_row == last_row;
      mask_below_2 <= (in_row == last_row) | (in_row + 1'b1 == last_row);
    end
  end

  // Stage valid bits on the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[LAST-1:0], pending & (pending_last | buffer_valid)};
    end
  end

  // Pairs and records leaving stage 11

  for (genvar l = 0; l < LANES; l++) begin : g_pack
    assign out_push_data[l*POINT_BITS +: POINT_BITS] = {model[l], old_p[l], new_p[l]};
    assign record[l] = {step, out_row, out_pair, 1'(l), new_p[l]};
  end

  assign record_even = valid[LAST] & model[0][15];
  assign record_odd = valid[LAST] & model[1][15];
  assign trace_push = retire & (record_even | record_odd);
  assign trace_push_both = retire & record_even & record_odd;

  // Position of the leaving pair
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      out_pair <= '0;
      out_row <= '0;
    end else if (retire) begin
      if (out_pair == last_pair) begin
        out_pair <= '0;
        out_row <= out_row == last_row ? '0 : out_row + 1'b1;
      end else begin
        out_pair <= out_pair + 1'b1;
      end
    end
  end

  // Output and trace buffers
  tile_fifo #(
    .WIDTH(PAIR_BITS)
  ) u_out_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(retire),
    .push_data(out_push_data),
    .count(out_count),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  tile_trace_fifo #(
    .WIDTH(RECORD_BITS)
  ) u_trace_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push_first(trace_push),
    .push_second(trace_push_both),
    .first_data(record_even ? record[0] : record[1]),
    .second_data(record[1]),
    .count(trace_count),
    .out_valid(trc_valid),
    .out_ready(trc_ready),
    .out_data(trc_data)
  );

  // Stall enable for the next cycle
  // We judge the room from the pair that stage 11 will hold then and leave this cycle's pops out, so an entry freed now lets the pipeline go one cycle later.
  assign next_valid = advance ? valid[LAST-1] : valid[LAST];
  assign next_records = advance ? (receiver_next & {LANES{valid[LAST-1]}}) : {record_odd, record_even};
  assign out_room = out_count + {2'b0, retire} < BUFFER_DEPTH;
  assign trace_taken = {1'b0, trace_count} + {3'b0, trace_push} + {3'b0, trace_push_both};
  assign trace_room = trace_taken + {3'b0, next_records[0]} + {3'b0, next_records[1]} <= {1'b0, BUFFER_DEPTH};
  assign advance_next = (~next_valid | out_room) & trace_room;

  // We keep retire, which equals advance & valid[11], on its own flop so that the buffer writes do not load the enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      retire <= 1'b0;
    end else begin
      advance <= advance_next;
      retire <= advance_next & next_valid;
    end
  end

endmodule
