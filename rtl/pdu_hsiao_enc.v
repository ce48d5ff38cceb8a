module pdu_hsiao_enc (
    input [63:0] data,
    output [7:0] check
);

    // row j takes the data bits whose column has bit j set: weight-3
    // columns in increasing order for bits 0 to 55, then 1Fh to 57h
    localparam [63:0] ROW0 = 64'hDF04225844B12CB7;
    localparam [63:0] ROW1 = 64'hEF0844A88952555B;
    localparam [63:0] ROW2 = 64'hF710893112649A6D;
    localparam [63:0] ROW3 = 64'h7B2111C22388E38E;
    localparam [63:0] ROW4 = 64'hBD421E043C0F03F0;
    localparam [63:0] ROW5 = 64'h3E83E007C00FFC00;
    localparam [63:0] ROW6 = 64'hC0FC0007FFF00000;
    localparam [63:0] ROW7 = 64'h00FFFFF800000000;

    assign check[0] = ^(data & ROW0);
    assign check[1] = ^(data & ROW1);
    assign check[2] = ^(data & ROW2);
    assign check[3] = ^(data & ROW3);
    assign check[4] = ^(data & ROW4);
    assign check[5] = ^(data & ROW5);
    assign check[6] = ^(data & ROW6);
    assign check[7] = ^(data & ROW7);

endmodule
