// Line buffer and window builder of one tile.
// Each incoming column pair reads the stored word of its column, and the word's four older rows of p with the pair as the newest row make the window for centre row r-2.
// Pairs alternate between two banks, and each word goes back to its bank three cycles after its read, one row on.
// A read waits for its input pair and room in the window registers, and never comes exactly two cycles after the
// read before it, which keeps every write-back off its bank's reads; so the read pipeline never stalls.
module feeder
  import fdtd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Configuration in the tile's map
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [SIZE_BITS-1:0]     cfg_size,

  // Column pairs from the west
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [PAIR_BITS-1:0]     in_data,

  // Window column pairs to the tile
  output logic                     window_valid,
  input  logic                     window_ready,
  output logic [WINDOW_BITS-1:0]   window_data
);

  localparam int BANKS = 2;
  localparam int PAIR_INDEX_BITS = SIZE_BITS - 2;
  localparam int ADDRESS_BITS = PAIR_INDEX_BITS - 1;

  logic pair_valid;
  logic pair_taken;
  logic [PAIR_BITS-1:0] pair;
  logic [PAIR_INDEX_BITS-1:0] pair_last;
  logic [SIZE_BITS-1:0] height;
  logic [SIZE_BITS-1:0] row_end;
  logic size_write;
  logic [PAIR_INDEX_BITS-1:0] column;
  logic [SIZE_BITS-1:0] row;
  logic generated;
  logic sends;
  logic gap_two;
  logic [1:0] held;
  logic window_taken;
  logic has_room;
  logic read;
  logic [BANKS-1:0] read_bank;
  logic [BANKS-1:0] read_bank_d1;
  logic [BANKS-1:0] read_bank_d2;
  logic [BANKS-1:0] read_bank_d3;
  logic sends_d1;
  logic [ADDRESS_BITS-1:0] address_d1;
  logic [ADDRESS_BITS-1:0] address_d2;
  logic [ADDRESS_BITS-1:0] address_d3;
  logic [PAIR_BITS-1:0] incoming;
  logic [BANKS-1:0] pending;
  logic head;
  logic [WINDOW_BITS-1:0] window [BANKS];

  // Receive buffer
  stream_buffer #(
    .WIDTH(PAIR_BITS)
  ) u_input_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(pair_valid),
    .out_ready(pair_taken),
    .out_data(pair)
  );

  // Frame size
  assign size_write = cfg_valid & (cfg_addr == CFG_WIDTH | cfg_addr == CFG_HEIGHT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_last <= PAIR_INDEX_BITS'(MAX_WIDTH / 2 - 1);
      height <= SIZE_BITS'(MAX_HEIGHT);
      row_end <= SIZE_BITS'(MAX_HEIGHT + 1);
    end else if (cfg_valid && cfg_addr == CFG_WIDTH) begin
      pair_last <= PAIR_INDEX_BITS'(cfg_size[SIZE_BITS-1:1] - 10'd1);
    end else if (cfg_valid && cfg_addr == CFG_HEIGHT) begin
      height <= cfg_size;
      row_end <= cfg_size + 11'd1;
    end
  end

  // Position of the next read
  assign generated = row >= height;
  assign sends = row >= SIZE_BITS'(2);

  always_ff @(posedge clk) begin
    if (!rst_n || size_write) begin
      column <= '0;
      row <= '0;
    end else if (read) begin
      if (column == pair_last) begin
        column <= '0;
        row <= row == row_end ? '0 : row + 11'd1;
      end else begin
        column <= column + 9'd1;
      end
    end
  end

  // Read issue
  // A window read needs room for its window next to the window in flight and
  // those the registers hold, less the one the tile takes this cycle. A read of
  // rows 0 and 1 waits until every window has gone, so it overwrites none.
  // Reads alternate banks, and a bank's write-back comes three cycles after its
  // read, so it would meet that bank's next read only if two reads in a row were
  // one and two cycles apart, in either order. A read therefore comes one cycle
  // after the previous read or three or more, never two: after a stall of any
  // length the reads run at one a cycle again, and no cycle is lost at full rate.
  assign gap_two = (|read_bank_d2) & ~(|read_bank_d1);
  assign window_taken = window_valid & window_ready;
  assign held = {1'b0, pending[0]} + {1'b0, pending[1]} + {1'b0, sends_d1};
  assign has_room = sends ? held < 2'd2 | (held == 2'd2 & window_taken) : held == 2'd0;
  assign read = ~gap_two & (pair_valid | generated) & has_room;
  assign read_bank = {read & column[0], read & ~column[0]};
  assign pair_taken = read & ~generated;

  // Read pipeline, write-back three cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_d1 <= '0;
      read_bank_d2 <= '0;
      read_bank_d3 <= '0;
      sends_d1 <= 1'b0;
    end else begin
      read_bank_d1 <= read_bank;
      read_bank_d2 <= read_bank_d1;
      read_bank_d3 <= read_bank_d2;
      sends_d1 <= read & sends;
    end
  end

  always_ff @(posedge clk) begin
    address_d1 <= column[PAIR_INDEX_BITS-1:1];
    address_d2 <= address_d1;
    address_d3 <= address_d2;
  end

  // Pair of the read, as model words, p_old and p
  // Only p of a generated row ever reaches a window, so we zero just those bits.
  always_ff @(posedge clk) begin
    incoming <= {pair[127:112], pair[63:48], pair[111:88], pair[47:24],
                 pair[87:64] & {P_BITS{~generated}}, pair[23:0] & {P_BITS{~generated}}};
  end

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    feeder_bank u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .read(read_bank[b]),
      .write(read_bank_d3[b]),
      .read_address(column[PAIR_INDEX_BITS-1:1]),
      .write_address(address_d3),
      .capture(read_bank_d1[b]),
      .incoming(incoming),
      .window(window[b])
    );
  end

`ifndef SYNTHESIS
  // The bank check holds from the first reset on. Before it the registers, and in a gate-level top the reset
  // pipeline, start unknown, so a flag with a start value holds it off until a reset has been seen.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A bank never reads and writes back in one cycle
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(read_bank[b] && read_bank_d3[b]));
  end
`endif

  // Window registers, sent in read order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      head <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        pending[b] <= (read_bank_d1[b] & sends_d1) | (pending[b] & ~(window_taken & head == 1'(b)));
      end
      head <= head ^ window_taken;
    end
  end

  assign window_valid = pending[head];
  assign window_data = window[head];

endmodule
