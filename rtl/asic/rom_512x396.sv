module rom_512x396 #(
  parameter INIT_FILE = "rtl/core/rom_init.hex"
) (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [8:0]   read_addr,
  output logic [395:0] read_data
);

  logic [395:0] memory [512];

  // behavioural model of the mask ROM: contents come from the generated image
  initial $readmemh(INIT_FILE, memory);

  always_ff @(posedge clk)
    if (read_enable)
      read_data <= memory[read_addr];

endmodule
