// Interpolator delay line

module pex_interp_line #(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  shift,
  input  logic                  clear,
  input  logic [15:0]           in_i,
  input  logic [15:0]           in_q,
  output logic [16*DEPTH-1:0]   taps_i,
  output logic [16*DEPTH-1:0]   taps_q
);

  logic gated_clk;

  // clock the line only to shift or clear it
  pex_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift || clear),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // shift in at the low end
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_i <= '0;
      taps_q <= '0;
    end else if (clear) begin
      taps_i <= '0;
      taps_q <= '0;
    end else begin
      taps_i <= {taps_i[16*DEPTH-17:0], in_i};
      taps_q <= {taps_q[16*DEPTH-17:0], in_q};
    end
  end

endmodule
