module pdu_unpack (
    input clk,
    input rst_n,
    input scan_en,
    input line_packed,
    input [51:0] line_records,
    output reg unpack_sel,
    output [255:0] unpack_marks
);

    // a2 to a5 record delay, loaded only for packed lines
    wire [4:0] packed_chain;
    wire [259:0] records_chain;

    assign packed_chain[0] = line_packed;
    assign records_chain[51:0] = line_records;

    genvar s;
    generate
        for (s = 1; s < 5; s = s + 1) begin : g_delay
            wire stage_clk;
            reg packed_stage;
            reg [51:0] records_stage;

            pdu_clock_gate u_gate (
                .clk(clk),
                .enable(packed_chain[s-1]),
                .test_enable(scan_en),
                .gated_clk(stage_clk)
            );

            always @(posedge clk) begin
                if (!rst_n)
                    packed_stage <= 1'b0;
                else
                    packed_stage <= packed_chain[s-1];
            end

            always @(posedge stage_clk) begin
                records_stage <= records_chain[52*s-1:52*s-52];
            end

            assign packed_chain[s] = packed_stage;
            assign records_chain[52*s+51:52*s] = records_stage;
        end
    endgenerate

    // a6 unpack
    wire [255:0] decoded_marks;
    wire marks_clk;

    pdu_mark_decode u_decode (
        .records(records_chain[259:208]),
        .marks(decoded_marks)
    );

    pdu_clock_gate u_marks_gate (
        .clk(clk),
        .enable(packed_chain[4]),
        .test_enable(scan_en),
        .gated_clk(marks_clk)
    );

    // the register stores the complement, so the inverted output of the
    // library's flops drives the slice pins with no inverter after it
    reg [255:0] marks_inverse;

    always @(posedge marks_clk) begin
        marks_inverse <= ~decoded_marks;
    end

    assign unpack_marks = ~marks_inverse;

    always @(posedge clk) begin
        if (!rst_n)
            unpack_sel <= 1'b0;
        else
            unpack_sel <= packed_chain[4];
    end

endmodule
