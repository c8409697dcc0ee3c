// APB register file

module pex_apb_regs #(
  parameter int N_STAGES = 5
) (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        ctrl_enable,
  output logic [31:0] levels,
  input  logic [9:0]  events
);

  localparam logic [31:0] LEVELS_RESET = 32'h8000_0200;
  localparam int COUNTERS = 7;
  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_LEVELS = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_CLIP_FIRST = 6'h04;

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [7:0]  paddr_q;
  logic [31:0] pwdata_q;
  logic        access_seen;
  logic        access_start;
  logic        write_start;
  logic        read_start;

  logic [5:0]  word;
  logic        aligned;
  logic        select_ctrl;
  logic        select_levels;
  logic        select_status;
  logic [COUNTERS-1:0] select_clip;
  logic        mapped;

  logic [2:0]  status;
  logic [7:0]  clip_count [COUNTERS];
  logic [31:0] read_value;

  // register the pins
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q <= 1'b0;
      paddr_q <= 8'd0;
      pwdata_q <= 32'd0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q <= apb_pwrite;
      paddr_q <= apb_paddr;
      pwdata_q <= apb_pwdata;
    end
  end

  // answer once, on the first access cycle seen
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access_seen <= 1'b0;
    end else begin
      access_seen <= psel_q & penable_q;
    end
  end

  assign access_start = psel_q & penable_q & ~access_seen;
  assign write_start = access_start & pwrite_q;
  assign read_start = access_start & ~pwrite_q;

  // decode the offset
  assign word = paddr_q[7:2];
  assign aligned = paddr_q[1:0] == 2'b00;
  assign select_ctrl = aligned && word == WORD_CTRL;
  assign select_levels = aligned && word == WORD_LEVELS;
  assign select_status = aligned && word == WORD_STATUS;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_select
    assign select_clip[i] = aligned && word == WORD_CLIP_FIRST + 6'(i);
  end

  assign mapped = select_ctrl | select_levels | select_status | (|select_clip);

  // CTRL and LEVELS
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b0;
      levels <= LEVELS_RESET;
    end else begin
      if (write_start && select_ctrl) begin
        ctrl_enable <= pwdata_q[0];
      end
      if (write_start && select_levels) begin
        levels <= pwdata_q;
      end
    end
  end

  // STATUS, where a new event wins over the clear
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status <= 3'd0;
    end else if (write_start && select_status) begin
      status <= (status & ~pwdata_q[2:0]) | events[9:7];
    end else begin
      status <= status | events[9:7];
    end
  end

  // clip counters, absent stages read 0
  for (genvar i = 0; i < COUNTERS; i++) begin : g_clip
    if (i == 0 || i == COUNTERS - 1 || i <= N_STAGES) begin : g_present
      pex_apb_counter u_counter (
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .clear       (write_start && select_clip[i]),
        .event_pulse (events[i]),
        .count       (clip_count[i])
      );
    end else begin : g_absent
      logic unused_event;
      assign unused_event = events[i];
      assign clip_count[i] = 8'd0;
    end
  end

  // select the read value
  always_comb begin
    read_value = 32'd0;
    if (select_ctrl) begin
      read_value = {31'd0, ctrl_enable};
    end
    if (select_levels) begin
      read_value = levels;
    end
    if (select_status) begin
      read_value = {29'd0, status};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (select_clip[i]) begin
        read_value = {24'd0, clip_count[i]};
      end
    end
  end

  // register the response
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= access_start;
      apb_pslverr <= access_start & ~mapped;
      apb_prdata <= read_start ? read_value : 32'd0;
    end
  end

endmodule
