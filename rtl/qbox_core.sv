// ============================================================================
// qbox_core.sv
// Logic top of the QuadBox
// ============================================================================

module qbox_core
  import qbox_pkg::*;
(
  // PHY 1 (ring 1, ports 0 and 1) and PHY 2 (ring 2, ports 2 and 3)
  input  logic        phy1_clk_core,
  input  logic [1:0]  phy_tx_clk,
  input  logic [3:0]  rx_clk,
  input  logic [31:0] rx_d,
  input  logic [3:0]  rx_dv,
  input  logic [3:0]  rx_er,
  input  logic [3:0]  rx_sync,
  output logic [1:0]  tx_clk,
  output logic [31:0] tx_d,
  output logic [3:0]  tx_en,
  output logic [3:0]  tx_er,
  output logic        phy_hold,

  // SPI
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Reset and status
  input  logic        rst_n,
  output logic [4:0]  sts
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       clk_core;
  logic [3:0] clk_port;
  logic [3:0] clk_rx;
  logic       clk_spi;
  logic       rst_core_n;
  logic [3:0] rst_port_n;
  logic [3:0] rst_rx_n;
  logic [3:0] rst_tx_n;
  logic       spi_rst_n;
  logic [3:0] link_up;
  logic [3:0] port_in_reset;
  logic [3:0] soft_reset;
  logic [3:0] port_en;
  logic [15:0] age_tick;

  qbox_clkrst u_clkrst (
    .clk_core_phy  (phy1_clk_core),
    .clk_rx_phy    (rx_clk),
    .clk_tx_phy    (phy_tx_clk),
    .spi_sck       (spi_sck),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .spi_csn       (spi_csn),
    .lane_sync     (rx_sync),
    .soft_reset    (soft_reset),
    .port_en       (port_en),
    .clk_core      (clk_core),
    .clk_port      (clk_port),
    .clk_rx        (clk_rx),
    .clk_tx        (tx_clk),
    .clk_spi       (clk_spi),
    .rst_core_n    (rst_core_n),
    .rst_port_n    (rst_port_n),
    .rst_rx_n      (rst_rx_n),
    .rst_tx_n      (rst_tx_n),
    .spi_rst_n     (spi_rst_n),
    .link_up       (link_up),
    .port_in_reset (port_in_reset)
  );

  // PHY outputs are held while the chains shift
  assign phy_hold = test_mode;

  // Chains are stitched in the layout flow
  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Port signals
  // --------------------------------------------------------------------------

  // Receive words
  logic        word_valid [4];
  logic [31:0] word_data  [4];
  logic        word_sof   [4];
  logic        word_eof   [4];
  logic [2:0]  word_bytes [4];
  logic        word_good  [4];
  logic        tag_valid  [4];
  logic        tag_hsr    [4];
  logic [11:0] tag_lsdu   [4];

  // Table requests of each port, before the reset mask
  logic        port_lk_req    [4];
  logic [63:0] port_lk_key    [4];
  logic [7:0]  port_lk_set    [4];
  logic        port_ec_req    [4];
  logic        port_ec_cancel [4];
  logic [63:0] port_ec_key    [4];
  logic [7:0]  port_ec_set    [4];
  logic        port_ec_way    [4];

  // Table requests, flattened by ring
  logic [1:0]   lk_req     [2];
  logic [127:0] lk_key     [2];
  logic [15:0]  lk_set     [2];
  logic [1:0]   lk_done    [2];
  logic [1:0]   lk_pass    [2];
  logic [1:0]   lk_cross   [2];
  logic [1:0]   lk_standby [2];
  logic [1:0]   lk_alloc   [2];
  logic [1:0]   lk_way     [2];
  logic [1:0]   lk_noway   [2];
  logic [1:0]   ec_req     [2];
  logic [1:0]   ec_cancel  [2];
  logic [127:0] ec_key     [2];
  logic [15:0]  ec_set     [2];
  logic [1:0]   ec_way     [2];
  logic [1:0]   ec_ack     [2];
  logic [1:0]   ins_start  [2];
  logic [127:0] ins_key    [2];
  logic [1:0]   ins_admit  [2];
  logic [1:0]   ins_done   [2];
  logic [1:0]   ins_ok     [2];
  logic [2:0]   age_now    [2];

  // Own-ring streams, indexed by the sending port
  logic        own_valid [4];
  logic [63:0] own_data  [4];
  logic        own_sof   [4];
  logic        own_eof   [4];
  logic [3:0]  own_bytes [4];
  logic        own_good  [4];

  // Crossing streams, indexed by the sending port
  logic        x_valid   [4];
  logic [63:0] x_data    [4];
  logic        x_sof     [4];
  logic        x_eof     [4];
  logic [3:0]  x_bytes   [4];
  logic        x_good    [4];
  logic        x_standby [4];
  logic [11:0] x_lsdu    [4];
  logic [63:0] x_key     [4];
  logic [8:0]  x_ref     [4];

  // Admission flags, indexed by the egress port
  logic [1:0]  adm_ok [4];

  // Crossing starts and admissions of ports out of reset
  logic        x_start_live [4];
  logic [1:0]  adm_ok_live  [4];

  // Transmit words
  logic        tw_valid [4];
  logic        tw_ready [4];
  logic [63:0] tw_data  [4];
  logic        tw_sof   [4];
  logic        tw_eof   [4];
  logic [3:0]  tw_bytes [4];
  logic        tw_err   [4];

  // Events
  logic [4:0]  ingress_events [4];
  logic [2:0]  egress_events  [4];
  logic [31:0] events;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_port
    localparam int RING    = p / 2;
    localparam int SIDE    = p % 2;
    localparam int PARTNER = p ^ 1;
    localparam int FAR     = 1 - RING;

    qbox_rx u_rx (
      .clk_rx     (clk_rx[p]),
      .rst_rx_n   (rst_rx_n[p]),
      .gmii_d     (rx_d[8*p +: 8]),
      .gmii_dv    (rx_dv[p]),
      .gmii_er    (rx_er[p]),
      .clk_core   (clk_port[p]),
      .rst_core_n (rst_port_n[p]),
      .word_valid (word_valid[p]),
      .word_data  (word_data[p]),
      .word_sof   (word_sof[p]),
      .word_eof   (word_eof[p]),
      .word_bytes (word_bytes[p]),
      .word_good  (word_good[p]),
      .tag_valid  (tag_valid[p]),
      .tag_hsr    (tag_hsr[p]),
      .tag_lsdu   (tag_lsdu[p])
    );

    qbox_ingress u_ingress (
      .clk            (clk_port[p]),
      .rst_n          (rst_port_n[p]),
      .word_valid     (word_valid[p]),
      .word_data      (word_data[p]),
      .word_sof       (word_sof[p]),
      .word_eof       (word_eof[p]),
      .word_bytes     (word_bytes[p]),
      .word_good      (word_good[p]),
      .tag_valid      (tag_valid[p]),
      .tag_hsr        (tag_hsr[p]),
      .tag_lsdu       (tag_lsdu[p]),
      .lk_req         (port_lk_req[p]),
      .lk_key         (port_lk_key[p]),
      .lk_set         (port_lk_set[p]),
      .lk_done        (lk_done[RING][SIDE]),
      .lk_pass        (lk_pass[RING][SIDE]),
      .lk_cross       (lk_cross[RING][SIDE]),
      .lk_standby     (lk_standby[RING][SIDE]),
      .lk_alloc       (lk_alloc[RING][SIDE]),
      .lk_way         (lk_way[RING][SIDE]),
      .lk_noway       (lk_noway[RING][SIDE]),
      .ec_req         (port_ec_req[p]),
      .ec_cancel      (port_ec_cancel[p]),
      .ec_key         (port_ec_key[p]),
      .ec_set         (port_ec_set[p]),
      .ec_way         (port_ec_way[p]),
      .ec_ack         (ec_ack[RING][SIDE]),
      .own_valid      (own_valid[p]),
      .own_data       (own_data[p]),
      .own_sof        (own_sof[p]),
      .own_eof        (own_eof[p]),
      .own_bytes      (own_bytes[p]),
      .own_good       (own_good[p]),
      .x_valid        (x_valid[p]),
      .x_data         (x_data[p]),
      .x_sof          (x_sof[p]),
      .x_eof          (x_eof[p]),
      .x_bytes        (x_bytes[p]),
      .x_good         (x_good[p]),
      .x_standby      (x_standby[p]),
      .x_lsdu         (x_lsdu[p]),
      .x_key          (x_key[p]),
      .x_ref          (x_ref[p]),
      .x_done         (ins_done[FAR][SIDE]),
      .x_ok           (ins_ok[FAR][SIDE]),
      .ev_rx_frame    (ingress_events[p][0]),
      .ev_rx_error    (ingress_events[p][1]),
      .ev_dup_removed (ingress_events[p][2]),
      .ev_crossed     (ingress_events[p][3]),
      .ev_no_way      (ingress_events[p][4])
    );

    // Crossings into this egress come from ports 2*FAR and 2*FAR+1
    qbox_egress u_egress (
      .clk           (clk_port[p]),
      .rst_n         (rst_port_n[p]),
      .age_now       (age_now[RING]),
      .own_valid     (own_valid[PARTNER]),
      .own_data      (own_data[PARTNER]),
      .own_sof       (own_sof[PARTNER]),
      .own_eof       (own_eof[PARTNER]),
      .own_bytes     (own_bytes[PARTNER]),
      .own_good      (own_good[PARTNER]),
      .own_abort     (port_in_reset[PARTNER]),
      .x_valid       ({x_valid[2*FAR+1], x_valid[2*FAR]}),
      .x_data        ({x_data[2*FAR+1], x_data[2*FAR]}),
      .x_sof         ({x_sof[2*FAR+1], x_sof[2*FAR]}),
      .x_eof         ({x_eof[2*FAR+1], x_eof[2*FAR]}),
      .x_bytes       ({x_bytes[2*FAR+1], x_bytes[2*FAR]}),
      .x_good        ({x_good[2*FAR+1], x_good[2*FAR]}),
      .x_standby     ({x_standby[2*FAR+1], x_standby[2*FAR]}),
      .x_lsdu        ({x_lsdu[2*FAR+1], x_lsdu[2*FAR]}),
      .x_ref         ({x_ref[2*FAR+1], x_ref[2*FAR]}),
      .x_abort       ({port_in_reset[2*FAR+1], port_in_reset[2*FAR]}),
      .adm_ok        (adm_ok[p]),
      .ins_done      (ins_done[RING]),
      .ins_ok        (ins_ok[RING]),
      .tw_valid      (tw_valid[p]),
      .tw_ready      (tw_ready[p]),
      .tw_data       (tw_data[p]),
      .tw_sof        (tw_sof[p]),
      .tw_eof        (tw_eof[p]),
      .tw_bytes      (tw_bytes[p]),
      .tw_err        (tw_err[p]),
      .ev_tx_frame   (egress_events[p][0]),
      .ev_cross_drop (egress_events[p][1]),
      .ev_own_drop   (egress_events[p][2])
    );

    qbox_tx u_tx (
      .clk_core   (clk_port[p]),
      .rst_core_n (rst_port_n[p]),
      .tw_valid   (tw_valid[p]),
      .tw_ready   (tw_ready[p]),
      .tw_data    (tw_data[p]),
      .tw_sof     (tw_sof[p]),
      .tw_eof     (tw_eof[p]),
      .tw_bytes   (tw_bytes[p]),
      .tw_err     (tw_err[p]),
      .clk_tx     (tx_clk[RING]),
      .rst_tx_n   (rst_tx_n[p]),
      .test_mode  (test_mode),
      .gmii_d     (tx_d[8*p +: 8]),
      .gmii_en    (tx_en[p]),
      .gmii_er    (tx_er[p])
    );

    // A port's reset clears its registers asynchronously, a cycle after
    // port_run falls, so everything that the tables and the counters take
    // from them is masked by port_in_reset, which rises on that edge. The
    // keys are left out: they come from key_q, which has no reset, and the
    // table reads a key one cycle after its grant, which may be that edge.
    logic live;

    assign live = ~port_in_reset[p];

    assign lk_req[RING][SIDE]            = port_lk_req[p] & live;
    assign lk_key[RING][64*SIDE +: 64]   = port_lk_key[p];
    assign lk_set[RING][8*SIDE +: 8]     = port_lk_set[p] & {8{live}};
    assign ec_req[RING][SIDE]            = port_ec_req[p] & live;
    assign ec_cancel[RING][SIDE]         = port_ec_cancel[p] & live;
    assign ec_key[RING][64*SIDE +: 64]   = port_ec_key[p];
    assign ec_set[RING][8*SIDE +: 8]     = port_ec_set[p] & {8{live}};
    assign ec_way[RING][SIDE]            = port_ec_way[p] & live;
    assign x_start_live[p]               = x_valid[p] & x_sof[p] & live;
    assign adm_ok_live[p]                = adm_ok[p] & {2{live}};

    // Frames offered to an egress in reset are refused and counted here
    logic own_refused;
    logic cross_refused;

    assign own_refused   = port_in_reset[p] & own_valid[PARTNER] & own_sof[PARTNER] & ~port_in_reset[PARTNER];
    assign cross_refused = port_in_reset[p] & (x_start_live[2*FAR] | x_start_live[2*FAR+1]);

    assign events[EVENTS*p + EV_RX_FRAME]    = ingress_events[p][0] & live;
    assign events[EVENTS*p + EV_RX_ERROR]    = ingress_events[p][1] & live;
    assign events[EVENTS*p + EV_TX_FRAME]    = egress_events[p][0] & live;
    assign events[EVENTS*p + EV_DUP_REMOVED] = ingress_events[p][2] & live;
    assign events[EVENTS*p + EV_CROSSED]     = ingress_events[p][3] & live;
    assign events[EVENTS*p + EV_CROSS_DROP]  = (egress_events[p][1] & live) | cross_refused;
    assign events[EVENTS*p + EV_OWN_DROP]    = (egress_events[p][2] & live) | own_refused;
    assign events[EVENTS*p + EV_NO_WAY]      = ingress_events[p][4] & live;
  end

  // --------------------------------------------------------------------------
  // Duplicate tables
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < 2; r++) begin : g_ring
    localparam int FAR = 1 - r;

    // A crossing is inserted when either egress of this ring admits it
    assign ins_start[r] = {x_start_live[2*FAR+1], x_start_live[2*FAR]};
    assign ins_key[r]   = {x_key[2*FAR+1], x_key[2*FAR]};
    assign ins_admit[r] = adm_ok_live[2*r] | adm_ok_live[2*r+1];

    qbox_table u_table (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .age_tick   (age_tick),
      .age_now    (age_now[r]),
      .lk_req     (lk_req[r]),
      .lk_key     (lk_key[r]),
      .lk_set     (lk_set[r]),
      .lk_done    (lk_done[r]),
      .lk_pass    (lk_pass[r]),
      .lk_cross   (lk_cross[r]),
      .lk_standby (lk_standby[r]),
      .lk_alloc   (lk_alloc[r]),
      .lk_way     (lk_way[r]),
      .lk_noway   (lk_noway[r]),
      .ec_req     (ec_req[r]),
      .ec_cancel  (ec_cancel[r]),
      .ec_key     (ec_key[r]),
      .ec_set     (ec_set[r]),
      .ec_way     (ec_way[r]),
      .ec_ack     (ec_ack[r]),
      .ins_start  (ins_start[r]),
      .ins_key    (ins_key[r]),
      .ins_admit  (ins_admit[r]),
      .ins_done   (ins_done[r]),
      .ins_ok     (ins_ok[r])
    );
  end

  // --------------------------------------------------------------------------
  // Registers and SPI
  // --------------------------------------------------------------------------

  logic        bus_req;
  logic        bus_write;
  logic [6:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  qbox_spi u_spi (
    .clk_spi    (clk_spi),
    .spi_rst_n  (spi_rst_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rdata  (bus_rdata)
  );

  qbox_regs u_regs (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rdata     (bus_rdata),
    .events        (events),
    .link_up       (link_up),
    .port_in_reset (port_in_reset),
    .port_en       (port_en),
    .soft_reset    (soft_reset),
    .age_tick      (age_tick),
    .sts           (sts)
  );

endmodule
