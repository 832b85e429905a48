// Configuration beat decoder.
// A tagged beat waits in the receive buffer while we put its fields on the configuration bus, one write a cycle.
// The beat leaves the buffer with its last write, and a done pulse goes with that write to ingest.
module cfg_decode
  import fdtd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Tagged beats from ingest
  input  logic                           beat_valid,
  output logic                           beat_ready,
  input  logic [1:0]                     beat_kind,
  input  logic [SLOTS*CFG_DATA_BITS-1:0] beat_fields,

  // Configuration bus
  output logic                           cfg_valid,
  output logic [CFG_ADDR_BITS-1:0]       cfg_addr,
  output logic [CFG_DATA_BITS-1:0]       cfg_data,
  output logic                           writes_done
);

  localparam int FIELD_BITS = D_BITS;
  localparam int FIELDS = PROFILE_ENTRIES / 2;
  localparam int BEAT_BITS = 2 + SLOTS * CFG_DATA_BITS;

  localparam logic [1:0] KIND_SIZE = 2'd0;
  localparam logic [1:0] KIND_SOURCE = 2'd1;
  localparam logic [1:0] KIND_PROFILE_LOW = 2'd2;

  logic held;
  logic finished;
  logic [BEAT_BITS-1:0] beat;
  logic [1:0] kind;
  logic [FIELD_BITS-1:0] field [FIELDS];
  logic [3:0] index;
  logic last_write;
  logic [CFG_ADDR_BITS-1:0] addr;
  logic [CFG_DATA_BITS-1:0] data;
  logic [FIELD_BITS-1:0] entry;
  logic [FIELD_BITS-1:0] sample_low;
  logic [FIELD_BITS-1:0] sample_high;

  // Receive buffer
  stream_buffer #(
    .WIDTH(BEAT_BITS)
  ) u_beat_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_data({beat_kind, beat_fields}),
    .out_valid(held),
    .out_ready(finished),
    .out_data(beat)
  );

  assign kind = beat[BEAT_BITS-1 -: 2];

  for (genvar i = 0; i < FIELDS; i++) begin : g_field
    assign field[i] = beat[FIELD_BITS*i +: FIELD_BITS];
  end

  // Write sequence
  always_comb begin
    case (kind)
      KIND_SIZE: last_write = index == 4'd2;
      KIND_SOURCE: last_write = index == 4'd7;
      default: last_write = index == 4'd15;
    endcase
  end

  assign finished = held & last_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= 4'd0;
      cfg_valid <= 1'b0;
      writes_done <= 1'b0;
    end else begin
      index <= finished ? 4'd0 : index + {3'd0, held};
      cfg_valid <= held;
      writes_done <= finished;
    end
  end

  // Field select
  assign entry = field[index];
  assign sample_low = field[{index[2:0], 1'b0}];
  assign sample_high = field[{index[2:0], 1'b1}];

  always_comb begin
    case (kind)
      KIND_SIZE: begin
        addr = CFG_WIDTH + CFG_ADDR_BITS'(index[1:0]);
        case (index[1:0])
          2'd0: data = {13'd0, beat[10:2], 2'd0};
          2'd1: data = {13'd0, beat[26:16]};
          default: data = {4'd0, beat[51:32]};
        endcase
      end
      KIND_SOURCE: begin
        addr = CFG_SOURCE_BASE + CFG_ADDR_BITS'(index[2:0]);
        data = {sample_high, sample_low};
      end
      KIND_PROFILE_LOW: begin
        addr = CFG_ADDR_BITS'(index);
        data = {12'd0, entry};
      end
      default: begin
        addr = CFG_ADDR_BITS'(FIELDS) + CFG_ADDR_BITS'(index);
        data = {12'd0, entry};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    cfg_addr <= addr;
    cfg_data <= data;
  end

endmodule
