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

  (* ram_style = "block" *)
  logic [BITS-1:0] memory [WORDS];

  // pseudo dual-port EBR without output register. A read of the word written at the same edge is left
  // undefined, so synthesis adds no bypass; the engine forwards such values itself.
  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_addr] <= write_data;
    if (read_enable)
      read_data <= (write_enable && write_addr == read_addr) ? 'x : memory[read_addr];
  end

endmodule
