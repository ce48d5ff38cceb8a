/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */

// enable latch open while the clock is low
module own_clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// lockup latch, open while the clock is low
module own_latch_low (
  output logic Q,
  input        D,
  input        CLK
);

  always_latch begin
    if (!CLK)
      Q <= D;
  end

endmodule

// open while the clock is high
module own_latch_high (
  output logic Q,
  input        D,
  input        CLK
);

  always_latch begin
    if (CLK)
      Q <= D;
  end

endmodule
