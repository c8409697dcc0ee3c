// Output unit and east port

module pex_output (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  pex_pkg::sched_bus_t sched_in,
  input  logic                in_valid,
  input  logic [15:0]         in_env,
  input  logic [15:0]         in_i,
  input  logic [15:0]         in_q,
  input  logic                polar_strobe,
  output logic                strobe_west,
  output logic [15:0]         polar_env,
  output logic [15:0]         polar_phase,
  output logic                polar_valid,
  output logic                clip_event
);

  localparam logic [6:0] CYCLE_LAST = 7'd127;
  localparam logic [6:0] CYCLE_TAKE = 7'd12;
  localparam logic [6:0] CYCLE_SCALE = 7'd13;
  localparam logic [15:0] FLOOR_RESET = 16'h0200;
  localparam logic [15:0] CARRIER_RESET = 16'h8000;
  localparam logic [6:0] GAP_MIN = 7'(pex_pkg::SLOT_MIN_CYCLES);

  // The slot result is taken at this cycle, after the CORDIC (done at most
  // 20 cycles after cycle 12) and the scaling pipeline have finished. The
  // port loads it about 85 cycles into the slot or later, so it is complete.
  localparam logic [6:0] CYCLE_RESULT = 7'd40;

  logic [6:0]  slot_cycle;
  logic        flush;
  logic [15:0] floor;
  logic [15:0] carrier;
  logic        unused_bus;

  logic        sample_valid;
  logic [15:0] sample_env;
  logic        cordic_start;
  logic        cordic_done;
  logic [15:0] cordic_magnitude;
  logic        cordic_clip;
  logic [19:0] cordic_angle;
  logic        unused_cordic;

  logic        operand_is_sample;
  logic [15:0] operand;
  logic [15:0] operand_carrier;
  logic        partial_is_sample;
  logic [23:0] partial_low;
  logic [23:0] partial_high;
  logic        sum_is_sample;
  logic [16:0] sum;
  logic [15:0] scaled;
  logic [15:0] sample_scaled;
  logic        sample_clip;
  logic [15:0] idle_env;

  logic        result_valid;
  logic [15:0] result_env;
  logic [15:0] result_phase;

  logic        strobe_east;
  logic [6:0]  gap;
  logic        strobe_early;
  logic        load_sample;

  // copy the schedule locally
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= CYCLE_LAST;
      flush <= 1'b0;
      floor <= FLOOR_RESET;
      carrier <= CARRIER_RESET;
    end else begin
      slot_cycle <= sched_in.slot_cycle;
      flush <= sched_in.flush;
      floor <= sched_in.floor;
      carrier <= sched_in.carrier;
    end
  end

  assign unused_bus = ^{sched_in.slot_start, sched_in.tap, sched_in.coef};

  // take the last stage's sample
  assign cordic_start = slot_cycle == CYCLE_TAKE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_env <= 16'd0;
    end else begin
      if (flush) begin
        sample_valid <= 1'b0;
      end else if (cordic_start) begin
        sample_valid <= in_valid;
      end
      if (cordic_start) begin
        sample_env <= in_env;
      end
    end
  end

  // find the phase
  pex_cordic_vector u_cordic (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (cordic_start),
    .in_i           (in_i),
    .in_q           (in_q),
    .done           (cordic_done),
    .magnitude      (cordic_magnitude),
    .magnitude_clip (cordic_clip),
    .angle          (cordic_angle)
  );

  assign unused_cordic = ^{cordic_done, cordic_magnitude, cordic_clip};

  // Scale FLOOR in every cycle but one, which scales the floored sample, so
  // that the invalid envelope is always ready for the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_is_sample <= 1'b0;
      operand <= 16'd0;
      operand_carrier <= 16'd0;
    end else begin
      operand_is_sample <= slot_cycle == CYCLE_SCALE;
      operand_carrier <= carrier;
      if (slot_cycle == CYCLE_SCALE && sample_env > floor) begin
        operand <= sample_env;
      end else begin
        operand <= floor;
      end
    end
  end

  // multiply by each byte of CARRIER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_is_sample <= 1'b0;
      partial_low <= 24'd0;
      partial_high <= 24'd0;
    end else begin
      partial_is_sample <= operand_is_sample;
      partial_low <= operand * operand_carrier[7:0];
      partial_high <= operand * operand_carrier[15:8];
    end
  end

  // add the halves, round and drop 15 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_is_sample <= 1'b0;
      sum <= 17'd0;
    end else begin
      sum_is_sample <= partial_is_sample;
      sum <= 17'(({8'd0, partial_low} + {partial_high, 8'd0} + 32'h0000_4000) >> 15);
    end
  end

  // saturate to 16 bits
  assign scaled = sum[16] ? 16'hffff : sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_scaled <= 16'd0;
      sample_clip <= 1'b0;
      idle_env <= 16'd0;
    end else if (sum_is_sample) begin
      sample_scaled <= scaled;
      sample_clip <= sum[16];
    end else begin
      idle_env <= scaled;
    end
  end

  // hold the slot result for the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_env <= 16'd0;
      result_phase <= 16'd0;
      clip_event <= 1'b0;
    end else begin
      clip_event <= 1'b0;
      if (flush) begin
        result_valid <= 1'b0;
      end else if (slot_cycle == CYCLE_RESULT) begin
        result_valid <= sample_valid;
        clip_event <= sample_valid & sample_clip;
      end
      if (slot_cycle == CYCLE_RESULT) begin
        result_env <= sample_scaled;
        result_phase <= 16'((cordic_angle + 20'd8) >> 4);
      end
    end
  end

  // register the strobe and time the gap since the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_east <= 1'b0;
      gap <= GAP_MIN;
    end else begin
      strobe_east <= polar_strobe;
      if (strobe_east) begin
        gap <= 7'd1;
      end else if (gap != GAP_MIN) begin
        gap <= gap + 7'd1;
      end
    end
  end

  assign strobe_west = strobe_east;
  assign strobe_early = gap != GAP_MIN;
  assign load_sample = result_valid & ~strobe_early;

  // load the port, invalid for an early strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      polar_valid <= 1'b0;
      polar_env <= 16'd0;
      polar_phase <= 16'd0;
    end else if (strobe_east) begin
      polar_valid <= load_sample;
      polar_env <= load_sample ? result_env : idle_env;
      polar_phase <= load_sample ? result_phase : 16'd0;
    end
  end

endmodule
