// ============================================================================
// phy_1000bx_model.sv
// Simulation model of the dual-lane PHY macro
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
  output wire       clk_core_o,
  output wire       rx0_clk_o,
  output wire [7:0] rx0_d_o,
  output wire       rx0_dv_o,
  output wire       rx0_er_o,
  output wire       rx0_sync_o,
  output wire       rx1_clk_o,
  output wire [7:0] rx1_d_o,
  output wire       rx1_dv_o,
  output wire       rx1_er_o,
  output wire       rx1_sync_o,
  output wire       tx_clk_o,
  input  wire       tx_clk_i,
  input  wire [7:0] tx0_d_i,
  input  wire       tx0_en_i,
  input  wire       tx0_er_i,
  input  wire [7:0] tx1_d_i,
  input  wire       tx1_en_i,
  input  wire       tx1_er_i
);

  import qbox_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Instance: u_phy1 serves ports 0 and 1, u_phy2 ports 2 and 3
  // --------------------------------------------------------------------------

  function automatic int instance_index(string path);
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_phy2") begin
        return 1;
      end
    end
    return 0;
  endfunction

  int phy_index = 0;

  initial begin
    phy_index = instance_index($sformatf("%m"));
  end

  // --------------------------------------------------------------------------
  // Reference clock lock
  // --------------------------------------------------------------------------

  // The PLL runs once four reference edges have been seen
  int ref_edges = 0;
  bit locked    = 1'b0;

  always @(posedge refclk_i) begin
    if (ref_edges < 4) begin
      ref_edges = ref_edges + 1;
    end else begin
      locked = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Core and transmit clocks
  // --------------------------------------------------------------------------

  logic core_clock = 1'b0;
  logic tx_clock   = 1'b0;

  // Edges are placed from a running real time, so the period carries no rounding drift
  initial begin : core_generator
    realtime next_edge;
    wait (locked);
    next_edge = $realtime;
    forever begin
      next_edge = next_edge + core_period_ns / 2.0;
      #(next_edge - $realtime);
      core_clock = ~core_clock;
      if (core_clock && phy_index == 0 && core_rise_origin == 0.0) begin
        core_rise_origin = $realtime;
      end
    end
  end

  initial begin : tx_generator
    realtime next_edge;
    wait (locked);
    next_edge = $realtime + 1.3 + 2.1 * phy_index;
    forever begin
      next_edge = next_edge + lane_period_ns / (2.0 * (1.0 + 1.0e-6 * tx_ppm[phy_index]));
      #(next_edge - $realtime);
      tx_clock = ~tx_clock;
    end
  end

  // --------------------------------------------------------------------------
  // Receive lanes
  // --------------------------------------------------------------------------

  logic [1:0] lane_clock;
  logic [7:0] lane_d  [2];
  logic [1:0] lane_dv;
  logic [1:0] lane_er;
  logic [1:0] lane_up;

  for (genvar lane = 0; lane < 2; lane++) begin : g_rx
    gmii_frame current  = null;
    int        position = 0;
    int        idle     = 100;
    logic      clock    = 1'b0;
    logic [7:0] d       = 8'h00;
    logic      dv       = 1'b0;
    logic      er       = 1'b0;

    initial begin : generator
      realtime next_edge;
      wait (locked);
      next_edge = $realtime + 0.7 + 1.9 * lane + 3.1 * phy_index;
      forever begin
        next_edge = next_edge + lane_period_ns / (2.0 * (1.0 + 1.0e-6 * rx_ppm[2*phy_index + lane]));
        #(next_edge - $realtime);
        clock = ~clock;
      end
    end

    always @(posedge clock) begin : player
      int         port;
      logic [7:0] next_d;
      logic       next_dv;
      logic       next_er;
      port    = 2*phy_index + lane;
      next_d  = 8'h00;
      next_dv = 1'b0;
      next_er = 1'b0;

      // Start a frame once its gap and time have come and the lane is up
      if (current == null) begin
        idle = idle + 1;
        if (lane_sync[port] && rx_queue[port].size() != 0) begin
          if (idle > rx_queue[port][0].gap && $realtime >= rx_queue[port][0].not_before) begin
            current = rx_queue[port].pop_front();
            current.started = 1'b1;
            current.t_start = $realtime;
            rx_played[port].push_back(current);
            position = 0;
            if (trace_frames) begin
              $display("TRACE %0.1f rx port %0d serial %0d, %0d bytes", $realtime, port, current.serial, current.data.size());
            end
          end
        end
      end

      if (current != null) begin
        if (!lane_sync[port]) begin
          // Loss of sync ends the frame with an error byte
          next_dv = 1'b1;
          next_er = 1'b1;
          current.cut   = 1'b1;
          current.done  = 1'b1;
          current.t_end = $realtime;
          current = null;
          idle = 0;
        end else if (position < 7) begin
          next_dv  = 1'b1;
          next_d   = 8'h55;
          position = position + 1;
        end else if (position == 7) begin
          next_dv  = 1'b1;
          next_d   = 8'hD5;
          position = position + 1;
        end else begin
          next_dv = 1'b1;
          next_d  = current.data[position - 8];
          next_er = (current.er_at == position - 8);
          if (position - 8 == 19) begin
            current.t_key = $realtime;
          end
          position = position + 1;
          if (position - 8 >= current.data.size()) begin
            current.done  = 1'b1;
            current.t_end = $realtime;
            current = null;
            idle = 0;
          end
        end
      end

      d  <= #(rx_delay_ns) next_d;
      dv <= #(rx_delay_ns) next_dv;
      er <= #(rx_delay_ns) next_er;
    end

    assign lane_clock[lane] = clock;
    assign lane_d[lane]     = d;
    assign lane_dv[lane]    = dv;
    assign lane_er[lane]    = er;
    assign lane_up[lane]    = lane_sync[2*phy_index + lane];
  end

  // --------------------------------------------------------------------------
  // Transmit recorder
  // --------------------------------------------------------------------------

  logic [7:0] tx_d  [2];
  logic [1:0] tx_en;
  logic [1:0] tx_er;

  assign tx_d[0] = tx0_d_i;
  assign tx_d[1] = tx1_d_i;
  assign tx_en   = {tx1_en_i, tx0_en_i};
  assign tx_er   = {tx1_er_i, tx0_er_i};

  realtime last_tx_edge = 0.0;

  for (genvar lane = 0; lane < 2; lane++) begin : g_tx
    sent_frame frame    = null;
    int        position = 0;
    int        idle     = 1000;

    function automatic void fault(int port, string text);
      if (!shape_excused[port]) begin
        phy_faults.push_back($sformatf("%0t ns port %0d: %s", $realtime, port, text));
      end
    endfunction

    always @(posedge tx_clk_i) begin : recorder
      int port;
      port = 2*phy_index + lane;
      if (shift_mode && hold_i !== 1'b1) begin
        shift_unheld = shift_unheld + 1;
      end
      if (hold_i === 1'b1) begin
        if (tx_en[lane] !== 1'b0 || tx_er[lane] !== 1'b0 || tx_d[lane] !== 8'h00) begin
          tx_while_held = tx_while_held + 1;
        end
      end else if (tx_en[lane] === 1'b1) begin
        if (frame == null) begin
          frame = new();
          frame.port = port;
          frame.t_en = last_tx_edge;
          position = 0;
          if (idle < 12) begin
            fault(port, $sformatf("gap of %0d bytes before a frame", idle));
            frame.shape_ok = 1'b0;
          end
        end
        if (position < 7) begin
          if (tx_d[lane] !== 8'h55 || tx_er[lane] !== 1'b0) begin
            fault(port, $sformatf("preamble byte %0d is %h", position, tx_d[lane]));
            frame.shape_ok = 1'b0;
          end
        end else if (position == 7) begin
          if (tx_d[lane] !== 8'hD5 || tx_er[lane] !== 1'b0) begin
            fault(port, $sformatf("SFD is %h", tx_d[lane]));
            frame.shape_ok = 1'b0;
          end
        end else begin
          frame.data.push_back(tx_d[lane]);
          if (tx_er[lane] === 1'b1 && !frame.er) begin
            frame.er    = 1'b1;
            frame.er_at = position - 8;
          end
        end
        position = position + 1;
        idle = 0;
        last_tx_activity = $realtime;
      end else begin
        if (tx_er[lane] === 1'b1) begin
          fault(port, "gmii_er without gmii_en");
        end
        if (frame != null) begin
          if (position <= 8) begin
            fault(port, "frame ends inside its preamble");
            frame.shape_ok = 1'b0;
          end
          frame.t_end = last_tx_edge;
          tx_log[port].push_back(frame);
          if (trace_frames) begin
            $display("TRACE %0.1f tx port %0d serial %0d, %0d bytes from %0.1f, er %0d", $realtime, port,
                     frame_serial(frame.data), frame.data.size(), frame.t_en, frame.er);
          end
          frame = null;
        end
        idle = idle + 1;
      end
    end
  end

  always @(posedge tx_clk_i) begin
    last_tx_edge <= $realtime;
  end

  // --------------------------------------------------------------------------
  // Outputs, frozen while hold_i is high
  // --------------------------------------------------------------------------

  logic        held      = 1'b0;
  logic [31:0] held_bits = '0;
  logic [31:0] live_bits;

  assign live_bits = {core_clock, tx_clock, lane_clock[1], lane_up[1], lane_er[1], lane_dv[1], lane_d[1],
                      lane_clock[0], lane_up[0], lane_er[0], lane_dv[0], lane_d[0], 6'b000000};

  always @(hold_i) begin
    if (hold_i === 1'b1 && !held) begin
      held_bits = live_bits;
      held      = 1'b1;
    end else if (hold_i !== 1'b1) begin
      held      = 1'b0;
    end
  end

  logic [31:0] out_bits;

  assign out_bits   = held ? held_bits : live_bits;
  assign clk_core_o = out_bits[31];
  assign tx_clk_o   = out_bits[30];
  assign rx1_clk_o  = out_bits[29];
  assign rx1_sync_o = out_bits[28];
  assign rx1_er_o   = out_bits[27];
  assign rx1_dv_o   = out_bits[26];
  assign rx1_d_o    = out_bits[25:18];
  assign rx0_clk_o  = out_bits[17];
  assign rx0_sync_o = out_bits[16];
  assign rx0_er_o   = out_bits[15];
  assign rx0_dv_o   = out_bits[14];
  assign rx0_d_o    = out_bits[13:6];

endmodule
