module frame_parser #(
  parameter int RESYNC_IDLES = 160
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        freeze,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_ready,

  // job frames
  input  logic        job_ready,
  input  logic        job_lost,
  output logic        job_start,
  output logic        job_write,
  output logic [64:0] job_data,
  output logic        job_commit,

  // unanswered tags
  input  logic        record_room,
  input  logic        record_hold,
  output logic        record_add,
  output logic        record_marked,
  output logic [15:0] record_tag,

  // register requests: {write, address, data, tag}
  input  logic        core_reg_ready,
  output logic        core_reg_push,
  input  logic        local_reg_ready,
  output logic        local_reg_push,
  output logic [60:0] reg_request,

  // error frames
  input  logic        error_ready,
  output logic        error_push,
  output logic [7:0]  error_reason,
  output logic [15:0] error_tag,
  output logic        frame_error
);

  localparam logic [3:0] SYNC        = 4'hA;
  localparam logic [3:0] TYPE_JOB    = 4'h1;
  localparam logic [3:0] TYPE_WRITE  = 4'h2;
  localparam logic [3:0] TYPE_READ   = 4'h3;
  localparam logic [3:0] TYPE_TRACE  = 4'h4;
  localparam logic [7:0] BAD_HEADER  = 8'd1;
  localparam logic [7:0] NO_TRACE    = 8'd2;

  typedef enum logic [2:0] {
    RESYNC, HEADER, JOB, REG_ADDRESS, REG_DATA, TRACE
  } state_e;

  state_e      state;
  logic [7:0]  count;
  logic [3:0]  frame_type;
  logic [15:0] tag;
  logic [31:0] low_word;
  logic [11:0] address;

  // header check on the way into the input register, to keep the crc off the take path
  logic [7:0]  crc;
  logic        known_type;
  logic        held, word_idle, word_good;
  logic [31:0] word;
  logic        take;

  header_crc check (.data(rx_data[31:8]), .crc(crc));

  assign known_type = rx_data[27:24] == TYPE_JOB || rx_data[27:24] == TYPE_WRITE ||
                      rx_data[27:24] == TYPE_READ || rx_data[27:24] == TYPE_TRACE;
  assign rx_ready   = rx_valid && (!held || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= 1'b0;
      word      <= '0;
      word_idle <= 1'b0;
      word_good <= 1'b0;
    end else if (rx_ready) begin
      held      <= 1'b1;
      word      <= rx_data;
      word_idle <= rx_data == '0;
      word_good <= rx_data[31:28] == SYNC && rx_data[7:0] == crc && known_type;
    end else if (take) begin
      held <= 1'b0;
    end
  end

  // a word is taken only when everything it needs is free
  logic job_header, can_take, frame_done, to_core;
  logic add_next, marked_next;

  assign job_header = word_good && word[27:24] == TYPE_JOB;
  assign frame_done = count == 8'd143;
  assign to_core    = !address[11];

  always_comb begin
    can_take = 1'b1;
    case (state)
      HEADER:   if (job_header) can_take = job_ready && record_room && !record_hold;
      REG_DATA: can_take = to_core ? core_reg_ready : local_reg_ready;
      REG_ADDRESS:
        if (frame_type == TYPE_READ) can_take = word[11] ? local_reg_ready : core_reg_ready;
      TRACE:    if (count == 8'd1) can_take = error_ready;
      default:  can_take = 1'b1;
    endcase
  end

  assign take = held && can_take && !freeze;

  // outputs

  always_comb begin
    job_start      = 1'b0;
    job_write      = 1'b0;
    job_commit     = 1'b0;
    job_data       = '0;
    add_next       = 1'b0;
    marked_next    = 1'b0;
    core_reg_push  = 1'b0;
    local_reg_push = 1'b0;
    reg_request    = '0;
    error_push     = 1'b0;
    error_reason   = BAD_HEADER;
    error_tag      = tag;
    frame_error    = 1'b0;

    if (take) begin
      case (state)
        HEADER: begin
          if (word_good && word[27:24] == TYPE_JOB) begin
            job_start = 1'b1;
            job_write = 1'b1;
            job_data  = {1'b0, 48'h0, word[23:8]};
          end else if (!word_idle && !word_good) begin
            frame_error = 1'b1;
            error_push  = error_ready;
            error_tag   = '0;
          end
        end
        JOB: begin
          if (count[0] && !job_lost) begin
            job_write = 1'b1;
            job_data  = {frame_done, word, low_word};
          end
          if (frame_done) begin
            // a job cut by a core reset is answered like the jobs it lost
            job_commit    = !job_lost;
            add_next    = 1'b1;
            marked_next = job_lost;
          end
        end
        REG_ADDRESS: begin
          if (frame_type == TYPE_READ) begin
            reg_request    = {1'b0, word[11:0], 32'h0, tag};
            core_reg_push  = !word[11];
            local_reg_push = word[11];
          end
        end
        REG_DATA: begin
          reg_request    = {1'b1, address, word, tag};
          core_reg_push  = to_core;
          local_reg_push = !to_core;
        end
        TRACE: begin
          if (count == 8'd1) begin
            error_push   = 1'b1;
            error_reason = NO_TRACE;
          end
        end
        default: ;
      endcase
    end
  end

  // the record is written a cycle after the last word, well before the next job can end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_add    <= 1'b0;
      record_marked <= 1'b0;
      record_tag    <= '0;
    end else begin
      record_add    <= add_next;
      record_marked <= marked_next;
      record_tag    <= tag;
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= RESYNC;
      count      <= '0;
      frame_type <= '0;
      tag        <= '0;
      low_word   <= '0;
      address    <= '0;
    end else if (take) begin
      case (state)
        RESYNC: begin
          if (!word_idle)                             count <= '0;
          else if (count == 8'(RESYNC_IDLES - 1))   state <= HEADER;
          else                                      count <= count + 1'b1;
        end
        HEADER: begin
          count <= '0;
          if (word_good) begin
            frame_type <= word[27:24];
            tag        <= word[23:8];
            case (word[27:24])
              TYPE_JOB:   state <= JOB;
              TYPE_TRACE: state <= TRACE;
              default:    state <= REG_ADDRESS;
            endcase
          end else if (!word_idle) begin
            state <= RESYNC;
          end
        end
        JOB: begin
          low_word <= word;
          count    <= count + 1'b1;
          if (frame_done) state <= HEADER;
        end
        REG_ADDRESS: begin
          address <= word[11:0];
          if (frame_type == TYPE_WRITE) state <= REG_DATA;
          else                          state <= HEADER;
        end
        REG_DATA: state <= HEADER;
        TRACE: begin
          count <= count + 1'b1;
          if (count == 8'd1) state <= HEADER;
        end
        default: state <= RESYNC;
      endcase
    end
  end

endmodule
