// ============================================================================
// qbox_tb.sv
// Self-checking testbench of the QuadBox chip
// ============================================================================

`timescale 1ns/1ps

module qbox_tb;

  import qbox_tb_pkg::*;
  import qbox_model_pkg::*;

  // ==========================================================================
  // Timing of the bench
  // ==========================================================================

  localparam real SPI_HALF_NS    = 50.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real RESET_NS       = 1000.0;

  // A port takes a frame whose preamble starts this long after its reset
  // ends at the pins (rst_n rising, lane sync rising or the soft-reset clear
  // committed). Release runs through the lane and reset synchronizers (about
  // seven core cycles and two receive cycles), then the receive FIFO restart
  // handshake (about seven cycles of each clock); a preamble that starts
  // earlier is skipped whole, because the receiver waits for dv low first.
  localparam real PORT_READY_NS  = 300.0;

  // Receive front and transmit back of the crossing path. The latency figure
  // counts core cycles from the cycle in which the sequence-number word
  // leaves the receive FIFO (cycle 0) to the cycle in which the first word is
  // written into the far transmit unit. At the pins around it:
  //   front: byte 19 is written into the FIFO three receive cycles after
  //          the receive edge at which the PHY launches it; the core edge
  //          after that write and three more (pointer synchronizer, its
  //          register and the read of the word) close the leaving cycle
  //   back:  the transmit edge after the write and three more (synchronizer,
  //          late register, launch register) raise gmii_en
  // The bench knows every edge of the clocks it makes, so both ends are
  // placed on exact core edges rather than averaged.
  localparam int RX_FRONT_RX_CYCLES   = 3;
  localparam int RX_FRONT_CORE_CYCLES = 3;
  localparam int TX_BACK_TX_CYCLES    = 3;

  // Register map
  localparam logic [6:0] REG_ID       = 7'h00;
  localparam logic [6:0] REG_CTRL     = 7'h01;
  localparam logic [6:0] REG_STATUS   = 7'h02;
  localparam logic [6:0] REG_ALARM    = 7'h03;
  localparam logic [6:0] REG_AGE_TICK = 7'h04;
  localparam logic [6:0] REG_COUNTERS = 7'h10;
  localparam logic [31:0] CHIP_ID     = 32'h0B0C_0001;

  // Addresses between and above the listed registers
  localparam logic [6:0] UNLISTED_ADDRESS [2] = '{7'h05, 7'h7F};

  // ==========================================================================
  // Chip
  // ==========================================================================

  wire        phy1_tx0p;
  wire        phy1_tx0n;
  wire        phy1_rx0p;
  wire        phy1_rx0n;
  wire        phy1_tx1p;
  wire        phy1_tx1n;
  wire        phy1_rx1p;
  wire        phy1_rx1n;
  wire        phy2_tx0p;
  wire        phy2_tx0n;
  wire        phy2_rx0p;
  wire        phy2_rx0n;
  wire        phy2_tx1p;
  wire        phy2_tx1n;
  wire        phy2_rx1p;
  wire        phy2_rx1n;

  logic       phy1_refclk = 1'b0;
  logic       phy2_refclk = 1'b0;
  logic       spi_sck     = 1'b0;
  logic       spi_csn     = 1'b1;
  logic       spi_mosi    = 1'b0;
  logic       scan_clk    = 1'b0;
  logic       scan_en     = 1'b0;
  logic       test_mode   = 1'b0;
  logic [3:0] scan_in     = 4'h0;
  logic       rst_n       = 1'b1;
  wire        spi_miso;
  wire [3:0]  scan_out;
  wire [4:0]  sts;

  qbox_chip dut (
    .phy1_tx0p   (phy1_tx0p),
    .phy1_tx0n   (phy1_tx0n),
    .phy1_rx0p   (phy1_rx0p),
    .phy1_rx0n   (phy1_rx0n),
    .phy1_tx1p   (phy1_tx1p),
    .phy1_tx1n   (phy1_tx1n),
    .phy1_rx1p   (phy1_rx1p),
    .phy1_rx1n   (phy1_rx1n),
    .phy1_refclk (phy1_refclk),
    .phy2_tx0p   (phy2_tx0p),
    .phy2_tx0n   (phy2_tx0n),
    .phy2_rx0p   (phy2_rx0p),
    .phy2_rx0n   (phy2_rx0n),
    .phy2_tx1p   (phy2_tx1p),
    .phy2_tx1n   (phy2_tx1n),
    .phy2_rx1p   (phy2_rx1p),
    .phy2_rx1n   (phy2_rx1n),
    .phy2_refclk (phy2_refclk),
    .spi_sck     (spi_sck),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rst_n       (rst_n),
    .sts         (sts)
  );

  // ==========================================================================
  // Clocks from the board
  // ==========================================================================

  real refclk_period_ns = 40.0;

  initial begin : reference_clock_1
    realtime next_edge;
    void'($value$plusargs("period_ns=%f", refclk_period_ns));
    next_edge = 5.0;
    forever begin
      next_edge = next_edge + refclk_period_ns / 2.0;
      #(next_edge - $realtime);
      phy1_refclk = ~phy1_refclk;
    end
  end

  // The second reference runs 30 ppm off, as a separate crystal would
  initial begin : reference_clock_2
    realtime next_edge;
    #1;
    next_edge = 12.3;
    forever begin
      next_edge = next_edge + refclk_period_ns * (1.0 + 30.0e-6) / 2.0;
      #(next_edge - $realtime);
      phy2_refclk = ~phy2_refclk;
    end
  end

  bit scan_clock_on = 1'b0;

  initial begin : scan_clock
    forever begin
      wait (scan_clock_on);
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  string   test_name      = "hsr";
  realtime watchdog_ns    = 1.0e6;
  realtime counters_since = 0.0;

  task automatic finish_run();
    foreach (phy_faults[i]) begin
      error($sformatf("transmit shape: %s", phy_faults[i]));
    end
    phy_faults.delete();
    if (tx_while_held != 0) begin
      error($sformatf("%0d transmit bytes while the PHY outputs were held", tx_while_held));
    end
    if (shift_unheld != 0) begin
      error($sformatf("%0d transmit clock edges in shift mode without hold_i", shift_unheld));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors in %s)", first_error, error_count, test_name);
    end
    $finish;
  endtask

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        error($sformatf("watchdog: %s still running at %0.0f us", test_name, $realtime / 1000.0));
        finish_run();
      end
    end
  end

  task automatic wait_until(realtime t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================

  realtime spi_commit_time = 0.0;

  task automatic spi_transfer(input int bits, input logic [47:0] out_word, output logic [47:0] in_word);
    in_word = '0;
    if (spi_miso !== 1'b0) begin
      error($sformatf("spi_miso is %b while spi_csn is high", spi_miso));
    end
    spi_csn = 1'b0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = out_word[i];
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      in_word[i] = spi_miso;
      spi_commit_time = $realtime;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_csn  = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF_NS);
  endtask

  // Time from the start of a transfer to its last rising SCK edge
  function automatic real spi_commit_after(int bits);
    return SPI_HALF_NS + (bits - 1) * 2.0 * SPI_HALF_NS;
  endfunction

  localparam real SPI_WRITE_NS = 40 * 2.0 * SPI_HALF_NS + 3.0 * SPI_HALF_NS;

  task automatic spi_write(logic [6:0] address, logic [31:0] value);
    logic [47:0] in_word;
    spi_transfer(40, {8'h00, 1'b0, address, value}, in_word);
    if (in_word[39:0] !== 40'h0) begin
      error($sformatf("spi_miso not low during a write to %h", address));
    end
  endtask

  task automatic spi_read(logic [6:0] address, output logic [31:0] value);
    logic [47:0] in_word;
    spi_transfer(48, {1'b1, address, 40'h0}, in_word);
    value = in_word[31:0];
    if (in_word[47:32] !== 16'h0) begin
      error($sformatf("spi_miso not low before the read data of %h", address));
    end
  endtask

  task automatic expect_register(logic [6:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] seen;
    spi_read(address, seen);
    if ((seen & mask) !== (value & mask)) begin
      error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, seen, value, mask));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic excuse_shapes(bit on);
    for (int p = 0; p < 4; p++) begin
      shape_excused[p] = on;
    end
  endtask

  // rst_n low for length_ns, noted in the model
  task automatic chip_reset(real length_ns);
    realtime t0;
    t0 = $realtime;
    excuse_shapes(1'b1);
    rst_n = 1'b0;
    #(length_ns);
    if (last_tx_activity > t0) begin
      error($sformatf("gmii_en high at %0.1f ns while rst_n is low from %0.1f ns", last_tx_activity, t0));
    end
    rst_n = 1'b1;
    note_reset(4'hF, 1'b1, t0, $realtime);
    counters_since = $realtime;
  endtask

  // Lane sync loss for length_ns on one port, in the background
  task automatic lane_down(int port, realtime t0, real length_ns);
    fork
      begin
        wait_until(t0);
        shape_excused[port] = 1'b1;
        lane_sync[port] = 1'b0;
        if (trace_frames) $display("TRACE %0.1f lane %0d down", $realtime, port);
        #(length_ns);
        lane_sync[port] = 1'b1;
        if (trace_frames) $display("TRACE %0.1f lane %0d up", $realtime, port);
      end
    join_none
    note_reset(1 << port, 1'b0, t0, t0 + length_ns);
  endtask

  // rst_n falls just after time 0, with spi_csn low for a moment, so that
  // every asynchronous reset (the SPI one is rst_n and not spi_csn) sees an
  // edge whatever state the registers started in
  task automatic start_chip();
    excuse_shapes(1'b1);
    spi_csn = 1'b0;
    #1;
    rst_n = 1'b0;
    #1;
    spi_csn = 1'b1;
    #1500;
    rst_n = 1'b1;
    counters_since = $realtime;
    model_init($realtime);
    for (int p = 0; p < 4; p++) begin
      tx_log[p].delete();
      rx_played[p].delete();
    end
    phy_faults.delete();
    #200;
    excuse_shapes(1'b0);
    #2800;
    if (sts !== 5'b01111) begin
      error($sformatf("sts is %b after reset, expected 01111", sts));
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  int next_serial = 1;

  // Tagged frame of ring r (1 or 2); its key falls in table set `set` when given
  function automatic gmii_frame make_frame(int ring, int length, int set = -1);
    logic [47:0] sa;
    logic [15:0] sequence_number;
    int          folded;
    gmii_frame   frame;
    sa = source_address(ring, random_range(1, 60000));
    sequence_number = 16'(random32());
    if (set >= 0) begin
      folded = set_of({sa, sequence_number});
      sequence_number[7:0] = sequence_number[7:0] ^ 8'(folded ^ set);
    end
    frame = hsr_frame(sa, sequence_number, length, next_serial);
    next_serial = next_serial + 1;
    return frame;
  endfunction

  function automatic gmii_frame make_plain(int ring, int length);
    gmii_frame frame;
    frame = plain_frame(source_address(ring, random_range(1, 60000)), length, next_serial);
    next_serial = next_serial + 1;
    return frame;
  endfunction

  function automatic real frame_ns(gmii_frame frame);
    return (frame.data.size() + 20) * lane_period_ns;
  endfunction

  // Both copies of an HSR frame on the ports of its ring; a negative offset puts side 1 first
  function automatic void send_pair(int ring, gmii_frame frame, realtime t, real offset_ns);
    gmii_frame other;
    other = copy_frame(frame);
    if (offset_ns >= 0.0) begin
      play(2*ring, frame, t);
      play(2*ring + 1, other, t + offset_ns);
    end else begin
      play(2*ring + 1, other, t);
      play(2*ring, frame, t - offset_ns);
    end
  endfunction

  // ==========================================================================
  // Ring model: crossed copies come back at the other port after a round trip
  // ==========================================================================

  bit        ring_return    = 1'b0;
  real       ring_delay_ns [4] = '{5000.0, 5000.0, 5000.0, 5000.0};
  int        ring_scanned  [4] = '{0, 0, 0, 0};
  int        corrupt_serial = -1;
  int        corrupt_port   = -1;
  gmii_frame returning [4][$];

  initial begin : ring_model
    forever begin
      #50;
      for (int q = 0; q < 4; q++) begin
        while (ring_scanned[q] < tx_log[q].size()) begin
          sent_frame sent;
          sent = tx_log[q][ring_scanned[q]];
          ring_scanned[q] = ring_scanned[q] + 1;
          if (ring_return && sent.shape_ok && !sent.er && fcs_ok(sent.data) && frame_tagged(sent.data)
              && ring_of_source(sent.data) != q/2 + 1) begin
            gmii_frame frame;
            frame = new();
            frame.data = sent.data;
            frame.serial = frame_serial(sent.data);
            frame.not_before = sent.t_end + ring_delay_ns[q];
            if ((q ^ 1) == corrupt_port && frame.serial == corrupt_serial) begin
              flip_bit(frame, 30, 3);
            end
            returning[q ^ 1].push_back(frame);
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        while (returning[p].size() != 0 && returning[p][0].not_before <= $realtime) begin
          gmii_frame frame;
          frame = returning[p].pop_front();
          play(p, frame, frame.not_before);
        end
      end
    end
  end

  function automatic int returns_waiting();
    int waiting;
    waiting = 0;
    for (int p = 0; p < 4; p++) begin
      waiting = waiting + returning[p].size();
    end
    return waiting;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Wait until every queued frame was played and the transmitters stayed quiet for settle_ns
  task automatic wait_quiet(real settle_ns = 2000.0);
    forever begin
      if (lanes_idle() && returns_waiting() == 0 && $realtime - last_tx_activity >= settle_ns) begin
        break;
      end
      #200;
    end
    #100;
  endtask

  // Compare every frame sent since the last check with the model
  task automatic check_outputs(string phase);
    int errors_before;
    errors_before = error_count;
    collect();
    process_events();
    for (int q = 0; q < 4; q++) begin
      void'(check_port(q, 1'b1, counters_since));
      ring_scanned[q] = 0;
    end
    foreach (phy_faults[i]) begin
      error($sformatf("transmit shape: %s", phy_faults[i]));
    end
    phy_faults.delete();
    $display("CHECK %0.1f us %s: %0d errors", $realtime / 1000.0, phase, error_count - errors_before);
  endtask

  // Counters over SPI against the model; reading clears them in both.
  // Successive checks read in rising and falling address order, and a
  // counter that read nonzero is read again at once and must be 0, so that
  // a read clearing another counter, or not its own, shows.
  bit counters_falling = 1'b0;

  task automatic check_counters(int port_mask, int slot_mask, string phase);
    string line;
    int    nonzero [$];
    line = "";
    for (int n = 0; n < 32; n++) begin
      logic [31:0] value;
      int index;
      int p;
      int k;
      int low;
      int high;
      index = counters_falling ? 31 - n : n;
      p = index / 8;
      k = index % 8;
      if (!port_mask[p] || !slot_mask[k]) begin
        continue;
      end
      spi_read(REG_COUNTERS + 7'(index), value);
      line = {line, $sformatf(" %s[%0d]=%0d", COUNTER_NAME[k], p, value)};
      if (k == TX_FRAMES) begin
        low  = tx_seen[p] - tx_doubtful[p];
        high = tx_seen[p] + tx_doubtful[p];
        tx_seen[p] = 0;
        tx_doubtful[p] = 0;
      end else begin
        low  = count_lo[p][k];
        high = count_hi[p][k];
      end
      if (int'(value) < low || int'(value) > high) begin
        error($sformatf("%s: counter %s of port %0d reads %0d, expected %0d to %0d",
                        phase, COUNTER_NAME[k], p, value, low, high));
      end
      if (value != 0) begin
        nonzero.push_back(index);
      end
      count_lo[p][k] = 0;
      count_hi[p][k] = 0;
    end
    counters_falling = !counters_falling;
    if (lanes_idle() && $realtime - last_tx_activity >= 1000.0) begin
      foreach (nonzero[i]) begin
        logic [31:0] value;
        spi_read(REG_COUNTERS + 7'(nonzero[i]), value);
        if (value != 0) begin
          error($sformatf("%s: counter %s of port %0d reads %0d right after it was read", phase,
                          COUNTER_NAME[nonzero[i] % 8], nonzero[i] / 8, value));
        end
      end
    end
    $display("COUNTERS %s:%s", phase, line);
  endtask

  task automatic check_alarm(string phase);
    logic [31:0] value;
    spi_read(REG_ALARM, value);
    for (int p = 0; p < 4; p++) begin
      if ((alarm_lo[p] > 0 && !value[p]) || (alarm_hi[p] == 0 && value[p])) begin
        error($sformatf("%s: ALARM bit %0d is %0d, expected %s", phase, p, value[p],
                        (alarm_lo[p] > 0) ? "1" : (alarm_hi[p] == 0) ? "0" : "either"));
      end
    end
    if (sts[4] !== |value[3:0]) begin
      error($sformatf("%s: sts[4] is %b with ALARM %h", phase, sts[4], value[3:0]));
    end
    spi_write(REG_ALARM, 32'h0000_000F);
    for (int p = 0; p < 4; p++) begin
      alarm_lo[p] = 0;
      alarm_hi[p] = 0;
    end
    #200;
    if (sts[4] !== 1'b0) begin
      error($sformatf("%s: sts[4] still high after ALARM was cleared", phase));
    end
  endtask

  // ==========================================================================
  // Test: HSR pairs, duplicates, crossings and their return, untagged frames
  // ==========================================================================

  task automatic test_hsr();
    realtime t;
    gmii_frame frame;
    gmii_frame again;
    ring_return = 1'b1;

    // Pairs: second copy while the first is in flight, side 1 first, second copy after the first ended
    t = $realtime + 200.0;
    for (int i = 0; i < 6; i++) begin
      for (int r = 0; r < 2; r++) begin
        real offset;
        frame = make_frame(r + 1, random_range(64, 400));
        case (i % 3)
          0:       offset = random_range(20, 200);
          1:       offset = -random_range(20, 200);
          default: offset = frame_ns(frame) + random_range(400, 900);
        endcase
        send_pair(r, frame, t + 170.0 * r, offset);
      end
      t = t + 5200.0;
      wait_until(t - 600.0);
    end

    // Repeats in the same direction are removed
    for (int r = 0; r < 2; r++) begin
      frame = make_frame(r + 1, 128);
      play(2*r, frame, t);
      play(2*r, copy_frame(frame), t + 3000.0);
      play(2*r + 1, copy_frame(frame), t + 4000.0);
      play(2*r + 1, copy_frame(frame), t + 7000.0);
    end
    t = t + 9000.0;

    // Untagged frames pass along their ring, a repeat too, and never cross
    for (int p = 0; p < 4; p++) begin
      frame = make_plain(p / 2 + 1, random_range(64, 300));
      again = copy_frame(frame);
      play(p, frame, t + 100.0 * p);
      play(p, again, t + 3000.0 + 100.0 * p);
    end

    wait_quiet();
    check_outputs("hsr");

    // Minimum frames at 40% load on both rings; every crossed copy comes
    // back after a round trip and must be removed without crossing again
    ring_delay_ns = '{8000.0, 9000.0, 8500.0, 9500.0};
    t = $realtime + 200.0;
    for (int i = 0; i < 18; i++) begin
      for (int r = 0; r < 2; r++) begin
        frame = make_frame(r + 1, 64);
        send_pair(r, frame, t + 700.0 * r, (i % 2 == 0) ? random_range(10, 120) : -random_range(10, 120));
      end
      t = t + 1700.0;
    end
    wait_quiet();
    check_outputs("hsr: returning copies at 40% load");
    check_counters(4'hF, 8'hFF, "hsr");
    check_alarm("hsr");
  endtask

  // ==========================================================================
  // Test: bad frames (R1)
  // ==========================================================================

  task automatic test_fcs();
    realtime   t;
    gmii_frame first;
    gmii_frame second;
    gmii_frame lap;

    // Copies two core cycles apart, the first with a bad FCS
    t = $realtime + 200.0;
    first = make_frame(1, 1528);
    second = copy_frame(first);
    first.data[1527] = first.data[1527] ^ 8'h40;
    play(0, first, t);
    play(1, second, t + 2.0 * core_period_ns);
    wait_quiet();
    check_outputs("fcs: copies two cycles apart, first bad");

    // Same on ring 2 with the bad copy on side 1
    t = $realtime + 200.0;
    first = make_frame(2, 700);
    second = copy_frame(first);
    second.data[100] = second.data[100] ^ 8'h01;
    play(3, second, t);
    play(2, first, t + 2.0 * core_period_ns);
    wait_quiet();
    check_outputs("fcs: ring 2, side 1 bad");

    // A crossed copy returns corrupt on port 3 ahead of its good twin on port 2
    ring_return = 1'b1;
    ring_delay_ns[2] = 3000.0;
    ring_delay_ns[3] = 4500.0;
    t = $realtime + 200.0;
    first = make_frame(1, 256);
    corrupt_serial = first.serial;
    corrupt_port = 3;
    send_pair(0, first, t, 150.0);
    wait_quiet();
    check_outputs("fcs: corrupt returning copy");

    // A bad frame is removed on its second lap; its good twin then crosses
    ring_return = 1'b0;
    t = $realtime + 200.0;
    first = make_frame(2, 200);
    second = copy_frame(first);
    lap = copy_frame(first);
    first.data[60] = first.data[60] ^ 8'h10;
    lap.data[60] = lap.data[60] ^ 8'h10;
    play(2, first, t);
    play(2, lap, t + 6000.0);
    play(3, second, t + 9000.0);
    wait_quiet();
    check_outputs("fcs: second lap of a bad frame");

    check_counters(4'hF, 8'b1111_1011, "fcs");
    check_alarm("fcs");
  endtask

  // ==========================================================================
  // Test: lane sync loss and clock offsets (R2)
  // ==========================================================================

  task automatic test_sync();
    realtime   t;
    realtime   down_at;
    realtime   up_at;
    gmii_frame frame;
    int        offered;
    int        intact;
    int        cut;
    logic [31:0] dropped;

    // Full-rate ring-1 pairs, side 0 ahead; lane 1 is lost for 20 us
    t = $realtime + 200.0;
    down_at = t + 12000.0;
    up_at = down_at + 20000.0;
    for (int i = 0; i < 22; i++) begin
      frame = make_frame(1, 256);
      play(0, frame, t);
      if (t + 120.0 + frame_ns(frame) < down_at || t + 120.0 > up_at) begin
        play(1, copy_frame(frame), t + 120.0);
      end
      t = t + frame_ns(frame) + 16.0;
    end
    lane_down(1, down_at, up_at - down_at);
    wait_quiet();
    check_outputs("sync: lane 1 lost in full-rate traffic");
    check_counters(4'b0011, 8'b0111_0001, "sync");

    // Receive fast and transmit slow until the own-ring backlog overflows
    rx_ppm[0] = 250000;
    tx_ppm[0] = -250000;
    tx_ppm[1] = 300000;
    own_contended = 1'b1;
    #2000;
    t = $realtime + 200.0;
    offered = 110;
    for (int i = 0; i < offered; i++) begin
      frame = make_frame(1, 64);
      play(0, frame, t);
    end
    wait_quiet();
    intact = 0;
    cut = 0;
    foreach (tx_log[1][i]) begin
      if (fcs_ok(tx_log[1][i].data) && !tx_log[1][i].er) begin
        intact = intact + 1;
      end else begin
        cut = cut + 1;
      end
    end
    check_outputs("sync: receive fast, transmit slow");
    spi_read(REG_COUNTERS + 7'(8*1 + OWN_DROPPED), dropped);
    count_lo[1][OWN_DROPPED] = 0;
    count_hi[1][OWN_DROPPED] = 0;
    $display("NOTE own-ring frames into port 1: %0d offered, %0d sent whole, %0d cut, own_dropped %0d",
             offered, intact, cut, dropped);
    if (dropped == 0) begin
      error("sync: the own-ring backlog never overflowed, own_dropped stays 0");
    end
    if (intact + int'(dropped) < offered || intact + int'(dropped) > offered + cut) begin
      error($sformatf("sync: %0d sent whole and %0d counted own_dropped do not add up to %0d offered",
                      intact, dropped, offered));
    end
    check_counters(4'b1101, 8'b0011_0001, "sync offsets");
    rx_ppm[0] = 37;
    tx_ppm[0] = 23;
    tx_ppm[1] = -41;
    own_contended = 1'b0;

    // Receive slow and transmit fast: a maximum own-ring frame runs out of
    // data in mid-frame, leaves with tx_er on its last byte, and the rest of
    // it is discarded
    rx_ppm[0] = -100000;
    tx_ppm[0] = 100000;
    own_contended = 1'b1;
    #2000;
    frame = make_plain(1, 1528);
    play(0, frame, $realtime + 200.0);
    wait_quiet();
    cut = 0;
    foreach (tx_log[1][i]) begin
      if (is_prefix(tx_log[1][i].data, frame.data) && tx_log[1][i].er && tx_log[1][i].shape_ok
          && tx_log[1][i].er_at == tx_log[1][i].data.size() - 1) begin
        cut = cut + 1;
      end
    end
    if (cut != 1 || tx_log[1].size() != 1) begin
      error($sformatf("sync: underrun frame left port 1 as %0d frames, %0d of them cut with tx_er on the last byte",
                      tx_log[1].size(), cut));
    end
    check_outputs("sync: receive slow, transmit fast");
    rx_ppm[0] = 37;
    tx_ppm[0] = 23;
    own_contended = 1'b0;

    // The transmit unit starts again at the next frame
    #2000;
    send_pair(0, make_frame(1, 1528), $realtime + 200.0, 300.0);
    play(0, make_plain(1, 200), $realtime + 15000.0);
    wait_quiet();
    check_outputs("sync: after the underrun");
    check_counters(4'b0010, 8'b0000_0100, "sync underrun");
  endtask

  // ==========================================================================
  // Test: table sets, repeats, ring cut, age wrap (R3, R9)
  // ==========================================================================

  task automatic test_table();
    realtime   t;
    realtime   tick;
    realtime   wrap_start;
    gmii_frame frame;
    gmii_frame older;
    gmii_frame younger;
    gmii_frame stale;
    int        set_full;
    int        set_cut;
    int        set_wrap;

    // Shortest tick: 1024 core cycles
    spi_write(REG_AGE_TICK, 32'd4);
    note_age_tick(spi_commit_time, 4);
    expect_register(REG_AGE_TICK, 32'h0000_FFFF, 32'd4, "AGE_TICK");
    tick = 4 * 256 * core_period_ns;
    set_full = random_range(0, 84);
    set_cut  = random_range(85, 169);
    set_wrap = random_range(170, 255);

    // Age wrap: an inserted entry left idle past eight ticks
    t = $realtime + 200.0;
    stale = make_frame(2, 64, set_wrap);
    play(2, stale, t);
    wrap_start = t;

    // A set of table 1 full of inserted entries: a miss there finds no way
    ring_return = 1'b1;
    ring_delay_ns[0] = 7000.0;
    ring_delay_ns[1] = 8000.0;
    t = t + 1500.0;
    frame = make_frame(2, 100, set_full);
    play(2, frame, t);
    frame = make_frame(2, 100, set_full);
    play(3, frame, t + 400.0);
    frame = make_frame(1, 80, set_full);
    play(0, frame, t + 3000.0);
    frame = make_frame(1, 80, set_full);
    play(1, frame, t + 3600.0);

    // Repeat on the same port
    frame = make_frame(1, 90);
    play(0, frame, t + 5000.0);
    play(0, copy_frame(frame), t + 6500.0);
    wait_quiet();
    check_outputs("table: full set and repeat");
    ring_return = 1'b0;

    // Ring cut: copies only on side 0; the older of two done ways is replaced
    t = $realtime + 200.0;
    older = make_frame(1, 64, set_cut);
    play(0, older, t);
    younger = make_frame(1, 64, set_cut);
    play(0, younger, t + 2.3 * tick);
    frame = make_frame(1, 64, set_cut);
    play(0, frame, t + 3.4 * tick);
    play(1, copy_frame(older), t + 3.8 * tick);
    play(1, copy_frame(younger), t + 4.1 * tick);
    wait_quiet();
    check_outputs("table: ring cut, last-choice victim");

    // Past the wrap: the stale entry was scrubbed, so a new entry and a miss both fit
    t = wrap_start + 9.6 * tick;
    frame = make_frame(2, 64, set_wrap);
    play(3, frame, t);
    frame = make_frame(1, 64, set_wrap);
    play(0, frame, t + 2000.0);
    play(1, copy_frame(stale), t + 4000.0);
    wait_quiet();
    check_outputs("table: age wrap");

    check_counters(4'hF, 8'b1001_1000, "table");
    spi_write(REG_AGE_TICK, 32'd160);
    note_age_tick(spi_commit_time, 160);
  endtask

  // ==========================================================================
  // Test: LSDU bit error against a good crossing into the same egress (R4)
  // ==========================================================================

  task automatic lsdu_case(int bad_length, int lsdu_bit, int good_length, real good_offset);
    realtime   t;
    gmii_frame bad;
    gmii_frame good;
    t = $realtime + 200.0;
    bad = make_frame(2, bad_length);
    flip_bit(bad, 14 + (11 - lsdu_bit) / 8, lsdu_bit % 8);
    good = make_frame(2, good_length);
    if (good_offset >= 0.0) begin
      play(2, bad, t);
      play(3, good, t + good_offset);
    end else begin
      play(3, good, t);
      play(2, bad, t - good_offset);
    end
    wait_quiet();
    check_outputs($sformatf("lsdu: %0d-byte frame, LSDU bit %0d", bad_length, lsdu_bit));
  endtask

  task automatic test_lsdu();
    lsdu_case(1528, 9, 1000, 800.0);
    lsdu_case(1528, 9, 1528, -300.0);
    lsdu_case(1100, 9, 600, 400.0);
    lsdu_case(700, 2, 1200, 0.0);

    // LSDU bits that shorten the reservation, so the writer runs past it
    lsdu_case(1528, 8, 1528, 300.0);
    lsdu_case(1200, 7, 1000, -200.0);
    check_counters(4'hF, 8'b0011_0011, "lsdu");
  endtask

  // ==========================================================================
  // Test: SPI after reset, registers, counters, test mode (R5)
  // ==========================================================================

  task automatic test_spi();
    logic [31:0] value;
    realtime     disabled_at;
    int          total;
    realtime     t;
    gmii_frame   frame;

    // The first transfer after rst_n rises is a write
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    note_reset(4'hF, 1'b1, $realtime - RESET_NS, $realtime);
    #1;
    spi_write(REG_AGE_TICK, 32'h0000_00C8);
    note_age_tick(spi_commit_time, 200);
    expect_register(REG_AGE_TICK, 32'h0000_FFFF, 32'h0000_00C8, "write right after reset");

    // Identity and reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
    expect_register(REG_CTRL, 32'h0000_00FF, 32'h0000_000F, "CTRL after reset");
    expect_register(REG_STATUS, 32'h0000_00FF, 32'h0000_000F, "STATUS after reset");
    expect_register(REG_ALARM, 32'h0000_000F, 32'h0, "ALARM after reset");

    // Unlisted addresses read 0 and ignore writes, read-only ones ignore writes
    foreach (UNLISTED_ADDRESS[i]) begin
      spi_write(UNLISTED_ADDRESS[i], 32'hFFFF_FFFF);
      expect_register(UNLISTED_ADDRESS[i], 32'hFFFF_FFFF, 32'h0, "unlisted address");
    end
    spi_write(REG_ID, 32'h0000_0000);
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a write");
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_000F, "CTRL after writes elsewhere");
    expect_register(REG_AGE_TICK, 32'hFFFF_FFFF, 32'h0000_00C8, "AGE_TICK after writes elsewhere");

    // AGE_TICK floor
    spi_write(REG_AGE_TICK, 32'd3);
    expect_register(REG_AGE_TICK, 32'h0000_FFFF, 32'd4, "AGE_TICK 3");
    spi_write(REG_AGE_TICK, 32'd0);
    expect_register(REG_AGE_TICK, 32'h0000_FFFF, 32'd4, "AGE_TICK 0");
    spi_write(REG_AGE_TICK, 32'h0000_FFFF);
    expect_register(REG_AGE_TICK, 32'h0000_FFFF, 32'h0000_FFFF, "AGE_TICK FFFF");
    spi_write(REG_AGE_TICK, 32'd160);
    note_age_tick(spi_commit_time, 160);

    // Soft reset of port 2 and lane loss of port 3 show in STATUS and sts
    spi_write(REG_CTRL, 32'h0000_004F);
    expect_register(REG_STATUS, 32'h0000_00FF, 32'h0000_004F, "STATUS in soft reset");
    spi_write(REG_CTRL, 32'h0000_000F);
    expect_register(REG_STATUS, 32'h0000_00FF, 32'h0000_000F, "STATUS after soft reset");
    lane_down(3, $realtime, 12000.0);
    #300;
    if (sts !== 5'b00111) begin
      error($sformatf("sts is %b with lane 3 down, expected 00111", sts));
    end
    expect_register(REG_STATUS, 32'h0000_00FF, 32'h0000_0087, "STATUS with lane 3 down");
    #8000;
    expect_register(REG_STATUS, 32'h0000_00FF, 32'h0000_000F, "STATUS with lane 3 back");

    // Port 0 disabled: its egress refuses, its frames are not taken
    spi_write(REG_CTRL, 32'h0000_000E);
    disabled_at = spi_commit_time;
    expect_register(REG_STATUS, 32'h0000_00FF, 32'h0000_001F, "STATUS with port 0 disabled");
    t = $realtime + 200.0;
    play(1, make_frame(1, 100), t);
    play(0, make_frame(1, 100), t + 1500.0);
    #4000;
    spi_write(REG_CTRL, 32'h0000_000F);
    note_reset(4'b0001, 1'b0, disabled_at, spi_commit_time);
    wait_quiet();
    check_outputs("spi: port 0 disabled");

    // A bad frame raises the alarm of its port
    frame = make_frame(2, 80);
    frame.data[40] = frame.data[40] ^ 8'h04;
    play(3, frame, $realtime + 200.0);
    wait_quiet();
    check_outputs("spi: bad frame");
    check_alarm("spi");

    // Counters clear on read: reads back to back while frames arrive add up
    check_counters(4'hF, 8'hFF, "spi counters");
    t = $realtime + 200.0;
    for (int i = 0; i < 40; i++) begin
      frame = make_plain(1, 64);
      play(1, frame, t);
    end
    total = 0;
    for (int i = 0; i < 8; i++) begin
      spi_read(REG_COUNTERS + 7'(8*1 + RX_FRAMES), value);
      total = total + int'(value);
    end
    wait_quiet();
    spi_read(REG_COUNTERS + 7'(8*1 + RX_FRAMES), value);
    total = total + int'(value);
    if (total != 40) begin
      error($sformatf("spi: rx_frames of port 1 read while counting adds up to %0d, expected 40", total));
    end
    check_outputs("spi: counted frames");
    count_lo[1][RX_FRAMES] = 0;
    count_hi[1][RX_FRAMES] = 0;
    check_counters(4'b0001, 8'b0100_0100, "spi counted frames");

    // Test mode: everything on scan_clk, PHY transmit inputs idle
    test_mode = 1'b1;
    shift_mode = 1'b1;
    scan_clock_on = 1'b1;
    play(0, make_frame(1, 100), $realtime + 100.0);
    for (int i = 0; i < 120; i++) begin
      @(negedge scan_clk);
      scan_en = (i % 20) < 16;
      scan_in = 4'(random32());
    end
    scan_en = 1'b0;

    // The shift leaves scan data in every register, and the chip is defined
    // again only after the rst_n that must follow test_mode falling
    // (Lockyer-QBOX integration notes, section 6). Whatever the transmit
    // units send before rst_n falls is not checked. They must stop when it
    // falls (Lockyer-QBOX interface specification, section 5.2), which
    // chip_reset checks, and a frame that starts after the reset is checked.
    shift_mode = 1'b0;
    excuse_shapes(1'b1);
    test_mode = 1'b0;
    #200;
    scan_clock_on = 1'b0;
    rx_queue[0].delete();
    t = $realtime;
    chip_reset(RESET_NS);
    for (int p = 0; p < 4; p++) begin
      for (int i = tx_log[p].size() - 1; i >= 0; i--) begin
        if (tx_log[p][i].t_en < t) begin
          tx_log[p].delete(i);
        end
      end
    end
    #500;
    rx_played[0].delete();
    excuse_shapes(1'b0);
    send_pair(0, make_frame(1, 200), $realtime + 100.0, 100.0);
    wait_quiet();
    check_outputs("spi: after test mode");
  endtask

  // ==========================================================================
  // Test: admission at the far egress (R6)
  // ==========================================================================

  // Hold both ring-1 egresses on own frames while crossings pour in from ring 2
  task automatic admission_burst(int length, int per_port, int blocked_frames, string what);
    realtime   t;
    gmii_frame crossing [$];
    int        admitted_low;
    int        admitted_high;
    int        blocks;
    int        sent [2];
    // Receive 5% fast on the own ports, so that the next own frame is always
    // waiting when one ends and no crossing slips in between
    rx_ppm[0] = 50000;
    rx_ppm[1] = 50000;
    t = $realtime + 200.0;
    for (int i = 0; i < blocked_frames; i++) begin
      play(0, make_plain(1, 1528), t);
      play(1, make_plain(1, 1528), t + 30.0);
    end

    // Admission limit: descriptors, or blocks less the own reserve and the own frames in flight
    blocks = (length + 127) / 128;
    admitted_high = ((qbox_pkg::NUM_BLOCKS - 2 - 1 - blocks) / blocks) + 1;
    admitted_low  = ((qbox_pkg::NUM_BLOCKS - 2 - 3 - blocks) / blocks) + 1;
    if (admitted_high > qbox_pkg::DESC_DEPTH) admitted_high = qbox_pkg::DESC_DEPTH;
    if (admitted_low > qbox_pkg::DESC_DEPTH) admitted_low = qbox_pkg::DESC_DEPTH;
    $display("NOTE %s: %0d-byte crossings, DESC_DEPTH %0d, %0d to %0d expected admitted",
             what, length, qbox_pkg::DESC_DEPTH, admitted_low, admitted_high);

    for (int i = 0; i < per_port; i++) begin
      for (int side = 0; side < 2; side++) begin
        gmii_frame frame;
        int order;
        frame = make_frame(2, length);
        order = crossing.size();
        crossing.push_back(frame);
        plan_admit[plan_index(frame.serial, 2 + side)] = (order < admitted_low) ? YES : (order < admitted_high) ? MAYBE : NO;
        play(2 + side, frame, t + 1500.0 + side * frame_ns(frame) / 2.0 + i * frame_ns(frame));
      end
    end
    wait_quiet(3000.0);
    rx_ppm[0] = 37;
    rx_ppm[1] = -53;

    sent[0] = 0;
    sent[1] = 0;
    for (int q = 0; q < 2; q++) begin
      foreach (tx_log[q][i]) begin
        if (frame_tagged(tx_log[q][i].data)) begin
          sent[q] = sent[q] + 1;
        end
      end
      if (sent[q] < admitted_low || sent[q] > admitted_high) begin
        error($sformatf("%s: port %0d sent %0d crossings, expected %0d to %0d", what, q, sent[q], admitted_low, admitted_high));
      end
    end
    check_outputs(what);

    // A crossing refused by both egresses cancels its entry, so its twin crosses
    t = $realtime + 200.0;
    for (int i = crossing.size() - 2; i < crossing.size(); i++) begin
      play(3 - (i % 2), copy_frame(crossing[i]), t);
      t = t + 1000.0;
    end
    wait_quiet();
    check_outputs({what, ": twins of refused crossings"});
  endtask

  task automatic test_admission();
    realtime   t;
    gmii_frame frame;

    // Two maximum first copies at once into idle egresses, then two 1100-byte ones
    for (int k = 0; k < 2; k++) begin
      int length;
      length = (k == 0) ? 1528 : 1100;
      t = $realtime + 200.0;
      play(2, make_frame(2, length), t);
      play(3, make_frame(2, length), t + 3.0);
      play(0, make_frame(1, length), t + 20000.0);
      play(1, make_frame(1, length), t + 20005.0);
      wait_quiet();
      check_outputs($sformatf("admission: two %0d-byte crossings at once", length));
    end
    check_counters(4'hF, 8'b0011_0000, "admission idle");

    admission_burst(64, 10, 1, "admission: descriptors");
    admission_burst(512, 5, 2, "admission: 512-byte crossings");
    check_counters(4'b0011, 8'b0010_0000, "admission bursts");
  endtask

  // ==========================================================================
  // Test: refused insert, standby freed, stale crossing
  // ==========================================================================

  task automatic test_cases();
    realtime   t;
    realtime   tick;
    gmii_frame frame;
    int        set;

    // Tagged runts: EtherType 0x892F, but the frame ends before byte 19,
    // with the FCS of its first bytes or with none
    for (int p = 0; p < 4; p++) begin
      t = $realtime + 200.0;
      for (int length = 17; length <= 19; length++) begin
        for (int with_fcs = 0; with_fcs < 2; with_fcs++) begin
          gmii_frame whole;
          if (length == 17 && with_fcs == 1) begin
            continue;
          end
          whole = make_frame(p / 2 + 1, 64);
          frame = new();
          frame.serial = whole.serial;
          for (int i = 0; i < length - 4 * with_fcs; i++) begin
            frame.data.push_back(whole.data[i]);
          end
          if (with_fcs == 1) begin
            append_fcs(frame);
          end
          play(p, frame, t);
          t = t + 500.0;
        end
      end
    end
    wait_quiet();
    check_outputs("cases: tagged runts");
    check_counters(4'hF, 8'b0011_0000, "cases: tagged runts");

    // Refused insert: the set of table 2 is full of inserted entries
    t = $realtime + 200.0;
    set = random_range(0, 255);
    frame = make_frame(1, 100, set);
    send_pair(0, frame, t, 150.0);
    frame = make_frame(1, 100, set);
    send_pair(0, frame, t + 2000.0, 150.0);
    frame = make_frame(1, 100, set);
    play(0, frame, t + 4000.0);
    wait_quiet();
    check_outputs("cases: refused insert");
    check_counters(4'hF, 8'b0011_0000, "cases: refused insert");

    // Standby freed when its first copy ends good
    t = $realtime + 200.0;
    frame = make_frame(2, 1000);
    send_pair(1, frame, t, 1000.0);
    frame = make_frame(1, 600);
    send_pair(0, frame, t + 300.0, -700.0);
    wait_quiet();
    check_outputs("cases: standby freed");
    check_counters(4'hF, 8'b0011_0100, "cases: standby freed");

    // Second copy swept across the end of its first copy
    t = $realtime + 200.0;
    for (int i = 0; i < 16; i++) begin
      frame = make_frame(1 + i % 2, 64);
      send_pair(i % 2, frame, t, 300.0 + 8.3 * i);
      t = t + 1500.0;
    end
    wait_quiet();
    check_outputs("cases: second copy at the end of the first");
    check_counters(4'hF, 8'b0011_0000, "cases: second copy at the end of the first");

    // Cross queue order: egress 2 sends own frames of port 3 while first
    // copies from both ports of ring 1 queue behind them
    rx_ppm[3] = 50000;
    for (int round = 0; round < 4; round++) begin
      t = $realtime + 200.0;
      for (int i = 0; i < 3; i++) begin
        play(3, make_plain(2, 600), t);
      end
      for (int i = 0; i < 3 + round % 2; i++) begin
        play((i + round) % 2, make_frame(1, 64 + 24 * i), t + 900.0 + 650.0 * i);
      end
      wait_quiet();
      check_outputs($sformatf("cases: cross queue order, round %0d", round));
    end
    rx_ppm[3] = -19;

    // Queue turnover: crossings keep coming while the queue drains, so a
    // descriptor is used again while older ones still wait
    for (int round = 0; round < 2; round++) begin
      t = $realtime + 200.0;
      play(3, make_plain(2, 600), t);
      for (int i = 0; i < 8; i++) begin
        play((i + round) % 2, make_frame(1, 100), t + 900.0 + 1600.0 * i);
      end
      wait_quiet();
      check_outputs($sformatf("cases: cross queue turnover, round %0d", round));
    end
    check_counters(4'b1100, 8'b0110_0100, "cases: cross queue order");

    // Stale crossing: port 2 is held on own frames for four ticks
    spi_write(REG_AGE_TICK, 32'd4);
    note_age_tick(spi_commit_time, 4);
    tick = 4 * 256 * core_period_ns;
    rx_ppm[3] = 100000;
    tx_ppm[1] = -100000;
    t = $realtime + 200.0;
    for (int i = 0; i < 10; i++) begin
      play(3, make_plain(2, 512), t);
    end
    frame = make_frame(1, 64);
    plan_stale[plan_index(frame.serial, 0)] = 4'b0100;
    play(0, frame, t + 9000.0);
    wait_quiet();
    rx_ppm[3] = -19;
    tx_ppm[1] = -41;
    check_outputs("cases: stale crossing");
    check_counters(4'b0100, 8'b0010_0000, "cases: stale crossing");

    // Stale crossing held 8 to 9 ticks, where the age difference of three
    // bits has wrapped, with ring 2 closed so that a late copy would return
    rx_ppm[3] = 100000;
    tx_ppm[1] = -100000;
    ring_return = 1'b1;
    t = $realtime + 200.0;
    for (int i = 0; i < 17; i++) begin
      play(3, make_plain(2, 512), t);
    end
    frame = make_frame(1, 64);
    plan_stale[plan_index(frame.serial, 0)] = 4'b0100;
    send_pair(0, frame, t + 9000.0, 150.0);
    wait_quiet();
    ring_return = 1'b0;
    rx_ppm[3] = -19;
    tx_ppm[1] = -41;
    check_outputs("cases: crossing held 8 ticks");
    check_counters(4'b0101, 8'b0011_0000, "cases: crossing held 8 ticks");

    // Copy 10 ticks after its first copy, with the chip idle between: the
    // scrub has cleared the expired entries in both tables, so the copy is
    // looked up as new and crosses again. Unscrubbed, the three-bit age of
    // the entry would read 2 ticks and the copy would be taken for a
    // duplicate.
    t = $realtime + 200.0;
    frame = make_frame(1, 64);
    play(0, frame, t);
    play(1, copy_frame(frame), t + 10.0 * tick);
    wait_quiet();
    check_outputs("cases: copy after 10 ticks");
    check_counters(4'b0011, 8'b0001_1000, "cases: copy after 10 ticks");
    spi_write(REG_AGE_TICK, 32'd160);
    note_age_tick(spi_commit_time, 160);
  endtask

  // ==========================================================================
  // Test: cases from the model counterexamples
  // ==========================================================================

  function automatic int copies_sent(int port, gmii_frame frame);
    int copies;
    copies = 0;
    foreach (tx_log[port][i]) begin
      if (same_bytes(tx_log[port][i].data, frame.data) && !tx_log[port][i].er) begin
        copies = copies + 1;
      end
    end
    return copies;
  endfunction

  // Frame A's first copy is refused at egress 2 and its standby waits there
  // behind own-ring frames; frame B then takes A's way (the other way holds
  // an inserted key), so its first copy reaches egress 2 with A's x_ref and
  // ends good. The standby was bound to A's refused copy and must be sent.
  task automatic standby_way_reused();
    realtime   t;
    realtime   t_a;
    gmii_frame inserted;
    gmii_frame frame_a;
    gmii_frame frame_b;
    int        set;
    int        copies;
    set = random_range(0, 255);
    t = $realtime + 200.0;
    inserted = make_frame(2, 100, set);
    play(3, inserted, t);

    // Lane 2 down while A's first copy on port 1 is looked up
    t_a = t + 3000.0;
    lane_down(2, t_a - 300.0, RESET_NS);
    frame_a = make_frame(1, 800, set);
    play(1, frame_a, t_a);

    // Own-ring frames of port 3 keep egress 2 busy: received 5% fast and
    // sent 10% slow, so that one is always waiting at a frame boundary
    rx_ppm[3] = 50000;
    tx_ppm[1] = -100000;
    for (int i = 0; i < 6; i++) begin
      play(3, make_plain(2, 512), t_a + 1400.0);
    end

    // A's twin while its first copy is in flight: a standby
    play(0, copy_frame(frame_a), t_a + 2500.0);

    // B after A's first copy ended, then its twin after B's first copy ended
    frame_b = make_frame(1, 200, set);
    play(1, frame_b, t_a + 9000.0);
    play(0, copy_frame(frame_b), t_a + 9000.0 + frame_ns(frame_b) + 500.0);
    wait_quiet();
    rx_ppm[3] = -19;
    tx_ppm[1] = -41;

    copies = copies_sent(2, frame_a);
    if (copies != 1) begin
      error($sformatf("standby_way_reused: port 2 sent frame A (serial %0d) %0d times, expected once",
                      frame_a.serial, copies));
    end
    copies = copies_sent(2, frame_b);
    if (copies != 1) begin
      error($sformatf("standby_way_reused: port 2 sent frame B (serial %0d) %0d times, expected once",
                      frame_b.serial, copies));
    end
    check_outputs("model cases: standby_way_reused");
    shape_excused[2] = 1'b0;
    check_counters(4'b0110, 8'b0010_0000, "model cases: standby_way_reused");
  endtask

  // A first copy is admitted by both far egresses but its insert is refused
  // (the set of table 2 holds two inserted keys), so it is dropped there.
  // One inserted way expires before its twin, a standby, is inserted. The
  // standby must be sent once on each port of ring 2.
  task automatic refused_insert_standby();
    realtime   written;
    realtime   tick;
    realtime   step;
    realtime   t;
    gmii_frame first;
    gmii_frame frame;
    int        set;
    int        copies;

    // The tick written now ends at the next 256-cycle step, so tick k ends
    // between k ticks and k ticks plus one step after the write
    spi_write(REG_AGE_TICK, 32'd4);
    written = spi_commit_time;
    note_age_tick(written, 4);
    tick = 4 * 256 * core_period_ns;
    step = 256 * core_period_ns + 10.0 * core_period_ns;
    set = random_range(0, 255);

    // Two ring-1 keys of the set inserted into table 2, in ticks 1 and 2
    frame = make_frame(1, 64, set);
    play(0, frame, written + tick + step + 800.0 - 216.0);
    frame = make_frame(1, 64, set);
    play(0, frame, written + 2.0 * tick + step + 2300.0 - 216.0);

    // The first copy is looked up in tick 6, its twin in tick 7, while the
    // first copy is still in flight
    first = make_frame(1, 1528, set);
    play(0, first, written + 7.0 * tick - 3500.0 - 216.0);
    play(1, copy_frame(first), written + 7.0 * tick + step + 1000.0 - 216.0);
    wait_quiet();

    for (int q = 2; q < 4; q++) begin
      copies = copies_sent(q, first);
      if (copies != 1) begin
        error($sformatf("refused_insert_standby: port %0d sent the frame (serial %0d) %0d times, expected once",
                        q, first.serial, copies));
      end
    end
    check_outputs("model cases: refused_insert_standby");
    check_counters(4'b1100, 8'b0010_0000, "model cases: refused_insert_standby");
    spi_write(REG_AGE_TICK, 32'd160);
    note_age_tick(spi_commit_time, 160);
  endtask

  // Egress 1 holds two crossings of port 2 behind own-ring frames, so the
  // standby S of frame F takes descriptor 2 and is bound to F's first copy
  // from port 3. That copy is cut by a lane loss while queued and dropped,
  // and the first copy of G then takes its descriptor and ends good. S was
  // bound to the dropped copy, so it must be sent on both ports of ring 1.
  task automatic standby_after_first_dropped();
    realtime   t;
    realtime   t_f;
    gmii_frame frame_f;
    gmii_frame frame_g;
    int        copies;

    // Own-ring frames of port 0 keep egress 1 busy
    rx_ppm[0] = 50000;
    tx_ppm[0] = -100000;
    t = $realtime + 200.0;
    for (int i = 0; i < 4; i++) begin
      play(0, make_plain(1, 512), t);
    end
    play(2, make_frame(2, 64), t + 1400.0);
    play(2, make_frame(2, 64), t + 2200.0);

    // F on port 3, its twin a standby on port 2, F cut in mid-frame
    t_f = t + 3000.0;
    frame_f = make_frame(2, 400);
    play(3, frame_f, t_f);
    play(2, copy_frame(frame_f), t_f + 800.0);
    lane_down(3, t_f + 2000.0, RESET_NS);

    // G after port 3 is back
    frame_g = make_frame(2, 64);
    play(3, frame_g, t_f + 2000.0 + RESET_NS + PORT_READY_NS + 200.0);
    wait_quiet();
    rx_ppm[0] = 37;
    tx_ppm[0] = 23;

    for (int q = 0; q < 2; q++) begin
      copies = copies_sent(q, frame_f);
      if (copies != 1) begin
        error($sformatf("standby_after_first_dropped: port %0d sent the standby of F (serial %0d) %0d times, expected once",
                        q, frame_f.serial, copies));
      end
      copies = copies_sent(q, frame_g);
      if (copies != 1) begin
        error($sformatf("standby_after_first_dropped: port %0d sent G (serial %0d) %0d times, expected once",
                        q, frame_g.serial, copies));
      end
    end
    check_outputs("model cases: standby_after_first_dropped");
    shape_excused[3] = 1'b0;
    check_counters(4'b0010, 8'b0010_0000, "model cases: standby_after_first_dropped");
  endtask

  task automatic test_model_cases();
    standby_way_reused();
    refused_insert_standby();
    standby_after_first_dropped();
  endtask

  // ==========================================================================
  // Test: resets alone, together, swept over a transfer, and access right after
  // ==========================================================================

  // Serials of frames started on a port just after its reset ended
  int restart_serials [$];

  // Pairs on both rings from t for span_ns; returns the end time
  function automatic realtime traffic(realtime t, real span_ns, int lo_length, int hi_length);
    realtime stop;
    realtime next [2];
    stop = t + span_ns;
    next[0] = t;
    next[1] = t + 90.0;
    for (int r = 0; r < 2; r++) begin
      while (next[r] < stop) begin
        gmii_frame frame;
        frame = make_frame(r + 1, random_range(lo_length, hi_length));
        send_pair(r, frame, next[r], random_range(30, 150));
        next[r] = next[r] + 2.5 * frame_ns(frame) + 300.0;
      end
    end
    return stop;
  endfunction

  task automatic test_resets();
    realtime     t;
    realtime     t0;
    realtime     t1;
    logic [31:0] value;
    gmii_frame   frame;

    // rst_n alone in mid-traffic, with a frame and an SPI read right after it
    t = $realtime + 200.0;
    t0 = t + 5000.0;
    t1 = t0 + RESET_NS;
    void'(traffic(t, t0 - t + 500.0, 64, 300));
    for (int p = 0; p < 4; p++) begin
      play(p, make_frame(p / 2 + 1, 64 + 40 * p), t1 + PORT_READY_NS);
    end
    void'(traffic(t1 + 1500.0, 4000.0, 64, 300));
    wait_until(t0);
    chip_reset(RESET_NS);
    #1;
    spi_read(REG_ID, value);
    if (value !== CHIP_ID) begin
      error($sformatf("resets: ID read right after rst_n reads %h", value));
    end
    wait_quiet();
    check_outputs("resets: rst_n in mid-traffic");
    excuse_shapes(1'b0);
    check_counters(4'hF, 8'b0000_0001, "resets: rst_n");

    // Soft reset of port 1, then port 2, each cleared by the next write
    for (int k = 0; k < 2; k++) begin
      int port;
      port = (k == 0) ? 1 : 2;
      t = $realtime + 200.0;
      t0 = t + 2000.0 + spi_commit_after(40);
      t1 = t0 + SPI_WRITE_NS;
      void'(traffic(t, 12000.0, 64, 300));
      play(port, make_frame(port / 2 + 1, 80), t1 + PORT_READY_NS);
      wait_until(t + 2000.0);
      shape_excused[port] = 1'b1;
      spi_write(REG_CTRL, 32'h0000_000F | (32'h10 << port));
      spi_write(REG_CTRL, 32'h0000_000F);
      note_reset(1 << port, 1'b0, t0, t1);
      wait_quiet();
      check_outputs($sformatf("resets: soft reset of port %0d", port));
      shape_excused[port] = 1'b0;
    end

    // Lane sync loss of port 0, then port 3, at the minimum length
    for (int k = 0; k < 2; k++) begin
      int port;
      port = (k == 0) ? 0 : 3;
      t = $realtime + 200.0;
      t0 = t + 3000.0;
      t1 = t0 + RESET_NS;
      void'(traffic(t, 2500.0, 64, 300));
      lane_down(port, t0, RESET_NS);
      play(port, make_frame(port / 2 + 1, 90), t1 + PORT_READY_NS);
      void'(traffic(t1 + 1500.0, 3000.0, 64, 300));
      wait_quiet();
      check_outputs($sformatf("resets: lane sync loss of port %0d", port));
      shape_excused[port] = 1'b0;
    end
    check_counters(4'hF, 8'b0110_0000, "resets: soft and lane");

    // All together from a random point of the traffic
    t = $realtime + 200.0;
    t0 = t + random_range(2000, 4000);
    void'(traffic(t, 9000.0, 64, 600));
    lane_down(random_range(0, 1), t0 + random_range(-400, 400), random_range(1000, 1800));
    lane_down(random_range(2, 3), t0 + random_range(-400, 400), random_range(1000, 1800));
    wait_until(t0 - spi_commit_after(40) - 300.0);
    excuse_shapes(1'b1);
    spi_write(REG_CTRL, 32'h0000_000F | (32'h10 << random_range(0, 3)));
    note_reset(4'hF, 1'b0, spi_commit_time, t0 + RESET_NS);
    wait_until(t0);
    chip_reset(RESET_NS);
    t1 = $realtime + 2000.0;
    for (int p = 0; p < 4; p++) begin
      play(p, make_frame(p / 2 + 1, 100), t1 + 2000.0 + 10.0 * p);
    end
    wait_quiet();
    check_outputs("resets: all together");
    excuse_shapes(1'b0);
    check_counters(4'hF, 8'b0001_0001, "resets: together");

    port_resets();

    // Lane loss swept over the cycles of one frame crossing into the core
    // (port a) and out to the transmit clock (port b, sending a frame of its
    // partner), each port in turn on both sides. A frame that starts at the
    // receive side soon after its lane comes back must be taken whole or not
    // at all. The next frame of b's partner reaches egress b swept over the
    // restart of b's transmit crossing.
    for (int k = 0; k < 48; k++) begin
      gmii_frame rx_side;
      gmii_frame tx_side;
      gmii_frame early;
      int        a;
      int        b;
      realtime   ta;
      a = k % 4;
      b = 2 * (1 - a / 2) + (k / 4) % 2;
      t = $realtime + 300.0;
      rx_side = make_frame(a / 2 + 1, 64);
      tx_side = make_frame(b / 2 + 1, 64);
      play(a, rx_side, t);
      play(b ^ 1, tx_side, t + 8.0);
      lane_down(a, t + 64.0 + 1.7 * k * core_period_ns + 0.37 * k, RESET_NS);
      lane_down(b, t + 400.0 + 1.7 * k * core_period_ns + 0.29 * k, RESET_NS);
      ta = t + 64.0 + 1.7 * k * core_period_ns + 0.37 * k + RESET_NS;
      t1 = t + 400.0 + 1.7 * k * core_period_ns + 0.29 * k + RESET_NS;
      early = make_frame(a / 2 + 1, 64);
      play(a, early, ta + 6.5 * k);
      restart_serials.push_back(early.serial);
      play(b, make_frame(b / 2 + 1, 64), t1 + PORT_READY_NS);
      play(b ^ 1, make_frame(b / 2 + 1, 64), t1 - 330.0 + 2.0 * k);
      play(b ^ 1, make_frame(b / 2 + 1, 64), t1 + 900.0);
      wait_until(t1 + 1900.0);
    end
    wait_quiet();
    check_restart_frames("resets: swept lane loss");
    check_outputs("resets: swept lane loss");
    excuse_shapes(1'b0);

    waiting_lookups();
  endtask

  // Such a frame is skipped whole or taken whole: no copy of it may leave
  // cut or marked, and its port counts no receive error for it
  task automatic check_restart_frames(string phase);
    int whole;
    whole = 0;
    for (int q = 0; q < 4; q++) begin
      foreach (tx_log[q][i]) begin
        foreach (restart_serials[j]) begin
          if (frame_serial(tx_log[q][i].data) == restart_serials[j]) begin
            if (tx_log[q][i].er || !fcs_ok(tx_log[q][i].data)) begin
              error($sformatf("%s: frame %0d, started just after its port's reset, leaves port %0d cut or marked",
                              phase, restart_serials[j], q));
            end else begin
              whole = whole + 1;
            end
          end
        end
      end
    end
    $display("NOTE %s: %0d frames started just after a reset, %0d copies sent whole", phase,
             restart_serials.size(), whole);
    restart_serials.delete();
  endtask

  // Each port held in reset by its soft-reset bit, then by a lost lane,
  // while its partner and the other ring send towards it and its own lane
  // plays a frame: nothing may leave the port afterwards, every refusal is
  // counted there, and its own frame is not forwarded
  task automatic port_resets();
    realtime t;
    realtime t0;
    realtime t1;
    for (int k = 0; k < 8; k++) begin
      int port;
      port = k % 4;
      if (k < 4) begin
        t = $realtime;
        t0 = t + spi_commit_after(40);
        t1 = t0 + SPI_WRITE_NS + 1000.0;
      end else begin
        t = $realtime + 200.0;
        t0 = t;
        t1 = t0 + 4000.0;
        lane_down(port, t0, t1 - t0);
      end
      play(port ^ 1, make_frame(port / 2 + 1, 100), t0 + 500.0);
      play(port ^ 1, make_plain(port / 2 + 1, 80), t0 + 1700.0);
      play(port ^ 2, make_frame(2 - port / 2, 90), t0 + 700.0);
      play(port ^ 3, make_frame(2 - port / 2, 120), t0 + 1900.0);
      if (k < 4) begin
        play(port, make_frame(port / 2 + 1, 100), t0 + 400.0);
      end
      shape_excused[port] = 1'b1;
      if (k < 4) begin
        spi_write(REG_CTRL, 32'h0000_000F | (32'h10 << port));
        t0 = spi_commit_time;
        #1000;
        spi_write(REG_CTRL, 32'h0000_000F);
        t1 = spi_commit_time;
        note_reset(1 << port, 1'b0, t0, t1);
      end
      wait_until(t1 + PORT_READY_NS);
      play(port ^ 1, make_frame(port / 2 + 1, 70), $realtime);
      play(port, make_frame(port / 2 + 1, 70), $realtime + 100.0);
      wait_quiet();
      check_outputs($sformatf("resets: port %0d held by its %s", port, (k < 4) ? "soft-reset bit" : "lane"));
      shape_excused[port] = 1'b0;
      check_counters(1 << port, 8'b0110_0000, $sformatf("resets: port %0d held", port));
    end

    // An own-ring frame queued behind a crossing loses its source: it is
    // dropped before any word leaves, and the frames after it are sent
    for (int port = 0; port < 4; port++) begin
      gmii_frame own;
      t = $realtime + 200.0;
      play(port ^ 2, make_frame(2 - port / 2, 1000), t);
      own = make_frame(port / 2 + 1, 400);
      play(port ^ 1, own, t + 1500.0);
      lane_down(port ^ 1, t + 1500.0 + 1200.0, RESET_NS);
      play(port ^ 1, make_frame(port / 2 + 1, 100), t + 1500.0 + 1200.0 + RESET_NS + PORT_READY_NS);
      play(port ^ 1, make_plain(port / 2 + 1, 90), t + 1500.0 + 1200.0 + RESET_NS + PORT_READY_NS + 1500.0);
      play(port ^ 2, make_frame(2 - port / 2, 120), t + 9000.0);
      wait_quiet();
      check_outputs($sformatf("resets: own frame to port %0d cut while queued", port));
      shape_excused[port ^ 1] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Test: a port reset while the port's lookup waits for its table slot
  // ==========================================================================

  // Both ports of a ring start a 64-byte frame together, so that their
  // lookups ask the table for a slot together and one of them may wait. The
  // victim port v is then put into reset (soft_reset, port_en at 0 or lane
  // sync loss), swept over 12 points 2 ns apart so that port_in_reset rises
  // in some trials while v's lookup waits for its slot. The frames of this
  // step have keys outside set 0. Interface specification 5.3: v's requests
  // stop on that edge, so nothing of v's is written into the table
  // afterwards, in particular no way of set 0, to which a masked set would
  // point. Then on the partner a 300-byte frame of set 0, and 0.9 us later
  // on v a 64-byte frame of set 0 with another key: with set 0 of both
  // tables empty, the second frame finds a free way and crosses, and no
  // no_way is counted for it (the model decides both). Each trial ends with
  // a chip reset, which empties the tables for the next.
  task automatic reset_group(int v, int kind, real first_ns);
    realtime t;
    realtime t0;
    realtime t1;
    realtime ta;
    int      o;
    int      ring;
    int      errors_before;
    int      missed;
    string   what;
    o = v ^ 1;
    ring = v / 2 + 1;
    what = (kind == 0) ? "soft_reset" : (kind == 1) ? "port_en at 0" : "lane sync loss";
    missed = 0;
    for (int k = 0; k < 12; k++) begin
      errors_before = error_count;
      t = $realtime + 300.0 + spi_commit_after(40);
      play(v, make_frame(ring, 64, random_range(1, 255)), t);
      play(o, make_frame(ring, 64, random_range(1, 255)), t);
      shape_excused[v] = 1'b1;
      if (kind == 2) begin
        t0 = t + first_ns + 2.0 * k;
        t1 = t0 + RESET_NS;
        lane_down(v, t0, RESET_NS);
        wait_until(t1);
      end else begin
        wait_until(t + first_ns + 2.0 * k - spi_commit_after(40));
        if (kind == 0) begin
          spi_write(REG_CTRL, 32'h0000_000F | (32'h10 << v));
        end else begin
          spi_write(REG_CTRL, 32'h0000_000F & ~(32'h1 << v));
        end
        t0 = spi_commit_time;
        spi_write(REG_CTRL, 32'h0000_000F);
        t1 = spi_commit_time;
        note_reset(1 << v, 1'b0, t0, t1);
      end
      ta = t1 + PORT_READY_NS + 200.0;
      play(o, make_frame(ring, 300, 0), ta);
      play(v, make_frame(ring, 64, 0), ta + 900.0);
      wait_quiet();
      check_outputs($sformatf("reset while a lookup waits: port %0d, %s, trial %0d", v, what, k));
      check_counters(1 << v, 8'b1000_0000, $sformatf("reset while a lookup waits: port %0d, %s, trial %0d", v, what, k));
      if (error_count != errors_before) begin
        missed = missed + 1;
      end
      chip_reset(RESET_NS);
      #(PORT_READY_NS);
      excuse_shapes(1'b0);
    end
    $display("NOTE reset while a lookup waits: port %0d, %s: %0d of 12 trials with errors", v, what, missed);
  endtask

  // Both tables, both sides, every kind of port reset. The sweeps start
  // where the reset's path (SPI commit or lane status) reaches port_in_reset
  // about one core cycle after the lookup request of a frame started at t.
  task automatic waiting_lookups();
    chip_reset(RESET_NS);
    #(PORT_READY_NS);
    excuse_shapes(1'b0);
    reset_group(0, 0, 235.0);
    reset_group(3, 1, 235.0);
    reset_group(1, 2, 253.0);
    reset_group(2, 0, 235.0);
  endtask

  // ==========================================================================
  // Test: latency of uncontended crossings
  // ==========================================================================

  function automatic real rx_period(int port);
    return lane_period_ns / (1.0 + 1.0e-6 * rx_ppm[port]);
  endfunction

  function automatic real tx_period(int phy);
    return lane_period_ns / (1.0 + 1.0e-6 * tx_ppm[phy]);
  endfunction

  // First core rising edge strictly after t, and last one strictly before t
  function automatic realtime core_edge_after(realtime t);
    real k;
    k = $floor((t - core_rise_origin) / core_period_ns + 1.0e-4) + 1.0;
    return core_rise_origin + k * core_period_ns;
  endfunction

  function automatic realtime core_edge_before(realtime t);
    real k;
    k = $ceil((t - core_rise_origin) / core_period_ns - 1.0e-4) - 1.0;
    return core_rise_origin + k * core_period_ns;
  endfunction

  task automatic test_latency();
    realtime   t;
    gmii_frame sent [$];
    int        ports [$];
    real       worst;
    int        measured;
    t = $realtime + 200.0;
    for (int i = 0; i < 32; i++) begin
      gmii_frame frame;
      int port;
      port = i % 4;
      frame = make_frame(port / 2 + 1, random_range(64, 200));
      play(port, frame, t + random_range(0, 40) * 0.9);
      sent.push_back(frame);
      ports.push_back(port);
      t = t + 2600.0;
    end
    wait_quiet();

    worst = 0.0;
    measured = 0;
    foreach (sent[i]) begin
      int      far;
      realtime leaving;
      far = 2 * (1 - ports[i] / 2);
      leaving = core_edge_after(sent[i].t_key + RX_FRONT_RX_CYCLES * rx_period(ports[i])) + RX_FRONT_CORE_CYCLES * core_period_ns;
      for (int q = far; q < far + 2; q++) begin
        foreach (tx_log[q][j]) begin
          if (same_bytes(tx_log[q][j].data, sent[i].data)) begin
            realtime written;
            real     cycles;
            written = core_edge_before(tx_log[q][j].t_en - TX_BACK_TX_CYCLES * tx_period(q / 2));
            cycles = (written - leaving) / core_period_ns;
            measured = measured + 1;
            if (cycles > worst) begin
              worst = cycles;
            end
          end
        end
      end
    end
    check_outputs("latency");
    if (measured != 2 * sent.size()) begin
      error($sformatf("latency: %0d crossings measured, expected %0d", measured, 2 * sent.size()));
    end
    $display("NOTE latency: %0d crossings, worst %0.3f core cycles", measured, worst);
    $display("FIGURE cross_latency_cycles %0d", int'($ceil(worst - 0.01)));
    check_counters(4'hF, 8'b0011_0000, "latency");
  endtask

  // ==========================================================================
  // Test: sustained minimum frames at line rate on all four ports
  // ==========================================================================

  task automatic test_workload();
    int      frames;
    int      offered_before;
    int      kept_before;
    int      own_before;
    real     percent;
    cross_contended = 1'b1;
    offered_before = own_offered;
    kept_before = own_as_model;
    own_before = own_sent_whole;

    // Each pair on both ports of its ring, side 1 up to 20 byte times behind
    frames = 148;
    for (int r = 0; r < 2; r++) begin
      realtime start;
      start = $realtime + 300.0 + 40.0 * r;
      for (int i = 0; i < frames; i++) begin
        gmii_frame frame;
        frame = make_frame(r + 1, 64);
        play(2*r, frame, start);
        play(2*r + 1, copy_frame(frame), start + random_range(0, 20) * lane_period_ns);
      end
    end
    wait_quiet(3000.0);
    check_outputs("workload");

    percent = 100.0 * real'((own_as_model - kept_before) + (own_sent_whole - own_before))
              / real'(own_offered - offered_before);
    $display("NOTE workload: %0d frames offered, %0d forwarded or removed as the model expects",
             own_offered - offered_before, (own_as_model - kept_before) + (own_sent_whole - own_before));
    $display("FIGURE line_rate_pct %0.2f", percent);
    check_counters(4'hF, 8'b1000_1001, "workload");
    cross_contended = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    trace_frames = $test$plusargs("trace");
    seed_random(32'h5EED_0001 ^ test_name.len() ^ (test_name.getc(0) << 8));
    case (test_name)
      "hsr":       watchdog_ns = 800.0e3;
      "fcs":       watchdog_ns = 600.0e3;
      "sync":      watchdog_ns = 600.0e3;
      "table":     watchdog_ns = 600.0e3;
      "lsdu":      watchdog_ns = 400.0e3;
      "spi":       watchdog_ns = 800.0e3;
      "admission": watchdog_ns = 600.0e3;
      "cases":     watchdog_ns = 800.0e3;
      "resets":    watchdog_ns = 2500.0e3;
      "latency":   watchdog_ns = 400.0e3;
      "workload":  watchdog_ns = 600.0e3;
      "model_cases": watchdog_ns = 400.0e3;
      default:     watchdog_ns = 100.0e3;
    endcase

    start_chip();
    case (test_name)
      "hsr":       test_hsr();
      "fcs":       test_fcs();
      "sync":      test_sync();
      "table":     test_table();
      "lsdu":      test_lsdu();
      "spi":       test_spi();
      "admission": test_admission();
      "cases":     test_cases();
      "resets":    test_resets();
      "latency":   test_latency();
      "workload":  test_workload();
      "model_cases": test_model_cases();
      default:     error($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
