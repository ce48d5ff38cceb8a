module pdu_fill_stage (
    input clk,
    input rst_n,
    input scan_en,
    input l2_fill_valid,
    input fill_ready,
    input [511:0] l2_fill_data,
    input [63:0] l2_fill_check,
    input [7:0] l2_fill_index,
    input [5:0] l2_fill_start,
    output reg fill_accepted,
    output reg [511:0] fill_data,
    output reg [7:0] fill_index,
    output reg [5:0] fill_start,
    output reg line_packed,
    output reg [51:0] line_records,
    output reg fill_check_error
);

    reg [63:0] fill_check;

    // a0 registers, no clock gate
    always @(posedge clk) begin
        fill_data <= l2_fill_data;
        fill_check <= l2_fill_check;
        fill_index <= l2_fill_index;
        fill_start <= l2_fill_start;
    end

    always @(posedge clk) begin
        if (!rst_n)
            fill_accepted <= 1'b0;
        else
            fill_accepted <= l2_fill_valid & fill_ready;
    end

    // word parity over 72 bits
    wire [7:0] word_odd;
    wire [55:0] payload;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_word
            assign word_odd[w] = ^{fill_data[64*w+63:64*w], fill_check[8*w+7:8*w]};
            assign payload[7*w+6:7*w] = fill_check[8*w+7:8*w+1];
        end
    endgenerate

    wire tag_match = payload[3:0] == 4'b1010;
    wire all_odd = &word_odd;
    wire all_even = ~|word_odd;
    wire packed_now = all_odd & tag_match;
    wire check_error = ~packed_now & ~all_even;

    // a1 packed-line check
    always @(posedge clk) begin
        if (!rst_n)
            line_packed <= 1'b0;
        else
            line_packed <= fill_accepted & packed_now;
    end

    wire records_clk;

    pdu_clock_gate u_records_gate (
        .clk(clk),
        .enable(fill_accepted & packed_now),
        .test_enable(scan_en),
        .gated_clk(records_clk)
    );

    always @(posedge records_clk) begin
        line_records <= payload[55:4];
    end

    always @(posedge clk) begin
        if (!rst_n)
            fill_check_error <= 1'b0;
        else if (fill_accepted & check_error)
            fill_check_error <= 1'b1;
    end

endmodule
