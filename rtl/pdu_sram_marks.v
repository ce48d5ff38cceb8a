module pdu_sram_marks (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         array_ce,
  input         array_we,
  input  [7:0]  array_addr,
  input  [31:0] write_data,
  output [31:0] read_data,
  input         bist_mode,
  input         bist_ce,
  input         bist_we,
  input  [7:0]  bist_addr,
  input  [2:0]  bist_bg,
  input         bist_inv,
  input         bist_cmp,
  output        bist_fail
);

  genvar i;

  // bist command register
  reg       command_valid;
  reg       command_write;
  reg [7:0] command_address;
  reg [2:0] command_background;
  reg       command_invert;
  reg       command_compare;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end
    else begin
      command_valid <= bist_ce;
    end
  end

  always @(posedge clk) begin
    command_write      <= bist_we;
    command_address    <= bist_addr;
    command_background <= bist_bg;
    command_invert     <= bist_inv;
    command_compare    <= bist_cmp;
  end

  // background patterns
  wire [31:0] write_pattern;
  wire [31:0] expected_pattern;
  reg  [2:0]  expected_background;
  reg         expected_invert;

  generate
    for (i = 0; i < 32; i = i + 1) begin : pattern
      // bit n of the column is background n at this data bit
      localparam [7:0] COLUMN = i << 1;
      assign write_pattern[i]    = command_invert ^ COLUMN[command_background];
      assign expected_pattern[i] = expected_invert ^ COLUMN[expected_background];
    end
  endgenerate

  // macro pins
  wire        macro_ce    = bist_mode ? command_valid : array_ce;
  wire        macro_we    = bist_mode ? command_write : array_we;
  wire [7:0]  macro_addr  = bist_mode ? command_address : array_addr;
  wire [31:0] macro_write = bist_mode ? write_pattern : write_data;
  wire [31:0] macro_read;

  // macro clock gated by the chip enable, since the macro does nothing on an edge with ce_in low
  wire        macro_clk;

  pdu_clock_gate u_macro_gate (.clk(clk), .enable(macro_ce), .test_enable(scan_en), .gated_clk(macro_clk));

  fakeram7_256x32 u_sram (
    .rd_out  (macro_read),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_write),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  assign read_data = macro_read;

  // compare one edge after the macro read, the result stored as its complement for the pin
  reg compare_pending;
  reg pass;

  always @(posedge clk) begin
    compare_pending     <= command_valid & command_compare;
    expected_background <= command_background;
    expected_invert     <= command_invert;
    pass                <= ~compare_pending | (macro_read == expected_pattern);
  end

  assign bist_fail = ~pass;

endmodule
