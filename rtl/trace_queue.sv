// Record queue at the east end.
// Records wait in the 64-entry register file, and a read lands one cycle later in the output register or, when that is still full, in the prefetch register.
// We read only when both registers can take the record, counting the read in flight, so the trace stream runs at one record a cycle from registers.
module trace_queue
  import fdtd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Record link from slot 7
  input  logic                   link_valid,
  output logic                   link_ready,
  input  logic [RECORD_BITS-1:0] link_data,

  // Trace stream
  output logic                   trc_valid,
  input  logic                   trc_ready,
  output logic [RECORD_BITS-1:0] trc_data
);

  localparam int DEPTH = 64;
  localparam int POINTER_BITS = 6;
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic write;
  logic read;
  logic read_d1;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [RECORD_BITS-1:0] read_data;
  logic prefetch_valid;
  logic [RECORD_BITS-1:0] prefetch_data;
  logic taken;
  logic output_free;
  logic [1:0] held;
  logic has_room;
  logic output_clk;
  logic prefetch_clk;

  // Storage
  assign write = link_valid & link_ready;

  regfile_64x64 u_storage (
    .clk(clk),
    .read(read),
    .read_address(read_pointer),
    .read_data(read_data),
    .write(write),
    .write_address(write_pointer),
    .write_data(link_data),
    .write_mask({RECORD_BITS{1'b1}})
  );

  // Read issue
  assign taken = trc_valid & trc_ready;
  assign held = {1'b0, trc_valid} + {1'b0, prefetch_valid} + {1'b0, read_d1};
  assign has_room = held < 2'd2 | (held == 2'd2 & taken);
  assign read = count != '0 & has_room;

  // Pointers and count
  assign count_next = count + COUNT_BITS'(write) - COUNT_BITS'(read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      link_ready <= 1'b0;
      read_d1 <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write);
      read_pointer <= read_pointer + POINTER_BITS'(read);
      count <= count_next;
      link_ready <= count_next != COUNT_BITS'(DEPTH);
      read_d1 <= read;
    end
  end

  // Output and prefetch registers
  assign output_free = ~trc_valid | trc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trc_valid <= 1'b0;
      prefetch_valid <= 1'b0;
    end else if (output_free) begin
      trc_valid <= prefetch_valid | read_d1;
      prefetch_valid <= prefetch_valid & read_d1;
    end else begin
      prefetch_valid <= prefetch_valid | read_d1;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_free & (prefetch_valid | read_d1)),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  clock_gate u_prefetch_gate (
    .clk(clk),
    .enable(read_d1 & (prefetch_valid | ~output_free)),
    .test_enable(scan_en),
    .gated_clk(prefetch_clk)
  );

  always_ff @(posedge output_clk) begin
    trc_data <= prefetch_valid ? prefetch_data : read_data;
  end

  always_ff @(posedge prefetch_clk) begin
    prefetch_data <= read_data;
  end

endmodule
