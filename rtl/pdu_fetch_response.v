module pdu_fetch_response (
    input clk,
    input rst_n,
    input scan_en,
    input response_valid,
    input response_retry,
    input response_zero,
    input [511:0] rd_bytes,
    input [255:0] rd_marks,
    output reg fetch_rsp_valid,
    output reg fetch_rsp_retry,
    output [511:0] fetch_rsp_bytes,
    output [255:0] fetch_rsp_marks,
    output [63:0] fetch_rsp_sel
);

    wire [63:0] selectors;

    pdu_select u_select (
        .marks(rd_marks),
        .sel(selectors)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_rsp_valid <= 1'b0;
            fetch_rsp_retry <= 1'b0;
        end
        else begin
            fetch_rsp_valid <= response_valid;
            fetch_rsp_retry <= response_valid & response_retry;
        end
    end

    // response registers hold on a retry, one clock gate per slice lane
    wire load = response_valid & ~response_retry;
    wire keep = ~response_zero;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lane
            wire lane_clk;
            reg [63:0] bytes;
            reg [31:0] marks;
            reg [7:0] sel;

            pdu_clock_gate u_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(lane_clk)
            );

            always @(posedge lane_clk) begin
                bytes <= rd_bytes[64*k+63:64*k] & {64{keep}};
                marks <= rd_marks[32*k+31:32*k] & {32{keep}};
                sel <= selectors[8*k+7:8*k] & {8{keep}};
            end

            assign fetch_rsp_bytes[64*k+63:64*k] = bytes;
            assign fetch_rsp_marks[32*k+31:32*k] = marks;
            assign fetch_rsp_sel[8*k+7:8*k] = sel;
        end
    endgenerate

endmodule
