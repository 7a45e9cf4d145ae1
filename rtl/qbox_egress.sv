// ============================================================================
// qbox_egress.sv
// Egress: frame buffer, block pool, queues, transmit read
// ============================================================================

module qbox_egress
  import qbox_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   age_now,

  // Own-ring stream from the partner port
  input  logic         own_valid,
  input  logic [63:0]  own_data,
  input  logic         own_sof,
  input  logic         own_eof,
  input  logic [3:0]   own_bytes,
  input  logic         own_good,
  input  logic         own_abort,

  // Crossing streams from the other ring's ingresses
  input  logic [1:0]   x_valid,
  input  logic [127:0] x_data,
  input  logic [1:0]   x_sof,
  input  logic [1:0]   x_eof,
  input  logic [7:0]   x_bytes,
  input  logic [1:0]   x_good,
  input  logic [1:0]   x_standby,
  input  logic [23:0]  x_lsdu,
  input  logic [17:0]  x_ref,
  input  logic [1:0]   x_abort,

  // Admission and insert verdict
  output logic [1:0]   adm_ok,
  input  logic [1:0]   ins_done,
  input  logic [1:0]   ins_ok,

  // Transmit words
  output logic         tw_valid,
  input  logic         tw_ready,
  output logic [63:0]  tw_data,
  output logic         tw_sof,
  output logic         tw_eof,
  output logic [3:0]   tw_bytes,
  output logic         tw_err,

  // Events
  output logic         ev_tx_frame,
  output logic         ev_cross_drop,
  output logic         ev_own_drop
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SLOTS     = DESC_DEPTH;
  localparam int SLOT_BITS = (DESC_DEPTH > 8) ? 4 : ((DESC_DEPTH > 4) ? 3 : 2);
  localparam int OWN_DEPTH = 24;
  localparam int MAX_LSDU  = MAX_FRAME - FRAME_EXTRA;

  // Own reserve. While a crossing frame is sent, the own writer takes a block
  // every 16 words and the reader frees one every 16 words at the same line
  // rate. The own writer can be ahead by the words its ingress held during the
  // lookup plus one word of free delay (4 words at most), and its first word may
  // need a fresh block, so after W words read it has taken at most
  // ceil((W + 4) / 16) blocks against floor(W / 16) freed. That difference never
  // exceeds 2, so 2 blocks left after every admission keep the own ring served.
  localparam logic [7:0] OWN_RESERVE = 8'd2;

  // A queued crossing older than this many age ticks is dropped at selection
  localparam logic [2:0] STALE_AGE = 3'd2;

  typedef enum logic [1:0] {
    WRITER_IDLE  = 2'd0,
    WRITER_WRITE = 2'd1,
    WRITER_SKIP  = 2'd2
  } writer_state_t;

  typedef enum logic [1:0] {
    READER_IDLE  = 2'd0,
    READER_OWN   = 2'd1,
    READER_CROSS = 2'd2
  } reader_state_t;

  // ==========================================================================
  // Encoders
  // ==========================================================================

  function automatic logic [4:0] lowest_block(input logic [31:0] map);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (map[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] highest_block(input logic [31:0] map);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (map[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // Frame size from the LSDU size: 64-byte blocks, 8-byte words
  function automatic logic [5:0] blocks_for(input logic [11:0] lsdu);
    return {1'b0, lsdu[11:7]} + 6'd1 + {5'd0, lsdu[6:0] > 7'd110};
  endfunction

  function automatic logic [7:0] words_for(input logic [11:0] lsdu);
    logic [12:0] frame_end;
    frame_end = {1'b0, lsdu} + 13'd25;
    return frame_end[10:3];
  endfunction

  function automatic logic [31:0] block_bit(input logic [4:0] block);
    return 32'd1 << block;
  endfunction

  function automatic logic [SLOT_BITS-1:0] lowest_slot(input logic [SLOTS-1:0] map);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (map[i]) begin
        index = SLOT_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [SLOT_BITS-1:0] highest_slot(input logic [SLOTS-1:0] map);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (map[i]) begin
        index = SLOT_BITS'(i);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Input capture
  logic [1:0]           x_accept;
  logic                 own_in_valid;
  logic [63:0]          own_in_data;
  logic                 own_in_sof;
  logic                 own_in_eof;
  logic [2:0]           own_in_last;
  logic                 own_in_good;
  logic [1:0]           start_q;
  logic [5:0]           need_q [2];
  logic [7:0]           expected_q [2];
  logic [2:0]           last_size_q [2];
  logic [1:0]           too_long_q;
  logic [1:0]           standby_q;
  logic [8:0]           ref_q [2];
  logic [2:0]           age_q;
  logic [1:0]           stage_valid;
  logic [63:0]          stage_data [2];
  logic [1:0]           stage_sof;
  logic [1:0]           stage_eof;
  logic [2:0]           stage_last [2];
  logic [1:0]           stage_good;
  logic [1:0]           stage_pop;

  // Admission
  logic [5:0]           need [2];
  logic [7:0]           expected [2];
  logic [2:0]           last_size [2];
  logic [1:0]           too_long;
  logic [1:0]           fits_alone;
  logic                 fits_both;
  logic [SLOT_BITS-1:0] free_low;
  logic [SLOT_BITS-1:0] free_high;
  logic                 slot_free_one;
  logic                 slot_free_two;
  logic [1:0]           discard;
  logic [1:0]           admit;
  logic [1:0]           take;
  logic [1:0]           refuse;
  logic [SLOT_BITS-1:0] new_slot [2];
  logic [SLOTS-1:0]     create_mask [2];
  logic [5:0]           taken_blocks;
  logic [1:0]           record_live;
  logic [1:0]           record_good;
  logic [8:0]           record_ref [2];
  logic [SLOT_BITS-1:0] record_slot [2];
  logic [1:0]           record_match;
  logic [1:0]           record_now_good;
  logic [1:0]           standby_bind;

  // Block pool
  logic [31:0]          free_map;
  logic [1:0]           spare_valid;
  logic [4:0]           spare_block [2];
  logic [5:0]           uncommitted;
  logic [5:0]           pending_taken;
  logic                 pending_own;
  logic [2:0]           released_q;
  logic [4:0]           returned_q [2];
  logic                 own_may_take;
  logic                 own_may_take_plain;
  logic [7:0]           free_now;
  logic [1:0]           spare_count;
  logic [31:0]          spare_map;
  logic [31:0]          take_map;
  logic [31:0]          open_map;
  logic                 open_any;
  logic [4:0]           open_low;
  logic [4:0]           open_high;
  logic [1:0]           own_spare_usable;
  logic                 own_source_plain;
  logic                 own_source_spare;
  logic                 own_alloc;
  logic                 alloc_valid;
  logic                 alloc_from_spare;
  logic                 alloc_spare_side;
  logic [4:0]           alloc_block;
  logic                 alloc_link;
  logic [4:0]           alloc_prev;
  logic                 refresh;
  logic                 refresh_side;
  logic [31:0]          release_map;
  logic [2:0]           release_count;
  logic [4:0]           link [32];

  // Crossing writers
  writer_state_t        cross_state [2];
  logic [SLOT_BITS-1:0] cross_slot [2];
  logic [4:0]           cross_block [2];
  logic [7:0]           cross_count [2];
  logic [7:0]           cross_visible [2];
  logic [7:0]           cross_expected [2];
  logic [2:0]           cross_last [2];
  logic [4:0]           cross_reserve [2];
  logic [1:0]           cross_spec_req;
  logic [1:0]           cross_write_req;
  logic [1:0]           cross_dropped;
  logic [1:0]           cross_over;
  logic [1:0]           cross_restart;
  logic [1:0]           cross_continue;
  logic [1:0]           cross_spec_done;
  logic [1:0]           cross_commit;
  logic [1:0]           cross_end;
  logic [1:0]           cross_end_eof;
  logic [1:0]           cross_end_over;
  logic [7:0]           cross_end_words [2];
  logic [2:0]           cross_end_last [2];
  logic [1:0]           cross_end_err;
  logic [4:0]           cross_return [2];
  logic [8:0]           cross_address [2];
  logic [7:0]           visible_seen [2];
  logic [1:0]           event_end;
  logic [1:0]           event_data;
  logic [SLOT_BITS-1:0] event_slot [2];
  logic [7:0]           event_words [2];
  logic [2:0]           event_last [2];
  logic [1:0]           event_err;

  // Source aborts
  logic                 own_abort_q;
  logic [1:0]           x_abort_q;
  logic [1:0]           cross_cut_hold;
  logic [1:0]           cross_cut;
  logic [1:0]           cross_cut_now;
  logic [1:0]           cross_cut_end;
  logic [1:0]           event_cut;
  logic [9:0]           own_backlog;
  logic                 own_at_frame;
  logic                 own_unread;
  logic                 own_drop;
  logic                 own_abort_end;
  logic [9:0]           own_frame_written;
  logic [4:0]           own_frame_tail;
  logic [3:0]           own_frame_offset;
  logic                 own_frame_need;
  logic                 own_frame_has_tail;
  logic [4:0]           own_frame_first;
  logic [4:0]           own_frame_blocks;
  logic                 own_walk_busy;
  logic [4:0]           own_walk_block;
  logic [4:0]           own_walk_left;

  // Own writer and own descriptors
  writer_state_t        own_state;
  logic [7:0]           own_words;
  logic [4:0]           own_tail;
  logic [3:0]           own_offset;
  logic                 own_need_block;
  logic                 own_has_tail;
  logic [9:0]           own_written;
  logic [9:0]           own_written_seen;
  logic                 own_release;
  logic                 own_start;
  logic                 own_room;
  logic                 own_broken;
  logic                 own_active;
  logic                 own_full;
  logic                 own_block_ok;
  logic                 own_write;
  logic                 own_cut;
  logic                 own_refuse;
  logic                 own_push;
  logic [7:0]           own_push_words;
  logic [2:0]           own_push_last;
  logic                 own_push_err;
  logic [8:0]           own_address;
  logic [7:0]           own_entry_words [OWN_DEPTH];
  logic [2:0]           own_entry_last [OWN_DEPTH];
  logic [OWN_DEPTH-1:0] own_entry_err;
  logic [4:0]           own_push_index;
  logic [4:0]           own_pop_index;
  logic [4:0]           own_frames;
  logic                 own_pop;
  logic                 own_head_any;
  logic [7:0]           own_head_words;
  logic [2:0]           own_head_last;
  logic                 own_head_err;
  logic                 own_pending_q;
  logic                 own_dummy_q;
  logic                 own_eof_q;
  logic [2:0]           own_last_q;
  logic                 own_err_q;

  // Crossing descriptors
  logic [SLOTS-1:0]     slot_valid;
  logic [SLOTS-1:0]     slot_queued;
  logic [SLOTS-1:0]     slot_drop;
  logic [SLOTS-1:0]     slot_ended;
  logic [SLOTS-1:0]     slot_data;
  logic [SLOTS-1:0]     slot_verdict;
  logic [SLOTS-1:0]     slot_inserted;
  logic [SLOTS-1:0]     slot_stale;
  logic [SLOTS-1:0]     slot_side;
  logic [SLOTS-1:0]     slot_err;
  logic [4:0]           slot_first [SLOTS];
  logic [2:0]           slot_stamp [SLOTS];
  logic [7:0]           slot_words [SLOTS];
  logic [2:0]           slot_last [SLOTS];
  logic [SLOTS-1:0]     slot_bound;
  logic [SLOT_BITS-1:0] slot_bind [SLOTS];
  logic [SLOTS-1:0]     copy_good;
  logic [SLOTS-1:0]     copy_bad;
  logic [SLOTS-1:0]     bound_good;
  logic [SLOTS-1:0]     bound_waiting;
  logic [SLOTS-1:0]     end_mask [2];
  logic [SLOTS-1:0]     data_mask [2];
  logic [1:0]           verdict_hit;
  logic [1:0]           refused_side;
  logic [SLOTS-1:0]     verdict_mask;
  logic [SLOTS-1:0]     verdict_value;
  logic [SLOTS-1:0]     refused_mask;
  logic [SLOTS-1:0]     discard_mask;
  logic [SLOTS-1:0]     stale_mask;
  logic [SLOTS-1:0]     select_mask;
  logic [SLOTS-1:0]     finish_mask;
  logic [SLOTS-1:0]     walk_finish_mask;
  logic [1:0]           cut_drop_side;
  logic [1:0]           cut_count_side;
  logic [SLOTS-1:0]     cut_drop_mask;
  logic                 first_pending;
  logic                 cut_kill;
  logic [1:0]           pend_valid;
  logic [1:0]           pend_here;
  logic [SLOT_BITS-1:0] pend_slot [2];

  // Head of the crossing queue
  logic [SLOTS-1:0]     head;
  logic                 head_any;
  logic [SLOT_BITS-1:0] head_slot;
  logic [4:0]           head_first;
  logic                 head_data;
  logic                 head_stale;
  logic                 head_ended;
  logic                 head_side;
  logic                 head_verdict;
  logic                 head_err;
  logic [7:0]           head_words;
  logic [2:0]           head_last;

  // Reader
  reader_state_t        read_state;
  logic [7:0]           read_index;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 read_side;
  logic [4:0]           read_block;
  logic [4:0]           read_next;
  logic [7:0]           read_limit;
  logic                 read_ended;
  logic [7:0]           read_words;
  logic [4:0]           own_read_block;
  logic [3:0]           own_read_offset;
  logic                 own_read_move;
  logic [9:0]           own_read_count;
  logic [4:0]           own_read_next;
  logic                 read_free;
  logic                 pick_own;
  logic                 pick_stale;
  logic                 pick_cross;
  logic                 own_dummy;
  logic                 own_read;
  logic                 own_read_eof;
  logic                 read_dropped;
  logic                 cross_dummy;
  logic                 cross_first_read;
  logic                 cross_more_read;
  logic                 cross_boundary;
  logic                 first_side;
  logic                 first_verdict;
  logic                 first_ended;
  logic [7:0]           first_words;
  logic [2:0]           first_last;
  logic                 first_err;
  logic                 read_first_req;
  logic                 read_other_req;
  logic                 read_go;
  logic                 read_own_go;
  logic                 read_cross_go;
  logic                 dummy_go;
  logic                 issue;
  logic [8:0]           read_address;
  logic                 issue_sof;
  logic                 issue_eof;
  logic [2:0]           issue_last;
  logic                 issue_err;
  logic                 issue_held;
  logic                 issue_killed;
  logic                 reader_free_move;
  logic [4:0]           reader_move_block;
  logic                 reader_free_end;
  logic [4:0]           reader_end_block;

  // Buffer port
  logic                 grant_own;
  logic [1:0]           grant_spec;
  logic                 grant_first;
  logic [1:0]           grant_write;
  logic [1:0]           grant_cross;
  logic                 grant_other;
  logic                 fast_open;
  logic                 fast_write;
  logic                 fast_go;
  logic [8:0]           fast_address;
  logic                 port_enable;
  logic                 port_write;
  logic [1:0]           port_source;
  logic [8:0]           port_address;
  logic [63:0]          own_hold;
  logic [63:0]          cross_hold [2];
  logic                 mem_enable;
  logic                 mem_write;
  logic [8:0]           mem_address;
  logic [63:0]          mem_wdata;
  logic [63:0]          mem_rdata;

  // Read pipeline and transmit words
  logic                 request_valid;
  logic                 request_sof;
  logic                 request_eof;
  logic [2:0]           request_last;
  logic                 request_err;
  logic                 request_held;
  logic                 request_side;
  logic                 request_cross;
  logic                 access_valid;
  logic                 access_sof;
  logic                 access_eof;
  logic [2:0]           access_last;
  logic                 access_err;
  logic                 access_held;
  logic                 access_side;
  logic                 access_cross;
  logic                 data_valid;
  logic                 data_sof;
  logic                 data_eof;
  logic [2:0]           data_last;
  logic                 data_err;
  logic                 data_held;
  logic                 data_side;
  logic                 data_cross;
  logic                 data_load;
  logic                 out_valid;
  logic [63:0]          out_data;
  logic                 out_sof;
  logic                 out_eof;
  logic [2:0]           out_last;
  logic                 out_err;
  logic                 out_held;
  logic                 out_side;
  logic                 out_cross;
  logic [1:0]           cut_pending;
  logic                 out_stop;
  logic                 out_taken;

  // Drop walker
  logic [SLOTS-1:0]     walk_candidates;
  logic [SLOT_BITS-1:0] walk_pick;
  logic                 walk_start;
  logic                 walk_busy;
  logic                 walk_done;
  logic [SLOT_BITS-1:0] walk_slot;
  logic [4:0]           walk_block;
  logic [7:0]           walk_left;

  // Events
  logic [2:0]           drop_events;
  logic [2:0]           drop_backlog;

  // ==========================================================================
  // Input capture
  // ==========================================================================

  // Own-ring word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_in_valid <= 1'b0;
    end else begin
      own_in_valid <= own_valid & ~own_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (own_valid) begin
      own_in_data <= own_data;
      own_in_sof  <= own_sof;
      own_in_eof  <= own_eof;
      own_in_last <= own_bytes[2:0] - 3'd1;
      own_in_good <= own_good;
    end
  end

  // Crossing starts and their descriptors. The raw abort only refuses a start
  // in its admission cycle. The cut logic takes the registered copies, so
  // the reset tree of the source port stays out of the buffer port paths.
  assign x_accept = x_valid & ~x_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_abort_q <= 1'b0;
      x_abort_q   <= 2'b00;
    end else begin
      own_abort_q <= own_abort;
      x_abort_q   <= x_abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 2'b00;
      age_q   <= 3'd0;
    end else begin
      start_q <= x_accept & x_sof;
      age_q   <= age_now;
    end
  end

  // The frame's sizes are worked out as its descriptor is captured, so the
  // admission cycle starts from registers.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (x_valid[b] & x_sof[b]) begin
        need_q[b]      <= blocks_for(x_lsdu[12*b +: 12]);
        expected_q[b]  <= words_for(x_lsdu[12*b +: 12]);
        last_size_q[b] <= x_lsdu[12*b +: 3] + 3'd1;
        too_long_q[b]  <= x_lsdu[12*b +: 12] > 12'(MAX_LSDU);
        standby_q[b]   <= x_standby[b];
        ref_q[b]       <= x_ref[9*b +: 9];
      end
    end
  end

  // Crossing words
  for (genvar b = 0; b < 2; b++) begin : g_stage
    qbox_egress_stage u_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (x_accept[b]),
      .in_data    (x_data[64*b +: 64]),
      .in_sof     (x_sof[b]),
      .in_eof     (x_eof[b]),
      .in_last    (x_bytes[4*b +: 3] - 3'd1),
      .in_good    (x_good[b]),
      .pop        (stage_pop[b]),
      .head_valid (stage_valid[b]),
      .head_data  (stage_data[b]),
      .head_sof   (stage_sof[b]),
      .head_eof   (stage_eof[b]),
      .head_last  (stage_last[b]),
      .head_good  (stage_good[b])
    );
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  // Blocks against the pool
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      need[b]       = need_q[b];
      expected[b]   = expected_q[b];
      last_size[b]  = last_size_q[b];
      too_long[b]   = too_long_q[b];
      fits_alone[b] = ~free_now[7] & (free_now >= {2'd0, need[b]} + OWN_RESERVE);
    end
    fits_both = ~free_now[7] & (free_now >= {2'd0, need[0]} + {2'd0, need[1]} + OWN_RESERVE);
  end

  // Free descriptors, side 0 from the bottom and side 1 from the top
  assign free_low      = lowest_slot(~slot_valid);
  assign free_high     = highest_slot(~slot_valid);
  assign slot_free_one = |(~slot_valid);
  assign slot_free_two = slot_free_one & (free_low != free_high);

  // Standby binding at arrival. The first copy of a standby comes from the
  // other side, and only the last first copy started there is recorded. A
  // standby whose first copy is still live here is bound to its descriptor,
  // and one whose first copy has already ended good is not stored. Any other
  // standby is sent, which at worst repeats a frame and never loses one.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      record_match[b]    = standby_q[b] & (record_ref[1-b] == ref_q[b]);
      record_now_good[b] = record_good[1-b] | (record_live[1-b] & copy_good[record_slot[1-b]]);
      discard[b]         = record_match[b] & record_now_good[b];
      standby_bind[b]    = record_match[b] & record_live[1-b] & ~copy_good[record_slot[1-b]];
    end
  end

  // Side 0 is decided first when both start together
  assign admit[0] = start_q[0] & ~x_abort[0] & (cross_state[0] == WRITER_IDLE) & spare_valid[0] & ~too_long[0] & fits_alone[0] & slot_free_one;
  assign take[0]  = admit[0] & ~discard[0];
  assign admit[1] = start_q[1] & ~x_abort[1] & (cross_state[1] == WRITER_IDLE) & spare_valid[1] & ~too_long[1] & (take[0] ? (fits_both & slot_free_two) : (fits_alone[1] & slot_free_one));
  assign take[1]  = admit[1] & ~discard[1];
  assign refuse   = start_q & ~admit & ~discard;

  assign new_slot[0] = free_low;
  assign new_slot[1] = free_high;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        create_mask[b][i] = take[b] & (new_slot[b] == SLOT_BITS'(i));
      end
    end
  end

  always_comb begin
    case (take)
      2'b01:   taken_blocks = need[0];
      2'b10:   taken_blocks = need[1];
      2'b11:   taken_blocks = need[0] + need[1];
      default: taken_blocks = 6'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_ok <= 2'b00;
    end else begin
      adm_ok <= admit;
    end
  end

  // Last first copy started on each side. It is live while admitted here and
  // unsettled, and good once it has ended good with its insert done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_live <= 2'b00;
      record_good <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start_q[b] & ~standby_q[b]) begin
          record_live[b] <= take[b];
          record_good[b] <= 1'b0;
        end else if (record_live[b] & copy_good[record_slot[b]]) begin
          record_live[b] <= 1'b0;
          record_good[b] <= 1'b1;
        end else if (record_live[b] & copy_bad[record_slot[b]]) begin
          record_live[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (start_q[b] & ~standby_q[b]) begin
        record_ref[b]  <= ref_q[b];
        record_slot[b] <= new_slot[b];
      end
    end
  end

  // ==========================================================================
  // Block pool
  // ==========================================================================

  // Uncommitted blocks are free and not reserved by an admitted crossing. The
  // amounts taken in the last cycle are subtracted here, so free_now is exact
  // for decisions. Returned blocks are added two cycles late, which only errs
  // on the safe side.
  assign free_now    = {2'd0, uncommitted} - {2'd0, pending_taken} - {7'd0, pending_own};
  assign spare_count = {1'b0, spare_valid[0]} + {1'b0, spare_valid[1]};

  // Each crossing side keeps a spare free block for the first word of its next
  // frame, which is written before admission is known. Spares stay in the free
  // map and count as free, but only the own writer may take one, as a last resort.
  always_comb begin
    spare_map = 32'd0;
    take_map  = 32'd0;
    for (int b = 0; b < 2; b++) begin
      if (spare_valid[b]) begin
        spare_map = spare_map | block_bit(spare_block[b]);
      end
      if (take[b]) begin
        take_map = take_map | block_bit(spare_block[b]);
      end
    end
  end

  assign open_map  = free_map & ~spare_map;
  assign open_any  = |open_map;
  assign open_low  = lowest_block(open_map);
  assign open_high = highest_block(open_map);

  // Own writer block source. The plain permit already implies an open block.
  assign own_spare_usable = spare_valid & ~start_q;
  assign own_source_plain = own_may_take_plain;
  assign own_source_spare = own_may_take & (|own_spare_usable);

  // One allocation a cycle, for the writer that holds the buffer port
  assign own_alloc        = grant_own & own_need_block;
  assign alloc_from_spare = own_alloc & ~own_source_plain;
  assign alloc_spare_side = ~own_spare_usable[0];
  assign alloc_valid      = own_alloc | (grant_cross[0] & cross_continue[0]) | (grant_cross[1] & cross_continue[1]);
  assign alloc_block      = alloc_from_spare ? spare_block[alloc_spare_side] : open_low;

  always_comb begin
    if (grant_own) begin
      alloc_link = own_has_tail;
      alloc_prev = own_tail;
    end else if (grant_cross[0]) begin
      alloc_link = 1'b1;
      alloc_prev = cross_block[0];
    end else begin
      alloc_link = 1'b1;
      alloc_prev = cross_block[1];
    end
  end

  // Spare refill keeps one open block beyond the spares for the own writer
  assign refresh      = ~alloc_valid & ~(|start_q) & ~(&spare_valid) & open_any & ~free_now[7] & (free_now >= {6'd0, spare_count} + 8'd2);
  assign refresh_side = spare_valid[0];

  // Blocks freed by the reader and the drop walker
  always_comb begin
    release_map = 32'd0;
    if (reader_free_move) begin
      release_map = release_map | block_bit(reader_move_block);
    end
    if (reader_free_end) begin
      release_map = release_map | block_bit(reader_end_block);
    end
    if (walk_busy) begin
      release_map = release_map | block_bit(walk_block);
    end
    if (own_release) begin
      release_map = release_map | block_bit(own_tail);
    end
    if (own_walk_busy) begin
      release_map = release_map | block_bit(own_walk_block);
    end
    release_count = {2'd0, reader_free_move} + {2'd0, reader_free_end} + {2'd0, walk_busy} + {2'd0, own_release} + {2'd0, own_walk_busy};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map           <= '1;
      spare_valid        <= 2'b00;
      uncommitted        <= 6'd32;
      pending_taken      <= 6'd0;
      pending_own        <= 1'b0;
      released_q         <= 3'd0;
      returned_q[0]      <= 5'd0;
      returned_q[1]      <= 5'd0;
      own_may_take       <= 1'b0;
      own_may_take_plain <= 1'b0;
    end else begin
      free_map           <= (free_map & ~(alloc_valid ? block_bit(alloc_block) : 32'd0) & ~take_map) | release_map;
      uncommitted        <= free_now[5:0] + {3'd0, released_q} + {1'b0, returned_q[0]} + {1'b0, returned_q[1]};
      pending_taken      <= taken_blocks;
      pending_own        <= own_alloc;
      released_q         <= release_count;
      returned_q[0]      <= cross_end[0] ? cross_return[0] : 5'd0;
      returned_q[1]      <= cross_end[1] ? cross_return[1] : 5'd0;
      own_may_take       <= ~free_now[7] & (free_now != 8'd0);
      own_may_take_plain <= ~free_now[7] & (free_now >= {6'd0, spare_count} + 8'd1);
      for (int b = 0; b < 2; b++) begin
        if (take[b] | (alloc_from_spare & (alloc_spare_side == 1'(b)))) begin
          spare_valid[b] <= 1'b0;
        end else if (refresh & (refresh_side == 1'(b))) begin
          spare_valid[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (refresh & (refresh_side == 1'(b))) begin
        spare_block[b] <= open_high;
      end
    end
  end

  // Link table
  always_ff @(posedge clk) begin
    if (alloc_valid & alloc_link) begin
      link[alloc_prev] <= alloc_block;
    end
  end

  // ==========================================================================
  // Crossing writers
  // ==========================================================================

  // A source in reset sends no end word. The words staged before its abort
  // are still written, then the frame in progress is ended as cut. The cut is
  // held past a short abort until the stage has drained.
  assign cross_cut     = x_abort_q | cross_cut_hold;
  assign cross_cut_now = cross_cut & ~stage_valid;
  assign cross_cut_end = cross_cut_now & {cross_state[1] == WRITER_WRITE, cross_state[0] == WRITER_WRITE};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_cut_hold <= 2'b00;
    end else begin
      cross_cut_hold <= cross_cut & stage_valid;
    end
  end

  // Requests
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cross_spec_req[b]  = (cross_state[b] == WRITER_IDLE) & start_q[b] & stage_valid[b] & stage_sof[b] & ~stage_eof[b] & spare_valid[b];
      cross_dropped[b]   = slot_drop[cross_slot[b]];
      cross_over[b]      = cross_count[b] == cross_expected[b];
      cross_restart[b]   = stage_sof[b] & (cross_count[b] != 8'd0);
      cross_write_req[b] = (cross_state[b] == WRITER_WRITE) & stage_valid[b] & ~cross_dropped[b] & ~cross_over[b] & ~cross_restart[b];
      cross_continue[b]  = (cross_state[b] == WRITER_WRITE) & (cross_count[b][3:0] == 4'd0) & (cross_count[b] != 8'd0);
      if (cross_spec_req[b]) begin
        cross_address[b] = {spare_block[b], 4'd0};
      end else begin
        cross_address[b] = {cross_continue[b] ? open_low : cross_block[b], cross_count[b][3:0]};
      end
    end
  end

  // Commits and frame ends. A frame ends early when its descriptor is dropped,
  // when a new frame starts without an end word, or when it runs past its LSDU
  // size; each of these ends it with an error.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cross_spec_done[b] = cross_spec_req[b] & grant_cross[b];
      cross_commit[b]    = cross_write_req[b] & grant_cross[b];
      cross_end_eof[b]   = cross_commit[b] & stage_eof[b];
      cross_end_over[b]  = (cross_state[b] == WRITER_WRITE) & ~cross_dropped[b] & stage_valid[b] & ~cross_restart[b] & cross_over[b];
      cross_end[b]       = ((cross_state[b] == WRITER_WRITE) & (cross_dropped[b] | (stage_valid[b] & cross_restart[b]))) | cross_end_over[b] | cross_end_eof[b] | cross_cut_end[b];
      cross_end_words[b] = cross_end_eof[b] ? cross_count[b] + 8'd1 : cross_count[b];
      if (cross_end_eof[b]) begin
        cross_end_last[b] = stage_last[b];
      end else if (cross_end_over[b]) begin
        cross_end_last[b] = cross_last[b];
      end else begin
        cross_end_last[b] = 3'd7;
      end
      cross_end_err[b]   = ~cross_end_eof[b] | ~stage_good[b] | (cross_count[b] + 8'd1 != cross_expected[b]) | (stage_last[b] != cross_last[b]);
      cross_return[b]    = cross_reserve[b] - {4'd0, cross_commit[b] & cross_continue[b]};
      case (cross_state[b])
        WRITER_IDLE:  stage_pop[b] = cross_spec_done[b] | (stage_valid[b] & ~(start_q[b] & stage_sof[b]));
        WRITER_WRITE: stage_pop[b] = cross_commit[b] | cross_end_over[b];
        default:      stage_pop[b] = stage_valid[b];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        cross_state[b]    <= WRITER_IDLE;
        cross_slot[b]     <= '0;
        cross_count[b]    <= 8'd0;
        cross_visible[b]  <= 8'd0;
        cross_expected[b] <= 8'd0;
        cross_reserve[b]  <= 5'd0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        case (cross_state[b])
          WRITER_IDLE: begin
            if (start_q[b]) begin
              cross_state[b] <= take[b] ? WRITER_WRITE : WRITER_SKIP;
            end
          end
          WRITER_WRITE: begin
            if (cross_end_eof[b] | (cross_end_over[b] & stage_eof[b]) | cross_cut_end[b]) begin
              cross_state[b] <= WRITER_IDLE;
            end else if (cross_end[b]) begin
              cross_state[b] <= WRITER_SKIP;
            end
          end
          default: begin
            if ((stage_valid[b] & stage_eof[b]) | cross_cut_now[b]) begin
              cross_state[b] <= WRITER_IDLE;
            end
          end
        endcase
        if (take[b]) begin
          cross_slot[b]     <= new_slot[b];
          cross_count[b]    <= {7'd0, cross_spec_done[b]};
          cross_visible[b]  <= 8'd0;
          cross_expected[b] <= expected[b];
          cross_reserve[b]  <= need[b][4:0] - 5'd1;
        end else if (cross_commit[b]) begin
          // The newest word stays hidden from the reader until the next one
          // is written or the frame has ended, so that a frame cut at any
          // point can still be marked at its last word. The first word is
          // read at once, since it waits for the verdict anyway.
          cross_count[b]   <= cross_count[b] + 8'd1;
          cross_visible[b] <= cross_count[b];
          if (cross_continue[b]) begin
            cross_reserve[b] <= cross_reserve[b] - 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (take[b]) begin
        cross_block[b]   <= spare_block[b];
        cross_last[b]    <= last_size[b];
      end else if (cross_commit[b] & cross_continue[b]) begin
        cross_block[b] <= open_low;
      end
    end
  end

  // Descriptor updates are applied one cycle after the commit, together with
  // the visible count that the reader samples, so both stay consistent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_end  <= 2'b00;
      event_data <= 2'b00;
      event_cut  <= 2'b00;
    end else begin
      event_end  <= cross_end;
      event_cut  <= cross_cut_end & ~cross_dropped;
      event_data <= cross_commit & {cross_count[1] == 8'd0, cross_count[0] == 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      event_slot[b]   <= cross_slot[b];
      event_words[b]  <= cross_end_words[b];
      event_last[b]   <= cross_end_last[b];
      event_err[b]    <= cross_end_err[b];
      visible_seen[b] <= cross_visible[b];
    end
  end

  // ==========================================================================
  // Own writer
  // ==========================================================================

  // The own writer owns the buffer port whenever it has a word, so its single
  // capture register is all the staging it needs.
  assign own_start    = (own_state == WRITER_IDLE) & own_in_valid & own_in_sof;
  assign own_room     = own_frames != 5'(OWN_DEPTH);
  assign own_broken   = own_in_valid & (own_state == WRITER_WRITE) & own_in_sof;
  assign own_active   = own_in_valid & (((own_state == WRITER_WRITE) & ~own_in_sof) | (own_start & own_room));
  assign own_full     = own_words == 8'hFF;
  assign own_block_ok = ~own_need_block | own_source_plain | own_source_spare;
  assign own_write    = own_active & own_block_ok & ~own_full;
  assign own_cut      = (own_active & ~(own_block_ok & ~own_full)) | own_broken;
  assign own_refuse   = own_start & ~own_room;
  assign own_address  = {own_need_block ? alloc_block : own_tail, own_offset};

  // The partly filled tail block is returned once every own word has been read
  // and no own frame is in progress, so an idle egress holds no block.
  assign own_release = own_has_tail & (own_state == WRITER_IDLE) & ~own_in_valid & (read_state != READER_OWN) & ~read_own_go & (own_read_count == own_written);

  // Partner in reset. A frame with no word read yet is dropped and the writer
  // rewinds to where the frame began. A frame that the reader has started is
  // ended with an error at the last word written. The capture register is
  // empty whenever own_abort_q is set, so every word before the abort is in.
  assign own_backlog   = own_written - own_read_count;
  assign own_at_frame  = own_backlog == {2'd0, own_words};
  assign own_unread    = (own_backlog > {2'd0, own_words}) | (own_at_frame & ~read_own_go);
  assign own_drop      = own_abort_q & (own_state == WRITER_WRITE) & own_unread;
  assign own_abort_end = own_abort_q & (own_state == WRITER_WRITE) & ~own_unread;

  // Writer position at the first word, and the blocks taken since
  always_ff @(posedge clk) begin
    if (own_write & own_start) begin
      own_frame_written  <= own_written;
      own_frame_tail     <= own_tail;
      own_frame_offset   <= own_offset;
      own_frame_need     <= own_need_block;
      own_frame_has_tail <= own_has_tail;
      own_frame_blocks   <= {4'd0, own_alloc};
      if (own_alloc) begin
        own_frame_first <= alloc_block;
      end
    end else if (own_alloc) begin
      own_frame_blocks <= own_frame_blocks + 5'd1;
      if (own_frame_blocks == 5'd0) begin
        own_frame_first <= alloc_block;
      end
    end
  end

  // Descriptor of a finished or cut frame
  assign own_push       = (own_write & own_in_eof) | (own_cut & (own_words != 8'd0)) | own_abort_end;
  assign own_push_words = own_write ? own_words + 8'd1 : own_words;
  assign own_push_last  = own_write ? own_in_last : 3'd7;
  assign own_push_err   = own_write ? ~own_in_good : 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_state        <= WRITER_IDLE;
      own_words        <= 8'd0;
      own_tail         <= 5'd0;
      own_offset       <= 4'd0;
      own_need_block   <= 1'b1;
      own_has_tail     <= 1'b0;
      own_written      <= 10'd0;
      own_written_seen <= 10'd0;
    end else begin
      // The newest word of an unfinished frame stays hidden from the reader,
      // so that a cut can still mark it as the last.
      own_written_seen <= own_written - {9'd0, own_state == WRITER_WRITE};
      if (own_drop) begin
        own_written      <= own_frame_written;
        own_written_seen <= own_frame_written;
        own_tail         <= own_frame_tail;
        own_offset       <= own_frame_offset;
        own_need_block   <= own_frame_need;
        own_has_tail     <= own_frame_has_tail;
      end else if (own_write) begin
        own_written    <= own_written + 10'd1;
        own_offset     <= own_offset + 4'd1;
        own_need_block <= own_offset == 4'd15;
        if (own_need_block) begin
          own_tail     <= alloc_block;
          own_has_tail <= 1'b1;
        end
      end else if (own_release) begin
        own_offset     <= 4'd0;
        own_need_block <= 1'b1;
        own_has_tail   <= 1'b0;
      end
      if (own_write) begin
        own_words <= own_in_eof ? 8'd0 : own_words + 8'd1;
        own_state <= own_in_eof ? WRITER_IDLE : WRITER_WRITE;
      end else if (own_cut | own_refuse) begin
        own_words <= 8'd0;
        own_state <= own_in_eof ? WRITER_IDLE : WRITER_SKIP;
      end else if (own_drop | own_abort_end) begin
        own_words <= 8'd0;
        own_state <= WRITER_IDLE;
      end else if (own_abort_q | (own_in_valid & (own_state == WRITER_SKIP) & own_in_eof)) begin
        own_state <= WRITER_IDLE;
      end
    end
  end

  // Own descriptor FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_push_index <= 5'd0;
      own_pop_index  <= 5'd0;
      own_frames     <= 5'd0;
    end else begin
      if (own_push) begin
        own_push_index <= (own_push_index == 5'(OWN_DEPTH - 1)) ? 5'd0 : own_push_index + 5'd1;
      end
      if (own_pop) begin
        own_pop_index <= (own_pop_index == 5'(OWN_DEPTH - 1)) ? 5'd0 : own_pop_index + 5'd1;
      end
      own_frames <= own_frames + {4'd0, own_push} - {4'd0, own_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (own_push) begin
      own_entry_words[own_push_index] <= own_push_words;
      own_entry_last[own_push_index]  <= own_push_last;
      own_entry_err[own_push_index]   <= own_push_err;
    end
  end

  assign own_head_any   = own_frames != 5'd0;
  assign own_head_words = own_entry_words[own_pop_index];
  assign own_head_last  = own_entry_last[own_pop_index];
  assign own_head_err   = own_entry_err[own_pop_index];

  // ==========================================================================
  // Crossing descriptors
  // ==========================================================================

  // Writer updates
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        end_mask[b][i]  = event_end[b] & (event_slot[b] == SLOT_BITS'(i));
        data_mask[b][i] = event_data[b] & (event_slot[b] == SLOT_BITS'(i));
      end
    end
  end

  // Insert verdicts, matched to the last crossing start of each side
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      verdict_hit[b]  = ins_done[b] & pend_valid[b] & pend_here[b] & slot_valid[pend_slot[b]] & (slot_side[pend_slot[b]] == 1'(b));
      refused_side[b] = verdict_hit[b] & ~ins_ok[b] & ~slot_drop[pend_slot[b]];
    end
    for (int i = 0; i < SLOTS; i++) begin
      verdict_mask[i]  = 1'b0;
      verdict_value[i] = 1'b0;
      refused_mask[i]  = 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (verdict_hit[b] & (pend_slot[b] == SLOT_BITS'(i))) begin
          verdict_mask[i]  = 1'b1;
          verdict_value[i] = ins_ok[b];
          refused_mask[i]  = refused_side[b];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 2'b00;
      pend_here  <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start_q[b]) begin
          pend_valid[b] <= 1'b1;
          pend_here[b]  <= take[b];
        end else if (ins_done[b]) begin
          pend_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (start_q[b]) begin
        pend_slot[b] <= new_slot[b];
      end
    end
  end

  // Settled first copies. A copy is good once it has ended good here with its
  // insert done, and bad once dropped, ended bad or freed.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      copy_good[i] = slot_valid[i] & slot_ended[i] & ~slot_err[i] & slot_verdict[i] & slot_inserted[i] & ~slot_drop[i];
      copy_bad[i]  = ~slot_valid[i] | slot_drop[i] | (slot_ended[i] & slot_err[i]);
    end
  end

  // Bound standbys are freed when their own first copy is good
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      bound_good[i]    = slot_bound[i] & copy_good[slot_bind[i]];
      bound_waiting[i] = slot_bound[i] & ~copy_good[slot_bind[i]] & ~copy_bad[slot_bind[i]];
      discard_mask[i]  = slot_queued[i] & bound_good[i];
    end
  end

  // Frames cut by a source abort. A frame whose first word has not reached
  // the transmit unit is dropped, even if the reader has already read it.
  // Otherwise it keeps its descriptor and ends with an error.
  assign first_pending = pick_cross | ((read_state == READER_CROSS) & ((read_index == 8'd0) | ((read_index == 8'd1) & (request_valid | access_valid | data_valid | (out_valid & ~out_taken)))));

  always_comb begin
    cut_drop_mask = '0;
    for (int b = 0; b < 2; b++) begin
      cut_drop_side[b]  = event_cut[b] & ~slot_drop[event_slot[b]] & ~((read_state == READER_CROSS) & (read_slot == event_slot[b]) & ~first_pending);
      cut_count_side[b] = cut_drop_side[b] & ~refused_mask[event_slot[b]] & ~stale_mask[event_slot[b]] & ~discard_mask[event_slot[b]];
      for (int i = 0; i < SLOTS; i++) begin
        if (cut_drop_side[b] & (event_slot[b] == SLOT_BITS'(i))) begin
          cut_drop_mask[i] = 1'b1;
        end
      end
    end
  end

  assign cut_kill = (pick_cross & (|(cut_drop_mask & head))) | ((read_state == READER_CROSS) & cut_drop_mask[read_slot]);

  // Reader and walker updates
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      stale_mask[i]       = pick_stale & head[i];
      select_mask[i]      = pick_cross & head[i];
      finish_mask[i]      = reader_free_end & (pick_cross ? head[i] : (read_slot == SLOT_BITS'(i)));
      walk_finish_mask[i] = walk_done & (walk_slot == SLOT_BITS'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      slot_queued   <= '0;
      slot_drop     <= '0;
      slot_ended    <= '0;
      slot_data     <= '0;
      slot_verdict  <= '0;
      slot_inserted <= '0;
      slot_stale    <= '0;
      slot_bound    <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (create_mask[0][i] | create_mask[1][i]) begin
          slot_valid[i]    <= 1'b1;
          slot_queued[i]   <= 1'b1;
          slot_drop[i]     <= 1'b0;
          slot_ended[i]    <= 1'b0;
          slot_data[i]     <= create_mask[0][i] ? cross_spec_done[0] : cross_spec_done[1];
          slot_verdict[i]  <= 1'b0;
          slot_inserted[i] <= 1'b0;
          slot_stale[i]    <= 1'b0;
          slot_bound[i]    <= create_mask[0][i] ? standby_bind[0] : standby_bind[1];
        end else begin
          if (finish_mask[i] | walk_finish_mask[i]) begin
            slot_valid[i] <= 1'b0;
          end
          if (select_mask[i] | refused_mask[i] | discard_mask[i] | stale_mask[i] | cut_drop_mask[i]) begin
            slot_queued[i] <= 1'b0;
          end
          if (refused_mask[i] | discard_mask[i] | stale_mask[i] | cut_drop_mask[i]) begin
            slot_drop[i] <= 1'b1;
          end
          if (end_mask[0][i] | end_mask[1][i]) begin
            slot_ended[i] <= 1'b1;
          end
          if (data_mask[0][i] | data_mask[1][i]) begin
            slot_data[i] <= 1'b1;
          end
          if (verdict_mask[i]) begin
            slot_verdict[i]  <= 1'b1;
            slot_inserted[i] <= verdict_value[i];
          end
          // Held once set, since the 3-bit age difference wraps after 8 ticks
          slot_stale[i] <= slot_stale[i] | ((age_q - slot_stamp[i]) >= STALE_AGE);
          if (slot_bound[i] & ~bound_waiting[i]) begin
            slot_bound[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (create_mask[b][i]) begin
          slot_side[i]    <= 1'(b);
          slot_first[i]   <= spare_block[b];
          slot_stamp[i]   <= age_q;
          slot_bind[i]    <= record_slot[1-b];
        end
        if (end_mask[b][i]) begin
          slot_words[i] <= event_words[b];
          slot_last[i]  <= event_last[b];
          slot_err[i]   <= event_err[b];
        end
      end
    end
  end

  // Oldest queued descriptor
  qbox_egress_order u_order (
    .clk         (clk),
    .queued      (slot_queued),
    .first_mask  (create_mask[0]),
    .second_mask (create_mask[1]),
    .head        (head)
  );

  always_comb begin
    head_any     = |head;
    head_slot    = '0;
    head_first   = 5'd0;
    head_data    = 1'b0;
    head_stale   = 1'b0;
    head_ended   = 1'b0;
    head_side    = 1'b0;
    head_verdict = 1'b0;
    head_err     = 1'b0;
    head_words   = 8'd0;
    head_last    = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      head_slot    = head_slot | ({SLOT_BITS{head[i]}} & SLOT_BITS'(i));
      head_first   = head_first | ({5{head[i]}} & slot_first[i]);
      head_data    = head_data | (head[i] & slot_data[i]);
      head_stale   = head_stale | (head[i] & slot_stale[i]);
      head_ended   = head_ended | (head[i] & slot_ended[i]);
      head_side    = head_side | (head[i] & slot_side[i]);
      head_verdict = head_verdict | (head[i] & slot_verdict[i]);
      head_err     = head_err | (head[i] & slot_err[i]);
      head_words   = head_words | ({8{head[i]}} & slot_words[i]);
      head_last    = head_last | ({3{head[i]}} & slot_last[i]);
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  // One word in flight, so a read is issued only when the output will be free
  assign read_free = ~request_valid & ~access_valid & ~data_valid & (~out_valid | (tw_ready & ~out_stop));

  // Own stream conditions are registered. They may be one cycle old, which is
  // safe because no read is issued in the two cycles after a read, and an own
  // word becomes readable two cycles after its descriptor entry is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_pending_q <= 1'b0;
      own_dummy_q   <= 1'b0;
      own_eof_q     <= 1'b0;
      own_last_q    <= 3'd7;
      own_err_q     <= 1'b0;
    end else begin
      own_pending_q <= own_read_count != (own_drop ? own_frame_written : own_written_seen);
      own_dummy_q   <= own_head_any & (read_index == own_head_words);
      own_eof_q     <= own_head_any & (read_index + 8'd1 == own_head_words);
      own_last_q    <= own_head_last;
      own_err_q     <= own_head_err;
    end
  end

  // Frame selection, own ring first, only when the first read can follow at once
  assign pick_own   = (read_state == READER_IDLE) & own_pending_q & read_free;
  assign pick_stale = (read_state == READER_IDLE) & ~own_pending_q & head_any & head_stale;
  assign pick_cross = (read_state == READER_IDLE) & ~own_pending_q & head_any & ~head_stale & head_data & read_free;

  // Own frames. A frame cut after all its words were sent ends with a filler byte.
  assign own_dummy    = (read_state == READER_OWN) & own_dummy_q;
  assign own_read     = pick_own | ((read_state == READER_OWN) & ~own_dummy_q & own_pending_q & read_free);
  assign own_read_eof = own_eof_q;

  // Crossing frames
  assign read_dropped     = (read_state == READER_CROSS) & slot_drop[read_slot];
  assign cross_dummy      = (read_state == READER_CROSS) & ~read_dropped & (read_index != 8'd0) & read_ended & (read_index == read_words);
  assign cross_first_read = pick_cross | ((read_state == READER_CROSS) & ~read_dropped & (read_index == 8'd0) & read_free);
  assign cross_more_read  = (read_state == READER_CROSS) & ~read_dropped & (read_index != 8'd0) & ~cross_dummy & (read_index < read_limit) & slot_inserted[read_slot] & read_free;
  assign cross_boundary   = (read_index[3:0] == 4'd0) & (read_index != 8'd0);

  // First word of a crossing, from the head or from the selected descriptor
  always_comb begin
    if (pick_cross) begin
      first_side    = head_side;
      first_verdict = head_verdict;
      first_ended   = head_ended;
      first_words   = head_words;
      first_last    = head_last;
      first_err     = head_err;
    end else begin
      first_side    = read_side;
      first_verdict = slot_verdict[read_slot];
      first_ended   = slot_ended[read_slot];
      first_words   = slot_words[read_slot];
      first_last    = slot_last[read_slot];
      first_err     = slot_err[read_slot];
    end
  end

  assign read_first_req = (own_read & (read_index == 8'd0)) | cross_first_read;
  assign read_other_req = (own_read & (read_index != 8'd0)) | cross_more_read;

  always_comb begin
    if (own_read) begin
      read_address = {own_read_move ? own_read_next : own_read_block, own_read_offset};
    end else if (pick_cross) begin
      read_address = {head_first, 4'd0};
    end else if (cross_first_read) begin
      read_address = {read_block, 4'd0};
    end else begin
      read_address = {cross_boundary ? read_next : read_block, read_index[3:0]};
    end
  end

  // Word flags
  assign read_go       = grant_first | grant_other;
  assign read_own_go   = read_go & own_read;
  assign read_cross_go = read_go & ~own_read;
  assign dummy_go      = (own_dummy | cross_dummy) & read_free;
  assign issue         = read_go | dummy_go;

  always_comb begin
    issue_sof    = read_go & (read_index == 8'd0);
    issue_held   = 1'b0;
    issue_killed = 1'b0;
    if (dummy_go) begin
      issue_eof  = 1'b1;
      issue_last = 3'd0;
      issue_err  = 1'b1;
    end else if (own_read) begin
      issue_eof  = own_read_eof;
      issue_last = own_read_eof ? own_last_q : 3'd7;
      issue_err  = own_read_eof & own_err_q;
    end else if (cross_first_read) begin
      issue_eof    = first_ended & (first_words == 8'd1);
      issue_last   = issue_eof ? first_last : 3'd7;
      issue_err    = issue_eof & first_err;
      issue_held   = ~first_verdict & ~ins_done[first_side];
      issue_killed = ~first_verdict & ins_done[first_side] & ~ins_ok[first_side];
    end else begin
      issue_eof  = read_ended & (read_index + 8'd1 == read_words);
      issue_last = issue_eof ? slot_last[read_slot] : 3'd7;
      issue_err  = issue_eof & slot_err[read_slot];
    end
  end

  // Blocks left behind by the reader
  assign reader_free_move  = (read_own_go & own_read_move) | (read_cross_go & ~cross_first_read & cross_boundary);
  assign reader_move_block = read_own_go ? own_read_block : read_block;
  assign reader_free_end   = (read_cross_go & issue_eof) | (dummy_go & cross_dummy);

  always_comb begin
    if (pick_cross) begin
      reader_end_block = head_first;
    end else if (cross_first_read | cross_dummy | ~cross_boundary) begin
      reader_end_block = read_block;
    end else begin
      reader_end_block = read_next;
    end
  end

  // Own FIFO pop at the end word of an own frame
  assign own_pop = (read_own_go & own_read_eof) | (dummy_go & own_dummy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state      <= READER_IDLE;
      read_index      <= 8'd0;
      read_slot       <= '0;
      read_side       <= 1'b0;
      read_block      <= 5'd0;
      own_read_block  <= 5'd0;
      own_read_offset <= 4'd0;
      own_read_move   <= 1'b0;
      own_read_count  <= 10'd0;
    end else begin
      if (read_dropped | (issue & issue_eof)) begin
        read_state <= READER_IDLE;
      end else if (own_drop & own_at_frame & (pick_own | ((read_state == READER_OWN) & (read_index == 8'd0)))) begin
        read_state <= READER_IDLE;
      end else if (pick_own) begin
        read_state <= READER_OWN;
      end else if (pick_cross) begin
        read_state <= READER_CROSS;
      end

      if (read_dropped | (issue & issue_eof)) begin
        read_index <= 8'd0;
      end else if (issue) begin
        read_index <= read_index + 8'd1;
      end

      if (pick_cross) begin
        read_slot  <= head_slot;
        read_side  <= head_side;
        read_block <= head_first;
      end else if (read_cross_go & ~cross_first_read & cross_boundary) begin
        read_block <= read_next;
      end

      // The own stream is continuous, so its read position lives on between frames
      if (own_write & own_need_block & ~own_has_tail) begin
        own_read_block  <= alloc_block;
        own_read_offset <= 4'd0;
        own_read_move   <= 1'b0;
      end else if (read_own_go) begin
        own_read_offset <= own_read_offset + 4'd1;
        own_read_move   <= own_read_offset == 4'd15;
        if (own_read_move) begin
          own_read_block <= own_read_next;
        end
      end
      if (read_own_go) begin
        own_read_count <= own_read_count + 10'd1;
      end
    end
  end

  // Registered views one cycle behind the writers, so that a word counted here
  // always has its link entry written
  always_ff @(posedge clk) begin
    read_next     <= link[read_block];
    own_read_next <= link[own_read_block];
    read_limit    <= slot_ended[read_slot] ? slot_words[read_slot] : visible_seen[read_side];
    read_ended    <= slot_ended[read_slot];
    read_words    <= slot_words[read_slot];
  end

  // ==========================================================================
  // Buffer port
  // ==========================================================================

  // Fixed order: own writer, first words of crossings in their admission
  // cycle (side 0, then side 1), first read of a frame, other crossing words
  // (side 0, then side 1), other reads. First words and first reads take the
  // fast path straight to the SRAM pins, the others a registered grant stage
  // first. A fast access waits while the grant stage is busy, so that the
  // SRAM still sees every access in grant order.
  assign fast_open      = ~port_enable;
  assign grant_own      = own_write;
  assign grant_spec[0]  = cross_spec_req[0] & ~own_write & fast_open;
  assign grant_spec[1]  = cross_spec_req[1] & ~own_write & fast_open & ~start_q[0];
  assign grant_first    = read_first_req & ~own_write & fast_open & ~(|start_q);
  assign fast_write     = grant_spec[0] | grant_spec[1];
  assign fast_go        = fast_write | grant_first;
  assign grant_write[0] = cross_write_req[0] & ~own_write & ~fast_go;
  assign grant_write[1] = cross_write_req[1] & ~own_write & ~fast_go & ~cross_write_req[0];
  assign grant_other    = read_other_req & ~own_write & ~fast_write & ~(|cross_write_req);
  assign grant_cross    = grant_spec | grant_write;

  // Grant stage. The address and source are registered with the grant, and
  // every writer's word is captured beside it, so that the 64-bit select of
  // the next cycle runs from registers only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      mem_enable  <= 1'b0;
      mem_write   <= 1'b0;
    end else begin
      port_enable <= grant_own | grant_write[0] | grant_write[1] | grant_other;
      port_write  <= grant_own | grant_write[0] | grant_write[1];
      mem_enable  <= port_enable | fast_go;
      mem_write   <= port_write | fast_write;
    end
  end

  always_ff @(posedge clk) begin
    own_hold      <= own_in_data;
    cross_hold[0] <= stage_data[0];
    cross_hold[1] <= stage_data[1];
    if (grant_own) begin
      port_source  <= 2'd0;
      port_address <= own_address;
    end else if (grant_write[0]) begin
      port_source  <= 2'd1;
      port_address <= cross_address[0];
    end else if (grant_write[1]) begin
      port_source  <= 2'd2;
      port_address <= cross_address[1];
    end else begin
      port_address <= read_address;
    end
  end

  // Registers at the SRAM pins. A fast write is selected by the crossing
  // start alone, so side 1 and first reads give way to any start of side 0,
  // and first reads to any start.
  always_comb begin
    if (start_q[0]) begin
      fast_address = {spare_block[0], 4'd0};
    end else if (start_q[1]) begin
      fast_address = {spare_block[1], 4'd0};
    end else begin
      fast_address = read_address;
    end
  end

  always_ff @(posedge clk) begin
    mem_address <= port_enable ? port_address : fast_address;
    if (port_write) begin
      case (port_source)
        2'd0:    mem_wdata <= own_hold;
        2'd1:    mem_wdata <= cross_hold[0];
        default: mem_wdata <= cross_hold[1];
      endcase
    end else begin
      mem_wdata <= start_q[0] ? stage_data[0] : stage_data[1];
    end
  end

  qbox_sram_512x64 u_buffer (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_address),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  // ==========================================================================
  // Read pipeline and transmit words
  // ==========================================================================

  // A first crossing word waits here for its insert verdict, which is taken
  // straight from the table so that the word can leave in the verdict cycle.
  assign data_load = data_valid & ~(data_held & ins_done[data_side] & ~ins_ok[data_side]);
  // While the frame of a side is being cut, no first word of that side
  // leaves, so that the cut can still drop it.
  assign cut_pending = (cross_cut & {cross_state[1] == WRITER_WRITE, cross_state[0] == WRITER_WRITE}) | event_cut;
  assign out_stop    = out_held | (out_sof & out_cross & cut_pending[out_side]);
  assign tw_valid    = out_valid & ~(out_sof & out_cross & cut_pending[out_side]) & (~out_held | (ins_done[out_side] & ins_ok[out_side]));
  assign out_taken = tw_valid & tw_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_held  <= 1'b0;
      access_valid <= 1'b0;
      access_held  <= 1'b0;
      data_valid   <= 1'b0;
      data_held    <= 1'b0;
      out_valid    <= 1'b0;
      out_held     <= 1'b0;
      out_sof      <= 1'b0;
      out_eof      <= 1'b0;
      out_last     <= 3'd7;
      out_err      <= 1'b0;
      out_side     <= 1'b0;
      out_cross    <= 1'b0;
    end else begin
      request_valid <= issue & ~grant_first & ~issue_killed & ~cut_kill;
      request_held  <= issue_held;
      if (request_valid) begin
        access_valid <= ~(request_held & ins_done[request_side] & ~ins_ok[request_side]) & ~cut_kill;
        access_held  <= request_held & ~ins_done[request_side];
      end else begin
        access_valid <= grant_first & ~issue_killed & ~cut_kill;
        access_held  <= issue_held;
      end
      data_valid   <= access_valid & ~(access_held & ins_done[access_side] & ~ins_ok[access_side]) & ~cut_kill;
      data_held    <= access_held & ~ins_done[access_side];
      if (cut_kill) begin
        out_valid <= 1'b0;
        out_held  <= 1'b0;
      end else if (data_load) begin
        out_valid <= 1'b1;
        out_held  <= data_held & ~ins_done[data_side];
        out_sof   <= data_sof;
        out_eof   <= data_eof;
        out_last  <= data_last;
        out_err   <= data_err;
        out_side  <= data_side;
        out_cross <= data_cross;
      end else begin
        if (out_taken | (out_held & ins_done[out_side] & ~ins_ok[out_side])) begin
          out_valid <= 1'b0;
        end
        out_held <= out_held & ~ins_done[out_side];
      end
    end
  end

  always_ff @(posedge clk) begin
    request_sof   <= issue_sof;
    request_eof   <= issue_eof;
    request_last  <= issue_last;
    request_err   <= issue_err;
    request_side  <= first_side;
    request_cross <= ~own_read;
    if (request_valid) begin
      access_sof   <= request_sof;
      access_eof   <= request_eof;
      access_last  <= request_last;
      access_err   <= request_err;
      access_side  <= request_side;
      access_cross <= request_cross;
    end else begin
      access_sof   <= issue_sof;
      access_eof   <= issue_eof;
      access_last  <= issue_last;
      access_err   <= issue_err;
      access_side  <= first_side;
      access_cross <= ~own_read;
    end
    data_sof     <= access_sof;
    data_eof     <= access_eof;
    data_last    <= access_last;
    data_err     <= access_err;
    data_side    <= access_side;
    data_cross   <= access_cross;
    if (data_load) begin
      out_data <= mem_rdata;
    end
  end

  assign tw_data  = out_data;
  assign tw_sof   = out_sof;
  assign tw_eof   = out_eof;
  assign tw_bytes = {1'b0, out_last} + 4'd1;
  assign tw_err   = out_err;

  // ==========================================================================
  // Drop walker
  // ==========================================================================

  // Frees the blocks of a dropped crossing once its writer has let go of it
  assign walk_candidates = slot_valid & slot_drop & slot_ended;
  assign walk_pick       = lowest_slot(walk_candidates);
  assign walk_start      = ~walk_busy & (|walk_candidates);
  assign walk_done       = walk_busy & (walk_left <= 8'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
    end else begin
      walk_busy <= walk_start | (walk_busy & ~walk_done);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_slot  <= walk_pick;
      walk_block <= slot_first[walk_pick];
      walk_left  <= slot_words[walk_pick];
    end else if (walk_busy) begin
      walk_left  <= walk_left - 8'd16;
      walk_block <= link[walk_block];
    end
  end

  // Frees the blocks that a dropped own frame took beyond its first tail block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_walk_busy <= 1'b0;
    end else if (own_drop & (own_frame_blocks != 5'd0)) begin
      own_walk_busy <= 1'b1;
    end else if (own_walk_left == 5'd1) begin
      own_walk_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (own_drop) begin
      own_walk_block <= own_frame_first;
      own_walk_left  <= own_frame_blocks;
    end else if (own_walk_busy) begin
      own_walk_block <= link[own_walk_block];
      own_walk_left  <= own_walk_left - 5'd1;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // Crossing drops can coincide, so they are queued and reported one a cycle
  assign drop_events = {2'd0, refuse[0]} + {2'd0, refuse[1]} + {2'd0, refused_side[0]} + {2'd0, refused_side[1]} + {2'd0, pick_stale}
                     + {2'd0, cut_count_side[0]} + {2'd0, cut_count_side[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_backlog <= 3'd0;
      ev_tx_frame  <= 1'b0;
      ev_own_drop  <= 1'b0;
    end else begin
      if ({1'b0, drop_backlog} + {1'b0, drop_events} > 4'd7) begin
        drop_backlog <= 3'd7;
      end else begin
        drop_backlog <= drop_backlog + drop_events - {2'd0, ev_cross_drop};
      end
      ev_tx_frame <= out_taken & out_eof;
      ev_own_drop <= own_cut | own_refuse | own_drop;
    end
  end

  assign ev_cross_drop = drop_backlog != 3'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !free_now[7]);
  assert property (@(posedge clk) disable iff (!rst_n) uncommitted <= 6'd32);
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && !alloc_from_spare && !open_any));
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_from_spare && !(|own_spare_usable)));
  assert property (@(posedge clk) disable iff (!rst_n) !(grant_cross[0] && cross_continue[0] && cross_reserve[0] == 5'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(grant_cross[1] && cross_continue[1] && cross_reserve[1] == 5'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(start_q[0] && cross_state[0] != WRITER_IDLE));
  assert property (@(posedge clk) disable iff (!rst_n) !(start_q[1] && cross_state[1] != WRITER_IDLE));
  assert property (@(posedge clk) disable iff (!rst_n) !(own_push && !own_room && own_start));
  assert property (@(posedge clk) disable iff (!rst_n) !(select_mask != '0 && (select_mask & discard_mask) != '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(pick_cross && (head & bound_waiting) != '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(fast_go && port_enable));

  // A source in reset may still drive valid in the cycle its abort rises,
  // because its clear arrives during that cycle, but never after it
  assert property (@(posedge clk) disable iff (!rst_n) !(own_abort_q && own_abort && own_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(x_abort_q[0] && x_abort[0] && x_valid[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(x_abort_q[1] && x_abort[1] && x_valid[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(own_drop && own_walk_busy));

endmodule
