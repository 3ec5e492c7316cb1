module bridge_clock_monitor #(
  parameter int LOSS_CYCLES    = 25,
  parameter int RELEASE_CYCLES = 2500
) (
  input  logic clk_bridge,
  input  logic bridge_power_on_n,
  input  logic clk_osc,
  input  logic rst_osc_n,
  output logic alive
);

  // toggle every 16 bridge cycles, reset by power-on only
  logic [3:0] divider;
  logic       toggle;

  always_ff @(posedge clk_bridge or negedge bridge_power_on_n) begin
    if (!bridge_power_on_n) begin
      divider <= '0;
      toggle  <= 1'b0;
    end else begin
      divider <= divider + 1'b1;
      if (divider == 4'hF) toggle <= ~toggle;
    end
  end

  // edge timeout in the oscillator domain
  logic toggle_osc, toggle_seen;

  sync_bit sync_toggle (.clk(clk_osc), .rst_n(rst_osc_n), .d(toggle), .q(toggle_osc));

  localparam int GAP_BITS = $clog2(LOSS_CYCLES + 1);
  localparam int RUN_BITS = $clog2(RELEASE_CYCLES + 1);

  logic [GAP_BITS-1:0] gap;
  logic [RUN_BITS-1:0] run;
  logic                edge_seen, timed_out;

  assign edge_seen = toggle_osc != toggle_seen;
  assign timed_out = gap == GAP_BITS'(LOSS_CYCLES);

  always_ff @(posedge clk_osc or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      toggle_seen <= 1'b0;
      gap         <= '0;
      run         <= '0;
      alive       <= 1'b0;
    end else begin
      toggle_seen <= toggle_osc;
      if (edge_seen)       gap <= '0;
      else if (!timed_out) gap <= gap + 1'b1;

      if (timed_out) begin
        run   <= '0;
        alive <= 1'b0;
      end else if (!alive) begin
        if (run == RUN_BITS'(RELEASE_CYCLES)) alive <= 1'b1;
        else                                  run <= run + 1'b1;
      end
    end
  end

endmodule
