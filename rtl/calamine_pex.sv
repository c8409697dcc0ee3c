// Calamine-PEX polar exciter

module calamine_pex #(
  parameter int N_STAGES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,

  input  logic        comp_valid,
  input  logic        comp_sym_start,
  input  logic [15:0] comp_i,
  input  logic [15:0] comp_q,
  output logic        comp_ready,

  input  logic        polar_strobe,
  output logic [15:0] polar_env,
  output logic [15:0] polar_phase,
  output logic        polar_valid,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int EVENTS = 10;

  logic               rst_n_core;
  logic               apb_rst_n_core;

  logic               ctrl_enable;
  logic [31:0]        levels;
  logic [EVENTS-1:0]  apb_events;
  logic [EVENTS-1:0]  events;
  logic               enable;
  logic               config_valid;
  logic [15:0]        config_floor;
  logic [15:0]        config_carrier;

  pex_pkg::sched_bus_t sched_west;
  pex_pkg::sched_bus_t sched_chain [N_STAGES + 1];
  logic [N_STAGES+1:1] strobe_chain;
  logic               strobe_error;
  logic               underrun_error;
  logic               sync_error;

  logic               sample_valid;
  logic [4:0]         sample_phase;
  logic [15:0]        sample_i;
  logic [15:0]        sample_q;

  logic [N_STAGES:0]  data_valid;
  logic [15:0]        data_env [N_STAGES + 1];
  logic [15:0]        data_i [N_STAGES + 1];
  logic [15:0]        data_q [N_STAGES + 1];
  logic               interp_clip;
  logic [5:1]         stage_clip;
  logic               output_clip;

  // Scan chains are stitched after placement, so scan_in is unused here.
  assign scan_out = 16'd0;

  // synchronize the resets
  pex_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_core)
  );

  pex_reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n_core)
  );

  // connect the register file
  pex_apb_regs #(
    .N_STAGES (N_STAGES)
  ) u_apb_regs (
    .apb_clk     (apb_pclk),
    .apb_rst_n   (apb_rst_n_core),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ctrl_enable (ctrl_enable),
    .levels      (levels),
    .events      (apb_events)
  );

  assign events = {strobe_error, sync_error, underrun_error, output_clip, stage_clip, interp_clip};

  pex_config_cdc #(
    .EVENTS (EVENTS)
  ) u_config_cdc (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .enable         (enable),
    .config_valid   (config_valid),
    .config_floor   (config_floor),
    .config_carrier (config_carrier),
    .events         (events),
    .apb_clk        (apb_pclk),
    .apb_rst_n      (apb_rst_n_core),
    .ctrl_enable    (ctrl_enable),
    .levels         (levels),
    .apb_events     (apb_events)
  );

  // start the schedule
  pex_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .strobe_in      (strobe_chain[1]),
    .enable         (enable),
    .config_valid   (config_valid),
    .config_floor   (config_floor),
    .config_carrier (config_carrier),
    .input_error    (underrun_error || sync_error),
    .sched_west     (sched_west),
    .sched_east     (sched_chain[0]),
    .strobe_error   (strobe_error)
  );

  // buffer and interpolate
  pex_input #(
    .N_STAGES (N_STAGES)
  ) u_input (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .sched_in       (sched_west),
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

  pex_interp u_interp (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .sched_in   (sched_west),
    .in_valid   (sample_valid),
    .in_phase   (sample_phase),
    .in_i       (sample_i),
    .in_q       (sample_q),
    .out_valid  (data_valid[0]),
    .out_i      (data_i[0]),
    .out_q      (data_q[0]),
    .clip_event (interp_clip)
  );

  assign data_env[0] = 16'd0;

  // chain the stages
  pex_stage #(
    .STAGE (1)
  ) u_stage_1 (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .sched_in   (sched_chain[0]),
    .sched_out  (sched_chain[1]),
    .strobe_in  (strobe_chain[2]),
    .strobe_out (strobe_chain[1]),
    .in_valid   (data_valid[0]),
    .in_env     (data_env[0]),
    .in_i       (data_i[0]),
    .in_q       (data_q[0]),
    .out_valid  (data_valid[1]),
    .out_env    (data_env[1]),
    .out_i      (data_i[1]),
    .out_q      (data_q[1]),
    .clip_event (stage_clip[1])
  );

  pex_stage #(
    .STAGE (2)
  ) u_stage_2 (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .sched_in   (sched_chain[1]),
    .sched_out  (sched_chain[2]),
    .strobe_in  (strobe_chain[3]),
    .strobe_out (strobe_chain[2]),
    .in_valid   (data_valid[1]),
    .in_env     (data_env[1]),
    .in_i       (data_i[1]),
    .in_q       (data_q[1]),
    .out_valid  (data_valid[2]),
    .out_env    (data_env[2]),
    .out_i      (data_i[2]),
    .out_q      (data_q[2]),
    .clip_event (stage_clip[2])
  );

  pex_stage #(
    .STAGE (3)
  ) u_stage_3 (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .sched_in   (sched_chain[2]),
    .sched_out  (sched_chain[3]),
    .strobe_in  (strobe_chain[4]),
    .strobe_out (strobe_chain[3]),
    .in_valid   (data_valid[2]),
    .in_env     (data_env[2]),
    .in_i       (data_i[2]),
    .in_q       (data_q[2]),
    .out_valid  (data_valid[3]),
    .out_env    (data_env[3]),
    .out_i      (data_i[3]),
    .out_q      (data_q[3]),
    .clip_event (stage_clip[3])
  );

  if (N_STAGES >= 4) begin : g_stage_4
    pex_stage #(
      .STAGE (4)
    ) u_stage_4 (
      .clk        (clk),
      .rst_n      (rst_n_core),
      .scan_en    (scan_en),
      .sched_in   (sched_chain[3]),
      .sched_out  (sched_chain[4]),
      .strobe_in  (strobe_chain[5]),
      .strobe_out (strobe_chain[4]),
      .in_valid   (data_valid[3]),
      .in_env     (data_env[3]),
      .in_i       (data_i[3]),
      .in_q       (data_q[3]),
      .out_valid  (data_valid[4]),
      .out_env    (data_env[4]),
      .out_i      (data_i[4]),
      .out_q      (data_q[4]),
      .clip_event (stage_clip[4])
    );
  end else begin : g_no_stage_4
    assign stage_clip[4] = 1'b0;
  end

  if (N_STAGES >= 5) begin : g_stage_5
    pex_stage #(
      .STAGE (5)
    ) u_stage_5 (
      .clk        (clk),
      .rst_n      (rst_n_core),
      .scan_en    (scan_en),
      .sched_in   (sched_chain[4]),
      .sched_out  (sched_chain[5]),
      .strobe_in  (strobe_chain[6]),
      .strobe_out (strobe_chain[5]),
      .in_valid   (data_valid[4]),
      .in_env     (data_env[4]),
      .in_i       (data_i[4]),
      .in_q       (data_q[4]),
      .out_valid  (data_valid[5]),
      .out_env    (data_env[5]),
      .out_i      (data_i[5]),
      .out_q      (data_q[5]),
      .clip_event (stage_clip[5])
    );
  end else begin : g_no_stage_5
    assign stage_clip[5] = 1'b0;
  end

  // drive the east port
  pex_output u_output (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .scan_en      (scan_en),
    .sched_in     (sched_chain[N_STAGES]),
    .in_valid     (data_valid[N_STAGES]),
    .in_env       (data_env[N_STAGES]),
    .in_i         (data_i[N_STAGES]),
    .in_q         (data_q[N_STAGES]),
    .polar_strobe (polar_strobe),
    .strobe_west  (strobe_chain[N_STAGES + 1]),
    .polar_env    (polar_env),
    .polar_phase  (polar_phase),
    .polar_valid  (polar_valid),
    .clip_event   (output_clip)
  );

endmodule
