`timescale 1ns/1ps

module own_bist_tap_tb;

  localparam real CLK_NS = 0.9434;
  localparam real APB_NS = 10.0;
  localparam real TCK_NS = 20.0;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic l2_fill_valid = 1'b0;
  logic l2_fill_ready;
  logic [511:0] l2_fill_data = '0;
  logic [63:0] l2_fill_check = '0;
  logic [7:0] l2_fill_index = '0;
  logic [5:0] l2_fill_start = '0;
  logic l2_evict_valid = 1'b0;
  logic l2_evict_ready;
  logic [7:0] l2_evict_index = '0;
  logic l2_spill_valid;
  logic l2_spill_ready = 1'b1;
  logic [511:0] l2_spill_data;
  logic [63:0] l2_spill_check;
  logic [7:0] l2_spill_index;
  logic fetch_valid = 1'b0;
  logic fetch_ready;
  logic [7:0] fetch_index = '0;
  logic fetch_rsp_valid;
  logic fetch_rsp_retry;
  logic [511:0] fetch_rsp_bytes;
  logic [255:0] fetch_rsp_marks;
  logic [63:0] fetch_rsp_sel;
  logic apb_pclk = 1'b0;
  logic apb_presetn;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic jtag_tck = 1'b0;
  logic jtag_trst_n;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;

  conduit_pdu dut (.*);

  always #(CLK_NS / 2) clk = ~clk;
  always #(APB_NS / 2) apb_pclk = ~apb_pclk;
  always #(TCK_NS / 2) jtag_tck = ~jtag_tck;

  // test selection
  string test = "";
  bit run_bist = 1'b0;
  bit run_tap = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    run_bist = test == "bist";
    run_tap = test == "tap";
    if (!run_bist && !run_tap)
      $fatal(1, "+test=%s names no test of this bench (bist, tap)", test);
  end

  // the test that runs drives the resets and the TAP inputs
  logic [4:0] bist_pins;
  logic [4:0] tap_pins;

  assign {rst_n, apb_presetn, jtag_trst_n, jtag_tms, jtag_tdi} = run_tap ? tap_pins : bist_pins;

  own_bist_test #(.CLK_NS(CLK_NS), .TCK_NS(TCK_NS)) bist (
    .selected(run_bist),
    .clk,
    .jtag_tck,
    .jtag_tdo,
    .rst_n(bist_pins[4]),
    .apb_presetn(bist_pins[3]),
    .jtag_trst_n(bist_pins[2]),
    .jtag_tms(bist_pins[1]),
    .jtag_tdi(bist_pins[0])
  );

  own_tap_test #(.CLK_NS(CLK_NS), .TCK_NS(TCK_NS)) tap (
    .selected(run_tap),
    .clk,
    .jtag_tck,
    .jtag_tdo,
    .rst_n(tap_pins[4]),
    .apb_presetn(tap_pins[3]),
    .jtag_trst_n(tap_pins[2]),
    .jtag_tms(tap_pins[1]),
    .jtag_tdi(tap_pins[0])
  );

endmodule
