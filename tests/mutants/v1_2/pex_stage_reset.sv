// Iteration stage behind the compute reset

module pex_stage_reset #(
  parameter int STAGE = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  pex_pkg::sched_bus_t sched_in,
  output pex_pkg::sched_bus_t sched_out,
  input  logic                strobe_in,
  output logic                strobe_out,
  input  logic                in_valid,
  input  logic [15:0]         in_env,
  input  logic [15:0]         in_i,
  input  logic [15:0]         in_q,
  output logic                out_valid,
  output logic [15:0]         out_env,
  output logic [15:0]         out_i,
  output logic [15:0]         out_q,
  output logic                clip_event
);

  logic rst_n_core;

  // Hold test mode off, so that every reset of the stage spans clock edges
  // as in calamine_pex. The schedule and the samples are free inputs.
  pex_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n_core)
  );

  pex_stage #(
    .STAGE (STAGE)
  ) u_stage (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .sched_in   (sched_in),
    .sched_out  (sched_out),
    .strobe_in  (strobe_in),
    .strobe_out (strobe_out),
    .in_valid   (in_valid),
    .in_env     (in_env),
    .in_i       (in_i),
    .in_q       (in_q),
    .out_valid  (out_valid),
    .out_env    (out_env),
    .out_i      (out_i),
    .out_q      (out_q),
    .clip_event (clip_event)
  );

endmodule
