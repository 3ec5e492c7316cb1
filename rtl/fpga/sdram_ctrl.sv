module sdram_ctrl #(
  parameter int INIT_CYCLES    = 20100,
  parameter int REFRESH_CYCLES = 780
) (
  input  logic        clk,
  input  logic        clk_forward,
  input  logic        rst_n,

  // bursts of eight words, addressed in bursts
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [20:0] request_burst,
  output logic        request_ready,

  output logic        write_take,
  input  logic [31:0] write_data,
  input  logic        write_mask,

  output logic        read_valid,
  output logic [31:0] read_data,

  output logic        ready,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // part timing in cycles of 10 ns
  localparam int T_RP   = 2;
  localparam int T_RCD  = 2;
  localparam int T_RAS  = 5;
  localparam int T_RRD  = 2;
  localparam int T_RFC  = 6;
  localparam int T_MRD  = 2;
  localparam int T_WR   = 2;
  localparam int BURST  = 8;
  localparam int INIT_REFRESHES = 8;

  // a write waits for the read data to leave the bus and one cycle of turnaround
  localparam int READ_TO_WRITE = 12;
  localparam int WRITE_TO_PRECHARGE = BURST - 1 + T_WR;

  // CAS latency 3, sequential bursts of 8
  localparam logic [12:0] MODE = 13'h033;

  // beat 0 of a READ is in the input registers 4 edges after the command leaves its register, so it
  // reaches read_data 7 cycles after the cycle that decides the command
  localparam int CAPTURE_EDGE = 4;
  localparam int READ_DELAY   = CAPTURE_EDGE + 3;

  typedef enum logic [3:0] {
    COMMAND_MODE      = 4'b0000,
    COMMAND_REFRESH   = 4'b0001,
    COMMAND_PRECHARGE = 4'b0010,
    COMMAND_ACTIVATE  = 4'b0011,
    COMMAND_WRITE     = 4'b0100,
    COMMAND_READ      = 4'b0101,
    COMMAND_NOP       = 4'b0111,
    COMMAND_DESELECT  = 4'b1111
  } command_t;

  typedef enum logic [2:0] {
    POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, RUN
  } phase_t;

  phase_t phase;
  logic [14:0] init_wait;
  logic [3:0]  refreshes_left;
  logic [2:0]  idle_wait;

  // bank state
  logic [3:0]  bank_open;
  logic [12:0] bank_row [4];
  logic [1:0]  rcd_wait [4];
  logic [3:0]  precharge_wait [4];
  logic [1:0]  activate_wait [4];
  logic [1:0]  rrd_wait;
  logic [2:0]  read_wait;
  logic [3:0]  write_wait;

  // refresh timer
  logic [9:0]  refresh_timer;
  logic        refresh_due;

  // request slot: word address bits 23:11 row, 10:9 bank, 8:0 column
  logic        slot_full, slot_write;
  logic [12:0] slot_row;
  logic [1:0]  slot_bank;
  logic [5:0]  slot_column;

  assign request_ready = ~slot_full;

  // command decision
  command_t    command;
  logic        precharge_all;
  logic        banks_quiet, banks_rested;
  logic        slot_hit;

  always_comb begin
    banks_quiet  = 1'b1;
    banks_rested = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && precharge_wait[b] != '0) banks_quiet = 1'b0;
      if (activate_wait[b] != '0) banks_rested = 1'b0;
    end
  end

  assign slot_hit = bank_open[slot_bank] && bank_row[slot_bank] == slot_row;

  always_comb begin
    command       = COMMAND_NOP;
    precharge_all = 1'b0;
    case (phase)
      INIT_PRECHARGE: begin
        command       = COMMAND_PRECHARGE;
        precharge_all = 1'b1;
      end
      INIT_REFRESH: if (idle_wait == '0) command = COMMAND_REFRESH;
      INIT_MODE:    if (idle_wait == '0) command = COMMAND_MODE;
      RUN: begin
        if (idle_wait != '0) begin
          command = COMMAND_NOP;
        end else if (refresh_due) begin
          if (bank_open != '0) begin
            if (banks_quiet) begin
              command       = COMMAND_PRECHARGE;
              precharge_all = 1'b1;
            end
          end else if (banks_rested) begin
            command = COMMAND_REFRESH;
          end
        end else if (slot_full) begin
          if (!bank_open[slot_bank]) begin
            if (activate_wait[slot_bank] == '0 && rrd_wait == '0) command = COMMAND_ACTIVATE;
          end else if (!slot_hit) begin
            if (precharge_wait[slot_bank] == '0) command = COMMAND_PRECHARGE;
          end else if (rcd_wait[slot_bank] == '0) begin
            if (slot_write && write_wait == '0) command = COMMAND_WRITE;
            if (!slot_write && read_wait == '0) command = COMMAND_READ;
          end
        end
      end
      default: command = COMMAND_NOP;
    endcase
  end

  // sequencer and timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= POWER_UP;
      init_wait      <= 15'(INIT_CYCLES - 1);
      refreshes_left <= 4'(INIT_REFRESHES);
      idle_wait      <= '0;
      bank_open      <= '0;
      rrd_wait       <= '0;
      read_wait      <= '0;
      write_wait     <= '0;
      refresh_timer  <= '0;
      refresh_due    <= 1'b0;
      slot_full      <= 1'b0;
      ready          <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        rcd_wait[b]       <= '0;
        precharge_wait[b] <= '0;
        activate_wait[b]  <= '0;
      end
    end else begin
      if (idle_wait != '0) idle_wait <= idle_wait - 1'b1;
      if (rrd_wait != '0) rrd_wait <= rrd_wait - 1'b1;
      if (read_wait != '0) read_wait <= read_wait - 1'b1;
      if (write_wait != '0) write_wait <= write_wait - 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (rcd_wait[b] != '0) rcd_wait[b] <= rcd_wait[b] - 1'b1;
        if (precharge_wait[b] != '0) precharge_wait[b] <= precharge_wait[b] - 1'b1;
        if (activate_wait[b] != '0) activate_wait[b] <= activate_wait[b] - 1'b1;
      end

      // initialization
      case (phase)
        POWER_UP: begin
          if (init_wait == '0) phase <= INIT_PRECHARGE;
          else init_wait <= init_wait - 1'b1;
        end
        INIT_PRECHARGE: begin
          idle_wait <= 3'(T_RP - 1);
          phase     <= INIT_REFRESH;
        end
        INIT_REFRESH: if (command == COMMAND_REFRESH) begin
          idle_wait      <= 3'(T_RFC - 1);
          refreshes_left <= refreshes_left - 1'b1;
          if (refreshes_left == 4'd1) phase <= INIT_MODE;
        end
        INIT_MODE: if (command == COMMAND_MODE) begin
          idle_wait <= 3'(T_MRD - 1);
          phase     <= RUN;
          ready     <= 1'b1;
        end
        default: ;
      endcase

      // refresh timer runs free, so refreshes keep the average interval whatever the traffic
      if (phase == RUN) begin
        if (refresh_timer == 10'(REFRESH_CYCLES - 1)) begin
          refresh_timer <= '0;
          refresh_due   <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer + 1'b1;
        end
      end

      // commands of the run phase
      if (phase == RUN) begin
        case (command)
          COMMAND_REFRESH: begin
            refresh_due <= 1'b0;
            idle_wait   <= 3'(T_RFC - 1);
          end
          COMMAND_PRECHARGE: begin
            for (int b = 0; b < 4; b++) begin
              if (precharge_all || 2'(b) == slot_bank) begin
                bank_open[b]     <= 1'b0;
                activate_wait[b] <= 2'(T_RP - 1);
              end
            end
          end
          COMMAND_ACTIVATE: begin
            bank_open[slot_bank]      <= 1'b1;
            rcd_wait[slot_bank]       <= 2'(T_RCD - 1);
            precharge_wait[slot_bank] <= 4'(T_RAS - 1);
            rrd_wait                  <= 2'(T_RRD - 1);
          end
          COMMAND_READ: begin
            precharge_wait[slot_bank] <= 4'(BURST - 1);
            read_wait                 <= 3'(BURST - 1);
            write_wait                <= 4'(READ_TO_WRITE - 1);
            slot_full                 <= 1'b0;
          end
          COMMAND_WRITE: begin
            precharge_wait[slot_bank] <= 4'(WRITE_TO_PRECHARGE - 1);
            read_wait                 <= 3'(BURST - 1);
            write_wait                <= 4'(BURST - 1);
            slot_full                 <= 1'b0;
          end
          default: ;
        endcase
      end

      if (request_valid && !slot_full) slot_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == RUN && command == COMMAND_ACTIVATE) bank_row[slot_bank] <= slot_row;
  end

  // the slot takes the reset, because its bank and column reach the pins before the first request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write  <= 1'b0;
      slot_row    <= '0;
      slot_bank   <= '0;
      slot_column <= '0;
    end else if (request_valid && !slot_full) begin
      slot_write  <= request_write;
      slot_row    <= request_burst[20:8];
      slot_bank   <= request_burst[7:6];
      slot_column <= request_burst[5:0];
    end
  end

  // command register ahead of the pins; it takes the reset, and the pin registers follow at the next
  // edge, so that a reset never changes an SDRAM input inside its setup and hold window
  command_t    command_q;
  logic [12:0] address_q;
  logic [1:0]  bank_q;
  logic        cke_q, mask_all_q;
  logic [2:0]  write_count;
  logic        write_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q    <= COMMAND_DESELECT;
      address_q    <= '0;
      bank_q       <= '0;
      cke_q        <= 1'b0;
      mask_all_q   <= 1'b1;
      write_count  <= '0;
      write_active <= 1'b0;
    end else begin
      command_q  <= command;
      cke_q      <= 1'b1;
      mask_all_q <= phase != RUN;
      case (command)
        COMMAND_MODE:      address_q <= MODE;
        COMMAND_ACTIVATE:  address_q <= slot_row;
        COMMAND_PRECHARGE: address_q <= {2'b00, precharge_all, 10'b0};
        default:           address_q <= {4'b0000, slot_column, 3'b000};
      endcase
      bank_q <= command == COMMAND_MODE ? 2'b00 : slot_bank;

      // the data of a write leaves with its command
      if (command == COMMAND_WRITE) begin
        write_active <= 1'b1;
        write_count  <= 3'(BURST - 1);
      end else if (write_count != '0) begin
        write_count <= write_count - 1'b1;
      end else begin
        write_active <= 1'b0;
      end
    end
  end

  assign write_take = write_active;

  // read beats come back after the capture delay
  logic [3:0]            read_count;
  logic [READ_DELAY-1:0] read_beats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_beats <= '0;
    end else begin
      if (command == COMMAND_READ) read_count <= 4'(BURST);
      else if (read_count != '0) read_count <= read_count - 1'b1;
      read_beats <= {read_beats[READ_DELAY-2:0], command == COMMAND_READ || read_count > 4'd1};
    end
  end

  assign read_valid = read_beats[READ_DELAY-1];

  // pins, every one registered in the I/O logic
  io_ddr_out pin_clk (.clk(clk_forward), .rst_n(1'b1), .d_rise(1'b1), .d_fall(1'b0), .pad(sdram_clk));

  io_out_reg #(.RESET_VALUE(1'b0)) pin_cke (.clk(clk), .rst_n(1'b1), .d(cke_q), .pad(sdram_cke));
  io_out_reg pin_cs  (.clk(clk), .rst_n(1'b1), .d(command_q[3]), .pad(sdram_cs_n));
  io_out_reg pin_ras (.clk(clk), .rst_n(1'b1), .d(command_q[2]), .pad(sdram_ras_n));
  io_out_reg pin_cas (.clk(clk), .rst_n(1'b1), .d(command_q[1]), .pad(sdram_cas_n));
  io_out_reg pin_we  (.clk(clk), .rst_n(1'b1), .d(command_q[0]), .pad(sdram_we_n));

  for (genvar i = 0; i < 13; i++) begin : g_a
    io_out_reg #(.RESET_VALUE(1'b0)) pin (.clk(clk), .rst_n(1'b1), .d(address_q[i]), .pad(sdram_a[i]));
  end
  for (genvar i = 0; i < 2; i++) begin : g_ba
    io_out_reg #(.RESET_VALUE(1'b0)) pin (.clk(clk), .rst_n(1'b1), .d(bank_q[i]), .pad(sdram_ba[i]));
  end

  // masked beats are those of a frame cut by a core reset
  logic mask_beat;

  assign mask_beat = mask_all_q || (write_active && write_mask);

  for (genvar i = 0; i < 4; i++) begin : g_dqm
    io_out_reg pin (.clk(clk), .rst_n(1'b1), .d(mask_beat), .pad(sdram_dqm[i]));
  end

  logic [31:0] dq_in;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    io_bidir_reg pin (.clk(clk), .rst_n(1'b1), .d(write_data[i]), .drive(write_active), .q(dq_in[i]),
                      .pad(sdram_dq[i]));
  end

  always_ff @(posedge clk) read_data <= dq_in;

endmodule
