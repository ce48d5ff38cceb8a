module pdu_reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    // release flops, off the scan chains
    reg reset_release_first_n;
    reg reset_release_second_n;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            reset_release_first_n <= 1'b0;
            reset_release_second_n <= 1'b0;
        end else begin
            reset_release_first_n <= 1'b1;
            reset_release_second_n <= reset_release_first_n;
        end
    end

    // scan controls the reset straight from the port
    assign rst_out_n = test_mode ? rst_in_n : reset_release_second_n;

endmodule
