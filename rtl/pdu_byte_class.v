module pdu_byte_class (
  input  [7:0] byte_value,
  input  [1:0] next_reg_upper,
  input  [2:0] next_base,
  output       prefix,
  output       operand_size,
  output       address_size,
  output       rex_w,
  output       escape,
  output       escape_38,
  output       escape_3a,
  output       vex_two,
  output       vex_three,
  output       evex,
  output       one_modrm,
  output [2:0] one_base,
  output [1:0] one_kind,
  output [1:0] one_class,
  output       two_modrm,
  output       two_mod_ignored,
  output [2:0] two_base,
  output       two_class,
  output       vex_modrm,
  output       vex_imm8,
  output [2:0] modrm_length
);

  localparam [3:0] CODE_N  = 4'd0;
  localparam [3:0] CODE_M  = 4'd1;
  localparam [3:0] CODE_MB = 4'd2;
  localparam [3:0] CODE_MZ = 4'd3;
  localparam [3:0] CODE_G  = 4'd4;
  localparam [3:0] CODE_R  = 4'd5;
  localparam [3:0] CODE_B  = 4'd6;
  localparam [3:0] CODE_W  = 4'd7;
  localparam [3:0] CODE_WB = 4'd8;
  localparam [3:0] CODE_Z  = 4'd9;
  localparam [3:0] CODE_V  = 4'd10;
  localparam [3:0] CODE_A  = 4'd11;
  localparam [3:0] CODE_D  = 4'd12;

  localparam [1:0] KIND_NONE = 2'd0;
  localparam [1:0] KIND_Z    = 2'd1;
  localparam [1:0] KIND_V    = 2'd2;
  localparam [1:0] KIND_A    = 2'd3;

  reg [3:0] one_code;
  reg [3:0] two_code;
  reg [1:0] fixed_class;
  reg [2:0] address_length;

  // reg field of the following byte as ModRM
  wire group_low_reg = next_reg_upper == 2'b00;
  wire indirect_reg  = next_reg_upper[1] ^ next_reg_upper[0];

  // prefixes
  assign rex_w        = byte_value[7:3] == 5'b01001;
  assign operand_size = byte_value == 8'h66;
  assign address_size = byte_value == 8'h67;
  assign prefix       = byte_value[7:4] == 4'h4
                      | operand_size
                      | address_size
                      | byte_value == 8'hF0
                      | byte_value == 8'hF2
                      | byte_value == 8'hF3
                      | byte_value == 8'h2E
                      | byte_value == 8'h36
                      | byte_value == 8'h3E
                      | byte_value == 8'h26
                      | byte_value == 8'h64
                      | byte_value == 8'h65;

  // escapes and vector prefixes
  assign escape    = byte_value == 8'h0F;
  assign escape_38 = byte_value == 8'h38;
  assign escape_3a = byte_value == 8'h3A;
  assign vex_two   = byte_value == 8'hC5;
  assign vex_three = byte_value == 8'hC4;
  assign evex      = byte_value == 8'h62;

  // one-byte map, with invalid, prefix, escape and vector bytes as N
  always @(*) begin
    one_code = CODE_N;
    case (byte_value)
      8'h00, 8'h01, 8'h02, 8'h03, 8'h08, 8'h09, 8'h0A, 8'h0B: one_code = CODE_M;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h18, 8'h19, 8'h1A, 8'h1B: one_code = CODE_M;
      8'h20, 8'h21, 8'h22, 8'h23, 8'h28, 8'h29, 8'h2A, 8'h2B: one_code = CODE_M;
      8'h30, 8'h31, 8'h32, 8'h33, 8'h38, 8'h39, 8'h3A, 8'h3B: one_code = CODE_M;
      8'h04, 8'h0C, 8'h14, 8'h1C, 8'h24, 8'h2C, 8'h34, 8'h3C: one_code = CODE_B;
      8'h05, 8'h0D, 8'h15, 8'h1D, 8'h25, 8'h2D, 8'h35, 8'h3D: one_code = CODE_Z;
      8'h63: one_code = CODE_M;
      8'h68: one_code = CODE_Z;
      8'h69: one_code = CODE_MZ;
      8'h6A: one_code = CODE_B;
      8'h6B: one_code = CODE_MB;
      8'h70, 8'h71, 8'h72, 8'h73, 8'h74, 8'h75, 8'h76, 8'h77: one_code = CODE_B;
      8'h78, 8'h79, 8'h7A, 8'h7B, 8'h7C, 8'h7D, 8'h7E, 8'h7F: one_code = CODE_B;
      8'h80, 8'h83: one_code = CODE_MB;
      8'h81: one_code = CODE_MZ;
      8'h84, 8'h85, 8'h86, 8'h87, 8'h88, 8'h89, 8'h8A, 8'h8B: one_code = CODE_M;
      8'h8C, 8'h8D, 8'h8E, 8'h8F: one_code = CODE_M;
      8'hA0, 8'hA1, 8'hA2, 8'hA3: one_code = CODE_A;
      8'hA8: one_code = CODE_B;
      8'hA9: one_code = CODE_Z;
      8'hB0, 8'hB1, 8'hB2, 8'hB3, 8'hB4, 8'hB5, 8'hB6, 8'hB7: one_code = CODE_B;
      8'hB8, 8'hB9, 8'hBA, 8'hBB, 8'hBC, 8'hBD, 8'hBE, 8'hBF: one_code = CODE_V;
      8'hC0, 8'hC1, 8'hC6: one_code = CODE_MB;
      8'hC2, 8'hCA: one_code = CODE_W;
      8'hC7: one_code = CODE_MZ;
      8'hC8: one_code = CODE_WB;
      8'hCD: one_code = CODE_B;
      8'hD0, 8'hD1, 8'hD2, 8'hD3: one_code = CODE_M;
      8'hD8, 8'hD9, 8'hDA, 8'hDB, 8'hDC, 8'hDD, 8'hDE, 8'hDF: one_code = CODE_M;
      8'hE0, 8'hE1, 8'hE2, 8'hE3, 8'hE4, 8'hE5, 8'hE6, 8'hE7: one_code = CODE_B;
      8'hE8, 8'hE9: one_code = CODE_D;
      8'hEB: one_code = CODE_B;
      8'hF6, 8'hF7: one_code = CODE_G;
      8'hFE, 8'hFF: one_code = CODE_M;
      default: one_code = CODE_N;
    endcase
  end

  // 0F map
  always @(*) begin
    two_code = CODE_M;
    case (byte_value)
      8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B: two_code = CODE_N;
      8'h0C, 8'h0E: two_code = CODE_N;
      8'h0F: two_code = CODE_MB;
      8'h20, 8'h21, 8'h22, 8'h23: two_code = CODE_R;
      8'h24, 8'h25, 8'h26, 8'h27: two_code = CODE_N;
      8'h30, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37: two_code = CODE_N;
      8'h38, 8'h39, 8'h3A, 8'h3B, 8'h3C, 8'h3D, 8'h3E, 8'h3F: two_code = CODE_N;
      8'h70, 8'h71, 8'h72, 8'h73: two_code = CODE_MB;
      8'h77, 8'h7A, 8'h7B: two_code = CODE_N;
      8'h80, 8'h81, 8'h82, 8'h83, 8'h84, 8'h85, 8'h86, 8'h87: two_code = CODE_D;
      8'h88, 8'h89, 8'h8A, 8'h8B, 8'h8C, 8'h8D, 8'h8E, 8'h8F: two_code = CODE_D;
      8'hA0, 8'hA1, 8'hA2, 8'hA6, 8'hA7, 8'hA8, 8'hA9, 8'hAA: two_code = CODE_N;
      8'hA4, 8'hAC: two_code = CODE_MB;
      8'hBA: two_code = CODE_MB;
      8'hC2, 8'hC4, 8'hC5, 8'hC6: two_code = CODE_MB;
      8'hC8, 8'hC9, 8'hCA, 8'hCB, 8'hCC, 8'hCD, 8'hCE, 8'hCF: two_code = CODE_N;
      default: two_code = CODE_M;
    endcase
  end

  // operand codes to ModRM and immediate, counting the opcode byte
  wire group_imm8 = (one_code == CODE_G) & ~byte_value[0] & group_low_reg;
  wire group_immz = (one_code == CODE_G) & byte_value[0] & group_low_reg;

  assign one_modrm = one_code == CODE_M
                   | one_code == CODE_MB
                   | one_code == CODE_MZ
                   | one_code == CODE_G;

  assign one_base = one_code == CODE_MB ? 3'd2
                  : one_code == CODE_B  ? 3'd2
                  : one_code == CODE_W  ? 3'd3
                  : one_code == CODE_WB ? 3'd4
                  : one_code == CODE_D  ? 3'd5
                  : group_imm8          ? 3'd2
                  : 3'd1;

  assign one_kind = one_code == CODE_MZ ? KIND_Z
                  : one_code == CODE_Z  ? KIND_Z
                  : one_code == CODE_V  ? KIND_V
                  : one_code == CODE_A  ? KIND_A
                  : group_immz          ? KIND_Z
                  : KIND_NONE;

  // 0F map, counting the escape and opcode bytes
  assign two_modrm       = two_code == CODE_M | two_code == CODE_MB | two_code == CODE_R;
  assign two_mod_ignored = two_code == CODE_R;
  assign two_base        = two_code == CODE_MB ? 3'd3
                         : two_code == CODE_D  ? 3'd6
                         : 3'd2;
  assign two_class       = two_code == CODE_D;

  // vex and evex 0F map
  assign vex_modrm = byte_value != 8'h77;
  assign vex_imm8  = byte_value[7:2] == 6'b011100
                   | byte_value == 8'hC2
                   | byte_value == 8'hC4
                   | byte_value == 8'hC5
                   | byte_value == 8'hC6;

  // branch classes
  always @(*) begin
    case (byte_value)
      8'h70, 8'h71, 8'h72, 8'h73, 8'h74, 8'h75, 8'h76, 8'h77: fixed_class = 2'd1;
      8'h78, 8'h79, 8'h7A, 8'h7B, 8'h7C, 8'h7D, 8'h7E, 8'h7F: fixed_class = 2'd1;
      8'hE0, 8'hE1, 8'hE2, 8'hE3: fixed_class = 2'd1;
      8'hE8, 8'hE9, 8'hEB: fixed_class = 2'd2;
      8'hC2, 8'hC3, 8'hCA, 8'hCB, 8'hCF: fixed_class = 2'd3;
      default: fixed_class = 2'd0;
    endcase
  end

  assign one_class = (byte_value == 8'hFF) & indirect_reg ? 2'd3 : fixed_class;

  // this byte as ModRM, the next as SIB
  always @(*) begin
    case (byte_value[7:6])
      2'b00: address_length = byte_value[2:0] == 3'b100 ? (next_base == 3'b101 ? 3'd6 : 3'd2)
                            : byte_value[2:0] == 3'b101 ? 3'd5
                            : 3'd1;
      2'b01: address_length = byte_value[2:0] == 3'b100 ? 3'd3 : 3'd2;
      2'b10: address_length = byte_value[2:0] == 3'b100 ? 3'd6 : 3'd5;
      default: address_length = 3'd1;
    endcase
  end

  assign modrm_length = address_length;

endmodule
