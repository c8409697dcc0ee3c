// Iteration stage

module pex_stage #(
  parameter int STAGE = 1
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

  localparam logic [6:0] TAP_NONE = 7'(pex_pkg::TAP_NONE);
  localparam logic [6:0] TAP_CENTRE = 7'd95;
  localparam logic [6:0] CYCLE_CAPTURE = 7'd12;
  localparam logic [6:0] CYCLE_WRITE = 7'd98;

  logic [6:0]  slot_cycle;
  logic        flush;
  logic [6:0]  tap;
  logic [35:0] coef;
  logic [15:0] floor_level;

  logic        capture;
  logic        sample_valid;
  logic [15:0] sample_env;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        vector_start;
  logic        vector_done;
  logic [15:0] magnitude;
  logic        magnitude_clip;
  logic [19:0] angle;
  logic        magnitude_clipped;
  logic [15:0] raw_env;
  logic        rotate_done;
  logic [15:0] phasor_i;
  logic [15:0] phasor_q;
  logic [47:0] bypass;

  logic [7:0]  pointer;
  logic        read_a;
  logic        read_b;
  logic        write;
  logic [7:0]  address_a;
  logic [7:0]  address_b;
  logic [47:0] sram_a_data;
  logic [47:0] sram_b_data;
  logic [47:0] read_a_data;
  logic [47:0] read_b_data;
  logic [47:0] centre;

  logic [4:1]  first_tap;
  logic [6:1]  last_tap;
  logic [4:1]  any_tap;
  logic [47:0] operand_a;
  logic [47:0] operand_b;
  logic [15:0] env_result;
  logic [15:0] i_result;
  logic [15:0] q_result;
  logic        env_clip;
  logic        i_clip;
  logic        q_clip;
  logic        clipped;

  // copy the schedule fields this stage uses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 7'd127;
      flush <= 1'b0;
      tap <= TAP_NONE;
      coef <= 36'd0;
      floor_level <= 16'd0;
    end else begin
      slot_cycle <= sched_in.slot_cycle;
      flush <= sched_in.flush;
      tap <= sched_in.tap;
      coef <= sched_in.coef;
      floor_level <= sched_in.floor;
    end
  end

  // forward the schedule to the next stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_out.slot_start <= 1'b0;
      sched_out.slot_cycle <= 7'd127;
      sched_out.flush <= 1'b0;
      sched_out.tap <= TAP_NONE;
      sched_out.coef <= 36'd0;
      sched_out.floor <= 16'd0;
      sched_out.carrier <= 16'd0;
    end else begin
      sched_out <= sched_in;
    end
  end

  // pass the strobe west
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      strobe_out <= 1'b0;
    else
      strobe_out <= strobe_in;
  end

  // take the predecessor's sample at cycle 12
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      vector_start <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      capture <= slot_cycle == CYCLE_CAPTURE - 7'd1;
      vector_start <= capture;
      if (flush)
        sample_valid <= 1'b0;
      else if (capture)
        sample_valid <= in_valid;
    end
  end

  // Register the sample with no logic in front, because the predecessor sits a column away.
  always_ff @(posedge clk) begin
    if (capture) begin
      sample_env <= in_env;
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  pex_cordic_vector u_vector (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (vector_start),
    .in_i           (sample_i),
    .in_q           (sample_q),
    .done           (vector_done),
    .magnitude      (magnitude),
    .magnitude_clip (magnitude_clip),
    .angle          (angle)
  );

  // select the raw envelope, the magnitude in stage 1 only
  assign raw_env = (STAGE == 1) ? magnitude : sample_env;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      magnitude_clipped <= 1'b0;
    else if (vector_done)
      magnitude_clipped <= (STAGE == 1) && magnitude_clip;
  end

  // floor the envelope into the bypass register
  always_ff @(posedge clk) begin
    if (vector_done)
      bypass[15:0] <= (raw_env > floor_level) ? raw_env : floor_level;
  end

  pex_cordic_rotate u_rotate (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (vector_done),
    .angle   (angle),
    .done    (rotate_done),
    .out_i   (phasor_i),
    .out_q   (phasor_q)
  );

  // add the unit phasor to the bypass register
  always_ff @(posedge clk) begin
    if (rotate_done)
      bypass[47:16] <= {phasor_q, phasor_i};
  end

  // address the delay line halves
  assign read_a = tap != TAP_NONE && tap != 7'd0;
  assign read_b = tap != TAP_NONE && tap != TAP_CENTRE;
  assign write = slot_cycle == CYCLE_WRITE;
  assign address_a = write ? pointer : pointer - 8'(tap);
  assign address_b = write ? pointer : pointer + 8'(tap) - 8'(TAP_CENTRE);

  // step the write pointer once a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pointer <= 8'd0;
    else if (write)
      pointer <= pointer + 8'd1;
  end

  pex_sram_256x48 u_sram_a (
    .clk        (clk),
    .enable     (read_a | write),
    .write      (write),
    .address    (address_a),
    .write_data (bypass),
    .read_data  (sram_a_data)
  );

  pex_sram_256x48 u_sram_b (
    .clk        (clk),
    .enable     (read_b | write),
    .write      (write),
    .address    (address_b),
    .write_data (centre),
    .read_data  (sram_b_data)
  );

  // register read data at the macro pins
  always_ff @(posedge clk) begin
    read_a_data <= sram_a_data;
    read_b_data <= sram_b_data;
  end

  // mark the taps, one bit per cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_tap <= 4'd0;
      last_tap <= 6'd0;
      any_tap <= 4'd0;
    end else begin
      first_tap <= {first_tap[3:1], tap == TAP_CENTRE};
      last_tap <= {last_tap[5:1], tap == 7'd0};
      any_tap <= {any_tap[3:1], tap != TAP_NONE};
    end
  end

  // keep the centre sample for the write to B
  always_ff @(posedge clk) begin
    if (first_tap[2])
      centre <= read_a_data;
  end

  // take x[n] from the bypass at tap 0, and no partner for the centre tap
  assign operand_a = last_tap[2] ? bypass : read_a_data;
  assign operand_b = first_tap[2] ? 48'd0 : read_b_data;

  pex_stage_mac #(.SIGNED_DATA(1'b0)) u_mac_env (
    .clk         (clk),
    .rst_n       (rst_n),
    .operand_a   (operand_a[15:0]),
    .operand_b   (operand_b[15:0]),
    .coefficient (coef[35:18]),
    .accumulate  (any_tap[4]),
    .clear       (first_tap[4]),
    .finish      (last_tap[5]),
    .result      (env_result),
    .clip        (env_clip)
  );

  pex_stage_mac #(.SIGNED_DATA(1'b1)) u_mac_i (
    .clk         (clk),
    .rst_n       (rst_n),
    .operand_a   (operand_a[31:16]),
    .operand_b   (operand_b[31:16]),
    .coefficient (coef[17:0]),
    .accumulate  (any_tap[4]),
    .clear       (first_tap[4]),
    .finish      (last_tap[5]),
    .result      (i_result),
    .clip        (i_clip)
  );

  pex_stage_mac #(.SIGNED_DATA(1'b1)) u_mac_q (
    .clk         (clk),
    .rst_n       (rst_n),
    .operand_a   (operand_a[47:32]),
    .operand_b   (operand_b[47:32]),
    .coefficient (coef[17:0]),
    .accumulate  (any_tap[4]),
    .clear       (first_tap[4]),
    .finish      (last_tap[5]),
    .result      (q_result),
    .clip        (q_clip)
  );

  // update the outputs once a slot, after the last tap
  assign clipped = magnitude_clipped || env_clip || i_clip || q_clip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_env <= 16'd0;
      out_i <= 16'd0;
      out_q <= 16'd0;
      clip_event <= 1'b0;
    end else begin
      clip_event <= last_tap[6] && sample_valid && !flush && clipped;
      if (flush)
        out_valid <= 1'b0;
      else if (last_tap[6])
        out_valid <= sample_valid;
      if (last_tap[6]) begin
        out_env <= env_result;
        out_i <= i_result;
        out_q <= q_result;
      end
    end
  end

endmodule
