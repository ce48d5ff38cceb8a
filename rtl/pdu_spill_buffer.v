module pdu_spill_buffer (
    input clk,
    input rst_n,
    input scan_en,
    input data_load,
    input [511:0] data,
    input push,
    input [7:0] push_index,
    input push_zero,
    input [63:0] push_check,
    input l2_spill_ready,
    output l2_spill_valid,
    output [511:0] l2_spill_data,
    output [63:0] l2_spill_check,
    output [7:0] l2_spill_index,
    output credit_return,
    output idle
);

    // spill registers store the complement, so the inverted output of the
    // library's flops drives each port and the 613 ps output budget holds
    // no inverter
    reg spill_valid_inverse;
    reg [511:0] spill_data_inverse;
    reg [63:0] spill_check_inverse;
    reg [7:0] spill_index_inverse;

    assign l2_spill_valid = ~spill_valid_inverse;

    // copy of the valid flop for the loads inside the block
    reg spill_valid_copy;
    assign l2_spill_data = ~spill_data_inverse;
    assign l2_spill_check = ~spill_check_inverse;
    assign l2_spill_index = ~spill_index_inverse;

    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg [2:0] count;

    wire load = ~spill_valid_copy & (count != 3'd0);

    // fifo entries; credits keep the entry at the write pointer free from
    // the data load one edge before the push
    wire [2303:0] entry_line;
    wire [3:0] entry_zero;
    wire [31:0] entry_index;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_entry
            wire data_clk;
            wire entry_clk;
            reg [511:0] line_data;
            reg [63:0] line_check;
            reg [7:0] index;
            reg zero;

            pdu_clock_gate u_data_gate (
                .clk(clk),
                .enable(data_load & (write_pointer == n)),
                .test_enable(scan_en),
                .gated_clk(data_clk)
            );

            pdu_clock_gate u_gate (
                .clk(clk),
                .enable(push & (write_pointer == n)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge data_clk) begin
                line_data <= data;
            end

            always @(posedge entry_clk) begin
                line_check <= push_check;
                index <= push_index;
                zero <= push_zero;
            end

            assign entry_line[576*n+575:576*n] = {line_check, line_data};
            assign entry_index[8*n+7:8*n] = index;
            assign entry_zero[n] = zero;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end
        else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (load)
                read_pointer <= read_pointer + 2'd1;
            count <= count + {2'b00, push} - {2'b00, load};
        end
    end

    // head select; a line of an unwritten index leaves as zeros
    wire [3:0] head = 4'b0001 << read_pointer;
    wire [3:0] head_line = head & ~entry_zero;

    wire [575:0] head_data = (entry_line[575:0] & {576{head_line[0]}}) | (entry_line[1151:576] & {576{head_line[1]}}) | (entry_line[1727:1152] & {576{head_line[2]}}) | (entry_line[2303:1728] & {576{head_line[3]}});
    wire [7:0] head_index = (entry_index[7:0] & {8{head[0]}}) | (entry_index[15:8] & {8{head[1]}}) | (entry_index[23:16] & {8{head[2]}}) | (entry_index[31:24] & {8{head[3]}});

    // spill output register
    wire output_clk;

    pdu_clock_gate u_output_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        spill_data_inverse <= ~head_data[511:0];
        spill_check_inverse <= ~head_data[575:512];
        spill_index_inverse <= ~head_index;
    end

    // ready reaches only these flops
    wire spill_valid_next = spill_valid_copy ? ~l2_spill_ready : load;

    always @(posedge clk) begin
        if (!rst_n) begin
            spill_valid_inverse <= 1'b1;
            spill_valid_copy <= 1'b0;
        end
        else begin
            spill_valid_inverse <= ~spill_valid_next;
            spill_valid_copy <= spill_valid_next;
        end
    end

    assign credit_return = load;
    assign idle = ~spill_valid_copy & (count == 3'd0);

endmodule
