// Clip event counter

module pex_apb_counter (
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       clear,
  input  logic       event_pulse,
  output logic [7:0] count
);

  // clear first, then count, stopping at 255
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      count <= 8'd0;
    end else if (clear) begin
      count <= {7'd0, event_pulse};
    end else if (event_pulse && count != 8'hff) begin
      count <= count + 8'd1;
    end
  end

endmodule
