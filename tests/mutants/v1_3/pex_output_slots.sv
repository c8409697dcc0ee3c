// Output unit behind the schedule and the stage registers

module pex_output_slots #(
  parameter int N_STAGES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        polar_strobe,
  input  logic        enable,
  input  logic        config_valid,
  input  logic [15:0] config_floor,
  input  logic [15:0] config_carrier,
  input  logic        input_error,
  input  logic        in_valid,
  input  logic [15:0] in_env,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic [15:0] polar_env,
  output logic [15:0] polar_phase,
  output logic        polar_valid,
  output logic        clip_event,
  output logic        strobe_error
);

  logic                rst_n_core;
  pex_pkg::sched_bus_t sched_chain [N_STAGES + 1];
  logic [N_STAGES+1:1] strobe_chain;

  // Hold test mode off, so that every reset spans clock edges as in
  // calamine_pex. The samples of the last stage are free inputs.
  pex_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n_core)
  );

  pex_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .strobe_in      (strobe_chain[1]),
    .enable         (enable),
    .config_valid   (config_valid),
    .config_floor   (config_floor),
    .config_carrier (config_carrier),
    .input_error    (input_error),
    .sched_west     (),
    .sched_east     (sched_chain[0]),
    .strobe_error   (strobe_error)
  );

  // Stand in for the stage columns, each of which passes the strobe west
  // and the schedule east through one register with these reset values.
  for (genvar stage = 1; stage <= N_STAGES; stage++) begin : g_column
    pex_pkg::sched_bus_t sched_q;
    logic                strobe_q;

    always_ff @(posedge clk or negedge rst_n_core) begin
      if (!rst_n_core) begin
        strobe_q <= 1'b0;
        sched_q.slot_start <= 1'b0;
        sched_q.slot_cycle <= 7'd127;
        sched_q.flush <= 1'b0;
        sched_q.tap <= 7'(pex_pkg::TAP_NONE);
        sched_q.coef <= 36'd0;
        sched_q.floor <= 16'd0;
        sched_q.carrier <= 16'd0;
      end else begin
        strobe_q <= strobe_chain[stage + 1];
        sched_q <= sched_chain[stage - 1];
      end
    end

    assign strobe_chain[stage] = strobe_q;
    assign sched_chain[stage] = sched_q;
  end

  pex_output u_output (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .scan_en      (scan_en),
    .sched_in     (sched_chain[N_STAGES]),
    .in_valid     (in_valid),
    .in_env       (in_env),
    .in_i         (in_i),
    .in_q         (in_q),
    .polar_strobe (polar_strobe),
    .strobe_west  (strobe_chain[N_STAGES + 1]),
    .polar_env    (polar_env),
    .polar_phase  (polar_phase),
    .polar_valid  (polar_valid),
    .clip_event   (clip_event)
  );

endmodule
