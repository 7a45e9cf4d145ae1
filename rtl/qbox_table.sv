// ============================================================================
// qbox_table.sv
// Two-way duplicate table of one ring
// ============================================================================

module qbox_table (
  input  logic         clk,
  input  logic         rst_n,

  // Age stamp
  input  logic [15:0]  age_tick,
  output logic [2:0]   age_now,

  // Lookups from this ring's ingresses
  input  logic [1:0]   lk_req,
  input  logic [127:0] lk_key,
  input  logic [15:0]  lk_set,
  output logic [1:0]   lk_done,
  output logic [1:0]   lk_pass,
  output logic [1:0]   lk_cross,
  output logic [1:0]   lk_standby,
  output logic [1:0]   lk_alloc,
  output logic [1:0]   lk_way,
  output logic [1:0]   lk_noway,

  // End and cancel from this ring's ingresses
  input  logic [1:0]   ec_req,
  input  logic [1:0]   ec_cancel,
  input  logic [127:0] ec_key,
  input  logic [15:0]  ec_set,
  input  logic [1:0]   ec_way,
  output logic [1:0]   ec_ack,

  // Inserts for crossings from the other ring's ingresses
  input  logic [1:0]   ins_start,
  input  logic [127:0] ins_key,
  input  logic [1:0]   ins_admit,
  output logic [1:0]   ins_done,
  output logic [1:0]   ins_ok
);

  typedef enum logic [2:0] {
    OP_LOOKUP = 3'd0,
    OP_INSERT = 3'd1,
    OP_END    = 3'd2,
    OP_CANCEL = 3'd3,
    OP_SCRUB  = 3'd4
  } op_kind_t;

  // Status byte of one way
  typedef struct packed {
    logic       valid;
    logic       pending;
    logic [1:0] seen;
    logic       inserted;
    logic [2:0] age;
  } way_status_t;

  // ==========================================================================
  // Age stamp
  // ==========================================================================

  logic [7:0]  prescale_q;
  logic [15:0] tick_count_q;
  logic [16:0] tick_next;
  logic [2:0]  age_q;

  assign tick_next = {1'b0, tick_count_q} + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q   <= 8'd0;
      tick_count_q <= 16'd0;
      age_q        <= 3'd0;
    end else begin
      prescale_q <= prescale_q + 8'd1;
      if (prescale_q == 8'hFF) begin
        if (tick_next >= {1'b0, age_tick}) begin
          tick_count_q <= 16'd0;
          age_q        <= age_q + 3'd1;
        end else begin
          tick_count_q <= tick_next[15:0];
        end
      end
    end
  end

  assign age_now = age_q;

  // ==========================================================================
  // Status clear after reset
  // ==========================================================================

  // The status SRAM powers up unknown, so every set is written invalid in the
  // first 256 cycles. Operations granted meanwhile do not touch the SRAMs and
  // are answered as if no way were free.
  logic       init_q;
  logic [7:0] init_set_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q     <= 1'b1;
      init_set_q <= 8'd0;
    end else if (init_q) begin
      init_set_q <= init_set_q + 8'd1;
      if (init_set_q == 8'hFF) begin
        init_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  // Reads in odd cycles (phase_q high), writes in even cycles. The even
  // cycle before a read is the request cycle that picks the operation.
  logic phase_q;
  logic request_slot;

  assign request_slot = ~phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // ==========================================================================
  // Insert capture
  // ==========================================================================

  // The crossing key is valid with its first word only, so it is held here
  // until its slot. The admission flags follow exactly two cycles later.
  logic [63:0] insert_key_q [2];
  logic [7:0]  insert_set_q [2];
  logic [7:0]  insert_set_new [2];
  logic [1:0]  insert_wait_q;
  logic [1:0]  admit_delay1_q;
  logic [1:0]  admit_delay2_q;
  logic [1:0]  admit_known_q;
  logic [1:0]  admit_ok_q;
  logic [1:0]  grant_insert;
  logic [1:0]  insert_finish;

  for (genvar b = 0; b < 2; b++) begin : g_insert
    assign insert_set_new[b] = qbox_pkg::set_of(ins_key[64*b +: 64]);

    always_ff @(posedge clk) begin
      if (ins_start[b]) begin
        insert_key_q[b] <= ins_key[64*b +: 64];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        insert_set_q[b] <= 8'd0;
      end else if (ins_start[b]) begin
        insert_set_q[b] <= insert_set_new[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_wait_q  <= 2'b00;
      admit_delay1_q <= 2'b00;
      admit_delay2_q <= 2'b00;
      admit_known_q  <= 2'b00;
      admit_ok_q     <= 2'b00;
    end else begin
      insert_wait_q  <= (insert_wait_q | ins_start) & ~grant_insert;
      admit_delay1_q <= ins_start;
      admit_delay2_q <= admit_delay1_q;
      admit_known_q  <= admit_delay2_q | (admit_known_q & ~insert_finish);
      admit_ok_q     <= (admit_delay2_q & ins_admit) | (~admit_delay2_q & admit_ok_q);
    end
  end

  // ==========================================================================
  // Lookup requests
  // ==========================================================================

  // A lookup is new in the cycle its request rises, waiting while not yet
  // granted, and busy from its grant to its answer. A source holds lk_req
  // until its answer, so a waiting lookup whose request falls was withdrawn:
  // its port entered reset (the core masks the request from that edge on).
  // It is dropped at once and never granted.
  logic [1:0] lookup_new;
  logic [1:0] lookup_wait_q;
  logic [1:0] lookup_waiting;
  logic [1:0] lookup_busy_q;
  logic [1:0] grant_lookup;

  assign lookup_new     = lk_req & ~lookup_busy_q & ~lookup_wait_q;
  assign lookup_waiting = lookup_wait_q & lk_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_wait_q <= 2'b00;
      lookup_busy_q <= 2'b00;
    end else begin
      lookup_wait_q <= (lookup_waiting | lookup_new) & ~grant_lookup;
      lookup_busy_q <= (lookup_busy_q & ~lk_done) | grant_lookup;
    end
  end

  // ==========================================================================
  // REQ stage
  // ==========================================================================

  logic [1:0] choose_insert;
  logic [1:0] choose_lookup;
  logic [1:0] choose_ec;
  logic       choose_scrub;
  logic       choose_any;
  logic [1:0] grant_ec;
  logic       grant_scrub;
  logic       prefer_insert_q;
  logic       prefer_lookup_q;
  logic       prefer_ec_q;
  logic [7:0] scrub_set_q;

  function automatic logic [1:0] pick(input logic [1:0] want, input logic prefer);
    if (prefer) begin
      return {want[1], want[0] & ~want[1]};
    end
    return {want[1] & ~want[0], want[0]};
  endfunction

  // Waiting requests go first: inserts, then lookups, then end and cancel,
  // with the two sides alternating inside each class. Each source holds one
  // request at a time and issues at most one per frame, so no class waits
  // more than five slots. An insert or lookup arriving in the request cycle
  // itself takes the slot only when nothing waits, so it passes just the
  // last gates of the choice. The choice is made in every cycle and taken
  // in request cycles only, which keeps the phase out of the address path.
  always_comb begin
    choose_insert = 2'b00;
    choose_lookup = 2'b00;
    choose_ec     = 2'b00;
    choose_scrub  = 1'b0;
    if (insert_wait_q != 2'b00) begin
      choose_insert = pick(insert_wait_q, prefer_insert_q);
    end else if (lookup_waiting != 2'b00) begin
      choose_lookup = pick(lookup_waiting, prefer_lookup_q);
    end else if (ec_req != 2'b00) begin
      choose_ec = pick(ec_req, prefer_ec_q);
    end else if (ins_start != 2'b00) begin
      choose_insert = pick(ins_start, prefer_insert_q);
    end else if (lookup_new != 2'b00) begin
      choose_lookup = pick(lookup_new, prefer_lookup_q);
    end else begin
      choose_scrub = ~init_q;
    end
  end

  assign choose_any   = (choose_insert != 2'b00) | (choose_lookup != 2'b00) | (choose_ec != 2'b00) | choose_scrub;
  assign grant_insert = choose_insert & {2{request_slot}};
  assign grant_lookup = choose_lookup & {2{request_slot}};
  assign grant_ec     = choose_ec & {2{request_slot}};
  assign grant_scrub  = choose_scrub & request_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_insert_q <= 1'b0;
      prefer_lookup_q <= 1'b0;
      prefer_ec_q     <= 1'b0;
      scrub_set_q     <= 8'd0;
    end else begin
      if (grant_insert != 2'b00) begin
        prefer_insert_q <= grant_insert[0];
      end
      if (grant_lookup != 2'b00) begin
        prefer_lookup_q <= grant_lookup[0];
      end
      if (grant_ec != 2'b00) begin
        prefer_ec_q <= grant_ec[0];
      end
      if (grant_scrub) begin
        scrub_set_q <= scrub_set_q + 8'd1;
      end
    end
  end

  // Chosen operation
  op_kind_t   request_kind;
  logic       request_side;
  logic [7:0] request_set;
  logic       request_way;

  always_comb begin
    request_kind = OP_SCRUB;
    request_side = 1'b0;
    request_set  = scrub_set_q;
    request_way  = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (choose_insert[s]) begin
        request_kind = OP_INSERT;
        request_side = 1'(s);
        request_set  = insert_wait_q[s] ? insert_set_q[s] : insert_set_new[s];
      end
      if (choose_lookup[s]) begin
        request_kind = OP_LOOKUP;
        request_side = 1'(s);
        request_set  = lk_set[8*s +: 8];
      end
      if (choose_ec[s]) begin
        request_kind = ec_cancel[s] ? OP_CANCEL : OP_END;
        request_side = 1'(s);
        request_set  = ec_set[8*s +: 8];
        request_way  = ec_way[s];
      end
    end
  end

  // Operation in the RD stage, loaded in request cycles
  logic       read_valid_q;
  op_kind_t   read_kind_q;
  logic       read_side_q;
  logic [7:0] read_set_q;
  logic       read_way_q;
  logic       read_blind_q;
  logic [5:0] read_grant_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_kind_q  <= OP_SCRUB;
      read_side_q  <= 1'b0;
      read_set_q   <= 8'd0;
      read_way_q   <= 1'b0;
      read_blind_q <= 1'b0;
      read_grant_q <= 6'd0;
    end else if (request_slot) begin
      read_valid_q <= choose_any;
      read_kind_q  <= request_kind;
      read_side_q  <= request_side;
      read_set_q   <= request_set;
      read_way_q   <= request_way;
      read_blind_q <= init_q;
      read_grant_q <= {choose_ec, choose_lookup, choose_insert};
    end
  end

  // ==========================================================================
  // RD stage
  // ==========================================================================

  // The key is taken from its source by the registered grant, one cycle
  // after the grant; every source holds it until the operation's answer.
  logic [63:0] read_key;

  assign read_key = ({64{read_grant_q[0]}} & insert_key_q[0])
                  | ({64{read_grant_q[1]}} & insert_key_q[1])
                  | ({64{read_grant_q[2]}} & lk_key[63:0])
                  | ({64{read_grant_q[3]}} & lk_key[127:64])
                  | ({64{read_grant_q[4]}} & ec_key[63:0])
                  | ({64{read_grant_q[5]}} & ec_key[127:64]);

  // Operation registers, loaded in read slots and held through DQ and CMP
  logic        op_valid_q;
  op_kind_t    op_kind_q;
  logic        op_side_q;
  logic [7:0]  op_set_q;
  logic        op_way_q;
  logic        op_blind_q;
  logic [63:0] op_key_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      op_kind_q  <= OP_SCRUB;
      op_side_q  <= 1'b0;
      op_set_q   <= 8'd0;
      op_way_q   <= 1'b0;
      op_blind_q <= 1'b0;
    end else if (phase_q) begin
      op_valid_q <= read_valid_q;
      op_kind_q  <= read_kind_q;
      op_side_q  <= read_side_q;
      op_set_q   <= read_set_q;
      op_way_q   <= read_way_q;
      op_blind_q <= read_blind_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q) begin
      op_key_q <= read_key;
    end
  end

  // Handshakes
  logic       cmp_active;
  logic [1:0] ec_ack_q;

  assign cmp_active = phase_q & op_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ec_ack_q <= 2'b00;
    end else begin
      ec_ack_q <= grant_ec;
    end
  end

  assign ec_ack = ec_ack_q;

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // Every address, enable and write pin comes straight from a register that
  // is loaded one cycle ahead: in a request cycle for the read, in a CMP
  // cycle for the write, and in every cycle of the status clear.
  logic [15:0] write_status_q;
  logic        write_status_en_q;
  logic [1:0]  write_key_en_q;
  logic [7:0]  write_set_q;
  logic [63:0] write_key_q;

  logic        read_go;
  logic        status_go;
  logic [1:0]  key_go;
  logic        status_update;
  logic        key_update;
  logic        target_way;

  assign read_go   = choose_any & ~init_q;
  assign status_go = cmp_active & status_update;
  assign key_go    = (cmp_active & key_update) ? (target_way ? 2'b10 : 2'b01) : 2'b00;

  // Key ways
  logic [7:0]  key_addr_q [2];
  logic [1:0]  key_enable_q;
  logic [1:0]  key_write_q;
  logic [63:0] key_rdata [2];

  for (genvar w = 0; w < 2; w++) begin : g_way
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        key_enable_q[w] <= 1'b0;
        key_write_q[w]  <= 1'b0;
        key_addr_q[w]   <= 8'd0;
      end else if (request_slot) begin
        key_enable_q[w] <= read_go;
        key_write_q[w]  <= 1'b0;
        if (read_go) begin
          key_addr_q[w] <= request_set;
        end
      end else begin
        key_enable_q[w] <= key_go[w];
        key_write_q[w]  <= key_go[w];
        if (key_go[w]) begin
          key_addr_q[w] <= op_set_q;
        end
      end
    end

    qbox_sram_256x64 u_key (
      .clk    (clk),
      .enable (key_enable_q[w]),
      .write  (key_write_q[w]),
      .addr   (key_addr_q[w]),
      .wdata  (write_key_q),
      .rdata  (key_rdata[w])
    );
  end

  // Status
  logic [7:0]  status_addr_q;
  logic        status_enable_q;
  logic        status_write_q;
  logic [15:0] status_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_enable_q <= 1'b0;
      status_write_q  <= 1'b0;
      status_addr_q   <= 8'd0;
    end else if (init_q) begin
      status_enable_q <= 1'b1;
      status_write_q  <= 1'b1;
      status_addr_q   <= init_set_q;
    end else if (request_slot) begin
      status_enable_q <= read_go;
      status_write_q  <= 1'b0;
      status_addr_q   <= request_set;
    end else begin
      status_enable_q <= status_go;
      status_write_q  <= status_go;
      status_addr_q   <= op_set_q;
    end
  end

  qbox_sram_256x16 u_status (
    .clk    (clk),
    .enable (status_enable_q),
    .write  (status_write_q),
    .addr   (status_addr_q),
    .wdata  (write_status_q),
    .rdata  (status_rdata)
  );

  // ==========================================================================
  // DQ stage
  // ==========================================================================

  // Read data arrives late in the cycle and goes straight into these registers
  logic [63:0] dq_key_q [2];
  logic [15:0] dq_status_q;

  always_ff @(posedge clk) begin
    dq_key_q[0] <= key_rdata[0];
    dq_key_q[1] <= key_rdata[1];
    dq_status_q <= status_rdata;
  end

  // ==========================================================================
  // CMP stage
  // ==========================================================================

  // Bypass from the previous operation, which writes one cycle after this
  // read. Its registers and this operation's are both settled in DQ, so the
  // set match and the key compare against the write are registered there.
  logic        set_match;
  logic        bypass_status_q;
  logic [1:0]  bypass_key_q;
  logic        bypass_key_equal_q;
  logic [15:0] status;
  logic [1:0]  key_equal;

  assign set_match = write_set_q == op_set_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_status_q    <= 1'b0;
      bypass_key_q       <= 2'b00;
      bypass_key_equal_q <= 1'b0;
    end else if (request_slot) begin
      bypass_status_q    <= write_status_en_q & set_match;
      bypass_key_q       <= write_key_en_q & {2{set_match}};
      bypass_key_equal_q <= write_key_q == op_key_q;
    end
  end

  assign status = bypass_status_q ? write_status_q : dq_status_q;

  for (genvar w = 0; w < 2; w++) begin : g_equal
    assign key_equal[w] = bypass_key_q[w] ? bypass_key_equal_q : (dq_key_q[w] == op_key_q);
  end

  // Way states
  way_status_t way [2];
  logic [2:0]  elapsed [2];
  logic [1:0]  expired;
  logic [1:0]  live;
  logic [1:0]  match;
  logic [1:0]  done_way;
  logic [1:0]  both_seen;
  logic        older_way;

  for (genvar w = 0; w < 2; w++) begin : g_state
    assign way[w]       = status[8*w +: 8];
    assign elapsed[w]   = age_q - way[w].age;
    assign expired[w]   = way[w].valid & (elapsed[w] >= 3'(qbox_pkg::AGE_EXPIRED));
    assign live[w]      = way[w].valid & ~expired[w];
    assign match[w]     = live[w] & key_equal[w];
    assign done_way[w]  = live[w] & ~way[w].pending & ~way[w].inserted;
    assign both_seen[w] = done_way[w] & (way[w].seen == 2'b11);
  end

  assign older_way = elapsed[1] > elapsed[0];

  // Victim order: invalid or expired, then a DONE way seen on both sides,
  // then the older DONE way
  logic victim_found;
  logic victim;

  always_comb begin
    victim_found = 1'b1;
    victim       = 1'b0;
    if (!live[0]) begin
      victim = 1'b0;
    end else if (!live[1]) begin
      victim = 1'b1;
    end else if (both_seen[0] && both_seen[1]) begin
      victim = older_way;
    end else if (both_seen[0] || both_seen[1]) begin
      victim = both_seen[1];
    end else if (done_way[0] && done_way[1]) begin
      victim = older_way;
    end else if (done_way[0] || done_way[1]) begin
      victim = done_way[1];
    end else begin
      victim_found = 1'b0;
    end
  end

  // Hit way
  logic        hit;
  logic        hit_way;
  way_status_t hit_status;
  logic [1:0]  side_mask;

  assign hit        = match != 2'b00;
  assign hit_way    = ~match[0];
  assign hit_status = way[hit_way];
  assign side_mask  = op_side_q ? 2'b10 : 2'b01;

  // Decision and new status
  way_status_t stamp;
  way_status_t new_way;
  way_status_t ec_status;
  logic        result_pass;
  logic        result_cross;
  logic        result_standby;
  logic        result_alloc;
  logic        result_way;
  logic        result_noway;
  logic        result_ok;
  logic [15:0] new_status;
  logic        ec_match;

  assign ec_status = way[op_way_q];
  assign ec_match  = ec_status.valid & key_equal[op_way_q] & ec_status.pending & ~ec_status.inserted;

  always_comb begin
    stamp          = '{valid: 1'b1, pending: 1'b0, seen: 2'b00, inserted: 1'b0, age: age_q};
    new_way        = stamp;
    target_way     = 1'b0;
    status_update  = 1'b0;
    key_update     = 1'b0;
    result_pass    = 1'b1;
    result_cross   = 1'b0;
    result_standby = 1'b0;
    result_alloc   = 1'b0;
    result_way     = 1'b0;
    result_noway   = 1'b0;
    result_ok      = 1'b0;

    case (op_kind_q)
      OP_LOOKUP: begin
        if (op_blind_q) begin
          result_noway = 1'b1;
        end else if (hit) begin
          target_way       = hit_way;
          result_way       = hit_way;
          new_way          = hit_status;
          new_way.seen     = hit_status.seen | side_mask;
          status_update    = 1'b1;
          if ((hit_status.seen & side_mask) != 2'b00) begin
            result_pass   = 1'b0;
            status_update = 1'b0;
          end else if (hit_status.inserted && !hit_status.pending) begin
            result_pass = 1'b0;
          end else if (hit_status.inserted) begin
            result_cross     = 1'b1;
            result_alloc     = 1'b1;
            new_way.inserted = 1'b0;
            new_way.age      = age_q;
          end else if (hit_status.pending) begin
            result_cross   = 1'b1;
            result_standby = 1'b1;
          end
        end else if (victim_found) begin
          target_way      = victim;
          result_way      = victim;
          result_cross    = 1'b1;
          result_alloc    = 1'b1;
          new_way.pending = 1'b1;
          new_way.seen    = side_mask;
          status_update   = 1'b1;
          key_update      = 1'b1;
        end else begin
          result_noway = 1'b1;
        end
      end

      OP_INSERT: begin
        new_way.inserted = 1'b1;
        target_way       = hit ? hit_way : victim;
        if (!op_blind_q && admit_ok_q[op_side_q] && (hit || victim_found)) begin
          result_ok     = 1'b1;
          status_update = 1'b1;
          key_update    = ~hit;
        end
      end

      OP_END: begin
        target_way      = op_way_q;
        new_way         = ec_status;
        new_way.pending = 1'b0;
        status_update   = ec_match & ~op_blind_q;
      end

      OP_CANCEL: begin
        target_way       = op_way_q;
        new_way          = ec_status;
        new_way.inserted = 1'b1;
        status_update    = ec_match & ~op_blind_q;
      end

      default: begin
        status_update = (expired != 2'b00) & ~op_blind_q;
      end
    endcase
  end

  // Scrub clears expired ways; every other operation rewrites its target way
  always_comb begin
    new_status = status;
    if (op_kind_q == OP_SCRUB) begin
      if (expired[0]) begin
        new_status[7:0] = 8'h00;
      end
      if (expired[1]) begin
        new_status[15:8] = 8'h00;
      end
    end else if (target_way) begin
      new_status[15:8] = new_way;
    end else begin
      new_status[7:0] = new_way;
    end
  end

  // ==========================================================================
  // WR stage
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_status_en_q <= 1'b0;
      write_key_en_q    <= 2'b00;
      write_set_q       <= 8'd0;
    end else if (phase_q) begin
      write_status_en_q <= status_go;
      write_key_en_q    <= key_go;
      write_set_q       <= op_set_q;
    end
  end

  // The status clear writes zeros from the same data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_status_q <= 16'h0000;
    end else if (init_q) begin
      write_status_q <= 16'h0000;
    end else if (phase_q) begin
      write_status_q <= new_status;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q) begin
      write_key_q <= op_key_q;
    end
  end

  // ==========================================================================
  // Answers
  // ==========================================================================

  // Lookup answers leave straight from CMP so that the ingress can launch
  // its crossing from its own registers in the next cycle. lk_done is
  // registered in DQ, where the operation is already known.
  logic [1:0] lookup_done_q;
  logic [1:0] ins_done_q;
  logic [1:0] ins_ok_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_done_q <= 2'b00;
    end else if (request_slot && op_valid_q && op_kind_q == OP_LOOKUP) begin
      lookup_done_q <= op_side_q ? 2'b10 : 2'b01;
    end else begin
      lookup_done_q <= 2'b00;
    end
  end

  assign lk_done       = lookup_done_q;
  assign insert_finish = (cmp_active && op_kind_q == OP_INSERT) ? (op_side_q ? 2'b10 : 2'b01) : 2'b00;

  assign lk_pass    = {2{result_pass}};
  assign lk_cross   = {2{result_cross}};
  assign lk_standby = {2{result_standby}};
  assign lk_alloc   = {2{result_alloc}};
  assign lk_way     = {2{result_way}};
  assign lk_noway   = {2{result_noway}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_done_q <= 2'b00;
      ins_ok_q   <= 2'b00;
    end else begin
      ins_done_q <= insert_finish;
      ins_ok_q   <= insert_finish & {2{result_ok}};
    end
  end

  assign ins_done = ins_done_q;
  assign ins_ok   = ins_ok_q;

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  logic [6:0] grants;

  assign grants = {grant_insert, grant_lookup, grant_ec, grant_scrub};

  assert property (@(posedge clk) disable iff (!rst_n) (grants & (grants - 7'd1)) == 7'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (grant_lookup & ~lk_req) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) (ins_start & (insert_wait_q | admit_known_q | admit_delay1_q | admit_delay2_q)) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) (insert_finish & ~admit_known_q) == 2'b00);

endmodule
