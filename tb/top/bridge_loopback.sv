// pin-level echo of the bridge interface, used to check the host model without the top
module bridge_loopback (
  input  logic       usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n
);

  typedef enum {READ, TURN_OFF, TURN_ON, WRITE} mode_e;

  logic [31:0] held[$];
  logic [31:0] out_word;
  logic drive;
  mode_e mode;
  int burst;

  initial begin
    usb_oe_n = 1'b1;
    usb_rd_n = 1'b1;
    usb_wr_n = 1'b1;
    drive = 1'b0;
    out_word = '0;
    mode = READ;
  end

  assign usb_data = drive ? out_word : 'z;
  assign usb_be = drive ? 4'hF : 'z;

  always @(posedge usb_clk) begin
    if (!usb_oe_n && !usb_rd_n && !usb_rxf_n)
      held.push_back(usb_data);
    if (!usb_wr_n && !usb_txe_n) begin
      void'(held.pop_front());
      burst = burst + 1;
    end

    case (mode)
      READ: begin
        if (held.size() >= 40 || (usb_rxf_n && held.size() > 0)) begin
          usb_oe_n <= 1'b1;
          usb_rd_n <= 1'b1;
          mode = TURN_OFF;
        end else begin
          usb_oe_n <= 1'b0;
          usb_rd_n <= usb_oe_n;
        end
      end
      TURN_OFF: mode = TURN_ON;
      TURN_ON: begin
        drive <= 1'b1;
        usb_wr_n <= 1'b0;
        out_word <= held[0];
        burst = 0;
        mode = WRITE;
      end
      WRITE: begin
        if (held.size() == 0 || burst >= 64) begin
          drive <= 1'b0;
          usb_wr_n <= 1'b1;
          usb_oe_n <= 1'b0;
          mode = READ;
        end else begin
          out_word <= held[0];
        end
      end
    endcase
  end

endmodule
