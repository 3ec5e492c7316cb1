module reg_master (
  input  logic        reg_clk,
  input  logic        reg_ce,
  input  logic        rst_n,

  // requests: {write, address, data, tag}
  input  logic        request_valid,
  input  logic [60:0] request,
  output logic        request_next,

  // answers: {tag, error, address, data}
  input  logic        answer_ready,
  output logic        answer_push,
  output logic [60:0] answer,

  // apb
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  logic [15:0] tag;
  logic        finish;

  // every change is made in a cycle of the register clock enable
  assign finish       = reg_ce && psel && penable && pready;
  assign request_next = finish;
  assign answer_push  = finish;
  assign answer       = {tag, pslverr, paddr, pwrite ? pwdata : prdata};

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      psel    <= 1'b0;
      penable <= 1'b0;
      pwrite  <= 1'b0;
      paddr   <= '0;
      pwdata  <= '0;
      tag     <= '0;
    end else if (reg_ce) begin
      if (!psel) begin
        if (request_valid && answer_ready) begin
          psel   <= 1'b1;
          pwrite <= request[60];
          paddr  <= request[59:48];
          pwdata <= request[47:16];
          tag    <= request[15:0];
        end
      end else if (!penable) begin
        penable <= 1'b1;
      end else if (pready) begin
        psel    <= 1'b0;
        penable <= 1'b0;
      end
    end
  end

endmodule
