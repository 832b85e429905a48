// One line-buffer bank of a feeder, its read register and its write-back word
module feeder_bank
  import fdtd_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   read,
  input  logic                   write,
  input  logic [7:0]             read_address,
  input  logic [7:0]             write_address,
  input  logic                   capture,
  input  logic [PAIR_BITS-1:0]   incoming,
  output logic [WINDOW_BITS-1:0] window
);

  localparam int ROW_BITS = 2 * P_BITS;
  localparam int ROW_MODEL_BITS = 2 * MODEL_BITS;
  localparam int WORD_BITS = 256;
  localparam int OLD_WORD_BITS = 128;

  logic [7:0] address;
  logic [WORD_BITS-1:0] word_read;
  logic [WORD_BITS-1:0] word_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [OLD_WORD_BITS-1:0] old_word_read;
  // verilator lint_on UNUSEDSIGNAL
  logic [OLD_WORD_BITS-1:0] old_word_write;
  logic capture_clk;
  logic [WORD_BITS-1:0] word;
  logic [2*ROW_BITS-1:0] old_word;
  logic [ROW_MODEL_BITS-1:0] pair_model;
  logic [ROW_BITS-1:0] pair_p_old;
  logic [ROW_BITS-1:0] pair_p;

  // Macros
  assign address = write ? write_address : read_address;

  ram_256x256 u_word (
    .clk(clk),
    .enable(read | write),
    .write(write),
    .address(address),
    .write_data(word_write),
    .read_data(word_read)
  );

  ram_256x128 u_old_word (
    .clk(clk),
    .enable(read | write),
    .write(write),
    .address(address),
    .write_data(old_word_write),
    .read_data(old_word_read)
  );

  // Read register and the pair that goes with it
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= word_read;
    old_word <= old_word_read[2*ROW_BITS-1:0];
    {pair_model, pair_p_old, pair_p} <= incoming;
  end

  // Write-back word, one row on
  assign word_write = {pair_model, word[255:224], pair_p, word[191:48]};
  assign old_word_write = {32'd0, pair_p_old, old_word[95:48]};

  // Window for centre row r-2
  assign window = {word[223:192], old_word[47:0], pair_p, word[191:0]};

endmodule
