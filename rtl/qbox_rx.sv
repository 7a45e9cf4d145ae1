// ============================================================================
// qbox_rx.sv
// Receive unit: GMII capture, tag parse, FCS, crossing
// ============================================================================

module qbox_rx (
  // GMII side
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [7:0]  gmii_d,
  input  logic        gmii_dv,
  input  logic        gmii_er,

  // Core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_sof,
  output logic        word_eof,
  output logic [2:0]  word_bytes,
  output logic        word_good,
  output logic        tag_valid,
  output logic        tag_hsr,
  output logic [11:0] tag_lsdu
);

  import qbox_pkg::*;

  localparam logic [7:0]  SFD     = 8'hD5;
  localparam logic [31:0] RESIDUE = 32'hC704_DD7B;
  localparam int          ENTRY   = 36;

  // --------------------------------------------------------------------------
  // Capture registers at the PHY pins
  // --------------------------------------------------------------------------

  logic [7:0] capture_d;
  logic       capture_dv;
  logic       capture_er;

  always_ff @(posedge clk_rx) begin
    capture_d <= gmii_d;
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      capture_dv <= 1'b0;
      capture_er <= 1'b0;
    end else begin
      capture_dv <= gmii_dv;
      capture_er <= gmii_er;
    end
  end

  // --------------------------------------------------------------------------
  // Preamble and SFD
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    S_WAIT     = 2'd0,
    S_IDLE     = 2'd1,
    S_PREAMBLE = 2'd2,
    S_FRAME    = 2'd3
  } rx_state_t;

  rx_state_t state;
  logic      wr_run;
  logic      sfd_seen;
  logic      frame_byte;
  logic      frame_end;

  assign sfd_seen   = capture_dv && (capture_d == SFD) && ((state == S_IDLE) || (state == S_PREAMBLE));
  assign frame_byte = (state == S_FRAME) && capture_dv;
  assign frame_end  = (state == S_FRAME) && !capture_dv;

  // After a reset or a crossing restart the unit waits for dv low, so that
  // it never starts inside a frame on a 0xD5 payload byte
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      state <= S_WAIT;
    end else if (!wr_run) begin
      state <= S_WAIT;
    end else begin
      case (state)
        S_WAIT: begin
          if (!capture_dv) begin
            state <= S_IDLE;
          end
        end
        S_IDLE, S_PREAMBLE: begin
          if (sfd_seen) begin
            state <= S_FRAME;
          end else if (capture_dv) begin
            state <= S_PREAMBLE;
          end else begin
            state <= S_IDLE;
          end
        end
        default: begin
          if (!capture_dv) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // FCS and errors
  // --------------------------------------------------------------------------

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        frame_error;

  qbox_crc32 u_crc (
    .crc      (crc),
    .data     (capture_d),
    .crc_next (crc_next)
  );

  always_ff @(posedge clk_rx) begin
    if (sfd_seen) begin
      crc <= 32'hFFFF_FFFF;
    end else if (frame_byte) begin
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      frame_error <= 1'b0;
    end else if (sfd_seen) begin
      frame_error <= capture_er;
    end else if (frame_byte && capture_er) begin
      frame_error <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Widening to 32 bits
  // --------------------------------------------------------------------------

  // A full word is held until the next byte shows whether it ends the frame
  logic [31:0] pack_data;
  logic [2:0]  pack_count;
  logic [1:0]  pack_lane;

  assign pack_lane = (pack_count == 3'd4) ? 2'd0 : pack_count[1:0];

  always_ff @(posedge clk_rx) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (frame_byte && (pack_lane == 2'(lane))) begin
        pack_data[8*(3-lane) +: 8] <= capture_d;
      end
    end
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      pack_count <= 3'd0;
    end else if (sfd_seen || frame_end) begin
      pack_count <= 3'd0;
    end else if (frame_byte) begin
      pack_count <= {1'b0, pack_lane} + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write and overflow
  // --------------------------------------------------------------------------

  // Data words leave one entry free for the end word. A frame whose first
  // word finds no room is dropped whole. A frame cut later still gets its end
  // word, marked bad, so the core never sees a frame without an end.
  logic              push_data;
  logic              push_last;
  logic              room_data;
  logic              room_last;
  logic              wr_push;
  logic [ENTRY-1:0]  wr_data;
  logic [3:0]        wr_free;
  logic              wr_ready;
  logic              first_word;
  logic              dropping;
  logic              overflow;
  logic              frame_good;
  logic [1:0]        last_bytes;

  assign push_data  = frame_byte && (pack_count == 3'd4);
  assign push_last  = frame_end && (pack_count != 3'd0);
  assign room_data  = wr_free >= 4'd2;
  assign room_last  = wr_free != 4'd0;
  assign wr_push    = !dropping && ((push_data && room_data && !overflow) || (push_last && room_last));
  assign frame_good = (crc == RESIDUE) && !frame_error && !overflow;
  assign last_bytes = push_last ? 2'(pack_count - 3'd1) : 2'd3;
  assign wr_data    = {push_last, last_bytes, frame_good, pack_data};

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      first_word <= 1'b1;
      dropping   <= 1'b0;
      overflow   <= 1'b0;
    end else if (sfd_seen) begin
      first_word <= 1'b1;
      dropping   <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      if (wr_push) begin
        first_word <= 1'b0;
      end
      if (push_data && !room_data && !dropping && !overflow) begin
        if (first_word) begin
          dropping <= 1'b1;
        end else begin
          overflow <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossing to the core clock
  // --------------------------------------------------------------------------

  logic             rd_valid;
  logic [ENTRY-1:0] rd_data;
  logic             rd_flush;

  qbox_afifo #(
    .WIDTH     (ENTRY),
    .ADDR_BITS (3)
  ) u_fifo (
    .wr_clk   (clk_rx),
    .wr_rst_n (rst_rx_n),
    .wr_push  (wr_push),
    .wr_data  (wr_data),
    .wr_run   (wr_run),
    .wr_free  (wr_free),
    .wr_ready (wr_ready),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_pop   (rd_valid),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rd_flush (rd_flush)
  );

  // --------------------------------------------------------------------------
  // Core-side words and tag
  // --------------------------------------------------------------------------

  logic       rd_eof;
  logic [1:0] rd_bytes;
  logic       rd_good;
  logic       frame_open;
  logic       flush_end;
  logic [2:0] word_index;

  assign rd_eof    = rd_data[35];
  assign rd_bytes  = rd_data[34:33];
  assign rd_good   = rd_data[32];
  assign flush_end = rd_flush && frame_open;

  // A crossing restart inside a frame ends it with a bad end word
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_valid <= 1'b0;
      word_sof   <= 1'b0;
      word_eof   <= 1'b0;
      word_bytes <= 3'd4;
      word_good  <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      word_valid <= rd_valid || flush_end;
      word_sof   <= rd_valid && !frame_open;
      word_eof   <= (rd_valid && rd_eof) || flush_end;
      word_good  <= rd_valid && rd_eof && rd_good;
      if (rd_valid) begin
        word_bytes <= {1'b0, rd_bytes} + 3'd1;
        frame_open <= !rd_eof;
      end else if (flush_end) begin
        word_bytes <= 3'd4;
        frame_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rd_valid) begin
      word_data <= rd_data[31:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_index <= 3'd0;
      tag_valid  <= 1'b0;
      tag_hsr    <= 1'b0;
      tag_lsdu   <= 12'd0;
    end else begin
      // A frame reaches byte 19 only with the whole fifth word
      tag_valid <= rd_valid && (word_index == 3'd4) && (!rd_eof || (rd_bytes == 2'd3));
      if (flush_end || (rd_valid && rd_eof)) begin
        word_index <= 3'd0;
      end else if (rd_valid && (word_index != 3'd5)) begin
        word_index <= word_index + 3'd1;
      end
      if (rd_valid && (word_index == 3'd3)) begin
        tag_hsr  <= rd_data[31:16] == HSR_ETHERTYPE;
        tag_lsdu <= rd_data[LSDU_BITS-1:0];
      end
    end
  end

endmodule
