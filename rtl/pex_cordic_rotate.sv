// Rotation CORDIC

module pex_cordic_rotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [19:0]        angle,
  output logic               done,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // start vector length, 16384 with four guard bits
  localparam logic signed [21:0] RADIUS = 22'sd262144;
  localparam logic signed [20:0] QUARTER = 21'sd262144;
  localparam logic signed [20:0] HALF = 21'sd524288;

  // look up atan(2^-i), 2 pi = 2^20
  function automatic logic signed [20:0] arctan(input logic [3:0] index);
    case (index)
      4'd0:    arctan = 21'sd131072;
      4'd1:    arctan = 21'sd77376;
      4'd2:    arctan = 21'sd40884;
      4'd3:    arctan = 21'sd20753;
      4'd4:    arctan = 21'sd10417;
      4'd5:    arctan = 21'sd5213;
      4'd6:    arctan = 21'sd2607;
      4'd7:    arctan = 21'sd1304;
      4'd8:    arctan = 21'sd652;
      4'd9:    arctan = 21'sd326;
      4'd10:   arctan = 21'sd163;
      4'd11:   arctan = 21'sd81;
      4'd12:   arctan = 21'sd41;
      4'd13:   arctan = 21'sd20;
      4'd14:   arctan = 21'sd10;
      default: arctan = 21'sd5;
    endcase
  endfunction

  // round to nearest, ties away from zero, then saturate
  function automatic logic signed [15:0] narrow(input logic signed [21:0] value);
    logic signed [21:0] biased;
    logic signed [17:0] rounded;
    biased = value + (value < 0 ? 22'sd7 : 22'sd8);
    rounded = 18'(biased >>> 4);
    if (rounded > 18'sd32767)
      narrow = 16'sh7fff;
    else if (rounded < -18'sd32768)
      narrow = -16'sh8000;
    else
      narrow = 16'(rounded);
  endfunction

  logic               busy;
  logic [3:0]         step;
  logic               finish;
  logic               gated_clk;
  logic signed [21:0] x;
  logic signed [21:0] y;
  logic signed [20:0] w;
  logic signed [20:0] angle_signed;
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;

  // count the micro-rotations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      finish <= 1'b0;
    end else begin
      finish <= busy && step == 4'd15 && !start;
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        busy <= step != 4'd15;
        step <= step + 4'd1;
      end
    end
  end

  // gate the iteration registers while idle
  pex_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign angle_signed = 21'($signed(angle));

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // fold the angle into a quarter turn either side, then rotate
  always_ff @(posedge gated_clk) begin
    if (start) begin
      y <= 22'sd0;
      if (angle_signed > QUARTER) begin
        x <= -RADIUS;
        w <= angle_signed - HALF;
      end else if (angle_signed < -QUARTER) begin
        x <= -RADIUS;
        w <= angle_signed + HALF;
      end else begin
        x <= RADIUS;
        w <= angle_signed;
      end
    end else if (w >= 0) begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      w <= w - arctan(step);
    end else begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      w <= w + arctan(step);
    end
  end

  // round and saturate the phasor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      out_i <= 16'sd0;
      out_q <= 16'sd0;
    end else begin
      done <= finish;
      if (finish) begin
        out_i <= narrow(x);
        out_q <= narrow(y);
      end
    end
  end

endmodule
