module bridge_pins (
  input  logic        clk,
  input  logic        rst_n,

  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  // received words
  output logic        rx_valid,
  output logic [31:0] rx_data,
  input  logic        rx_ready,

  // words to send, one frame while tx_frame is high
  input  logic        tx_frame,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  output logic        tx_taken
);

  typedef enum logic [2:0] {
    READ, READ_OFF, TURN_WRITE, WRITE, WRITE_OFF, TURN_READ
  } mode_e;

  mode_e mode;

  // next pin values and their copies in the fabric
  logic        oe_n_d, rd_n_d, wr_n_d, drive_d;
  logic [31:0] data_d, data_hold;
  logic        oe_n_q, rd_n_q, wr_n_q;
  logic        oe_n_edge, rd_n_edge, wr_n_edge;
  logic [31:0] data_in;
  logic        rxf_n_in, txe_n_in;
  logic [3:0]  be_unused;

  // i/o registers
  // every input passes the preset zero-hold delay, because the bridge clock reaches the
  // i/o registers without a pll (the FPGA manual, Interface timing budgets)
  for (genvar i = 0; i < 32; i++) begin : g_data
    io_bidir_reg #(.ZERO_HOLD(1'b1)) pin (.clk(clk), .rst_n(rst_n), .d(data_d[i]), .drive(drive_d),
                                        .q(data_in[i]), .pad(usb_data[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_be
    io_bidir_reg #(.ZERO_HOLD(1'b1)) pin (.clk(clk), .rst_n(rst_n), .d(1'b1), .drive(drive_d),
                                        .q(be_unused[i]), .pad(usb_be[i]));
  end

  io_in_reg  #(.ZERO_HOLD(1'b1)) pin_rxf (.clk(clk), .rst_n(rst_n), .pad(usb_rxf_n), .q(rxf_n_in));
  io_in_reg  #(.ZERO_HOLD(1'b1)) pin_txe (.clk(clk), .rst_n(rst_n), .pad(usb_txe_n), .q(txe_n_in));
  io_out_reg pin_rd  (.clk(clk), .rst_n(rst_n), .d(rd_n_d), .pad(usb_rd_n));
  io_out_reg pin_wr  (.clk(clk), .rst_n(rst_n), .d(wr_n_d), .pad(usb_wr_n));
  io_out_reg pin_oe  (.clk(clk), .rst_n(rst_n), .d(oe_n_d), .pad(usb_oe_n));

  // the *_q copies show the pins now, the *_edge copies what the last edge sampled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oe_n_q    <= 1'b1;
      rd_n_q    <= 1'b1;
      wr_n_q    <= 1'b1;
      oe_n_edge <= 1'b1;
      rd_n_edge <= 1'b1;
      wr_n_edge <= 1'b1;
    end else begin
      oe_n_q    <= oe_n_d;
      rd_n_q    <= rd_n_d;
      wr_n_q    <= wr_n_d;
      oe_n_edge <= oe_n_q;
      rd_n_edge <= rd_n_q;
      wr_n_edge <= wr_n_q;
    end
  end

  logic received, sent, outcome;

  assign received = !oe_n_edge && !rd_n_edge && !rxf_n_in;
  assign outcome  = !wr_n_edge;
  assign sent     = outcome && !txe_n_in;
  assign tx_taken = sent;

  // receive buffer, deep enough for the words already requested
  logic [31:0] buffer [8];
  logic [2:0]  head, tail;
  logic [3:0]  count;
  logic        pop, room;
  logic [31:0] head_word;

  assign rx_valid = count != '0;
  assign rx_data  = head_word;
  // the parser raises rx_ready only with rx_valid (checked in its testbench)
  assign pop      = rx_ready;
  assign room     = count <= 4'd4;

  // the parser's take decision arrives late, so every next value is worked out for both
  // outcomes and pop only picks one; keep stops synthesis from merging pop into the halves
  (* keep *) logic [3:0]  count_kept, count_popped;
  (* keep *) logic [31:0] word_kept, word_popped;

  assign count_kept   = count + 4'(received);
  assign count_popped = count + 4'(received) - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (received) tail <= tail + 1'b1;
      if (pop)      head <= head + 1'b1;
      count <= pop ? count_popped : count_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (received) buffer[tail] <= data_in;
  end

  // the word at the head is kept in a register, so the parser's header check starts at a
  // flip-flop; the next word comes from the buffer, or from the pins when the buffer runs empty
  assign word_kept   = count == 4'd0 ? data_in : head_word;
  assign word_popped = count == 4'd1 ? data_in : buffer[head + 3'd1];

  always_ff @(posedge clk) head_word <= pop ? word_popped : word_kept;

  // bus direction, one edge with neither side driving at each turn
  logic present;

  assign present = mode == WRITE && tx_valid && wr_n_q && !outcome && !txe_n_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode      <= READ;
      data_hold <= '1;
    end else begin
      case (mode)
        READ:       if (tx_frame) mode <= READ_OFF;
        READ_OFF:   mode <= TURN_WRITE;
        TURN_WRITE: mode <= WRITE;
        WRITE:      if (!tx_frame && wr_n_q && !outcome) mode <= WRITE_OFF;
        WRITE_OFF:  mode <= TURN_READ;
        TURN_READ:  mode <= READ;
        default:    mode <= READ;
      endcase
      if (present) data_hold <= tx_data;
    end
  end

  always_comb begin
    oe_n_d  = !(mode == READ);
    rd_n_d  = !(mode == READ && !tx_frame && !oe_n_q && room);
    drive_d = mode == WRITE;
    wr_n_d  = !present;
    data_d  = present ? tx_data : data_hold;
  end

endmodule
