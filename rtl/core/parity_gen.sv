module parity_gen #(
  parameter int unsigned GROUPS     = 12,
  parameter int unsigned GROUP_BITS = 32
) (
  input  logic [GROUPS*GROUP_BITS-1:0] data,
  output logic [GROUPS-1:0]            parity
);

  // odd parity: a group of zeros gets a one
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign parity[g] = ~^data[g*GROUP_BITS +: GROUP_BITS];
  end

endmodule
