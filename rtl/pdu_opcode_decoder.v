module pdu_opcode_decoder (
  input         vex_two,
  input         vex_three,
  input         evex,
  input         escape,
  input         one_modrm,
  input  [2:0]  one_base,
  input  [1:0]  one_kind,
  input  [1:0]  one_class,
  input  [4:0]  map_select,
  input         escape_38,
  input         escape_3a,
  input         two_modrm,
  input         two_mod_ignored,
  input  [2:0]  two_base,
  input         two_class,
  input  [2:0]  vex_modrm,
  input  [2:0]  vex_imm8,
  input  [14:0] modrm_length,
  output [3:0]  form_length,
  output [2:0]  opcode_distance,
  output [1:0]  immediate_kind,
  output [1:0]  branch_class
);

  // modrm_length holds the five bytes after the first, vex_* the three from the third
  wire [3:0] modrm_after_one   = {1'b0, modrm_length[2:0]};
  wire [3:0] modrm_after_two   = {1'b0, modrm_length[5:3]};
  wire [3:0] modrm_after_three = {1'b0, modrm_length[8:6]};
  wire [3:0] modrm_after_four  = {1'b0, modrm_length[11:9]};
  wire [3:0] modrm_after_five  = {1'b0, modrm_length[14:12]};

  // forms
  wire three_3a = escape & escape_3a;
  wire two_byte = escape & ~escape_38 & ~escape_3a;
  wire one_byte = ~escape & ~vex_two & ~vex_three & ~evex;

  // vex and evex maps
  wire vex_three_0f = vex_three & (map_select[4:0] == 5'd1);
  wire vex_three_38 = vex_three & (map_select[4:0] == 5'd2);
  wire vex_three_3a = vex_three & (map_select[4:0] == 5'd3);
  wire evex_0f      = evex & (map_select[1:0] == 2'd1);
  wire evex_38      = evex & (map_select[1:0] == 2'd2);
  wire evex_3a      = evex & (map_select[1:0] == 2'd3);

  // bytes from the first opcode-form byte to the end, less variable immediates
  wire [3:0] one_length     = {1'b0, one_base} + (one_modrm ? modrm_after_one : 4'd0);
  wire [3:0] two_modrm_size = two_mod_ignored ? 4'd1 : modrm_after_two;
  wire [3:0] two_length     = {1'b0, two_base} + (two_modrm ? two_modrm_size : 4'd0);
  wire [3:0] three_length   = 4'd3 + modrm_after_three + {3'd0, three_3a};
  wire [3:0] vex_two_length = 4'd3 + (vex_modrm[0] ? modrm_after_three + {3'd0, vex_imm8[0]} : 4'd0);

  reg [3:0] vex_three_length;
  always @(*) begin
    vex_three_length = 4'd4;
    if (vex_three_0f & vex_modrm[1]) begin
      vex_three_length = 4'd4 + modrm_after_four + {3'd0, vex_imm8[1]};
    end
    if (vex_three_38) begin
      vex_three_length = 4'd4 + modrm_after_four;
    end
    if (vex_three_3a) begin
      vex_three_length = 4'd5 + modrm_after_four;
    end
  end

  reg [3:0] evex_length;
  always @(*) begin
    evex_length = 4'd5;
    if (evex_0f & vex_modrm[2]) begin
      evex_length = 4'd5 + modrm_after_five + {3'd0, vex_imm8[2]};
    end
    if (evex_38) begin
      evex_length = 4'd5 + modrm_after_five;
    end
    if (evex_3a) begin
      evex_length = 4'd6 + modrm_after_five;
    end
  end

  // form select
  assign form_length = one_byte  ? one_length
                     : two_byte  ? two_length
                     : vex_two   ? vex_two_length
                     : vex_three ? vex_three_length
                     : evex      ? evex_length
                     : three_length;

  assign opcode_distance = one_byte  ? 3'd0
                         : two_byte  ? 3'd1
                         : vex_three ? 3'd3
                         : evex      ? 3'd4
                         : 3'd2;

  // only the one-byte map has variable immediates
  assign immediate_kind = one_byte ? one_kind : 2'd0;

  // branch class
  assign branch_class = one_byte ? one_class
                      : two_byte ? {1'b0, two_class}
                      : 2'd0;

endmodule
