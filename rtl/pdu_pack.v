module pdu_pack (
    input clk,
    input rst_n,
    input scan_en,
    input pack_enable,
    input read_valid,
    input [7:0] read_index,
    input read_zero,
    input [511:0] rd_bytes,
    input [255:0] rd_marks,
    output reg line_valid,
    output reg [7:0] line_index,
    output reg line_zero,
    output [63:0] line_check
);

    // stage 1: records of the first four end marks
    wire [63:0] end_mark;
    wire [63:0] opcode_mark;
    wire [63:0] class_low;
    wire [63:0] class_high;

    genvar b;
    genvar w;
    genvar r;
    generate
        for (b = 0; b < 64; b = b + 1) begin : g_marks
            assign end_mark[b] = rd_marks[4*b];
            assign opcode_mark[b] = rd_marks[4*b+1];
            assign class_low[b] = rd_marks[4*b+2];
            assign class_high[b] = rd_marks[4*b+3];
        end
    endgenerate

    wire class_clean = ~|((class_low | class_high) & ~end_mark);

    // distance back to the nearest opcode mark within 15 bytes
    wire [63:0] found0 = opcode_mark;
    wire [63:0] found1;
    wire [63:0] found2;
    wire [63:0] found3;
    wire [63:0] found4;
    wire [63:0] back1;
    wire [127:0] back2;
    wire [191:0] back3;
    wire [255:0] back4;

    generate
        for (b = 0; b < 64; b = b + 1) begin : g_distance
            if (b >= 1) begin : g_span1
                assign found1[b] = found0[b] | found0[b-1];
                assign back1[b] = ~found0[b];
            end
            else begin : g_keep1
                assign found1[b] = found0[b];
                assign back1[b] = 1'b0;
            end

            if (b >= 2) begin : g_span2
                assign found2[b] = found1[b] | found1[b-2];
                assign back2[2*b+1:2*b] = found1[b] ? {1'b0, back1[b]} : {1'b1, back1[b-2]};
            end
            else begin : g_keep2
                assign found2[b] = found1[b];
                assign back2[2*b+1:2*b] = {1'b0, back1[b]};
            end

            if (b >= 4) begin : g_span4
                assign found3[b] = found2[b] | found2[b-4];
                assign back3[3*b+2:3*b] = found2[b] ? {1'b0, back2[2*b+1:2*b]} : {1'b1, back2[2*b-7:2*b-8]};
            end
            else begin : g_keep4
                assign found3[b] = found2[b];
                assign back3[3*b+2:3*b] = {1'b0, back2[2*b+1:2*b]};
            end

            if (b >= 8) begin : g_span8
                assign found4[b] = found3[b] | found3[b-8];
                assign back4[4*b+3:4*b] = found3[b] ? {1'b0, back3[3*b+2:3*b]} : {1'b1, back3[3*b-22:3*b-24]};
            end
            else begin : g_keep8
                assign found4[b] = found3[b];
                assign back4[4*b+3:4*b] = {1'b0, back3[3*b+2:3*b]};
            end
        end
    endgenerate

    wire [63:0] distance0;
    wire [63:0] distance1;
    wire [63:0] distance2;
    wire [63:0] distance3;

    generate
        for (b = 0; b < 64; b = b + 1) begin : g_distance_bits
            assign distance0[b] = found4[b] & back4[4*b];
            assign distance1[b] = found4[b] & back4[4*b+1];
            assign distance2[b] = found4[b] & back4[4*b+2];
            assign distance3[b] = found4[b] & back4[4*b+3];
        end
    endgenerate

    // end marks below each byte, modulo 4, within each word then across words
    wire [127:0] local0;
    wire [127:0] local1;
    wire [127:0] local2;
    wire [127:0] local3;

    generate
        for (b = 0; b < 64; b = b + 1) begin : g_local
            assign local0[2*b+1:2*b] = {1'b0, end_mark[b]};

            if (b % 8 >= 1) begin : g_span1
                assign local1[2*b+1:2*b] = local0[2*b+1:2*b] + local0[2*b-1:2*b-2];
            end
            else begin : g_keep1
                assign local1[2*b+1:2*b] = local0[2*b+1:2*b];
            end

            if (b % 8 >= 2) begin : g_span2
                assign local2[2*b+1:2*b] = local1[2*b+1:2*b] + local1[2*b-3:2*b-4];
            end
            else begin : g_keep2
                assign local2[2*b+1:2*b] = local1[2*b+1:2*b];
            end

            if (b % 8 >= 4) begin : g_span4
                assign local3[2*b+1:2*b] = local2[2*b+1:2*b] + local2[2*b-7:2*b-8];
            end
            else begin : g_keep4
                assign local3[2*b+1:2*b] = local2[2*b+1:2*b];
            end
        end
    endgenerate

    wire [15:0] total0;
    wire [15:0] total1;
    wire [15:0] total2;
    wire [15:0] total3;

    generate
        for (w = 0; w < 8; w = w + 1) begin : g_total
            assign total0[2*w+1:2*w] = local3[16*w+15:16*w+14];

            if (w >= 1) begin : g_span1
                assign total1[2*w+1:2*w] = total0[2*w+1:2*w] + total0[2*w-1:2*w-2];
            end
            else begin : g_keep1
                assign total1[2*w+1:2*w] = total0[2*w+1:2*w];
            end

            if (w >= 2) begin : g_span2
                assign total2[2*w+1:2*w] = total1[2*w+1:2*w] + total1[2*w-3:2*w-4];
            end
            else begin : g_keep2
                assign total2[2*w+1:2*w] = total1[2*w+1:2*w];
            end

            if (w >= 4) begin : g_span4
                assign total3[2*w+1:2*w] = total2[2*w+1:2*w] + total2[2*w-7:2*w-8];
            end
            else begin : g_keep4
                assign total3[2*w+1:2*w] = total2[2*w+1:2*w];
            end
        end
    endgenerate

    wire [15:0] words_before = {total3[13:0], 2'b00};
    wire [127:0] rank;

    generate
        for (b = 0; b < 64; b = b + 1) begin : g_rank
            if (b % 8 == 0) begin : g_first
                assign rank[2*b+1:2*b] = words_before[2*(b/8)+1:2*(b/8)];
            end
            else begin : g_rest
                assign rank[2*b+1:2*b] = words_before[2*(b/8)+1:2*(b/8)] + local3[2*b-1:2*b-2];
            end
        end
    endgenerate

    // a line with more than four end marks never fits, so ranks modulo 4 do
    wire [255:0] record_hit;
    wire [51:0] records;

    localparam [63:0] POSITION0 = 64'hAAAAAAAAAAAAAAAA;
    localparam [63:0] POSITION1 = 64'hCCCCCCCCCCCCCCCC;
    localparam [63:0] POSITION2 = 64'hF0F0F0F0F0F0F0F0;
    localparam [63:0] POSITION3 = 64'hFF00FF00FF00FF00;
    localparam [63:0] POSITION4 = 64'hFFFF0000FFFF0000;
    localparam [63:0] POSITION5 = 64'hFFFFFFFF00000000;

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_record
            for (b = 0; b < 64; b = b + 1) begin : g_hit
                assign record_hit[64*r+b] = end_mark[b] & (rank[2*b+1:2*b] == r);
            end

            wire [63:0] hit = record_hit[64*r+63:64*r];

            assign records[13*r] = |hit;
            assign records[13*r+1] = |(hit & class_low);
            assign records[13*r+2] = |(hit & class_high);
            assign records[13*r+3] = |(hit & distance0);
            assign records[13*r+4] = |(hit & distance1);
            assign records[13*r+5] = |(hit & distance2);
            assign records[13*r+6] = |(hit & distance3);
            assign records[13*r+7] = |(hit & POSITION0);
            assign records[13*r+8] = |(hit & POSITION1);
            assign records[13*r+9] = |(hit & POSITION2);
            assign records[13*r+10] = |(hit & POSITION3);
            assign records[13*r+11] = |(hit & POSITION4);
            assign records[13*r+12] = |(hit & POSITION5);
        end
    endgenerate

    // plain check bytes
    wire [63:0] plain_check;

    generate
        for (w = 0; w < 8; w = w + 1) begin : g_word
            pdu_hsiao_enc u_encoder (
                .data(rd_bytes[64*w+63:64*w]),
                .check(plain_check[8*w+7:8*w])
            );
        end
    endgenerate

    // stage 1 registers; the line bytes go straight to their spill buffer entry
    wire stage1_clk;
    reg [51:0] line_records;
    reg [63:0] line_end;
    reg [63:0] line_opcode;
    reg line_class_clean;
    reg [63:0] line_plain;

    pdu_clock_gate u_stage1_gate (
        .clk(clk),
        .enable(read_valid),
        .test_enable(scan_en),
        .gated_clk(stage1_clk)
    );

    always @(posedge stage1_clk) begin
        line_index <= read_index;
        line_zero <= read_zero;
        line_records <= records;
        line_end <= end_mark;
        line_opcode <= opcode_mark;
        line_class_clean <= class_clean;
        line_plain <= plain_check;
    end

    always @(posedge clk) begin
        if (!rst_n)
            line_valid <= 1'b0;
        else
            line_valid <= read_valid;
    end

    // stage 2: fit, then packed or plain check bytes
    wire [255:0] decoded;
    wire [63:0] decoded_end;
    wire [63:0] decoded_opcode;

    pdu_mark_decode u_decode (
        .records(line_records),
        .marks(decoded)
    );

    generate
        for (b = 0; b < 64; b = b + 1) begin : g_decoded
            assign decoded_end[b] = decoded[4*b];
            assign decoded_opcode[b] = decoded[4*b+1];
        end
    endgenerate

    wire fit = line_class_clean & (decoded_end == line_end) & (decoded_opcode == line_opcode);
    wire use_packed = fit & pack_enable;
    wire [55:0] payload = {line_records, 4'b1010};

    generate
        for (w = 0; w < 8; w = w + 1) begin : g_check
            wire [7:0] plain = line_plain[8*w+7:8*w];

            // every column has odd weight, so the plain check parity is the data parity
            wire [6:0] field = payload[7*w+6:7*w];
            wire odd_fill = ~(^plain ^ ^field);

            assign line_check[8*w+7:8*w] = use_packed ? {field, odd_fill} : plain;
        end
    endgenerate

endmodule
