// Input buffer

module pex_input #(
  parameter int N_STAGES = 5
) (
  input  logic                clk,
  input  logic                rst_n,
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

  // The strobe reaches slot_start here through N_STAGES + 3 registers (east
  // register, one per stage column, the strobe and bus registers of
  // pex_sched), a west transfer reaches the writer through one. Delaying the
  // sample-0 mark by the difference, N_STAGES + 2 cycles, lines it up with
  // the first strobe at the pin in the same cycle as the transfer or later.
  localparam int MARK_DEPTH = N_STAGES + 2;

  localparam logic [8:0] LAST_POSITION = 9'(pex_pkg::SYMBOL_SAMPLES - 1);
  localparam logic [8:0] LAST_PAIR = 9'(pex_pkg::SYMBOL_SAMPLES - 2);
  localparam logic [4:0] LAST_PHASE = 5'd31;

  localparam logic [1:0] STATE_HUNT = 2'd0;
  localparam logic [1:0] STATE_RUN = 2'd1;
  localparam logic [1:0] STATE_BLOCKED = 2'd2;

  logic        port_valid;
  logic        port_start;
  logic [15:0] port_i;
  logic [15:0] port_q;

  logic        restart;
  logic [1:0]  state;
  logic [1:0]  state_now;
  logic [1:0]  state_next;
  logic [8:0]  position;
  logic [8:0]  position_now;
  logic [8:0]  position_next;
  logic        write_select;
  logic        write_select_now;
  logic        write_select_next;
  logic [1:0]  busy;
  logic [1:0]  busy_now;
  logic [1:0]  busy_next;
  logic        take;
  logic        first_sample;
  logic        in_run;
  logic        sync_bad;
  logic        store;
  logic        write_issue;
  logic [15:0] even_i;
  logic [15:0] even_q;
  logic [63:0] write_word;

  logic [MARK_DEPTH-1:0] mark;
  logic        mark_due;
  logic        mark_armed;
  logic        slot_zero;
  logic        running;
  logic        preroll;
  logic [4:0]  phase;
  logic [8:0]  sample;
  logic        read_select;
  logic        slot_begun;
  logic        read_turn;
  logic        underrun_now;
  logic        read_issue;
  logic        release_now;
  logic        read_wait;
  logic        read_load;
  logic        read_load_select;
  logic        turn_wait;
  logic        turn_load;
  logic        turn_deliver;
  logic        begun_wait;
  logic        begun_load;
  logic        begun_deliver;

  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_address [2];
  logic [63:0] sram_read [2];
  logic [63:0] read_word [2];
  logic [63:0] word_now;

  // register the west port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
      port_i <= 16'd0;
      port_q <= 16'd0;
    end else begin
      port_valid <= comp_valid && comp_ready;
      port_start <= comp_sym_start;
      port_i <= comp_i;
      port_q <= comp_q;
    end
  end

  // A flush or a disable restarts the writer before this cycle's sample is
  // looked at, so a sample that arrives with the flush can become sample 0.
  assign restart = sched_in.flush || !enable;
  assign state_now = restart ? STATE_HUNT : state;
  assign position_now = restart ? 9'd0 : position;
  assign write_select_now = restart ? 1'b0 : write_select;
  assign busy_now = restart ? 2'b00 : busy;

  // classify the sample in the port register
  assign take = port_valid && enable;
  assign first_sample = take && (state_now == STATE_HUNT) && port_start;
  assign in_run = take && (state_now == STATE_RUN);
  assign sync_bad = in_run && ((position_now == 9'd0) ? !port_start : port_start);
  assign store = first_sample || (in_run && !sync_bad);
  assign write_issue = store && position_now[0];

  // step the writer
  always_comb begin
    state_next = state_now;
    position_next = position_now;
    write_select_next = write_select_now;
    busy_next = busy_now;
    if (first_sample) begin
      state_next = STATE_RUN;
      position_next = 9'd1;
    end else if (store) begin
      if (position_now == LAST_POSITION) begin
        position_next = 9'd0;
        write_select_next = !write_select_now;
        busy_next[write_select_now] = 1'b1;
      end else begin
        position_next = position_now + 9'd1;
      end
    end
    // Discard samples from an error until its flush comes back on the bus.
    if (sync_bad || underrun_now)
      state_next = STATE_BLOCKED;
    if (release_now)
      busy_next[read_select] = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HUNT;
      position <= 9'd0;
      write_select <= 1'b0;
      busy <= 2'b00;
    end else begin
      state <= state_next;
      position <= position_next;
      write_select <= write_select_next;
      busy <= busy_next;
    end
  end

  // keep the even sample until its odd partner arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_i <= 16'd0;
      even_q <= 16'd0;
    end else if (store && !position_now[0]) begin
      even_i <= port_i;
      even_q <= port_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_word <= 64'd0;
    else if (write_issue)
      write_word <= {port_q, port_i, even_q, even_i};
  end

  // Ready falls once a symbol is complete while the other buffer is still
  // busy. The one transfer that can follow waits in the even-sample
  // register, which is the holding register, until the buffer is free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      comp_ready <= 1'b0;
    else
      comp_ready <= enable && !(state_next == STATE_RUN && busy_next[write_select_next] && position_next <= 9'd1);
  end

  // delay the sample-0 mark to the schedule bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= '0;
    end else if (restart) begin
      mark <= {{(MARK_DEPTH - 1){1'b0}}, first_sample};
    end else begin
      mark <= {mark[MARK_DEPTH-2:0], first_sample};
    end
  end

  assign mark_due = mark[MARK_DEPTH-1];
  assign slot_zero = sched_in.slot_start && !restart && !running && (mark_due || mark_armed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mark_armed <= 1'b0;
    else if (restart || slot_zero)
      mark_armed <= 1'b0;
    else if (mark_due)
      mark_armed <= 1'b1;
  end

  // count slots, samples and symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      preroll <= 1'b1;
      phase <= 5'd0;
      sample <= 9'd0;
      read_select <= 1'b0;
    end else if (restart || underrun_now) begin
      running <= 1'b0;
      preroll <= 1'b1;
      phase <= 5'd0;
      sample <= 9'd0;
      read_select <= 1'b0;
    end else if (slot_zero) begin
      running <= 1'b1;
      preroll <= 1'b1;
      phase <= 5'd0;
      sample <= 9'd0;
      read_select <= 1'b1;
    end else if (sched_in.slot_start && running) begin
      phase <= phase + 5'd1;
      if (phase == LAST_PHASE) begin
        if (sample == LAST_POSITION) begin
          sample <= 9'd0;
          preroll <= 1'b0;
          read_select <= !read_select;
        end else begin
          sample <= sample + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_begun <= 1'b0;
    else
      slot_begun <= sched_in.slot_start && !restart && (running || slot_zero);
  end

  // start reads at slot cycle 1
  assign read_turn = slot_begun && running && !preroll && (phase == 5'd0);
  assign underrun_now = read_turn && (sample == 9'd0) && !busy[read_select] && !restart;
  assign read_issue = read_turn && !sample[0] && !underrun_now && !restart;
  assign release_now = read_issue && (sample == LAST_PAIR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_error <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      underrun_error <= underrun_now;
      sync_error <= sync_bad;
    end
  end

  // register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 2'b00;
      sram_write <= 2'b00;
      sram_address[0] <= 8'd0;
      sram_address[1] <= 8'd0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (read_issue && (read_select == 1'(index))) begin
          sram_enable[index] <= 1'b1;
          sram_write[index] <= 1'b0;
          sram_address[index] <= sample[8:1];
        end else if (write_issue && (write_select_now == 1'(index))) begin
          sram_enable[index] <= 1'b1;
          sram_write[index] <= 1'b1;
          sram_address[index] <= position_now[8:1];
        end else begin
          sram_enable[index] <= 1'b0;
          sram_write[index] <= 1'b0;
        end
      end
    end
  end

  pex_sram_256x64 u_sram_0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (write_word),
    .read_data  (sram_read[0])
  );

  pex_sram_256x64 u_sram_1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (write_word),
    .read_data  (sram_read[1])
  );

  // track the read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_load <= 1'b0;
      read_load_select <= 1'b0;
      begun_wait <= 1'b0;
      begun_load <= 1'b0;
      begun_deliver <= 1'b0;
      turn_wait <= 1'b0;
      turn_load <= 1'b0;
      turn_deliver <= 1'b0;
    end else begin
      read_wait <= read_issue;
      read_load <= read_wait;
      read_load_select <= read_select;
      begun_wait <= slot_begun;
      begun_load <= begun_wait;
      begun_deliver <= begun_load;
      turn_wait <= read_turn && !underrun_now;
      turn_load <= turn_wait;
      turn_deliver <= turn_load;
    end
  end

  // capture the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word[0] <= 64'd0;
      read_word[1] <= 64'd0;
    end else if (read_load) begin
      read_word[read_load_select] <= sram_read[read_load_select];
    end
  end

  assign word_now = read_word[read_select];

  // pass the sample, or zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= 16'd0;
      sample_q <= 16'd0;
    end else if (restart) begin
      sample_i <= 16'd0;
      sample_q <= 16'd0;
    end else if (begun_deliver) begin
      if (turn_deliver && sample[0]) begin
        sample_i <= word_now[47:32];
        sample_q <= word_now[63:48];
      end else if (turn_deliver) begin
        sample_i <= word_now[15:0];
        sample_q <= word_now[31:16];
      end else begin
        sample_i <= 16'd0;
        sample_q <= 16'd0;
      end
    end
  end

  assign sample_valid = running && !preroll;
  assign sample_phase = phase;

endmodule
