module parity_check #(
  parameter int unsigned GROUPS     = 12,
  parameter int unsigned GROUP_BITS = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,
  input  logic [GROUPS*GROUP_BITS-1:0] data,
  input  logic [GROUPS-1:0]            parity,
  output logic [GROUPS-1:0]            error_q
);

  logic [GROUPS-1:0] error;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign error[g] = ~^{parity[g], data[g*GROUP_BITS +: GROUP_BITS]};
  end

  // registered here, before any combining
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      error_q <= '0;
    else
      error_q <= enable ? error : '0;

endmodule
