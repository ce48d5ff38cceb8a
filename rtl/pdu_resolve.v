module pdu_resolve (
    input clk,
    input scan_en,
    input enable,
    input [223:0] bound_exit,
    output [95:0] bound_entry
);

    // one slice: exit row for entries 0 to 7, entry less 8 above
    function [3:0] step;
        input [31:0] exits;
        input [3:0] entry;
        begin
            if (entry[3])
                step = {1'b0, entry[2:0]};
            else
                step = exits[4*entry[2:0] +: 4];
        end
    endfunction

    function [63:0] compose2;
        input [31:0] first;
        input [31:0] second;
        integer e;
        begin
            for (e = 0; e < 16; e = e + 1)
                compose2[4*e +: 4] = step(second, step(first, e[3:0]));
        end
    endfunction

    function [63:0] compose3;
        input [31:0] first;
        input [31:0] second;
        input [31:0] third;
        integer e;
        begin
            for (e = 0; e < 16; e = e + 1)
                compose3[4*e +: 4] = step(third, step(second, step(first, e[3:0])));
        end
    endfunction

    wire [31:0] exit1 = bound_exit[63:32];
    wire [31:0] exit2 = bound_exit[95:64];
    wire [31:0] exit3 = bound_exit[127:96];
    wire [31:0] exit4 = bound_exit[159:128];
    wire [31:0] exit5 = bound_exit[191:160];
    wire [31:0] exit6 = bound_exit[223:192];

    // composed tables, formed beside the first selects
    wire [63:0] table32 = compose2(exit2, exit3);
    wire [63:0] table54 = compose2(exit4, exit5);
    wire [63:0] table654 = compose3(exit4, exit5, exit6);

    // at most three selects to every entry
    wire [3:0] entry1 = bound_exit[3:0];
    wire [3:0] entry2 = step(exit1, entry1);
    wire [3:0] entry3 = step(exit2, entry2);
    wire [3:0] entry4 = table32[4*entry2 +: 4];
    wire [3:0] entry5 = step(exit4, entry4);
    wire [3:0] entry6 = table54[4*entry4 +: 4];
    wire [3:0] entry7 = table654[4*entry4 +: 4];

    // a6 entry registers, one set per slice; they store the complement, so
    // the inverted output of the library's flops drives the slice pins
    wire entry_clk;

    pdu_clock_gate u_entry_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    reg [3:0] slice1_inverse;
    reg [7:0] slice2_inverse;
    reg [11:0] slice3_inverse;
    reg [11:0] slice4_inverse;
    reg [11:0] slice5_inverse;
    reg [11:0] slice6_inverse;
    reg [11:0] slice7_inverse;

    always @(posedge entry_clk) begin
        slice1_inverse <= ~entry1;
        slice2_inverse <= ~{entry1, entry2};
        slice3_inverse <= ~{entry1, entry2, entry3};
        slice4_inverse <= ~{entry2, entry3, entry4};
        slice5_inverse <= ~{entry3, entry4, entry5};
        slice6_inverse <= ~{entry4, entry5, entry6};
        slice7_inverse <= ~{entry5, entry6, entry7};
    end

    // entry of slice 0 is 0, and so are fields of slices before it
    assign bound_entry[11:0] = 12'h000;
    assign bound_entry[23:12] = {8'h00, ~slice1_inverse};
    assign bound_entry[35:24] = {4'h0, ~slice2_inverse};
    assign bound_entry[47:36] = ~slice3_inverse;
    assign bound_entry[59:48] = ~slice4_inverse;
    assign bound_entry[71:60] = ~slice5_inverse;
    assign bound_entry[83:72] = ~slice6_inverse;
    assign bound_entry[95:84] = ~slice7_inverse;

endmodule
