// ============================================================================
// late_clear.sv
// Port reset held past the next core edge
// ============================================================================

`timescale 1ns/1ps

module late_clear;

  import qbox_pkg::*;

  localparam real RELEASE_AFTER_NS = 0.1;

  // ==========================================================================
  // Core signals
  // ==========================================================================

  wire        clk_core      = qbox_tb.dut.u_core.clk_core;
  wire        rst_core_n    = qbox_tb.dut.u_core.rst_core_n;
  wire [3:0]  port_in_reset = qbox_tb.dut.u_core.port_in_reset;
  wire [3:0]  rst_port_n    = qbox_tb.dut.u_core.rst_port_n;
  wire [31:0] events        = qbox_tb.dut.u_core.events;
  wire [3:0]  port_run      = qbox_tb.dut.u_core.u_clkrst.port_run;
  wire [3:0]  port_en       = qbox_tb.dut.u_core.u_clkrst.port_en;
  wire [3:0]  soft_reset    = qbox_tb.dut.u_core.u_clkrst.soft_reset;
  wire [3:0]  link_up       = qbox_tb.dut.u_core.u_clkrst.link_up;

  // Value that port_run takes at the next core edge
  wire [3:0]  run_next = port_en & ~soft_reset & link_up;

  // ==========================================================================
  // Tallies
  // ==========================================================================

  int delayed    = 0;
  int not_held   = 0;
  int checked    = 0;
  int active     = 0;
  int violations = 0;
  int caught      [string];
  int caught_late [string];
  int exercised   [string];

  // Adds one to the tally of every name in a list of space-led names
  function automatic void count_names(int port, string names, ref int tally [string]);
    string rest;
    string key;
    int    cut;
    rest = names;
    while (rest.len() > 1) begin
      cut = 1;
      while (cut < rest.len() && rest[cut] != " ") begin
        cut = cut + 1;
      end
      key = $sformatf("port %0d %s", port, rest.substr(1, cut - 1));
      tally[key] = tally.exists(key) ? tally[key] + 1 : 1;
      rest = rest.substr(cut, rest.len() - 1);
    end
  endfunction

  function automatic string flag(bit condition, string name);
    return condition ? {" ", name} : "";
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : g_port
    localparam int RING    = p / 2;
    localparam int SIDE    = p % 2;
    localparam int PARTNER = p ^ 1;
    localparam int FAR     = 1 - RING;

    // Outputs of the port's units, before any reset mask
    wire       raw_lk_req         = qbox_tb.dut.u_core.g_port[p].u_ingress.lk_req;
    wire       raw_ec_req         = qbox_tb.dut.u_core.g_port[p].u_ingress.ec_req;
    wire       raw_x_start        = qbox_tb.dut.u_core.g_port[p].u_ingress.x_valid
                                  & qbox_tb.dut.u_core.g_port[p].u_ingress.x_sof;
    wire [1:0] raw_adm_ok         = qbox_tb.dut.u_core.g_port[p].u_egress.adm_ok;
    wire [4:0] raw_ingress_events = {qbox_tb.dut.u_core.g_port[p].u_ingress.ev_no_way,
                                     qbox_tb.dut.u_core.g_port[p].u_ingress.ev_crossed,
                                     qbox_tb.dut.u_core.g_port[p].u_ingress.ev_dup_removed,
                                     qbox_tb.dut.u_core.g_port[p].u_ingress.ev_rx_error,
                                     qbox_tb.dut.u_core.g_port[p].u_ingress.ev_rx_frame};
    wire [2:0] raw_egress_events  = {qbox_tb.dut.u_core.g_port[p].u_egress.ev_own_drop,
                                     qbox_tb.dut.u_core.g_port[p].u_egress.ev_cross_drop,
                                     qbox_tb.dut.u_core.g_port[p].u_egress.ev_tx_frame};

    // Other ports' signals that share this port's table and counter inputs
    wire [1:0] partner_adm        = qbox_tb.dut.u_core.g_port[PARTNER].u_egress.adm_ok;
    wire       own_offered        = qbox_tb.dut.u_core.g_port[PARTNER].u_ingress.own_valid
                                  & qbox_tb.dut.u_core.g_port[PARTNER].u_ingress.own_sof;
    wire       cross_offered      = (qbox_tb.dut.u_core.g_port[2*FAR].u_ingress.x_valid
                                     & qbox_tb.dut.u_core.g_port[2*FAR].u_ingress.x_sof)
                                  | (qbox_tb.dut.u_core.g_port[2*FAR+1].u_ingress.x_valid
                                     & qbox_tb.dut.u_core.g_port[2*FAR+1].u_ingress.x_sof);

    // ------------------------------------------------------------------------
    // Late clear
    // ------------------------------------------------------------------------

    // The force goes on half a cycle before the edge at which port_run falls,
    // while the reset is still released, so that no clear slips through in
    // the same time step. It comes off just after the following edge, when
    // the synchronizer output (already cleared underneath) clears the port.
    bit held = 1'b0;

    initial begin
      forever begin
        @(negedge clk_core);
        if (rst_core_n && port_run[p] && !run_next[p]) begin
          force qbox_tb.dut.u_core.u_clkrst.g_port[p].u_core_reset.rst_out_n = 1'b1;
          held = 1'b1;
          @(posedge clk_core);
          @(posedge clk_core);
          #(RELEASE_AFTER_NS);
          if (rst_port_n[p] !== 1'b1 || port_run[p] !== 1'b0
              || qbox_tb.dut.u_core.u_clkrst.g_port[p].u_core_reset.synced !== 1'b0) begin
            not_held = not_held + 1;
            $error("late clear: port %0d reset not held across the edge at %0.1f ns", p, $realtime);
          end
          release qbox_tb.dut.u_core.u_clkrst.g_port[p].u_core_reset.rst_out_n;
          held = 1'b0;
          #(RELEASE_AFTER_NS);
          if (rst_port_n[p] !== 1'b0) begin
            not_held = not_held + 1;
            $error("late clear: port %0d reset not asserted after the release at %0.1f ns", p, $realtime);
          end else begin
            delayed = delayed + 1;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Inputs taken from the port while it is in reset
    // ------------------------------------------------------------------------

    string raised;
    string found;

    always @(posedge clk_core) begin
      if (rst_core_n && port_in_reset[p]) begin
        checked = checked + 1;

        // Requests and events of the port before any mask, on the edge after
        // a late clear. ec_cancel only qualifies ec_req, so it is left out.
        raised = "";
        raised = {raised, flag(raw_lk_req, "lk_req")};
        raised = {raised, flag(raw_ec_req, "ec_req")};
        raised = {raised, flag(raw_x_start, "x_start")};
        raised = {raised, flag(raw_adm_ok != 2'b00, "adm_ok")};
        raised = {raised, flag(raw_ingress_events[0], "ev_rx_frame")};
        raised = {raised, flag(raw_ingress_events[1], "ev_rx_error")};
        raised = {raised, flag(raw_ingress_events[2], "ev_dup_removed")};
        raised = {raised, flag(raw_ingress_events[3], "ev_crossed")};
        raised = {raised, flag(raw_ingress_events[4], "ev_no_way")};
        raised = {raised, flag(raw_egress_events[0], "ev_tx_frame")};
        raised = {raised, flag(raw_egress_events[1], "ev_cross_drop")};
        raised = {raised, flag(raw_egress_events[2], "ev_own_drop")};
        if (held && raised != "") begin
          active = active + 1;
          count_names(p, raised, exercised);
        end

        // Tables. The keys come from registers without reset and are not masked.
        found = "";
        found = {found, flag(qbox_tb.dut.u_core.lk_req[RING][SIDE], "lk_req")};
        found = {found, flag(qbox_tb.dut.u_core.lk_set[RING][8*SIDE +: 8] != 0, "lk_set")};
        found = {found, flag(qbox_tb.dut.u_core.ec_req[RING][SIDE], "ec_req")};
        found = {found, flag(qbox_tb.dut.u_core.ec_cancel[RING][SIDE], "ec_cancel")};
        found = {found, flag(qbox_tb.dut.u_core.ec_set[RING][8*SIDE +: 8] != 0, "ec_set")};
        found = {found, flag(qbox_tb.dut.u_core.ec_way[RING][SIDE], "ec_way")};
        found = {found, flag(qbox_tb.dut.u_core.ins_start[FAR][SIDE], "ins_start")};

        // The partner's admission flags share ins_admit, so only bits that it
        // cannot have set are charged to this port
        found = {found, flag((qbox_tb.dut.u_core.ins_admit[RING] & ~partner_adm) != 2'b00, "ins_admit")};

        // Counters
        found = {found, flag(events[EVENTS*p + EV_RX_FRAME], "rx_frame")};
        found = {found, flag(events[EVENTS*p + EV_RX_ERROR], "rx_error")};
        found = {found, flag(events[EVENTS*p + EV_TX_FRAME], "tx_frame")};
        found = {found, flag(events[EVENTS*p + EV_DUP_REMOVED], "dup_removed")};
        found = {found, flag(events[EVENTS*p + EV_CROSSED], "crossed")};
        found = {found, flag(events[EVENTS*p + EV_NO_WAY], "no_way")};

        // A drop event is a refusal when another port offered a frame
        found = {found, flag(events[EVENTS*p + EV_CROSS_DROP] && !cross_offered, "cross_drop")};
        found = {found, flag(events[EVENTS*p + EV_OWN_DROP] && !own_offered, "own_drop")};

        if (found != "") begin
          violations = violations + 1;
          count_names(p, found, caught);
          if (held) begin
            count_names(p, found, caught_late);
          end
          $error("late clear: port %0d in reset, inputs taken from it at %0.1f ns%s:%s", p, $realtime,
                 flag(held, "(edge after a late clear)"), found);
        end
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    foreach (exercised[key]) begin
      $display("LATE CLEAR active %s on %0d edges after a late clear", key, exercised[key]);
    end
    foreach (caught[key]) begin
      $display("LATE CLEAR caught %s at %0d edges, %0d of them the edge after a late clear", key, caught[key],
               caught_late.exists(key) ? caught_late[key] : 0);
    end
    if (delayed > 0 && active > 0 && violations == 0 && not_held == 0) begin
      $display("LATE CLEAR PASS: %0d port resets cleared one core cycle late, %0d edges checked in reset, %0d of them with the port's requests or events active",
               delayed, checked, active);
    end else begin
      $display("LATE CLEAR FAIL: %0d port resets cleared late (%0d not held), %0d edges checked in reset, %0d of them with the port's requests or events active, %0d with inputs taken from a port in reset",
               delayed, not_held, checked, active, violations);
    end
  end

endmodule

bind qbox_tb late_clear u_late_clear ();
