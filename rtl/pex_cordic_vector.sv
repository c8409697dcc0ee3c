// Vectoring CORDIC

module pex_cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               done,
  output logic [15:0]        magnitude,
  output logic               magnitude_clip,
  output logic [19:0]        angle
);

  // look up atan(2^-i), 2 pi = 2^20
  function automatic logic [19:0] arctan(input logic [3:0] index);
    case (index)
      4'd0:    arctan = 20'd131072;
      4'd1:    arctan = 20'd77376;
      4'd2:    arctan = 20'd40884;
      4'd3:    arctan = 20'd20753;
      4'd4:    arctan = 20'd10417;
      4'd5:    arctan = 20'd5213;
      4'd6:    arctan = 20'd2607;
      4'd7:    arctan = 20'd1304;
      4'd8:    arctan = 20'd652;
      4'd9:    arctan = 20'd326;
      4'd10:   arctan = 20'd163;
      4'd11:   arctan = 20'd81;
      4'd12:   arctan = 20'd41;
      4'd13:   arctan = 20'd20;
      4'd14:   arctan = 20'd10;
      default: arctan = 20'd5;
    endcase
  endfunction

  logic               busy;
  logic [3:0]         step;
  logic               finish;
  logic               gated_clk;
  logic signed [21:0] x;
  logic signed [21:0] y;
  logic [19:0]        z;
  logic signed [21:0] i_scaled;
  logic signed [21:0] q_scaled;
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic [17:0]        x_rounded;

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

  assign i_scaled = 22'(in_i) <<< 4;
  assign q_scaled = 22'(in_q) <<< 4;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // fold the left half plane onto the right, then rotate toward the x axis
  always_ff @(posedge gated_clk) begin
    if (start) begin
      if (in_i < 0) begin
        x <= -i_scaled;
        y <= -q_scaled;
        z <= 20'h80000;
      end else begin
        x <= i_scaled;
        y <= q_scaled;
        z <= 20'd0;
      end
    end else if (y >= 0) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      z <= z + arctan(step);
    end else begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      z <= z - arctan(step);
    end
  end

  // round and saturate the magnitude
  assign x_rounded = 18'((x + 22'sd8) >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      magnitude <= 16'd0;
      magnitude_clip <= 1'b0;
      angle <= 20'd0;
    end else begin
      done <= finish;
      if (finish) begin
        magnitude <= (x_rounded > 18'd65535) ? 16'hffff : x_rounded[15:0];
        magnitude_clip <= x_rounded > 18'd65535;
        angle <= z;
      end
    end
  end

endmodule
