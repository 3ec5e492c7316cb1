module reset_sequencer #(
  parameter int PULSE_CYCLES   = 64,
  parameter int QUIESCE_CYCLES = 4096
) (
  input  logic       clk_osc,
  input  logic       rst_osc_n,
  input  logic       pll_locked,
  input  logic       bridge_alive,

  // RESET_REQUEST from the bridge domain, bit 0 core, bit 1 sdram, bit 2 bridge
  input  logic       request_valid,
  input  logic [2:0] request_domains,
  output logic       request_ack,

  // bridge stops its commits before a reset while its clock runs
  output logic       quiesce_request,
  output logic       quiesce_force,
  input  logic       quiesce_ack,

  // core reset event, held until the bridge has answered the lost jobs
  output logic       core_event,
  input  logic       core_event_ack,

  output logic       core_rst_n,
  output logic       sdram_rst_n,
  output logic       bridge_rst_n,
  output logic [1:0] restart_reason
);

  localparam logic [1:0] REASON_POWER_ON = 2'd1;
  localparam logic [1:0] REASON_CLOCK    = 2'd2;
  localparam logic [1:0] REASON_REQUEST  = 2'd3;

  logic locked, request_seen, quiesce_seen, event_ack_seen;
  logic core_held, bridge_held;

  sync_bit sync_locked  (.clk(clk_osc), .rst_n(rst_osc_n), .d(pll_locked),     .q(locked));
  sync_bit sync_request (.clk(clk_osc), .rst_n(rst_osc_n), .d(request_valid),  .q(request_seen));
  sync_bit sync_quiesce (.clk(clk_osc), .rst_n(rst_osc_n), .d(quiesce_ack),    .q(quiesce_seen));
  sync_bit sync_event   (.clk(clk_osc), .rst_n(rst_osc_n), .d(core_event_ack), .q(event_ack_seen));

  // request handshake
  logic [2:0] request_start;

  always_ff @(posedge clk_osc or negedge rst_osc_n) begin
    if (!rst_osc_n) request_ack <= 1'b0;
    else            request_ack <= request_seen;
  end

  assign request_start = (request_seen && !request_ack) ? request_domains : 3'b000;

  // pulse timers
  localparam int TIMER_BITS   = $clog2(PULSE_CYCLES + 1);
  localparam int QUIESCE_BITS = $clog2(QUIESCE_CYCLES + 1);

  logic [TIMER_BITS-1:0]   core_timer, sdram_timer, bridge_timer;
  logic [QUIESCE_BITS-1:0] quiesce_timer;
  logic                    bridge_pending, was_alive;

  always_ff @(posedge clk_osc or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      core_timer      <= '0;
      sdram_timer     <= '0;
      bridge_timer    <= '0;
      quiesce_timer   <= '0;
      bridge_pending  <= 1'b0;
      quiesce_request <= 1'b0;
      quiesce_force   <= 1'b0;
      was_alive       <= 1'b0;
      restart_reason  <= REASON_POWER_ON;
    end else begin
      if (request_start[0])      core_timer <= TIMER_BITS'(PULSE_CYCLES);
      else if (core_timer != '0) core_timer <= core_timer - 1'b1;

      if (request_start[1])       sdram_timer <= TIMER_BITS'(PULSE_CYCLES);
      else if (sdram_timer != '0) sdram_timer <= sdram_timer - 1'b1;

      if (bridge_alive) was_alive <= 1'b1;

      // a running bridge clock is reset only after the bridge has stopped its commits
      if (!bridge_alive) begin
        quiesce_timer   <= '0;
        bridge_pending  <= 1'b0;
        quiesce_request <= 1'b0;
        quiesce_force   <= 1'b0;
        if (was_alive) restart_reason <= REASON_CLOCK;
      end else if (request_start[2] || bridge_pending) begin
        bridge_pending  <= 1'b1;
        quiesce_request <= 1'b1;

        // a frame that the host does not take is cut after the time-out, as a clock loss
        // cuts it, but the kept state is still frozen before the reset asserts
        if (quiesce_timer == QUIESCE_BITS'(QUIESCE_CYCLES)) quiesce_force <= 1'b1;
        else                                                quiesce_timer <= quiesce_timer + 1'b1;

        if (quiesce_seen) begin
          quiesce_timer  <= '0;
          bridge_pending <= 1'b0;
          bridge_timer   <= TIMER_BITS'(PULSE_CYCLES);
          restart_reason <= REASON_REQUEST;
        end
      end else begin
        // the freeze is lifted only once the reset is asserted
        if (bridge_held) begin
          quiesce_request <= 1'b0;
          quiesce_force   <= 1'b0;
        end
        if (bridge_timer != '0) bridge_timer <= bridge_timer - 1'b1;
      end
    end
  end

  // reset outputs, registered so that no glitch reaches an asynchronous reset
  logic core_reset, sdram_reset, bridge_reset;

  assign core_reset   = !locked || core_timer != '0;
  assign sdram_reset  = !locked || sdram_timer != '0;
  assign bridge_reset = !bridge_alive || bridge_timer != '0;

  // the outputs drive asynchronous resets, so the sequencer keeps its own copies
  always_ff @(posedge clk_osc or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      core_rst_n   <= 1'b0;
      sdram_rst_n  <= 1'b0;
      bridge_rst_n <= 1'b0;
      core_held    <= 1'b1;
      bridge_held  <= 1'b1;
    end else begin
      core_rst_n   <= !core_reset;
      sdram_rst_n  <= !sdram_reset;
      bridge_rst_n <= !bridge_reset;
      core_held    <= core_reset;
      bridge_held  <= bridge_reset;
    end
  end

  // core reset event, merged while one is pending
  logic event_pending;

  always_ff @(posedge clk_osc or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      event_pending <= 1'b0;
      core_event    <= 1'b0;
    end else begin
      if (core_reset && !core_held) event_pending <= 1'b1;
      if (core_event && event_ack_seen) begin
        core_event <= 1'b0;
        if (!(core_reset && !core_held)) event_pending <= 1'b0;
      end else if (event_pending && !event_ack_seen) begin
        core_event <= 1'b1;
      end
    end
  end

endmodule
