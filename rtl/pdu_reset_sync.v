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

    // Scan controls the reset straight from the port. The select is kit cells, an AND-OR without the consensus term
    // that synthesis adds to a plain mux, so that with test_mode at 0 no path is left from the port past the flops.
    wire test_mode_n;

    INVx1_ASAP7_75t_L u_test_mode_inverter (
        .A(test_mode),
        .Y(test_mode_n)
    );

    AO22x1_ASAP7_75t_L u_reset_select (
        .A1(test_mode),
        .A2(rst_in_n),
        .B1(test_mode_n),
        .B2(reset_release_second_n),
        .Y(rst_out_n)
    );

endmodule
