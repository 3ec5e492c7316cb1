module frame_fifo #(
  parameter int WIDTH       = 65,
  parameter int SLOT_BITS   = 2,
  parameter int BEAT_BITS   = 7,
  parameter int FRAME_BEATS = 73,
  parameter bit REPLAY      = 1'b0,
  parameter bit DEFER       = 1'b0,
  parameter bit SPACED      = 1'b0,
  parameter int SLICE       = WIDTH
) (
  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_freeze,
  input  logic             wr_hold,
  input  logic             wr_start,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_commit,
  output logic             wr_ready,
  output logic             wr_ready_next,
  output logic             wr_open,
  output logic             wr_lost,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_freeze,
  input  logic             rd_hold,
  input  logic             rd_next,
  input  logic             rd_release,
  input  logic             rd_busy,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_first,
  output logic             rd_last,
  output logic             rd_replay,
  output logic             rd_closed
);

  localparam int COUNT_BITS = SLOT_BITS + 1;
  localparam int SLOTS      = 1 << SLOT_BITS;
  localparam int ADDR_BITS  = SLOT_BITS + BEAT_BITS;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(FRAME_BEATS - 1);

  function automatic logic [COUNT_BITS-1:0] to_gray(input logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS-1:0] address(input logic [SLOT_BITS-1:0] slot,
                                                   input logic [BEAT_BITS-1:0] beat);
    return {slot, beat};
  endfunction


  // published frame counts, gray coded
  logic [COUNT_BITS-1:0] wr_gray, rd_gray;

  // reset handshake, one request and one acknowledge per side
  logic wr_request, wr_ack, rd_request, rd_ack;
  logic wr_sees_request, wr_sees_ack, rd_sees_request, rd_sees_ack;

  // the reader's levels are synchronized here, because their first stage tells the registered
  // ready a cycle ahead that a level is about to rise
  (* async_reg = "true" *) logic [1:0] request_stages;
  (* async_reg = "true" *) logic [1:0] ack_stages;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      request_stages <= 2'b11;
      ack_stages     <= 2'b00;
    end else begin
      request_stages <= {request_stages[0], rd_request};
      ack_stages     <= {ack_stages[0], rd_ack};
    end
  end

  assign wr_sees_request = request_stages[1];
  assign wr_sees_ack     = ack_stages[1];

  sync_bit #(.RESET_VALUE(1'b1)) sync_wr_request (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_request), .q(rd_sees_request));
  sync_bit #(.RESET_VALUE(1'b0)) sync_wr_ack (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_ack), .q(rd_sees_ack));

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request <= 1'b1;
      wr_ack     <= 1'b0;
    end else begin
      wr_request <= wr_request & ~wr_sees_ack;
      wr_ack     <= wr_sees_request;
    end
  end

  // the reader may finish the frame it is sending before it acknowledges
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_request <= 1'b1;
      rd_ack     <= 1'b0;
    end else begin
      rd_request <= rd_request & ~rd_sees_ack;
      if (!rd_freeze) rd_ack <= rd_sees_request & (rd_ack | ~(DEFER & rd_busy));
    end
  end

  // write side
  logic                  wr_clear;
  logic [COUNT_BITS-1:0] wr_frames, wr_released;
  logic [BEAT_BITS-1:0]  wr_beat;
  logic                  wr_free;
  logic [BEAT_BITS-1:0]  write_beat;

  assign wr_clear = wr_request | wr_ack | wr_sees_request | wr_sees_ack;
  assign wr_open  = ~wr_clear;

  gray_sync #(.WIDTH(COUNT_BITS)) sync_released (
    .clk(wr_clk), .rst_n(wr_rst_n), .clear(wr_clear), .gray(rd_gray), .binary(wr_released));

  // room and ready are registered from the next frame count and the released count decoded now,
  // which is a cycle older when they are used, so they can only understate the room; both
  // outcomes of a commit are worked out ahead, and the commit only picks one. Ready also
  // takes the next value of the four levels, so it falls in the cycle the buffer closes.
  logic wr_accept, wr_step, room_kept, room_stepped, room_next, clear_next;

  assign wr_accept    = !wr_clear && !wr_freeze && !wr_hold;
  assign wr_step      = wr_accept && wr_commit && wr_free;
  assign room_kept    = (wr_frames - wr_released) != COUNT_BITS'(SLOTS);
  assign room_stepped = (wr_frames + 1'b1 - wr_released) != COUNT_BITS'(SLOTS);
  assign room_next    = wr_clear || (wr_step ? room_stepped : room_kept);
  assign clear_next   = (wr_request && !wr_sees_ack) || wr_sees_request || request_stages[0] ||
                        ack_stages[0];
  assign wr_ready_next = !clear_next && !wr_hold && room_next;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_free  <= 1'b1;
      wr_ready <= 1'b0;
    end else begin
      wr_free  <= room_next;
      wr_ready <= wr_ready_next;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_frames <= '0;
      wr_beat   <= '0;
      wr_lost   <= 1'b0;
    end else if (wr_clear) begin
      wr_frames <= '0;
      wr_beat   <= '0;
      wr_lost   <= 1'b1;
    end else if (!wr_freeze) begin
      if (wr_hold) begin
        wr_beat <= '0;
      end else begin
        if (wr_start) wr_lost <= 1'b0;
        if (wr_step) begin
          wr_frames <= wr_frames + 1'b1;
          wr_beat   <= '0;
        end else if (wr_en) begin
          wr_beat <= wr_start ? BEAT_BITS'(1) : wr_beat + 1'b1;
        end
      end
    end
  end

  // a frame always starts at the first beat of its slot
  assign write_beat = wr_start ? '0 : wr_beat;

  // the memory is written a cycle after the port, and the count is published in that same
  // cycle, so a reader never sees a frame whose last word is not yet stored
  logic                 write_pending;
  logic [ADDR_BITS-1:0] write_address;
  logic [WIDTH-1:0]     write_data;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pending <= 1'b0;
      wr_gray       <= '0;
    end else begin
      write_pending <= wr_en && wr_open && !wr_hold && !wr_freeze;
      wr_gray       <= wr_clear ? '0 : to_gray(wr_frames);
    end
  end

  always_ff @(posedge wr_clk) begin
    write_address <= address(wr_frames[SLOT_BITS-1:0], write_beat);
    write_data    <= wr_data;
  end

  // read side
  logic                  rd_clear, rd_open;
  logic [COUNT_BITS-1:0] rd_frames, rd_send, rd_written;
  logic [COUNT_BITS-1:0] send_next, release_next, replay_next;
  logic [COUNT_BITS-1:0] replay_count;
  logic [BEAT_BITS-1:0]  rd_beat, beat_next;

  assign rd_clear  = rd_request | rd_ack;
  assign rd_open   = ~rd_request & ~rd_ack & ~rd_sees_request & ~rd_sees_ack;
  assign rd_closed = ~rd_open;

  gray_sync #(.WIDTH(COUNT_BITS)) sync_written (
    .clk(rd_clk), .rst_n(rd_rst_n), .clear(rd_clear), .gray(wr_gray), .binary(rd_written));

  logic moved;

  assign rd_valid  = rd_open & ~rd_hold & (rd_send != rd_written) & ~(SPACED & moved);
  assign rd_first  = rd_beat == '0;
  assign rd_last   = rd_beat == LAST_BEAT;
  assign rd_replay = REPLAY && replay_count != '0;

  // next send position, release count and replay count
  always_comb begin
    send_next    = rd_send;
    beat_next    = rd_beat;
    release_next = rd_frames;
    replay_next  = replay_count;
    if (rd_clear) begin
      send_next    = '0;
      beat_next    = '0;
      release_next = '0;
      replay_next  = '0;
    end else if (!rd_freeze) begin
      if (REPLAY && rd_hold) begin
        // frames started and not released are sent again, flagged
        send_next   = rd_frames;
        beat_next   = '0;
        replay_next = (rd_send - rd_frames) +
                      ((rd_beat != '0 && replay_count == '0) ? COUNT_BITS'(1) : replay_count);
      end else begin
        if (rd_next) begin
          if (rd_last) begin
            send_next = rd_send + 1'b1;
            beat_next = '0;
            if (replay_count != '0) replay_next = replay_count - 1'b1;
          end else begin
            beat_next = rd_beat + 1'b1;
          end
        end
        if (REPLAY) begin
          if (rd_release) release_next = rd_frames + 1'b1;
        end else begin
          release_next = send_next;
        end
      end
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_send      <= '0;
      rd_beat      <= '0;
      rd_frames    <= '0;
      rd_gray      <= '0;
      replay_count <= '0;
      moved        <= 1'b0;
    end else begin
      rd_send      <= send_next;
      rd_beat      <= beat_next;
      rd_frames    <= release_next;
      rd_gray      <= to_gray(release_next);
      replay_count <= replay_next;
      moved        <= rd_next;
    end
  end

  // storage in slices of SLICE bits. A deep buffer kept as one memory is cascaded in depth and
  // needs a multiplexer after its block RAMs' slow outputs; slices as narrow as a block RAM is at
  // that depth need none. The data register holds the word at the next send position. SPACED
  // reads the present position instead, which keeps the reader's take off the read address,
  // and rd_valid then stays low in the cycle after a take while the register catches up.
  logic [ADDR_BITS-1:0] read_address;

  assign read_address = SPACED ? address(rd_send[SLOT_BITS-1:0], rd_beat)
                               : address(send_next[SLOT_BITS-1:0], beat_next);

  for (genvar slice = 0; slice < WIDTH; slice += SLICE) begin : g_slice
    localparam int BITS = WIDTH - slice < SLICE ? WIDTH - slice : SLICE;

    logic [BITS-1:0] memory [2**ADDR_BITS];

    always_ff @(posedge wr_clk) begin
      if (write_pending) memory[write_address] <= write_data[slice +: BITS];
    end

    always_ff @(posedge rd_clk) begin
      rd_data[slice +: BITS] <= memory[read_address];
    end
  end

endmodule
