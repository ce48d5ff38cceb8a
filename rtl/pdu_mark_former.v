module pdu_mark_former (
  input              clk_a6,
  input              clk_a7,
  input      [103:0] crossing_record,
  input      [255:0] mark_row,
  input      [63:0]  line_bytes,
  input      [207:0] carry_in,
  output     [207:0] carry_out,
  input      [11:0]  bound_entry,
  input      [31:0]  unpack_marks,
  input              unpack_sel,
  output reg [63:0]  write_bytes,
  output reg [31:0]  write_marks,
  output reg [63:0]  previous_bytes,
  output reg [31:0]  previous_marks
);

  genvar e;
  genvar b;

  // a6 copies, records stored as complements for the pins
  reg [103:0] record_inverse_a6;
  reg [255:0] row_a6;
  reg [63:0]  bytes_a6;

  always @(posedge clk_a6) begin
    record_inverse_a6 <= ~crossing_record;
    row_a6            <= mark_row;
    bytes_a6          <= line_bytes;
  end

  assign carry_out = {carry_in[103:0], ~record_inverse_a6};

  // marks that each candidate record places in this slice
  wire [255:0] near_marks;
  wire [255:0] far_marks;

  generate
    for (e = 0; e < 8; e = e + 1) begin : record
      wire [12:0] near = carry_in[13*e+12:13*e];
      wire [12:0] far  = carry_in[104+13*e+12:104+13*e];

      for (b = 0; b < 8; b = b + 1) begin : place
        wire near_end    = near[12] & (near[9:5] == 8 + b);
        wire near_opcode = near[12] & (near[4:0] == 8 + b);
        wire far_end     = far[12] & (far[9:5] == 16 + b);
        wire far_opcode  = far[12] & (far[4:0] == 16 + b);

        assign near_marks[32*e+4*b+3:32*e+4*b] = {near_end ? near[11:10] : 2'd0, near_opcode, near_end};
        assign far_marks[32*e+4*b+3:32*e+4*b]  = {far_end ? far[11:10] : 2'd0, far_opcode, far_end};
      end
    end
  endgenerate

  // select by the entries of this slice and the two before it
  wire [3:0]   own_entry  = bound_entry[3:0];
  wire [3:0]   near_entry = bound_entry[7:4];
  wire [3:0]   far_entry  = bound_entry[11:8];
  wire [255:0] entry_terms;

  generate
    for (e = 0; e < 8; e = e + 1) begin : entry
      wire [31:0] own_term  = own_entry == e ? row_a6[32*e+31:32*e] : 32'd0;
      wire [31:0] near_term = near_entry == e ? near_marks[32*e+31:32*e] : 32'd0;
      wire [31:0] far_term  = far_entry == e ? far_marks[32*e+31:32*e] : 32'd0;

      assign entry_terms[32*e+31:32*e] = own_term | near_term | far_term;
    end
  endgenerate

  reg [31:0] formed_marks;
  integer    i;

  always @(*) begin
    formed_marks = 32'd0;
    for (i = 0; i < 8; i = i + 1) begin
      formed_marks = formed_marks | entry_terms[32*i+:32];
    end
  end

  wire [31:0] line_marks = unpack_sel ? unpack_marks : formed_marks;

  // write register and its previous value
  always @(posedge clk_a7) begin
    write_bytes    <= bytes_a6;
    write_marks    <= line_marks;
    previous_bytes <= write_bytes;
    previous_marks <= write_marks;
  end

endmodule
