module pdu_fetch_response (
    input clk,
    input rst_n,
    input scan_en,
    input response_valid,
    input response_retry,
    input response_zero,
    input [511:0] rd_bytes,
    input [255:0] rd_marks,
    output fetch_rsp_valid,
    output fetch_rsp_retry,
    output [511:0] fetch_rsp_bytes,
    output [255:0] fetch_rsp_marks,
    output [63:0] fetch_rsp_sel
);

    wire [63:0] selectors;

    pdu_select u_select (
        .marks(rd_marks),
        .sel(selectors)
    );

    // response registers store the complement, so the inverted output of
    // the library's flops drives each port with no inverter after it
    reg valid_inverse;
    reg retry_inverse;

    assign fetch_rsp_valid = ~valid_inverse;
    assign fetch_rsp_retry = ~retry_inverse;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_inverse <= 1'b1;
            retry_inverse <= 1'b1;
        end
        else begin
            valid_inverse <= ~response_valid;
            retry_inverse <= ~(response_valid & response_retry);
        end
    end

    // data registers hold on a retry, one clock gate per slice lane
    wire load = response_valid & ~response_retry;
    wire keep = ~response_zero;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lane
            wire lane_clk;
            reg [63:0] bytes_inverse;
            reg [31:0] marks_inverse;
            reg [7:0] sel_inverse;

            pdu_clock_gate u_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(lane_clk)
            );

            always @(posedge lane_clk) begin
                bytes_inverse <= ~(rd_bytes[64*k+63:64*k] & {64{keep}});
                marks_inverse <= ~(rd_marks[32*k+31:32*k] & {32{keep}});
                sel_inverse <= ~(selectors[8*k+7:8*k] & {8{keep}});
            end

            assign fetch_rsp_bytes[64*k+63:64*k] = ~bytes_inverse;
            assign fetch_rsp_marks[32*k+31:32*k] = ~marks_inverse;
            assign fetch_rsp_sel[8*k+7:8*k] = ~sel_inverse;
        end
    endgenerate

endmodule
