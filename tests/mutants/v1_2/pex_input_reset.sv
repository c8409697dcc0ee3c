// Input buffer behind the compute reset

module pex_input_reset (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  pex_pkg::sched_bus_t sched_in,
  input  logic                enable,
  input  logic                comp_valid,
  input  logic                comp_sym_start,
  input  logic [15:0]         comp_i,
  input  logic [15:0]         comp_q,
  output logic                comp_ready,
  output logic                sample_valid,
  output logic [4:0]          sample_phase,
  output logic [15:0]         sample_i,
  output logic [15:0]         sample_q,
  output logic                underrun_error,
  output logic                sync_error
);

  logic rst_n_core;

  // Hold test mode off, so that every reset of the input buffer spans clock
  // edges as in calamine_pex. Scan enable stays free and may open the gates.
  pex_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n_core)
  );

  pex_input u_input (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .sched_in       (sched_in),
    .enable         (enable),
    .comp_valid     (comp_valid),
    .comp_sym_start (comp_sym_start),
    .comp_i         (comp_i),
    .comp_q         (comp_q),
    .comp_ready     (comp_ready),
    .sample_valid   (sample_valid),
    .sample_phase   (sample_phase),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .underrun_error (underrun_error),
    .sync_error     (sync_error)
  );

endmodule
