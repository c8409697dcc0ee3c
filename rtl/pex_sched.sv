// Slot schedule

module pex_sched (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                strobe_in,
  input  logic                enable,
  input  logic                config_valid,
  input  logic [15:0]         config_floor,
  input  logic [15:0]         config_carrier,
  input  logic                input_error,
  output pex_pkg::sched_bus_t sched_west,
  output pex_pkg::sched_bus_t sched_east,
  output logic                strobe_error
);

  localparam logic [6:0] CYCLE_LAST = 7'd127;
  localparam logic [6:0] TAP_NONE = 7'(pex_pkg::TAP_NONE);
  localparam logic [6:0] GAP_MIN = 7'(pex_pkg::SLOT_MIN_CYCLES);
  localparam logic [15:0] FLOOR_RESET = 16'h0200;
  localparam logic [15:0] CARRIER_RESET = 16'h8000;

  logic        strobe;
  logic [6:0]  gap;
  logic        strobe_early;
  logic        enable_last;
  logic        flush_next;
  logic [6:0]  cycle;
  logic [6:0]  cycle_next;
  logic [6:0]  tap;
  logic [6:0]  tap_next;
  logic [35:0] coef_read;
  logic        pending;
  logic [15:0] pending_floor;
  logic [15:0] pending_carrier;
  logic [15:0] floor;
  logic [15:0] carrier;
  logic [15:0] floor_next;
  logic [15:0] carrier_next;
  logic        apply;

  // retime the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      strobe <= 1'b0;
    else
      strobe <= strobe_in;
  end

  // count cycles since the last strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gap <= GAP_MIN;
    else if (strobe)
      gap <= 7'd1;
    else if (gap != GAP_MIN)
      gap <= gap + 7'd1;
  end

  assign strobe_early = strobe && (gap != GAP_MIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      strobe_error <= 1'b0;
    else
      strobe_error <= strobe_early;
  end

  // flush on any error and when enable falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable_last <= 1'b0;
    else
      enable_last <= enable;
  end

  assign flush_next = strobe_early || input_error || (enable_last && !enable);

  // count slot cycles, holding at 127
  always_comb begin
    if (strobe)
      cycle_next = 7'd0;
    else if (cycle == CYCLE_LAST)
      cycle_next = CYCLE_LAST;
    else
      cycle_next = cycle + 7'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle <= CYCLE_LAST;
    else
      cycle <= cycle_next;
  end

  // issue the taps, centre first
  always_comb begin
    if (cycle_next == 7'd2)
      tap_next = 7'd95;
    else if (cycle_next >= 7'd3 && cycle_next <= 7'd96)
      tap_next = cycle_next - 7'd2;
    else if (cycle_next == 7'd97)
      tap_next = 7'd0;
    else
      tap_next = TAP_NONE;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap <= TAP_NONE;
    else
      tap <= tap_next;
  end

  // read the coefficient ROM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_read <= 36'd0;
    else
      coef_read <= pex_coeff_pkg::coef_rom(tap);
  end

  // hold a new level pair for the next slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_floor <= FLOOR_RESET;
      pending_carrier <= CARRIER_RESET;
    end else if (config_valid) begin
      pending <= 1'b1;
      pending_floor <= config_floor;
      pending_carrier <= config_carrier;
    end else if (strobe) begin
      pending <= 1'b0;
    end
  end

  assign apply = strobe && pending;
  assign floor_next = apply ? pending_floor : floor;
  assign carrier_next = apply ? pending_carrier : carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor <= FLOOR_RESET;
      carrier <= CARRIER_RESET;
    end else begin
      floor <= floor_next;
      carrier <= carrier_next;
    end
  end

  // drive the west copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_west.slot_start <= 1'b0;
      sched_west.slot_cycle <= CYCLE_LAST;
      sched_west.flush <= 1'b0;
      sched_west.tap <= TAP_NONE;
      sched_west.coef <= 36'd0;
      sched_west.floor <= FLOOR_RESET;
      sched_west.carrier <= CARRIER_RESET;
    end else begin
      sched_west.slot_start <= strobe;
      sched_west.slot_cycle <= cycle_next;
      sched_west.flush <= flush_next;
      sched_west.tap <= tap_next;
      sched_west.coef <= coef_read;
      sched_west.floor <= floor_next;
      sched_west.carrier <= carrier_next;
    end
  end

  // drive the east copy for stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_east.slot_start <= 1'b0;
      sched_east.slot_cycle <= CYCLE_LAST;
      sched_east.flush <= 1'b0;
      sched_east.tap <= TAP_NONE;
      sched_east.coef <= 36'd0;
      sched_east.floor <= FLOOR_RESET;
      sched_east.carrier <= CARRIER_RESET;
    end else begin
      sched_east.slot_start <= strobe;
      sched_east.slot_cycle <= cycle_next;
      sched_east.flush <= flush_next;
      sched_east.tap <= tap_next;
      sched_east.coef <= coef_read;
      sched_east.floor <= floor_next;
      sched_east.carrier <= carrier_next;
    end
  end

endmodule
