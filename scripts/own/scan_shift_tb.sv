`timescale 1ns/1ps

module own_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 8192;
  localparam int WINDOW = 512;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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
  logic l2_spill_ready = 1'b0;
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
  logic apb_pclk;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic jtag_tck;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  // in shift the tester drives all three clocks from one edge
  assign apb_pclk = clk;
  assign jtag_tck = clk;

  conduit_pdu dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  int longest;
  int cycles;
  bit shifted_in [CHAINS][LONGEST + WINDOW];
  bit shifted_out [CHAINS][LONGEST + WINDOW];

  // scan data changes after the falling edge and scan_out is strobed just before the rising edge, so the strobe
  // before edge n sees what the chain's last element took at edge n-1.
  initial begin
    longest = 4096;
    void'($value$plusargs("longest=%d", longest));
    if (longest < 1 || longest > LONGEST) begin
      $display("SHIFT FAIL: +longest=%0d is outside 1..%0d", longest, LONGEST);
      $finish;
    end
    cycles = longest + WINDOW;

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        shifted_in[k][n] = 1'($urandom_range(1));
        scan_in[k] = shifted_in[k][n];
      end
      #(PERIOD_NS / 2 - 0.1);
      for (int k = 0; k < CHAINS; k++) begin
        shifted_out[k][n] = scan_out[k];
      end
    end

    // the strobe before edge n is taken at index n and the bit driven before edge n at index n too, so a chain of d
    // rising-edge elements gives out[n] = in[n - d], possibly inverted.
    for (int k = 0; k < CHAINS; k++) begin
      automatic int found = 0;
      automatic int latency = 0;
      automatic bit inverted = 0;
      for (int d = 1; d <= longest; d++) begin
        automatic bit polarity = shifted_out[k][d] ^ shifted_in[k][0];
        automatic bit same = 1;
        for (int n = d; n < cycles; n++) begin
          if ((shifted_out[k][n] ^ polarity) != shifted_in[k][n - d]) begin
            same = 0;
            break;
          end
        end
        if (same) begin
          found++;
          latency = d;
          inverted = polarity;
        end
      end
      if (found == 1)
        $display("CHAIN %0d LATENCY %0d INVERTED %0d", k, latency, inverted);
      else
        $display("CHAIN %0d MATCHES %0d", k, found);
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
