// Stage filter multiply-accumulate

module pex_stage_mac #(
  parameter bit SIGNED_DATA = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic [17:0] coefficient,
  input  logic        accumulate,
  input  logic        clear,
  input  logic        finish,
  output logic [15:0] result,
  output logic        clip
);

  logic signed [17:0] sum_next;
  logic signed [17:0] sum;
  logic signed [17:0] coefficient_held;
  logic signed [26:0] product_low;
  logic signed [26:0] product_high;
  logic signed [41:0] product;
  logic signed [41:0] accumulator;
  logic signed [41:0] accumulator_base;
  logic signed [41:0] accumulator_biased;
  logic signed [24:0] rounded;

  // add the symmetric pair, unsigned or signed 17 bit
  always_comb begin
    if (SIGNED_DATA)
      sum_next = 18'($signed(operand_a)) + 18'($signed(operand_b));
    else
      sum_next = 18'(operand_a) + 18'(operand_b);
  end

  // register the pair sum and its coefficient
  always_ff @(posedge clk) begin
    sum <= sum_next;
    coefficient_held <= coefficient;
  end

  // split the 18x18 multiply on the coefficient at bit 9
  always_ff @(posedge clk) begin
    product_low <= 27'(sum * $signed({1'b0, coefficient_held[8:0]}));
    product_high <= 27'(sum * $signed(coefficient_held[17:9]));
  end

  // add the halves into the accumulator
  assign product = (42'(product_high) <<< 9) + 42'(product_low);
  assign accumulator_base = clear ? 42'sd0 : accumulator;

  always_ff @(posedge clk) begin
    if (accumulate)
      accumulator <= accumulator_base + product;
  end

  // round to nearest, ties away from zero
  assign accumulator_biased = accumulator + (accumulator < 0 ? 42'sd65535 : 42'sd65536);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rounded <= 25'sd0;
    else if (finish)
      rounded <= 25'(accumulator_biased >>> 17);
  end

  // saturate the result
  always_comb begin
    if (SIGNED_DATA) begin
      clip = rounded > 25'sd32767 || rounded < -25'sd32768;
      if (rounded > 25'sd32767)
        result = 16'h7fff;
      else if (rounded < -25'sd32768)
        result = 16'h8000;
      else
        result = rounded[15:0];
    end else begin
      clip = rounded > 25'sd65535 || rounded < 0;
      if (rounded > 25'sd65535)
        result = 16'hffff;
      else if (rounded < 0)
        result = 16'h0000;
      else
        result = rounded[15:0];
    end
  end

endmodule
