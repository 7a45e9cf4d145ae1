// ============================================================================
// xcheck_tb.sv
// Four-state reset check of the chip outputs
// ============================================================================

`timescale 1ns/1ps

// Checks start 500 ns after rst_n rises at 1200 ns
`define XCHECK_FROM_NS 1700.0
`define XCHECK_END_NS  30000.0

// ============================================================================
// Stand-in for the PHY macro: free-running clocks, a few frames on every
// lane, and an X check of the transmit inputs at tx_clk_i
// ============================================================================

module phy_1000bx (
  inout  wire       lane0_txp,
  inout  wire       lane0_txn,
  inout  wire       lane0_rxp,
  inout  wire       lane0_rxn,
  inout  wire       lane1_txp,
  inout  wire       lane1_txn,
  inout  wire       lane1_rxp,
  inout  wire       lane1_rxn,
  input  wire       refclk_i,
  input  wire       hold_i,
  output reg        clk_core_o,
  output reg        rx0_clk_o,
  output reg  [7:0] rx0_d_o,
  output reg        rx0_dv_o,
  output reg        rx0_er_o,
  output wire       rx0_sync_o,
  output reg        rx1_clk_o,
  output reg  [7:0] rx1_d_o,
  output reg        rx1_dv_o,
  output reg        rx1_er_o,
  output wire       rx1_sync_o,
  output reg        tx_clk_o,
  input  wire       tx_clk_i,
  input  wire [7:0] tx0_d_i,
  input  wire       tx0_en_i,
  input  wire       tx0_er_i,
  input  wire [7:0] tx1_d_i,
  input  wire       tx1_en_i,
  input  wire       tx1_er_i
);

  assign rx0_sync_o = 1'b1;
  assign rx1_sync_o = 1'b1;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk_core_o = 1'b0;
    forever #4.1665 clk_core_o = ~clk_core_o;
  end

  initial begin
    tx_clk_o = 1'b0;
    #1.3;
    forever #4.0 tx_clk_o = ~tx_clk_o;
  end

  initial begin
    rx0_clk_o = 1'b0;
    #0.7;
    forever #4.0 rx0_clk_o = ~rx0_clk_o;
  end

  initial begin
    rx1_clk_o = 1'b0;
    #2.9;
    forever #3.9996 rx1_clk_o = ~rx1_clk_o;
  end

  // --------------------------------------------------------------------------
  // Frames: tagged 64-byte frames with a good FCS
  // --------------------------------------------------------------------------

  reg [7:0]  frame [0:63];
  reg [31:0] crc;
  integer    lane_index;
  integer    i;
  integer    b;

  task build_frame(input integer lane, input integer number);
    begin
      for (i = 0; i < 60; i = i + 1) begin
        frame[i] = (i * 37 + number * 11 + lane * 5) & 8'hFF;
      end
      frame[0] = 8'h01;
      frame[6] = 8'h02;
      frame[7] = lane_index[7:0];
      frame[8] = number[7:0];
      frame[12] = 8'h89;
      frame[13] = 8'h2F;
      frame[14] = 8'h00;
      frame[15] = 8'd46;
      crc = 32'hFFFF_FFFF;
      for (i = 0; i < 60; i = i + 1) begin
        crc = crc ^ {24'h0, frame[i]};
        for (b = 0; b < 8; b = b + 1) begin
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
      end
      crc = ~crc;
      frame[60] = crc[7:0];
      frame[61] = crc[15:8];
      frame[62] = crc[23:16];
      frame[63] = crc[31:24];
    end
  endtask

  initial begin
    rx0_d_o = 8'h00;
    rx0_dv_o = 1'b0;
    rx0_er_o = 1'b0;
    rx1_d_o = 8'h00;
    rx1_dv_o = 1'b0;
    rx1_er_o = 1'b0;
    lane_index = 0;
  end

  // Lane 0 plays a frame every 4 us from 4 us on; lane 1 follows 1.5 us later
  integer number;

  initial begin : lane0_frames
    integer k;
    #4000;
    for (number = 0; number < 5; number = number + 1) begin
      @(posedge rx0_clk_o);
      lane_index = 0;
      build_frame(0, number);
      for (k = 0; k < 72; k = k + 1) begin
        rx0_d_o  <= #2.5 (k < 7) ? 8'h55 : (k == 7) ? 8'hD5 : frame[k - 8];
        rx0_dv_o <= #2.5 1'b1;
        @(posedge rx0_clk_o);
      end
      rx0_dv_o <= #2.5 1'b0;
      rx0_d_o  <= #2.5 8'h00;
      #3400;
    end
  end

  initial begin : lane1_frames
    integer k;
    integer n;
    reg [7:0] copy [0:63];
    #5500;
    for (n = 0; n < 5; n = n + 1) begin
      @(posedge rx1_clk_o);
      for (k = 0; k < 64; k = k + 1) begin
        copy[k] = (k * 13 + n * 7 + 3) & 8'hFF;
      end
      for (k = 0; k < 72; k = k + 1) begin
        rx1_d_o  <= #2.5 (k < 7) ? 8'h55 : (k == 7) ? 8'hD5 : copy[k - 8];
        rx1_dv_o <= #2.5 1'b1;
        @(posedge rx1_clk_o);
      end
      rx1_dv_o <= #2.5 1'b0;
      rx1_d_o  <= #2.5 8'h00;
      #3400;
    end
  end

  // --------------------------------------------------------------------------
  // X check of the transmit inputs
  // --------------------------------------------------------------------------

  integer tx_edges;

  initial tx_edges = 0;

  always @(posedge tx_clk_i) begin
    if ($realtime > `XCHECK_FROM_NS) begin
      tx_edges = tx_edges + 1;
      if ((^{tx0_en_i, tx0_er_i, tx1_en_i, tx1_er_i}) === 1'bx) begin
        if (xcheck_tb.failures < 10) $display("XCHECK FAIL %0.1f ns %m: tx en/er %b%b %b%b", $realtime, tx0_en_i, tx0_er_i, tx1_en_i, tx1_er_i);
        xcheck_tb.failures = xcheck_tb.failures + 1;
      end
      if ((tx0_en_i === 1'b1 && (^tx0_d_i) === 1'bx) || (tx1_en_i === 1'b1 && (^tx1_d_i) === 1'bx)) begin
        if (xcheck_tb.failures < 10) $display("XCHECK FAIL %0.1f ns %m: tx data unknown while gmii_en is high", $realtime);
        xcheck_tb.failures = xcheck_tb.failures + 1;
      end
    end
  end

  always @(posedge tx0_en_i) begin
    if ($realtime > `XCHECK_FROM_NS) begin
      xcheck_tb.frames_sent = xcheck_tb.frames_sent + 1;
    end
  end

  always @(posedge tx1_en_i) begin
    if ($realtime > `XCHECK_FROM_NS) begin
      xcheck_tb.frames_sent = xcheck_tb.frames_sent + 1;
    end
  end

endmodule

// ============================================================================
// Top: board pins, reset, one SPI read, and the X check of the chip outputs
// ============================================================================

module xcheck_tb;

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

  reg         phy1_refclk;
  reg         phy2_refclk;
  reg         spi_sck;
  reg         spi_csn;
  reg         spi_mosi;
  reg         scan_clk;
  reg         scan_en;
  reg         test_mode;
  reg  [3:0]  scan_in;
  reg         rst_n;
  wire        spi_miso;
  wire [3:0]  scan_out;
  wire [4:0]  sts;

  integer failures;
  integer frames_sent;
  integer samples;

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

  initial begin
    phy1_refclk = 1'b0;
    forever #20.0 phy1_refclk = ~phy1_refclk;
  end

  initial begin
    phy2_refclk = 1'b0;
    #7.0;
    forever #20.0 phy2_refclk = ~phy2_refclk;
  end

  // SPI mode 0 read of one register word address
  task spi_read(input [6:0] address, output [31:0] value);
    reg [47:0] out_word;
    reg [47:0] in_word;
    integer k;
    begin
      out_word = {1'b1, address, 40'h0};
      spi_csn = 1'b0;
      for (k = 47; k >= 0; k = k - 1) begin
        spi_mosi = out_word[k];
        #50;
        spi_sck = 1'b1;
        in_word[k] = spi_miso;
        #50;
        spi_sck = 1'b0;
      end
      #50;
      spi_csn = 1'b1;
      spi_mosi = 1'b0;
      value = in_word[31:0];
    end
  endtask

  // Outputs sampled every 5 ns from the start of the check
  always #5.0 begin
    if ($realtime > `XCHECK_FROM_NS) begin
      samples = samples + 1;
      if ((^{sts, spi_miso, scan_out}) === 1'bx) begin
        if (failures < 10) begin
          $display("XCHECK FAIL %0.1f ns: sts %b spi_miso %b scan_out %b", $realtime, sts, spi_miso, scan_out);
        end
        failures = failures + 1;
      end
    end
  end

  reg [31:0] value;

  initial begin
    failures    = 0;
    frames_sent = 0;
    samples     = 0;
    spi_sck     = 1'b0;
    spi_csn     = 1'b1;
    spi_mosi    = 1'b0;
    scan_clk    = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 4'h0;
    rst_n       = 1'b0;

    // Reset held 1.2 us with every clock running
    #1200;
    rst_n = 1'b1;

    #8000;
    spi_read(7'h00, value);
    if (value !== 32'h0B0C_0001) begin
      $display("XCHECK NOTE: ID reads %h", value);
    end
    spi_read(7'h10, value);
    #(`XCHECK_END_NS - $realtime);

    if (frames_sent == 0) begin
      $display("XCHECK FAIL: no frame left the chip, so the transmit inputs were only seen idle");
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d output samples and %0d frames sent without X after reset", samples, frames_sent);
    end else begin
      $display("XCHECK FAIL: %0d samples with X", failures);
    end
    $finish;
  end

endmodule
