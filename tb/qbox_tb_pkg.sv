// ============================================================================
// qbox_tb_pkg.sv
// Testbench frames, clock settings and PHY records
// ============================================================================

package qbox_tb_pkg;

  // --------------------------------------------------------------------------
  // Clock settings, read by the PHY model every half period
  // --------------------------------------------------------------------------

  real core_period_ns = 8.333;
  real lane_period_ns = 8.0;

  // Small offsets by default, so that the lanes drift against each other
  int  rx_ppm [4] = '{37, -53, 81, -19};
  int  tx_ppm [2] = '{23, -41};

  // First rising edge of the core clock of u_phy1, for edge arithmetic
  realtime core_rise_origin = 0.0;

  // Receive data changes this long after the receive clock
  real rx_delay_ns = 2.5;

  // Lane status driven on rxN_sync_o
  bit  lane_sync [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  // --------------------------------------------------------------------------
  // Frames played into the chip
  // --------------------------------------------------------------------------

  class gmii_frame;
    byte unsigned data [$];
    int           serial     = 0;
    int           er_at      = -1;
    int           gap        = 12;
    realtime      not_before = 0.0;

    // Set by the PHY model while it plays the frame
    bit           started = 1'b0;
    bit           done    = 1'b0;
    bit           cut     = 1'b0;
    realtime      t_start = 0.0;
    realtime      t_key   = 0.0;
    realtime      t_end   = 0.0;
  endclass

  gmii_frame rx_queue [4][$];

  // Every frame the PHY models started, in order, for the reference model
  gmii_frame rx_played [4][$];

  // --------------------------------------------------------------------------
  // Frames sent by the chip, recorded at tx_clk_i
  // --------------------------------------------------------------------------

  class sent_frame;
    byte unsigned data [$];
    int           port      = 0;
    bit           er        = 1'b0;
    int           er_at     = -1;
    bit           shape_ok  = 1'b1;
    realtime      t_en      = 0.0;
    realtime      t_end     = 0.0;
  endclass

  sent_frame tx_log [4][$];

  // Frame trace on the console (+trace)
  bit        trace_frames = 1'b0;

  // Last time any lane sent a byte
  realtime   last_tx_activity = 0.0;

  // Shape faults found by the PHY models; a port may be excused during its resets
  string     phy_faults [$];
  bit        shape_excused [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int        tx_while_held = 0;

  // Shift mode as the bench drives it, and transmit edges in it without hold_i
  bit        shift_mode    = 1'b0;
  int        shift_unheld  = 0;

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int    error_count = 0;
  string first_error = "";

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that a run repeats whatever seed the simulator gets
  int unsigned random_state = 32'h1234_5678;

  // --------------------------------------------------------------------------
  // Frame check sequence
  // --------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Frame builders
  // --------------------------------------------------------------------------

  localparam logic [47:0] HSR_DA = 48'h01_15_4E_00_01_2D;

  // --------------------------------------------------------------------------
  // Queue helpers
  // --------------------------------------------------------------------------

  // ==========================================================================
  // Procedures, kept in a class so that the simulator calls them instead of
  // copying them into every caller
  // ==========================================================================

  class frame_methods;

    static function automatic void error(string text);
      if (error_count == 0) begin
        first_error = text;
      end
      error_count = error_count + 1;
      if (error_count <= 40) begin
        $display("ERROR %0.1f ns: %s", $realtime, text);
      end
    endfunction

    static function automatic void seed_random(int unsigned seed);
      random_state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    static function automatic int unsigned random32();
      int unsigned x;
      x = random_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state = x;
      return x;
    endfunction

    static function automatic int random_range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function automatic logic [31:0] crc32(const ref byte unsigned bytes [$], input int count);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < count; i++) begin
        crc = crc ^ {24'h0, bytes[i]};
        for (int b = 0; b < 8; b++) begin
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
      end
      return ~crc;
    endfunction

    static function automatic void append_fcs(gmii_frame frame);
      logic [31:0] fcs;
      fcs = crc32(frame.data, frame.data.size());
      for (int i = 0; i < 4; i++) begin
        frame.data.push_back(fcs[8*i +: 8]);
      end
    endfunction

    static function automatic bit fcs_ok(const ref byte unsigned bytes [$]);
      logic [31:0] fcs;
      int n;
      n = bytes.size();
      if (n < 5) begin
        return 1'b0;
      end
      fcs = crc32(bytes, n - 4);
      return (bytes[n-4] == fcs[7:0]) && (bytes[n-3] == fcs[15:8]) && (bytes[n-2] == fcs[23:16]) && (bytes[n-1] == fcs[31:24]);
    endfunction

    // Source address of node n on ring r (1 or 2); byte 7 names the ring
    static function automatic logic [47:0] source_address(int ring, int node);
      return {8'h02, 8'(ring), 8'h5A, 24'(node)};
    endfunction

    static function automatic int ring_of_source(const ref byte unsigned bytes [$]);
      return (bytes.size() > 7) ? int'(bytes[7]) : 0;
    endfunction

    // Tagged frame of length bytes (DA to FCS); the serial sits in bytes 18-21
    static function automatic gmii_frame hsr_frame(logic [47:0] sa, logic [15:0] sequence_number, int length, int serial);
      gmii_frame frame;
      int unsigned fill;
      int lsdu;
      frame = new();
      frame.serial = serial;
      lsdu = length - 18;
      for (int i = 5; i >= 0; i--) frame.data.push_back(HSR_DA[8*i +: 8]);
      for (int i = 5; i >= 0; i--) frame.data.push_back(sa[8*i +: 8]);
      frame.data.push_back(8'h89);
      frame.data.push_back(8'h2F);
      frame.data.push_back(8'(lsdu >> 8) & 8'h0F);
      frame.data.push_back(8'(lsdu));
      frame.data.push_back(sequence_number[15:8]);
      frame.data.push_back(sequence_number[7:0]);
      for (int i = 3; i >= 0; i--) frame.data.push_back(8'(serial >> (8*i)));
      fill = 32'h9E37_79B9 ^ serial;
      while (frame.data.size() < length - 4) begin
        fill = fill ^ (fill << 13);
        fill = fill ^ (fill >> 17);
        fill = fill ^ (fill << 5);
        frame.data.push_back(8'(fill));
      end
      append_fcs(frame);
      return frame;
    endfunction

    // Frame without the HSR EtherType
    static function automatic gmii_frame plain_frame(logic [47:0] sa, int length, int serial);
      gmii_frame frame;
      frame = hsr_frame(sa, 16'(serial), length, serial);
      frame.data[12] = 8'h08;
      frame.data[13] = 8'h00;
      void'(frame.data.pop_back());
      void'(frame.data.pop_back());
      void'(frame.data.pop_back());
      void'(frame.data.pop_back());
      append_fcs(frame);
      return frame;
    endfunction

    // Second copy of a frame, as played on another port
    static function automatic gmii_frame copy_frame(gmii_frame frame);
      gmii_frame other;
      other = new();
      other.data   = frame.data;
      other.serial = frame.serial;
      other.er_at  = frame.er_at;
      other.gap    = frame.gap;
      return other;
    endfunction

    // Bit error that the FCS shows
    static function automatic void flip_bit(gmii_frame frame, int index, int bit_index);
      frame.data[index] = frame.data[index] ^ (8'h01 << bit_index);
    endfunction

    // Key fields as the chip reads them
    static function automatic logic [47:0] frame_sa(const ref byte unsigned bytes [$]);
      return {bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11]};
    endfunction

    static function automatic logic [15:0] frame_sequence(const ref byte unsigned bytes [$]);
      return {bytes[16], bytes[17]};
    endfunction

    static function automatic bit frame_tagged(const ref byte unsigned bytes [$]);
      return (bytes.size() >= 20) && (bytes[12] == 8'h89) && (bytes[13] == 8'h2F);
    endfunction

    static function automatic int frame_lsdu(const ref byte unsigned bytes [$]);
      return {bytes[14][3:0], bytes[15]};
    endfunction

    static function automatic int frame_serial(const ref byte unsigned bytes [$]);
      return (bytes.size() >= 22) ? {bytes[18], bytes[19], bytes[20], bytes[21]} : -1;
    endfunction

    static function automatic bit same_bytes(const ref byte unsigned a [$], const ref byte unsigned b [$]);
      if (a.size() != b.size()) begin
        return 1'b0;
      end
      for (int i = 0; i < a.size(); i++) begin
        if (a[i] != b[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static function automatic bit is_prefix(const ref byte unsigned part [$], const ref byte unsigned whole [$]);
      if (part.size() >= whole.size()) begin
        return 1'b0;
      end
      for (int i = 0; i < part.size(); i++) begin
        if (part[i] != whole[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static function automatic void play(int port, gmii_frame frame, realtime not_before = 0.0);
      frame.not_before = not_before;
      rx_queue[port].push_back(frame);
    endfunction

    static function automatic bit lanes_idle();
      for (int p = 0; p < 4; p++) begin
        if (rx_queue[p].size() != 0) begin
          return 1'b0;
        end
        if (rx_played[p].size() != 0 && !rx_played[p][$].done) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

  endclass

  // Calls into frame_methods
  function automatic void error(string text);
    frame_methods::error(text);
  endfunction

  function automatic void seed_random(int unsigned seed);
    frame_methods::seed_random(seed);
  endfunction

  function automatic int unsigned random32();
    return frame_methods::random32();
  endfunction

  function automatic int random_range(int low, int high);
    return frame_methods::random_range(low, high);
  endfunction

  function automatic logic [31:0] crc32(const ref byte unsigned bytes [$], input int count);
    return frame_methods::crc32(bytes, count);
  endfunction

  function automatic void append_fcs(gmii_frame frame);
    frame_methods::append_fcs(frame);
  endfunction

  function automatic bit fcs_ok(const ref byte unsigned bytes [$]);
    return frame_methods::fcs_ok(bytes);
  endfunction

  function automatic logic [47:0] source_address(int ring, int node);
    return frame_methods::source_address(ring, node);
  endfunction

  function automatic int ring_of_source(const ref byte unsigned bytes [$]);
    return frame_methods::ring_of_source(bytes);
  endfunction

  function automatic gmii_frame hsr_frame(logic [47:0] sa, logic [15:0] sequence_number, int length, int serial);
    return frame_methods::hsr_frame(sa, sequence_number, length, serial);
  endfunction

  function automatic gmii_frame plain_frame(logic [47:0] sa, int length, int serial);
    return frame_methods::plain_frame(sa, length, serial);
  endfunction

  function automatic gmii_frame copy_frame(gmii_frame frame);
    return frame_methods::copy_frame(frame);
  endfunction

  function automatic void flip_bit(gmii_frame frame, int index, int bit_index);
    frame_methods::flip_bit(frame, index, bit_index);
  endfunction

  function automatic logic [47:0] frame_sa(const ref byte unsigned bytes [$]);
    return frame_methods::frame_sa(bytes);
  endfunction

  function automatic logic [15:0] frame_sequence(const ref byte unsigned bytes [$]);
    return frame_methods::frame_sequence(bytes);
  endfunction

  function automatic bit frame_tagged(const ref byte unsigned bytes [$]);
    return frame_methods::frame_tagged(bytes);
  endfunction

  function automatic int frame_lsdu(const ref byte unsigned bytes [$]);
    return frame_methods::frame_lsdu(bytes);
  endfunction

  function automatic int frame_serial(const ref byte unsigned bytes [$]);
    return frame_methods::frame_serial(bytes);
  endfunction

  function automatic bit same_bytes(const ref byte unsigned a [$], const ref byte unsigned b [$]);
    return frame_methods::same_bytes(a, b);
  endfunction

  function automatic bit is_prefix(const ref byte unsigned part [$], const ref byte unsigned whole [$]);
    return frame_methods::is_prefix(part, whole);
  endfunction

  function automatic void play(int port, gmii_frame frame, realtime not_before = 0.0);
    frame_methods::play(port, frame, not_before);
  endfunction

  function automatic bit lanes_idle();
    return frame_methods::lanes_idle();
  endfunction

endpackage
