module pdu_slice #(
  parameter LENGTH_DECODERS = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input  [2:0]   slice_index,
  input          fill_valid,
  input  [63:0]  fill_data,
  input  [5:0]   fill_start,
  input  [111:0] la_in,
  output [111:0] la_out,
  input  [207:0] carry_in,
  output [207:0] carry_out,
  output [31:0]  bound_exit,
  input  [11:0]  bound_entry,
  input  [31:0]  unpack_marks,
  input          unpack_sel,
  input          array_ce,
  input          array_we,
  input  [7:0]   array_addr,
  input  [1:0]   array_fwd,
  output [63:0]  rd_bytes,
  output [31:0]  rd_marks,
  input          bist_mode,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input  [2:0]   bist_bg,
  input          bist_inv,
  input          bist_cmp,
  output [1:0]   bist_fail
);

  genvar j;
  genvar p;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  wire unused_scan = ^scan_in;

  // stage valids
  reg a1_valid;
  reg a2_valid;
  reg a3_valid;
  reg a4_valid;
  reg a5_valid;
  reg a6_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
      a5_valid <= 1'b0;
      a6_valid <= 1'b0;
    end
    else begin
      a1_valid <= fill_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
      a5_valid <= a4_valid;
      a6_valid <= a5_valid;
    end
  end

  // stage clock gates
  wire clk_a1;
  wire clk_a2;
  wire clk_a3;
  wire clk_a4;
  wire clk_a5;
  wire clk_a6;
  wire clk_a7;
  wire clk_read;
  wire read_load;

  pdu_clock_gate u_gate_a1 (.clk(clk), .enable(fill_valid), .test_enable(scan_en), .gated_clk(clk_a1));
  pdu_clock_gate u_gate_a2 (.clk(clk), .enable(a1_valid), .test_enable(scan_en), .gated_clk(clk_a2));
  pdu_clock_gate u_gate_a3 (.clk(clk), .enable(a2_valid), .test_enable(scan_en), .gated_clk(clk_a3));
  pdu_clock_gate u_gate_a4 (.clk(clk), .enable(a3_valid), .test_enable(scan_en), .gated_clk(clk_a4));
  pdu_clock_gate u_gate_a5 (.clk(clk), .enable(a4_valid), .test_enable(scan_en), .gated_clk(clk_a5));
  pdu_clock_gate u_gate_a6 (.clk(clk), .enable(a5_valid), .test_enable(scan_en), .gated_clk(clk_a6));
  pdu_clock_gate u_gate_a7 (.clk(clk), .enable(a6_valid), .test_enable(scan_en), .gated_clk(clk_a7));
  pdu_clock_gate u_gate_read (.clk(clk), .enable(read_load), .test_enable(scan_en), .gated_clk(clk_read));

  // Registers that drive slice pins store the complement, so that the inverted output of the library's
  // flops drives the pin without an inverter in the output budget.

  // a1 capture
  reg [63:0] bytes_inverse_a1;
  reg [5:0]  start_a1;

  always @(posedge clk_a1) begin
    bytes_inverse_a1 <= ~fill_data;
    start_a1         <= fill_start;
  end

  wire [63:0] bytes_a1 = ~bytes_inverse_a1;

  assign la_out = {la_in[47:0], bytes_a1};

  // a2 capture with lookahead
  reg [175:0] window_a2;
  reg [5:0]   start_a2;

  always @(posedge clk_a2) begin
    window_a2 <= {la_in, bytes_a1};
    start_a2  <= start_a1;
  end

  // classify, with zero bytes past the window
  wire [221:0] window = {46'd0, window_a2};

  wire [26:0] prefix;
  wire [26:0] operand_size;
  wire [26:0] address_size;
  wire [26:0] rex_w;
  wire [26:0] escape;
  wire [26:0] escape_38;
  wire [26:0] escape_3a;
  wire [26:0] vex_two;
  wire [26:0] vex_three;
  wire [26:0] evex;
  wire [26:0] one_modrm;
  wire [80:0] one_base;
  wire [53:0] one_kind;
  wire [53:0] one_class;
  wire [26:0] two_modrm;
  wire [26:0] two_mod_ignored;
  wire [80:0] two_base;
  wire [26:0] two_class;
  wire [26:0] vex_modrm;
  wire [26:0] vex_imm8;
  wire [80:0] modrm_length;

  generate
    for (j = 0; j < 27; j = j + 1) begin : classify
      pdu_byte_class u_class (
        .byte_value      (window[8*j+7:8*j]),
        .next_reg_upper  (window[8*j+13:8*j+12]),
        .next_base       (window[8*j+10:8*j+8]),
        .prefix          (prefix[j]),
        .operand_size    (operand_size[j]),
        .address_size    (address_size[j]),
        .rex_w           (rex_w[j]),
        .escape          (escape[j]),
        .escape_38       (escape_38[j]),
        .escape_3a       (escape_3a[j]),
        .vex_two         (vex_two[j]),
        .vex_three       (vex_three[j]),
        .evex            (evex[j]),
        .one_modrm       (one_modrm[j]),
        .one_base        (one_base[3*j+2:3*j]),
        .one_kind        (one_kind[2*j+1:2*j]),
        .one_class       (one_class[2*j+1:2*j]),
        .two_modrm       (two_modrm[j]),
        .two_mod_ignored (two_mod_ignored[j]),
        .two_base        (two_base[3*j+2:3*j]),
        .two_class       (two_class[j]),
        .vex_modrm       (vex_modrm[j]),
        .vex_imm8        (vex_imm8[j]),
        .modrm_length    (modrm_length[3*j+2:3*j])
      );
    end
  endgenerate

  // classes of bytes that no decoder reads
  wire unused_class = ^{prefix[26:22], operand_size[26:21], address_size[26:21], rex_w[26:21]}
                    ^ ^{escape[26:22], vex_two[26:22], vex_three[26:22], evex[26:22]}
                    ^ ^{one_modrm[26:22], one_base[80:66], one_kind[53:44], one_class[53:44]}
                    ^ ^{escape_38[26:23], escape_38[0], escape_3a[26:23], escape_3a[0]}
                    ^ ^{two_modrm[26:23], two_modrm[0], two_mod_ignored[26:23], two_mod_ignored[0]}
                    ^ ^{two_base[80:69], two_base[2:0], two_class[26:23], two_class[0]}
                    ^ ^{vex_modrm[26], vex_modrm[1:0], vex_imm8[26], vex_imm8[1:0], modrm_length[2:0]}
                    ^ window[219];

  // opcode form at every window byte, as if the prefixes ended before it
  wire [87:0] form_length;
  wire [65:0] opcode_distance;
  wire [43:0] immediate_kind;
  wire [43:0] record_class;

  generate
    for (j = 0; j < 22; j = j + 1) begin : opcode_form
      pdu_opcode_decoder u_opcode (
        .vex_two         (vex_two[j]),
        .vex_three       (vex_three[j]),
        .evex            (evex[j]),
        .escape          (escape[j]),
        .one_modrm       (one_modrm[j]),
        .one_base        (one_base[3*j+2:3*j]),
        .one_kind        (one_kind[2*j+1:2*j]),
        .one_class       (one_class[2*j+1:2*j]),
        .map_select      (window[8*j+12:8*j+8]),
        .escape_38       (escape_38[j+1]),
        .escape_3a       (escape_3a[j+1]),
        .two_modrm       (two_modrm[j+1]),
        .two_mod_ignored (two_mod_ignored[j+1]),
        .two_base        (two_base[3*j+5:3*j+3]),
        .two_class       (two_class[j+1]),
        .vex_modrm       (vex_modrm[j+4:j+2]),
        .vex_imm8        (vex_imm8[j+4:j+2]),
        .modrm_length    (modrm_length[3*j+17:3*j+3]),
        .form_length     (form_length[4*j+3:4*j]),
        .opcode_distance (opcode_distance[3*j+2:3*j]),
        .immediate_kind  (immediate_kind[2*j+1:2*j]),
        .branch_class    (record_class[2*j+1:2*j])
      );
    end
  endgenerate

  // a3 register
  reg [20:0] operand_size_a3;
  reg [20:0] address_size_a3;
  reg [20:0] rex_w_a3;
  reg [87:0] form_length_a3;
  reg [65:0] opcode_distance_a3;
  reg [43:0] immediate_kind_a3;
  reg [43:0] record_class_a3;
  reg [63:0] bytes_a3;
  reg [5:0]  start_a3;

  always @(posedge clk_a3) begin
    operand_size_a3    <= operand_size[20:0];
    address_size_a3    <= address_size[20:0];
    rex_w_a3           <= rex_w[20:0];
    form_length_a3     <= form_length;
    opcode_distance_a3 <= opcode_distance;
    immediate_kind_a3  <= immediate_kind;
    record_class_a3    <= record_class;
    bytes_a3           <= window_a2[63:0];
    start_a3           <= start_a2;
  end

  // length decoders, a3 and a4
  wire [31:0] length;
  wire [31:0] opcode_offset;
  wire [15:0] branch_class;

  generate
    if (LENGTH_DECODERS == 8) begin : decoders
      for (p = 0; p < 8; p = p + 1) begin : position
        pdu_length_decoder u_decoder (
          .clk_a3          (clk_a3),
          .clk_a4          (clk_a4),
          .prefix          (prefix[p+14:p]),
          .operand_size    (operand_size_a3[p+13:p]),
          .address_size    (address_size_a3[p+13:p]),
          .rex_w           (rex_w_a3[p+13:p]),
          .form_length     (form_length_a3[4*p+59:4*p]),
          .opcode_distance (opcode_distance_a3[3*p+44:3*p]),
          .immediate_kind  (immediate_kind_a3[2*p+29:2*p]),
          .record_class    (record_class_a3[2*p+29:2*p]),
          .length          (length[4*p+3:4*p]),
          .opcode_offset   (opcode_offset[4*p+3:4*p]),
          .branch_class    (branch_class[2*p+1:2*p])
        );
      end
    end
    else begin : unsupported
      // any other count stops elaboration here
      pdu_length_decoders_must_be_eight u_unsupported ();
    end
  endgenerate

  reg [63:0] bytes_a4;
  reg [5:0]  start_a4;

  always @(posedge clk_a4) begin
    bytes_a4 <= bytes_a3;
    start_a4 <= start_a3;
  end

  // a5 walk table
  wire [103:0] crossing_record;
  wire [255:0] mark_row;

  pdu_walk_table u_walk (
    .clk_a5          (clk_a5),
    .length          (length),
    .opcode_offset   (opcode_offset),
    .branch_class    (branch_class),
    .start           (start_a4),
    .slice_index     (slice_index),
    .exit_offset     (bound_exit),
    .crossing_record (crossing_record),
    .mark_row        (mark_row)
  );

  reg [63:0] bytes_a5;

  always @(posedge clk_a5) begin
    bytes_a5 <= bytes_a4;
  end

  // a6 copies, a7 marks into the write register
  wire [63:0] write_bytes;
  wire [31:0] write_marks;
  wire [63:0] previous_bytes;
  wire [31:0] previous_marks;

  pdu_mark_former u_former (
    .clk_a6          (clk_a6),
    .clk_a7          (clk_a7),
    .crossing_record (crossing_record),
    .mark_row        (mark_row),
    .line_bytes      (bytes_a5),
    .carry_in        (carry_in),
    .carry_out       (carry_out),
    .bound_entry     (bound_entry),
    .unpack_marks    (unpack_marks),
    .unpack_sel      (unpack_sel),
    .write_bytes     (write_bytes),
    .write_marks     (write_marks),
    .previous_bytes  (previous_bytes),
    .previous_marks  (previous_marks)
  );

  // arrays
  wire [63:0] array_bytes;
  wire [31:0] array_marks;

  pdu_sram_bytes u_bytes (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .array_ce   (array_ce),
    .array_we   (array_we),
    .array_addr (array_addr),
    .write_data (write_bytes),
    .read_data  (array_bytes),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_cmp   (bist_cmp),
    .bist_fail  (bist_fail[0])
  );

  pdu_sram_marks u_marks (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .array_ce   (array_ce),
    .array_we   (array_we),
    .array_addr (array_addr),
    .write_data (write_marks),
    .read_data  (array_marks),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_cmp   (bist_cmp),
    .bist_fail  (bist_fail[1])
  );

  // read register
  reg rd_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
    end
    else begin
      rd_pending <= array_ce & ~array_we;
    end
  end

  wire forward_write    = array_fwd == 2'd1;
  wire forward_previous = array_fwd == 2'd2;

  assign read_load = rd_pending | forward_write | forward_previous;

  wire [63:0] read_bytes = rd_pending ? array_bytes : forward_write ? write_bytes : previous_bytes;
  wire [31:0] read_marks = rd_pending ? array_marks : forward_write ? write_marks : previous_marks;

  reg [63:0] bytes_inverse_read;
  reg [31:0] marks_inverse_read;

  always @(posedge clk_read) begin
    bytes_inverse_read <= ~read_bytes;
    marks_inverse_read <= ~read_marks;
  end

  assign rd_bytes = ~bytes_inverse_read;
  assign rd_marks = ~marks_inverse_read;

endmodule
