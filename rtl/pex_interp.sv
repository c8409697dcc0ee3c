// Half-band interpolator, x32

module pex_interp (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  pex_pkg::sched_bus_t sched_in,
  input  logic                in_valid,
  input  logic [4:0]          in_phase,
  input  logic [15:0]         in_i,
  input  logic [15:0]         in_q,
  output logic                out_valid,
  output logic [15:0]         out_i,
  output logic [15:0]         out_q,
  output logic                clip_event
);

  import pex_coeff_pkg::*;

  localparam int LINE_SIZE = 32;
  localparam logic [4:0] INDEX_ZERO = 5'd30;
  localparam logic [6:0] CYCLE_CAPTURE = 7'd12;
  localparam logic signed [17:0] COEF_COPY = 18'sd65536;

  // Level l keeps 2 P_l samples of its input, newest first, at these offsets
  // of one line: 0 (12 samples), 12 (6), 18 (4), 22 (4) and 26 (4). The last
  // two entries are zero, for level 5's odd phase and to fill 32 entries.
  logic [16*LINE_SIZE-1:0] line_i;
  logic [16*LINE_SIZE-1:0] line_q;

  logic        flush;
  logic        capture;
  logic        slot_valid;
  logic [4:0]  slot_phase;
  logic        slot_clip;

  logic        window;
  logic [2:0]  level;
  logic [2:0]  pair;
  logic        active;
  logic        odd;
  logic        issue;
  logic [4:0]  index_a;
  logic [4:0]  index_b;
  logic signed [17:0] coef;
  logic        first;
  logic        last;

  logic        op_valid;
  logic        op_first;
  logic        op_last;
  logic [2:0]  op_level;
  logic [4:0]  op_index_a;
  logic [4:0]  op_index_b;
  logic signed [17:0] op_coef;

  logic        add_valid;
  logic        add_first;
  logic        add_last;
  logic [2:0]  add_level;
  logic signed [15:0] add_a_i;
  logic signed [15:0] add_b_i;
  logic signed [15:0] add_a_q;
  logic signed [15:0] add_b_q;
  logic signed [17:0] add_coef;

  logic        mul_valid;
  logic        mul_first;
  logic        mul_last;
  logic [2:0]  mul_level;
  logic signed [16:0] mul_sum_i;
  logic signed [16:0] mul_sum_q;
  logic signed [17:0] mul_coef;

  logic        acc_valid;
  logic        acc_first;
  logic        acc_last;
  logic [2:0]  acc_level;
  logic signed [26:0] part_low_i;
  logic signed [25:0] part_high_i;
  logic signed [26:0] part_low_q;
  logic signed [25:0] part_high_q;

  logic        sum_valid;
  logic        sum_last;
  logic [2:0]  sum_level;
  logic signed [41:0] sum_i;
  logic signed [41:0] sum_q;
  logic signed [41:0] sum_base_i;
  logic signed [41:0] sum_base_q;

  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;
  logic signed [15:0] narrow_i;
  logic signed [15:0] narrow_q;
  logic        clip_i;
  logic        clip_q;

  logic        result_valid;
  logic [2:0]  result_level;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;
  logic        result_clip;

  logic [5:1]  line_shift;

  assign flush = sched_in.flush;

  // take the composite sample and the slot's phase at cycle 12
  assign capture = sched_in.slot_cycle == CYCLE_CAPTURE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_phase <= 5'd0;
    end else if (flush) begin
      slot_valid <= 1'b0;
      slot_phase <= 5'd0;
    end else if (capture) begin
      slot_valid <= in_valid;
      slot_phase <= in_phase;
    end
  end

  // Each level runs in a fixed window of slot cycles, after the level
  // before it has written its output back, and only in the slots in which
  // its output index changes.
  always_comb begin
    window = 1'b1;
    level = 3'd0;
    pair = 3'd0;
    if (sched_in.slot_cycle >= 7'd13 && sched_in.slot_cycle <= 7'd18) begin
      level = 3'd1;
      pair = 3'(sched_in.slot_cycle - 7'd13);
    end else if (sched_in.slot_cycle >= 7'd24 && sched_in.slot_cycle <= 7'd26) begin
      level = 3'd2;
      pair = 3'(sched_in.slot_cycle - 7'd24);
    end else if (sched_in.slot_cycle >= 7'd32 && sched_in.slot_cycle <= 7'd33) begin
      level = 3'd3;
      pair = 3'(sched_in.slot_cycle - 7'd32);
    end else if (sched_in.slot_cycle >= 7'd39 && sched_in.slot_cycle <= 7'd40) begin
      level = 3'd4;
      pair = 3'(sched_in.slot_cycle - 7'd39);
    end else if (sched_in.slot_cycle >= 7'd46 && sched_in.slot_cycle <= 7'd47) begin
      level = 3'd5;
      pair = 3'(sched_in.slot_cycle - 7'd46);
    end else begin
      window = 1'b0;
    end
  end

  // select the phase of each level from the slot's output index
  always_comb begin
    case (level)
      3'd1: begin
        active = slot_phase[3:0] == 4'd0;
        odd = slot_phase[4];
      end
      3'd2: begin
        active = slot_phase[2:0] == 3'd0;
        odd = slot_phase[3];
      end
      3'd3: begin
        active = slot_phase[1:0] == 2'd0;
        odd = slot_phase[2];
      end
      3'd4: begin
        active = !slot_phase[0];
        odd = slot_phase[1];
      end
      default: begin
        active = 1'b1;
        odd = slot_phase[0];
      end
    endcase
  end

  assign issue = window && active && (!odd || pair == 3'd0);
  assign first = pair == 3'd0;

  // Odd outputs of levels 1 to 4 are copies. They pass the MAC as
  // (x + x) * 2^16, which rounds back to x exactly, to keep one path.
  always_comb begin
    index_a = 5'd0;
    index_b = 5'd0;
    coef = 18'sd0;
    last = 1'b1;
    case (level)
      3'd1: begin
        if (odd) begin
          index_a = 5'd5;
          index_b = 5'd5;
          coef = COEF_COPY;
        end else begin
          index_a = 5'(pair);
          index_b = 5'd11 - 5'(pair);
          last = pair == 3'd5;
          case (pair)
            3'd0: coef = HB1_G0;
            3'd1: coef = HB1_G1;
            3'd2: coef = HB1_G2;
            3'd3: coef = HB1_G3;
            3'd4: coef = HB1_G4;
            default: coef = HB1_G5;
          endcase
        end
      end
      3'd2: begin
        if (odd) begin
          index_a = 5'd14;
          index_b = 5'd14;
          coef = COEF_COPY;
        end else begin
          index_a = 5'd12 + 5'(pair);
          index_b = 5'd17 - 5'(pair);
          last = pair == 3'd2;
          case (pair)
            3'd0: coef = HB2_G0;
            3'd1: coef = HB2_G1;
            default: coef = HB2_G2;
          endcase
        end
      end
      3'd3: begin
        if (odd) begin
          index_a = 5'd19;
          index_b = 5'd19;
          coef = COEF_COPY;
        end else begin
          index_a = 5'd18 + 5'(pair);
          index_b = 5'd21 - 5'(pair);
          last = pair == 3'd1;
          coef = (pair == 3'd0) ? HB3_G0 : HB3_G1;
        end
      end
      3'd4: begin
        if (odd) begin
          index_a = 5'd23;
          index_b = 5'd23;
          coef = COEF_COPY;
        end else begin
          index_a = 5'd22 + 5'(pair);
          index_b = 5'd25 - 5'(pair);
          last = pair == 3'd1;
          coef = (pair == 3'd0) ? HB4_G0 : HB4_G1;
        end
      end
      default: begin
        if (odd) begin
          index_a = 5'd27;
          index_b = INDEX_ZERO;
          coef = HB5_C;
        end else begin
          index_a = 5'd26 + 5'(pair);
          index_b = 5'd29 - 5'(pair);
          last = pair == 3'd1;
          coef = (pair == 3'd0) ? HB5_G0 : HB5_G1;
        end
      end
    endcase
  end

  // register the decoded operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_level <= 3'd0;
      op_index_a <= 5'd0;
      op_index_b <= 5'd0;
      op_coef <= 18'sd0;
    end else begin
      op_valid <= issue && !flush;
      op_first <= first;
      op_last <= last;
      op_level <= level;
      op_index_a <= index_a;
      op_index_b <= index_b;
      op_coef <= coef;
    end
  end

  // read the operand pair from the delay lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_last <= 1'b0;
      add_level <= 3'd0;
      add_a_i <= 16'sd0;
      add_b_i <= 16'sd0;
      add_a_q <= 16'sd0;
      add_b_q <= 16'sd0;
      add_coef <= 18'sd0;
    end else if (flush) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_last <= 1'b0;
      add_level <= 3'd0;
      add_a_i <= 16'sd0;
      add_b_i <= 16'sd0;
      add_a_q <= 16'sd0;
      add_b_q <= 16'sd0;
      add_coef <= 18'sd0;
    end else begin
      add_valid <= op_valid;
      add_first <= op_first;
      add_last <= op_last;
      add_level <= op_level;
      add_a_i <= line_i[16*op_index_a +: 16];
      add_b_i <= line_i[16*op_index_b +: 16];
      add_a_q <= line_q[16*op_index_a +: 16];
      add_b_q <= line_q[16*op_index_b +: 16];
      add_coef <= op_coef;
    end
  end

  // pre-add the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      mul_first <= 1'b0;
      mul_last <= 1'b0;
      mul_level <= 3'd0;
      mul_sum_i <= 17'sd0;
      mul_sum_q <= 17'sd0;
      mul_coef <= 18'sd0;
    end else if (flush) begin
      mul_valid <= 1'b0;
      mul_first <= 1'b0;
      mul_last <= 1'b0;
      mul_level <= 3'd0;
      mul_sum_i <= 17'sd0;
      mul_sum_q <= 17'sd0;
      mul_coef <= 18'sd0;
    end else begin
      mul_valid <= add_valid;
      mul_first <= add_first;
      mul_last <= add_last;
      mul_level <= add_level;
      mul_sum_i <= 17'(add_a_i) + 17'(add_b_i);
      mul_sum_q <= 17'(add_a_q) + 17'(add_b_q);
      mul_coef <= add_coef;
    end
  end

  // form two 17x9 partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
      acc_level <= 3'd0;
      part_low_i <= 27'sd0;
      part_high_i <= 26'sd0;
      part_low_q <= 27'sd0;
      part_high_q <= 26'sd0;
    end else if (flush) begin
      acc_valid <= 1'b0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
      acc_level <= 3'd0;
      part_low_i <= 27'sd0;
      part_high_i <= 26'sd0;
      part_low_q <= 27'sd0;
      part_high_q <= 26'sd0;
    end else begin
      acc_valid <= mul_valid;
      acc_first <= mul_first;
      acc_last <= mul_last;
      acc_level <= mul_level;
      part_low_i <= 27'(mul_sum_i) * $signed({1'b0, mul_coef[8:0]});
      part_high_i <= 26'(mul_sum_i) * 26'($signed(mul_coef[17:9]));
      part_low_q <= 27'(mul_sum_q) * $signed({1'b0, mul_coef[8:0]});
      part_high_q <= 26'(mul_sum_q) * 26'($signed(mul_coef[17:9]));
    end
  end

  // accumulate the products
  assign sum_base_i = acc_first ? 42'sd0 : sum_i;
  assign sum_base_q = acc_first ? 42'sd0 : sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      sum_level <= 3'd0;
      sum_i <= 42'sd0;
      sum_q <= 42'sd0;
    end else if (flush) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      sum_level <= 3'd0;
      sum_i <= 42'sd0;
      sum_q <= 42'sd0;
    end else if (acc_valid) begin
      sum_valid <= 1'b1;
      sum_last <= acc_last;
      sum_level <= acc_level;
      sum_i <= sum_base_i + (42'(part_high_i) <<< 9) + 42'(part_low_i);
      sum_q <= sum_base_q + (42'(part_high_q) <<< 9) + 42'(part_low_q);
    end else begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end
  end

  // round half away from zero, then saturate
  assign rounded_i = 25'((sum_i + (sum_i[41] ? 42'sd65535 : 42'sd65536)) >>> 17);
  assign rounded_q = 25'((sum_q + (sum_q[41] ? 42'sd65535 : 42'sd65536)) >>> 17);

  always_comb begin
    clip_i = 1'b1;
    if (rounded_i > 25'sd32767)
      narrow_i = 16'sh7fff;
    else if (rounded_i < -25'sd32768)
      narrow_i = 16'sh8000;
    else begin
      narrow_i = 16'(rounded_i);
      clip_i = 1'b0;
    end
  end

  always_comb begin
    clip_q = 1'b1;
    if (rounded_q > 25'sd32767)
      narrow_q = 16'sh7fff;
    else if (rounded_q < -25'sd32768)
      narrow_q = 16'sh8000;
    else begin
      narrow_q = 16'(rounded_q);
      clip_q = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_level <= 3'd0;
      result_i <= 16'sd0;
      result_q <= 16'sd0;
      result_clip <= 1'b0;
    end else if (flush) begin
      result_valid <= 1'b0;
      result_level <= 3'd0;
      result_i <= 16'sd0;
      result_q <= 16'sd0;
      result_clip <= 1'b0;
    end else begin
      result_valid <= sum_valid && sum_last;
      result_level <= sum_level;
      result_i <= narrow_i;
      result_q <= narrow_q;
      result_clip <= sum_valid && sum_last && (clip_i || clip_q);
    end
  end

  // build the delay lines
  assign line_i[511:480] = 32'd0;
  assign line_q[511:480] = 32'd0;

  assign line_shift[1] = capture && in_phase == 5'd0;
  assign line_shift[2] = result_valid && result_level == 3'd1;
  assign line_shift[3] = result_valid && result_level == 3'd2;
  assign line_shift[4] = result_valid && result_level == 3'd3;
  assign line_shift[5] = result_valid && result_level == 3'd4;

  pex_interp_line #(.DEPTH(12)) u_line_1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .shift   (line_shift[1]),
    .clear   (flush),
    .in_i    (in_i),
    .in_q    (in_q),
    .taps_i  (line_i[191:0]),
    .taps_q  (line_q[191:0])
  );

  pex_interp_line #(.DEPTH(6)) u_line_2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .shift   (line_shift[2]),
    .clear   (flush),
    .in_i    (result_i),
    .in_q    (result_q),
    .taps_i  (line_i[287:192]),
    .taps_q  (line_q[287:192])
  );

  pex_interp_line #(.DEPTH(4)) u_line_3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .shift   (line_shift[3]),
    .clear   (flush),
    .in_i    (result_i),
    .in_q    (result_q),
    .taps_i  (line_i[351:288]),
    .taps_q  (line_q[351:288])
  );

  pex_interp_line #(.DEPTH(4)) u_line_4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .shift   (line_shift[4]),
    .clear   (flush),
    .in_i    (result_i),
    .in_q    (result_q),
    .taps_i  (line_i[415:352]),
    .taps_q  (line_q[415:352])
  );

  pex_interp_line #(.DEPTH(4)) u_line_5 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .shift   (line_shift[5]),
    .clear   (flush),
    .in_i    (result_i),
    .in_q    (result_q),
    .taps_i  (line_i[479:416]),
    .taps_q  (line_q[479:416])
  );

  // collect the slot's clips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_clip <= 1'b0;
    else if (flush || capture)
      slot_clip <= 1'b0;
    else if (result_clip)
      slot_clip <= 1'b1;
  end

  // load the output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= 16'd0;
      out_q <= 16'd0;
      clip_event <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      out_i <= 16'd0;
      out_q <= 16'd0;
      clip_event <= 1'b0;
    end else if (result_valid && result_level == 3'd5) begin
      out_valid <= slot_valid;
      out_i <= result_i;
      out_q <= result_q;
      clip_event <= slot_valid && (slot_clip || result_clip);
    end else begin
      clip_event <= 1'b0;
    end
  end

endmodule
