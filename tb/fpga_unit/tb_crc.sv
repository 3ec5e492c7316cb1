module tb_crc;

  logic [23:0] data;
  logic [7:0]  crc;
  int          errors = 0;
  int          count;
  int          file;

  header_crc dut (.data(data), .crc(crc));

  initial begin
    file = $fopen("build/fpga/unit/crc_vectors.txt", "r");
    if (file == 0) $fatal(1, "no vector file");
    count = 0;
    while (!$feof(file)) begin
      logic [23:0] word;
      logic [7:0]  expected;
      if ($fscanf(file, "%h %h\n", word, expected) == 2) begin
        data = word;
        #1;
        if (crc !== expected) begin
          errors++;
          if (errors < 10) $display("crc mismatch: data %06h crc %02h expected %02h", word, crc, expected);
        end
        count++;
      end
    end
    $fclose(file);
    if (count < 2000) $fatal(1, "only %0d vectors read", count);
    if (errors != 0) $fatal(1, "FAIL: %0d of %0d crc vectors wrong", errors, count);
    $display("PASS: %0d crc vectors", count);
    $finish;
  end

endmodule
