module header_crc (
  input  logic [23:0] data,
  output logic [7:0]  crc
);

  // crc-8, polynomial 0x07, initial value 0, msb first. The crc is linear in the data, so each
  // bit is the parity of the data bits whose single-bit crc has it set; written this way the
  // parities map as balanced trees, where the bit-serial form left a long chain after mapping
  assign crc[0] = ^(data & 24'had51c1);
  assign crc[1] = ^(data & 24'hf7f243);
  assign crc[2] = ^(data & 24'h42b547);
  assign crc[3] = ^(data & 24'h856a8e);
  assign crc[4] = ^(data & 24'h0ad51c);
  assign crc[5] = ^(data & 24'h15aa38);
  assign crc[6] = ^(data & 24'h2b5470);
  assign crc[7] = ^(data & 24'h56a8e0);

endmodule
