// Configuration and event crossings

module pex_config_cdc #(
  parameter int EVENTS = 10
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              enable,
  output logic              config_valid,
  output logic [15:0]       config_floor,
  output logic [15:0]       config_carrier,
  input  logic [EVENTS-1:0] events,
  input  logic              apb_clk,
  input  logic              apb_rst_n,
  input  logic              ctrl_enable,
  input  logic [31:0]       levels,
  output logic [EVENTS-1:0] apb_events
);

  // The compute side keeps every request low for this many cycles after its
  // reset, so that a request cut short by the reset has reached the APB side
  // and its acknowledge has fallen before a new handshake starts.
  localparam logic [3:0] SETTLE_CYCLES = 4'd14;

  localparam logic [15:0] FLOOR_RESET = 16'h0200;
  localparam logic [15:0] CARRIER_RESET = 16'h8000;

  logic [3:0]        settle_count;
  logic              settled;
  logic              enable_sync;
  logic              configured;

  logic              config_req;
  logic              config_req_sync;
  logic              config_ack;
  logic              config_ack_sync;
  logic [31:0]       config_hold;

  logic [EVENTS-1:0] event_pending;
  logic [EVENTS-1:0] event_launch;
  logic [EVENTS-1:0] event_req;
  logic [EVENTS-1:0] event_req_sync;
  logic [EVENTS-1:0] event_ack;
  logic [EVENTS-1:0] event_ack_sync;

  // settle after the compute reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = settle_count == SETTLE_CYCLES;

  // synchronize ENABLE, held low until the first round
  pex_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_enable),
    .q     (enable_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_sync & configured;
    end
  end

  // Reset the acknowledge synchronizers high so that after a compute reset
  // no handshake starts until the APB side is seen at rest.
  pex_sync #(.RESET_VALUE(1'b1)) u_config_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  // run configuration rounds back to back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_req <= 1'b0;
      config_valid <= 1'b0;
      configured <= 1'b0;
      config_floor <= FLOOR_RESET;
      config_carrier <= CARRIER_RESET;
    end else begin
      config_valid <= 1'b0;
      if (config_req && config_ack_sync) begin
        config_req <= 1'b0;
        config_valid <= 1'b1;
        configured <= 1'b1;
        config_floor <= config_hold[15:0];
        config_carrier <= config_hold[31:16];
      end else if (!config_req && !config_ack_sync && settled) begin
        config_req <= 1'b1;
      end
    end
  end

  // answer the round on the APB side
  pex_sync u_config_req_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (config_req),
    .q     (config_req_sync)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_req_sync;
    end
  end

  // The hold register has no reset, so that an APB reset in mid-round never
  // changes it while the compute side may still be capturing it.
  always_ff @(posedge apb_clk) begin
    if (config_req_sync && !config_ack) begin
      config_hold <= levels;
    end
  end

  // raise one request per event, keeping one more pending
  assign event_launch = (event_pending | events) & ~event_req & ~event_ack_sync & {EVENTS{settled}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= '0;
      event_req <= '0;
    end else begin
      event_pending <= (event_pending | events) & ~event_launch;
      event_req <= event_launch | (event_req & ~event_ack_sync);
    end
  end

  for (genvar i = 0; i < EVENTS; i++) begin : g_event_sync
    pex_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (event_ack[i]),
      .q     (event_ack_sync[i])
    );

    pex_sync u_req_sync (
      .clk   (apb_clk),
      .rst_n (apb_rst_n),
      .d     (event_req[i]),
      .q     (event_req_sync[i])
    );
  end

  // pulse and acknowledge on the APB side
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      event_ack <= '0;
      apb_events <= '0;
    end else begin
      event_ack <= event_req_sync;
      apb_events <= event_req_sync & ~event_ack;
    end
  end

endmodule
