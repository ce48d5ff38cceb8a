module pdu_walk_table (
  input              clk_a5,
  input      [31:0]  length,
  input      [31:0]  opcode_offset,
  input      [15:0]  branch_class,
  input      [5:0]   start,
  input      [2:0]   slice_index,
  output     [31:0]  exit_offset,
  output     [103:0] crossing_record,
  output     [255:0] mark_row
);

  genvar t;
  genvar u;
  genvar w;
  genvar b;

  // per start byte
  wire [31:0] exit_value;
  wire [103:0] record_value;
  wire [255:0] start_marks;
  wire [63:0] reach_one;

  generate
    for (t = 0; t < 8; t = t + 1) begin : start_byte
      wire [4:0] next   = t + {1'b0, length[4*t+3:4*t]};
      wire [4:0] last   = next - 5'd1;
      wire [3:0] exit   = next[3:0] - 4'd8;
      wire [4:0] opcode = t + {1'b0, opcode_offset[4*t+3:4*t]};
      wire [1:0] branch = branch_class[2*t+1:2*t];

      assign exit_value[4*t+3:4*t]      = next >= 5'd8 ? exit : 4'd0;
      assign record_value[13*t+12:13*t] = next >= 5'd9 ? {1'b1, branch, last, opcode} : 13'd0;

      for (u = 0; u < 8; u = u + 1) begin : step
        if (u == t) begin : self
          assign reach_one[8*t+u] = 1'b1;
        end
        else if (u > t) begin : forward
          assign reach_one[8*t+u] = next == u;
        end
        else begin : backward
          assign reach_one[8*t+u] = 1'b0;
        end
      end

      for (b = 0; b < 8; b = b + 1) begin : mark
        wire end_here = last == b;
        assign start_marks[32*t+4*b]     = end_here;
        assign start_marks[32*t+4*b+1]   = opcode == b;
        assign start_marks[32*t+4*b+3:32*t+4*b+2] = end_here ? branch : 2'd0;
      end
    end
  endgenerate

  // reachable starts by repeated squaring
  wire [63:0] reach_two;
  wire [63:0] reach_four;
  wire [63:0] reach_eight;

  generate
    for (t = 0; t < 8; t = t + 1) begin : square_row
      for (u = 0; u < 8; u = u + 1) begin : square_column
        wire [7:0] terms_two;
        wire [7:0] terms_four;
        wire [7:0] terms_eight;
        for (w = 0; w < 8; w = w + 1) begin : middle
          assign terms_two[w]   = reach_one[8*t+w] & reach_one[8*w+u];
          assign terms_four[w]  = reach_two[8*t+w] & reach_two[8*w+u];
          assign terms_eight[w] = reach_four[8*t+w] & reach_four[8*w+u];
        end
        assign reach_two[8*t+u]   = |terms_two;
        assign reach_four[8*t+u]  = |terms_four;
        assign reach_eight[8*t+u] = |terms_eight;
      end
    end
  endgenerate

  // start offset
  wire in_slice = start[5:3] == slice_index;
  wire skipped  = start[5:3] > slice_index;

  // rows by entry offset
  generate
    for (t = 0; t < 8; t = t + 1) begin : entry
      wire [2:0] first = in_slice ? start[2:0] : t;
      wire [7:0] walk;
      for (u = 0; u < 8; u = u + 1) begin : walk_start
        wire [7:0] terms;
        for (w = 0; w < 8; w = w + 1) begin : origin
          assign terms[w] = (first == w) & reach_eight[8*w+u];
        end
        assign walk[u] = |terms;
      end

      reg [3:0]  exit_sum;
      reg [12:0] record_sum;
      reg [31:0] marks_sum;
      integer    i;

      always @(*) begin
        exit_sum   = 4'd0;
        record_sum = 13'd0;
        marks_sum  = 32'd0;
        for (i = 0; i < 8; i = i + 1) begin
          exit_sum   = exit_sum | ({4{walk[i]}} & exit_value[4*i+:4]);
          record_sum = record_sum | ({13{walk[i]}} & record_value[13*i+:13]);
          marks_sum  = marks_sum | ({32{walk[i]}} & start_marks[32*i+:32]);
        end
      end

      // a5 register, exits stored as complements for the pins
      reg [3:0]  exit_inverse_a5;
      reg [12:0] record_a5;
      reg [31:0] marks_a5;

      always @(posedge clk_a5) begin
        exit_inverse_a5 <= ~(skipped ? {1'b0, start[2:0]} : exit_sum);
        record_a5       <= skipped ? 13'd0 : record_sum;
        marks_a5        <= skipped ? 32'd0 : marks_sum;
      end

      assign exit_offset[4*t+3:4*t]        = ~exit_inverse_a5;
      assign crossing_record[13*t+12:13*t] = record_a5;
      assign mark_row[32*t+31:32*t]        = marks_a5;
    end
  endgenerate

endmodule
