`timescale 1ns/1ps

module own_four_state_tb;

  localparam real CLK_NS = 0.9434;
  localparam real APB_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam real JTAG_RESET_NS = 40.0;
  localparam int RUN_CYCLES = 400;
  localparam int SHOWN = 10;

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
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  conduit_pdu dut (.*);

  // the test clock never runs
  always #(CLK_NS / 2) clk = ~clk;
  always #(APB_NS / 2) apb_pclk = ~apb_pclk;

  logic [11:0] apb_paddr_list [2] = '{12'h000, 12'h100};
  int unknown = 0;
  bit core_checked = 0;
  bit apb_checked = 0;
  bit tap_checked = 0;
  bit finished = 0;

  task automatic report_unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < SHOWN)
        $display("UNKNOWN %s at %0t", name, $realtime);
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      report_unknown("l2_fill_ready", l2_fill_ready);
      report_unknown("l2_evict_ready", l2_evict_ready);
      report_unknown("l2_spill_valid", l2_spill_valid);
      report_unknown("fetch_ready", fetch_ready);
      report_unknown("fetch_rsp_valid", fetch_rsp_valid);
      report_unknown("fetch_rsp_retry", fetch_rsp_retry);
    end
    if (tap_checked)
      report_unknown("jtag_tdo", jtag_tdo);
  end

  always @(negedge apb_pclk) begin
    if (apb_checked) begin
      report_unknown("apb_pready", apb_pready);
      report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // every reset starts unknown and falls just after time 0, so that its asynchronous edge acts.
  initial begin
    #(0.1);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
  end

  // TAP reset with TCK stopped: TDO must be known while jtag_trst_n is low and after it rises
  initial begin
    #1;
    tap_checked = 1;
    #(JTAG_RESET_NS - 1);
    jtag_trst_n = 1'b1;
  end

  // core reset; a synchronized reset reaches the flops within three edges
  initial begin
    repeat (3) @(posedge clk);
    core_checked = 1;
    repeat (CORE_RESET_CYCLES - 3) @(posedge clk);
    #(CLK_NS / 4) rst_n = 1'b1;
  end

  // APB reset, then a read of PDU_ID and one of an unused address
  initial begin
    repeat (3) @(posedge apb_pclk);
    apb_checked = 1;
    repeat (APB_RESET_CYCLES - 1) @(posedge apb_pclk);
    #(APB_NS / 4) apb_presetn = 1'b1;
    repeat (4) @(posedge apb_pclk);
    foreach (apb_paddr_list[i]) begin
      #(APB_NS / 4);
      apb_psel = 1'b1;
      apb_paddr = apb_paddr_list[i];
      @(posedge apb_pclk);
      #(APB_NS / 4) apb_penable = 1'b1;
      @(posedge apb_pclk);
      #(APB_NS / 4);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      @(posedge apb_pclk);
    end
  end

  initial begin
    repeat (CORE_RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    if (!core_checked || !apb_checked || !tap_checked)
      $display("FOUR STATE FAIL: a check never started");
    else if (unknown)
      $display("FOUR STATE FAIL: %0d unknown samples of control outputs", unknown);
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule
