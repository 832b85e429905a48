// Round half to even by SHIFT bits, then saturate to OUT_BITS
module lane_round #(
  parameter int IN_BITS = 45,
  parameter int SHIFT = 14,
  parameter int OUT_BITS = 31
) (
  input  logic signed [IN_BITS-1:0]  value,
  output logic signed [OUT_BITS-1:0] result
);

  localparam int QUOTIENT_BITS = IN_BITS - SHIFT;
  localparam logic signed [OUT_BITS-1:0] MAXIMUM = {1'b0, {(OUT_BITS - 1){1'b1}}};
  localparam logic signed [OUT_BITS-1:0] MINIMUM = {1'b1, {(OUT_BITS - 1){1'b0}}};

  logic signed [QUOTIENT_BITS-1:0] quotient;
  logic round_up;
  logic signed [QUOTIENT_BITS:0] rounded;
  logic [QUOTIENT_BITS-OUT_BITS+1:0] upper;
  logic fits;

  // Half to even
  assign quotient = value[IN_BITS-1:SHIFT];
  assign round_up = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);
  assign rounded = (QUOTIENT_BITS + 1)'(quotient) + (QUOTIENT_BITS + 1)'(round_up);

  // Saturation
  assign upper = rounded[QUOTIENT_BITS:OUT_BITS-1];
  assign fits = (&upper) | ~(|upper);
  assign result = fits ? rounded[OUT_BITS-1:0] : (rounded[QUOTIENT_BITS] ? MINIMUM : MAXIMUM);

endmodule
