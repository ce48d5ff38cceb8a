module pdu_length_decoder (
  input             clk_a3,
  input             clk_a4,
  input      [14:0] prefix,
  input      [13:0] operand_size,
  input      [13:0] address_size,
  input      [13:0] rex_w,
  input      [59:0] form_length,
  input      [44:0] opcode_distance,
  input      [29:0] immediate_kind,
  input      [29:0] record_class,
  output reg [3:0]  length,
  output reg [3:0]  opcode_offset,
  output reg [1:0]  branch_class
);

  genvar k;

  // prefix run from this position
  wire [15:1] run;

  generate
    for (k = 1; k <= 15; k = k + 1) begin : prefix_run
      assign run[k] = &prefix[k-1:0];
    end
  endgenerate

  // a3 register
  reg [15:1] run_a3;

  always @(posedge clk_a3) begin
    run_a3 <= run;
  end

  // first non-prefix byte and prefix flags
  wire [15:0] through      = {run_a3, 1'b1};
  wire [14:0] start_select = through[14:0] & ~through[15:1];
  wire        all_prefix   = through[15];

  wire operand_flag = |(through[14:1] & operand_size);
  wire address_flag = |(through[14:1] & address_size);
  wire wide_flag    = |(start_select[14:1] & rex_w);

  // record of the first non-prefix byte
  wire [59:0] length_terms;
  wire [44:0] opcode_terms;
  wire [29:0] kind_terms;
  wire [29:0] class_terms;
  wire [59:0] count_terms;

  generate
    for (k = 0; k < 15; k = k + 1) begin : record_select
      assign length_terms[4*k+3:4*k] = start_select[k] ? form_length[4*k+3:4*k] : 4'd0;
      assign opcode_terms[3*k+2:3*k] = start_select[k] ? opcode_distance[3*k+2:3*k] : 3'd0;
      assign kind_terms[2*k+1:2*k]   = start_select[k] ? immediate_kind[2*k+1:2*k] : 2'd0;
      assign class_terms[2*k+1:2*k]  = start_select[k] ? record_class[2*k+1:2*k] : 2'd0;
      assign count_terms[4*k+3:4*k]  = start_select[k] ? k : 4'd0;
    end
  endgenerate

  reg [3:0] selected_length;
  reg [2:0] selected_opcode;
  reg [1:0] selected_kind;
  reg [1:0] selected_class;
  reg [3:0] prefix_count;
  integer   i;

  always @(*) begin
    selected_length = 4'd0;
    selected_opcode = 3'd0;
    selected_kind   = 2'd0;
    selected_class  = 2'd0;
    prefix_count    = 4'd0;
    for (i = 0; i < 15; i = i + 1) begin
      selected_length = selected_length | length_terms[4*i+:4];
      selected_opcode = selected_opcode | opcode_terms[3*i+:3];
      selected_kind   = selected_kind | kind_terms[2*i+:2];
      selected_class  = selected_class | class_terms[2*i+:2];
      prefix_count    = prefix_count | count_terms[4*i+:4];
    end
  end

  // variable immediate
  wire       short_z  = operand_flag & ~wide_flag;
  wire [3:0] z_size   = short_z ? 4'd2 : 4'd4;
  wire [3:0] variable = selected_kind == 2'd1 ? z_size
                      : selected_kind == 2'd2 ? (wide_flag ? 4'd8 : z_size)
                      : selected_kind == 2'd3 ? (address_flag ? 4'd4 : 4'd8)
                      : 4'd0;

  // length cap
  wire [5:0] raw_length  = {2'd0, prefix_count} + {2'd0, selected_length} + {2'd0, variable};
  wire [4:0] raw_opcode  = {1'b0, prefix_count} + {2'd0, selected_opcode};
  wire       capped      = all_prefix | (raw_length > 6'd15);
  wire       long_opcode = all_prefix | (raw_opcode > 5'd14);

  // a4 register
  always @(posedge clk_a4) begin
    length        <= capped ? 4'd15 : raw_length[3:0];
    opcode_offset <= long_opcode ? 4'd14 : raw_opcode[3:0];
    branch_class  <= capped ? 2'd0 : selected_class;
  end

endmodule
