module pdu_sync #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 0
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    localparam [WIDTH-1:0] RESET_WORD = RESET_VALUE[WIDTH-1:0];

    reg [WIDTH-1:0] sync_first;
    reg [WIDTH-1:0] sync_second;

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_first <= RESET_WORD;
            sync_second <= RESET_WORD;
        end else begin
            sync_first <= d;
            sync_second <= sync_first;
        end
    end

    assign q = sync_second;

endmodule
