module sram_1r1w #(
  parameter int unsigned WORDS = 512,
  parameter int unsigned BITS = 396,
  localparam int unsigned ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [BITS-1:0]      write_data,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [BITS-1:0]      read_data
);

  logic [BITS-1:0] memory [WORDS];

  // a read of the word written at the same edge returns unknown data, as the macro does
  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_addr] <= write_data;
    if (read_enable)
      read_data <= (write_enable && write_addr == read_addr) ? 'x : memory[read_addr];
  end

endmodule
