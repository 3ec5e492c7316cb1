module header_crc (
  input  logic [23:0] data,
  output logic [7:0]  crc
);

  // crc-8, polynomial 0x07, initial value 0, msb first
  always_comb begin
    logic [7:0] value;
    value = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      if (value[7] ^ data[i]) value = {value[6:0], 1'b0} ^ 8'h07;
      else                    value = {value[6:0], 1'b0};
    end
    crc = value;
  end

endmodule
