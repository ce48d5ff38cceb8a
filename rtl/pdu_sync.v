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

`ifdef SYNC_SAMPLE_CHOICE
    // simulation only: while the testbench asks, a first stage whose input changed keeps its old value for one
    // edge, as if the input had moved just after that edge, and the testbench counts each such edge
    wire sample_old = pdu_tb.u_score.sync_sample_old;

    always @(posedge clk) begin
        pdu_tb.u_score.sync_choice_present = 1'b1;
        if (rst_n && sample_old && d != sync_first)
            pdu_tb.u_score.sync_samples_old = pdu_tb.u_score.sync_samples_old + 1;
    end
`endif

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_first <= RESET_WORD;
            sync_second <= RESET_WORD;
        end else begin
`ifdef SYNC_SAMPLE_CHOICE
            sync_first <= sample_old ? sync_first : d;
`else
            sync_first <= d;
`endif
            sync_second <= sync_first;
        end
    end

    assign q = sync_second;

endmodule
