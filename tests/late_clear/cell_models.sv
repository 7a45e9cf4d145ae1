// ============================================================================
// cell_models.sv
// Zero-delay models of the kit cells in the RTL
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Standard cells
// ============================================================================

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule

// Latch open while CLK is low, so GATE or SCE set before a rising edge passes it
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// ============================================================================
// Signal pads
// ============================================================================

// The pad pin takes the direction of its use here, since a chip input on an
// inout pin is refused by Verilator

module sg13g2_IOPadIn (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut30mA (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  output wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule

// The lanes carry nothing in simulation, so the pad joins no nets
module sg13g2_IOPadAnalog (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  inout  wire pad,
  inout  wire padres
);

endmodule

// ============================================================================
// Supply pads
// ============================================================================

module sg13g2_IOPadVdd (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss
);

endmodule

module sg13g2_IOPadVss (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss
);

endmodule

module sg13g2_IOPadIOVdd (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss
);

endmodule

module sg13g2_IOPadIOVss (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss
);

endmodule
