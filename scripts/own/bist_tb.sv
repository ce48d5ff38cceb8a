`timescale 1ns/1ps

module own_bist_test #(
  parameter real CLK_NS = 0.9434,
  parameter real TCK_NS = 20.0
) (
  input  bit   selected,
  input  logic clk,
  input  logic jtag_tck,
  input  logic jtag_tdo,
  output logic rst_n = 1'b1,
  output logic apb_presetn = 1'b1,
  output logic jtag_trst_n = 1'b1,
  output logic jtag_tms = 1'b1,
  output logic jtag_tdi = 1'b0
);

  localparam logic [3:0] MBIST_CTRL = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;
  localparam int STATUS_BITS = 21;
  localparam real TIMEOUT_NS = 200000.0;

  // TMS and TDI change on the falling edge; TDO, which the TAP launches on the falling edge, is taken on the rising one
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // from Run-Test/Idle through Shift, n bits least significant first, back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input logic [31:0] data, input int bits, output logic [31:0] shifted);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    shifted = '0;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data[i], tdo);
      shifted[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  logic [31:0] ignored;
  logic [31:0] status;
  logic [20:0] expected;
  int expect_fail = 0;
  int expect_macro = 0;
  int expect_address = 0;
  int expect_element = 0;
  int expect_background = 0;

  initial begin
    wait (selected);
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("expect_macro=%d", expect_macro));
    void'($value$plusargs("expect_address=%d", expect_address));
    void'($value$plusargs("expect_element=%d", expect_element));
    void'($value$plusargs("expect_background=%d", expect_background));
    expected = expect_fail ? {expect_background[2:0], expect_element[2:0], expect_address[7:0], expect_macro[3:0], 3'b110}
                           : 21'b010;

    // resets from unknown, each at least the specification's length
    rst_n = 1'bx;
    apb_presetn = 1'bx;
    jtag_trst_n = 1'bx;
    #(0.1);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    #(3 * TCK_NS);
    jtag_trst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(CLK_NS / 4) rst_n = 1'b1;

    // Test-Logic-Reset to Run-Test/Idle
    for (int i = 0; i < 5; i++)
      tap_step(1'b1, 1'b0, ignored[0]);
    tap_step(1'b0, 1'b0, ignored[0]);

    // start: MBIST_CTRL, then a 1 through Update-DR
    tap_scan(1'b1, MBIST_CTRL, 4, ignored);
    tap_scan(1'b0, 32'd1, 1, ignored);

    // poll MBIST_STATUS until done
    tap_scan(1'b1, MBIST_STATUS, 4, ignored);
    status = '0;
    while (!status[1] && $realtime < TIMEOUT_NS)
      tap_scan(1'b0, 32'd0, STATUS_BITS, status);

    $display("BIST STATUS busy %0d done %0d fail %0d macro %0d address %0d element %0d background %0d at %0t",
             status[0], status[1], status[2], status[6:3], status[14:7], status[17:15], status[20:18], $realtime);
    if (!status[1])
      $display("BIST ERROR: not done after %0.0f ns", TIMEOUT_NS);
    else if (status[20:0] !== expected)
      $display("BIST ERROR: status %h, expected %h (fail %0d macro %0d address %0d element %0d background %0d)",
               status[20:0], expected, expect_fail, expect_macro, expect_address, expect_element, expect_background);
    if (status[1] && status[20:0] === expected)
      $display("BIST PASS");
    else
      $display("BIST FAIL");
    $finish;
  end

endmodule
