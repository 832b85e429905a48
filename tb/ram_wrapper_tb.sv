// Overwrite check of the three RAM wrappers on the project's macro models
module ram_wrapper_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDE = 0;
  localparam int NARROW = 1;
  localparam int QUEUE = 2;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Line-buffer macro, 256x256
  logic wide_enable = 1'b0;
  logic wide_write = 1'b0;
  logic [7:0] wide_address = '0;
  logic [255:0] wide_write_data = '0;
  logic [255:0] wide_read_data;

  ram_256x256 u_wide (
    .clk(clk),
    .enable(wide_enable),
    .write(wide_write),
    .address(wide_address),
    .write_data(wide_write_data),
    .read_data(wide_read_data)
  );

  // Line-buffer macro, 256x128
  logic narrow_enable = 1'b0;
  logic narrow_write = 1'b0;
  logic [7:0] narrow_address = '0;
  logic [127:0] narrow_write_data = '0;
  logic [127:0] narrow_read_data;

  ram_256x128 u_narrow (
    .clk(clk),
    .enable(narrow_enable),
    .write(narrow_write),
    .address(narrow_address),
    .write_data(narrow_write_data),
    .read_data(narrow_read_data)
  );

  // Trace queue register file, 64x64
  logic queue_read = 1'b0;
  logic [5:0] queue_read_address = '0;
  logic [63:0] queue_read_data;
  logic queue_write = 1'b0;
  logic [5:0] queue_write_address = '0;
  logic [63:0] queue_write_data = '0;

  regfile_64x64 u_queue (
    .clk(clk),
    .read(queue_read),
    .read_address(queue_read_address),
    .read_data(queue_read_data),
    .write(queue_write),
    .write_address(queue_write_address),
    .write_data(queue_write_data),
    .write_mask('1)
  );

  int errors = 0;
  int checks = 0;

  function automatic string macro_name(input int which);
    case (which)
      WIDE: return "ram_256x256";
      NARROW: return "ram_256x128";
      default: return "regfile_64x64";
    endcase
  endfunction

  function automatic logic [255:0] width_mask(input int which);
    case (which)
      WIDE: return '1;
      NARROW: return {128'd0, {128{1'b1}}};
      default: return {192'd0, {64{1'b1}}};
    endcase
  endfunction

  // One access, driven between falling edges
  task automatic access(input int which, input logic write, input int address, input logic [255:0] data);
    @(negedge clk);
    case (which)
      WIDE: begin
        wide_enable = 1'b1;
        wide_write = write;
        wide_address = address[7:0];
        wide_write_data = data;
      end
      NARROW: begin
        narrow_enable = 1'b1;
        narrow_write = write;
        narrow_address = address[7:0];
        narrow_write_data = data[127:0];
      end
      default: begin
        queue_read = !write;
        queue_read_address = address[5:0];
        queue_write = write;
        queue_write_address = address[5:0];
        queue_write_data = data[63:0];
      end
    endcase
    @(negedge clk);
    wide_enable = 1'b0;
    wide_write = 1'b0;
    narrow_enable = 1'b0;
    narrow_write = 1'b0;
    queue_read = 1'b0;
    queue_write = 1'b0;
  endtask

  // Read data is valid in the cycle after the read edge
  task automatic read_word(input int which, input int address, output logic [255:0] value);
    access(which, 1'b0, address, '0);
    case (which)
      WIDE: value = wide_read_data;
      NARROW: value = {128'd0, narrow_read_data};
      default: value = {192'd0, queue_read_data};
    endcase
  endtask

  task automatic expect_word(input int which, input int address, input string what, input logic [255:0] expected);
    logic [255:0] seen;

    read_word(which, address, seen);
    checks++;
    if ((seen & width_mask(which)) !== (expected & width_mask(which))) begin
      errors++;
      $display("%s address %0d, %s", macro_name(which), address, what);
      $display("expected %h", expected & width_mask(which));
      $display("seen     %h", seen & width_mask(which));
    end
  endtask

  task automatic overwrite(input int which, input int address, input int neighbour, input logic [255:0] pattern);
    logic [255:0] untouched;

    read_word(which, neighbour, untouched);
    access(which, 1'b1, address, pattern);
    expect_word(which, address, "word after the first write", pattern);
    access(which, 1'b1, address, ~pattern);
    expect_word(which, address, "complement written over it", ~pattern);
    expect_word(which, neighbour, "neighbour never written", untouched);
  endtask

  initial begin
    logic [255:0] pattern;

    pattern = {8{32'hA5C3_0F96}};
    for (int which = WIDE; which <= QUEUE; which++) begin
      overwrite(which, 0, 1, pattern);
      overwrite(which, which == QUEUE ? 63 : 255, which == QUEUE ? 62 : 254, {pattern[127:0], ~pattern[127:0]});
      overwrite(which, 37, 38, {4{64'h0123_4567_89AB_CDEF}});
    end

    $display("%0d reads checked, %0d wrong", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
