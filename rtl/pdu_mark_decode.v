module pdu_mark_decode (
    input [51:0] records,
    output [255:0] marks
);

    wire [255:0] end_hit;
    wire [255:0] opcode_hit;
    wire [511:0] class_hit;

    genvar r;
    genvar b;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_record
            wire valid = records[13*r];
            wire [1:0] branch_class = records[13*r+2:13*r+1];
            wire [3:0] distance = records[13*r+6:13*r+3];
            wire [5:0] end_byte = records[13*r+12:13*r+7];
            wire [6:0] opcode_byte = {1'b0, end_byte} - {3'b000, distance};
            wire opcode_valid = valid & ~opcode_byte[6];

            for (b = 0; b < 64; b = b + 1) begin : g_byte
                assign end_hit[64*r+b] = valid & (end_byte == b);
                assign opcode_hit[64*r+b] = opcode_valid & (opcode_byte[5:0] == b);
                assign class_hit[128*r+2*b+1:128*r+2*b] = branch_class & {2{end_hit[64*r+b]}};
            end
        end

        for (b = 0; b < 64; b = b + 1) begin : g_mark
            assign marks[4*b] = end_hit[b] | end_hit[64+b] | end_hit[128+b] | end_hit[192+b];
            assign marks[4*b+1] = opcode_hit[b] | opcode_hit[64+b] | opcode_hit[128+b] | opcode_hit[192+b];
            assign marks[4*b+3:4*b+2] = class_hit[2*b+1:2*b] | class_hit[128+2*b+1:128+2*b] | class_hit[256+2*b+1:256+2*b] | class_hit[384+2*b+1:384+2*b];
        end
    endgenerate

endmodule
