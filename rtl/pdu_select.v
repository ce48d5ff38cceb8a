module pdu_select (
    input [255:0] marks,
    output [63:0] sel
);

    // count of 0, 1, 2 or 3 and more, as a thermometer
    function [2:0] count_add;
        input [2:0] low;
        input [2:0] high;
        begin
            count_add[0] = low[0] | high[0];
            count_add[1] = low[1] | high[1] | (low[0] & high[0]);
            count_add[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
        end
    endfunction

    wire [63:0] branch;
    wire [95:0] pair_count;

    genvar b;
    genvar i;
    generate
        for (b = 0; b < 64; b = b + 1) begin : g_branch
            assign branch[b] = marks[4*b] & (marks[4*b+3] | marks[4*b+2]);
        end

        for (i = 0; i < 32; i = i + 1) begin : g_pair
            assign pair_count[3*i+2:3*i] = {1'b0, branch[2*i] & branch[2*i+1], branch[2*i] | branch[2*i+1]};
        end
    endgenerate

    // branches up to each pair, log depth
    wire [95:0] level0 = pair_count;
    wire [95:0] level1;
    wire [95:0] level2;
    wire [95:0] level3;
    wire [95:0] level4;
    wire [95:0] level5;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_prefix
            if (i >= 1) begin : g_span1
                assign level1[3*i+2:3*i] = count_add(level0[3*i-1:3*i-3], level0[3*i+2:3*i]);
            end
            else begin : g_keep1
                assign level1[3*i+2:3*i] = level0[3*i+2:3*i];
            end

            if (i >= 2) begin : g_span2
                assign level2[3*i+2:3*i] = count_add(level1[3*i-4:3*i-6], level1[3*i+2:3*i]);
            end
            else begin : g_keep2
                assign level2[3*i+2:3*i] = level1[3*i+2:3*i];
            end

            if (i >= 4) begin : g_span4
                assign level3[3*i+2:3*i] = count_add(level2[3*i-10:3*i-12], level2[3*i+2:3*i]);
            end
            else begin : g_keep4
                assign level3[3*i+2:3*i] = level2[3*i+2:3*i];
            end

            if (i >= 8) begin : g_span8
                assign level4[3*i+2:3*i] = count_add(level3[3*i-22:3*i-24], level3[3*i+2:3*i]);
            end
            else begin : g_keep8
                assign level4[3*i+2:3*i] = level3[3*i+2:3*i];
            end

            if (i >= 16) begin : g_span16
                assign level5[3*i+2:3*i] = count_add(level4[3*i-46:3*i-48], level4[3*i+2:3*i]);
            end
            else begin : g_keep16
                assign level5[3*i+2:3*i] = level4[3*i+2:3*i];
            end
        end
    endgenerate

    // branches before each pair, and any at or after it
    wire [95:0] branches_before = {level5[92:0], 3'b000};
    wire [63:0] suffix1 = branch | {1'b0, branch[63:1]};
    wire [63:0] suffix2 = suffix1 | {2'b00, suffix1[63:2]};
    wire [63:0] suffix4 = suffix2 | {4'h0, suffix2[63:4]};
    wire [63:0] suffix8 = suffix4 | {8'h00, suffix4[63:8]};
    wire [63:0] suffix16 = suffix8 | {16'h0000, suffix8[63:16]};
    wire [63:0] at_or_after = suffix16 | {32'h00000000, suffix16[63:32]};

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_sel
            wire [2:0] count = branches_before[3*i+2:3*i];
            wire found = at_or_after[2*i] & ~count[2];
            assign sel[2*i+1] = found & count[0];
            assign sel[2*i] = found & (~count[0] | count[1]);
        end
    endgenerate

endmodule
