module pdu_bist_ctrl (
    input             clk,
    input             rst_n,
    input             start_level,
    input             drain_idle,
    output            bist_active,
    output            bist_mode,
    output            bist_ce,
    output            bist_we,
    output     [7:0]  bist_addr,
    output     [2:0]  bist_bg,
    output            bist_inv,
    output            bist_cmp,
    input      [15:0] bist_fail,
    output            busy,
    output            done,
    output            fail,
    output     [3:0]  fail_macro,
    output     [7:0]  fail_addr,
    output     [2:0]  fail_element,
    output     [2:0]  fail_background
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] DRAIN = 2'd1;
    localparam [1:0] RUN = 2'd2;
    localparam [1:0] TAIL = 2'd3;

    localparam [2:0] LAST_BACKGROUND = 3'd6;

    reg [1:0] phase;
    reg active;
    reg [1:0] drain_count;
    reg start_previous;

    reg [2:0] background;
    reg background_last;
    reg [5:0] element_hot;
    reg [7:0] address_count;
    reg address_last;
    reg second_op;

    reg command_ce;
    reg command_we;
    reg command_cmp;
    reg command_inv;
    reg command_last;
    reg [7:0] command_addr;
    reg [2:0] command_bg;
    reg [2:0] command_element;

    reg [2:0] delay_cmp;
    reg [5:0] delay_last;
    reg [1:0] record_clear;
    reg [55:0] delay_tag;
    reg [15:0] fail_capture;

    reg fail_q;
    reg done_q;
    reg [3:0] fail_macro_q;
    reg [7:0] fail_addr_q;
    reg [2:0] fail_element_q;
    reg [2:0] fail_background_q;
    reg [3:0] fail_index;

    wire start_sync;
    wire start_edge;
    wire single_op;
    wire element_last_op;
    wire element_end;
    wire march_end;
    wire run_end;
    wire descending;
    wire op_write;
    wire op_inverse;
    wire [2:0] element;
    wire stage3_cmp;
    wire stage4_last;
    wire [13:0] stage4_tag;
    wire fail_any;

    integer i;

    // start from the test clock
    pdu_sync #(
        .WIDTH(1),
        .RESET_VALUE(1)
    ) u_start_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(start_level),
        .q(start_sync)
    );

    // a level already high after reset starts nothing
    always @(posedge clk) begin
        if (!rst_n) begin
            start_previous <= 1'b1;
        end else begin
            start_previous <= start_sync;
        end
    end

    assign start_edge = start_sync & ~start_previous;

    // phase
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            active <= 1'b0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start_edge) begin
                        phase <= DRAIN;
                        active <= 1'b1;
                    end
                end
                DRAIN: begin
                    if (drain_count == 2'd3 && drain_idle) begin
                        phase <= RUN;
                    end
                end
                RUN: begin
                    if (run_end) begin
                        phase <= TAIL;
                    end
                end
                default: begin
                    if (stage4_last) begin
                        phase <= IDLE;
                        active <= 1'b0;
                    end
                end
            endcase
        end
    end

    // hold drain_idle off for three edges, so that it covers a transfer accepted as the readies fall
    always @(posedge clk) begin
        if (!rst_n || phase != DRAIN) begin
            drain_count <= 2'd0;
        end else if (drain_count != 2'd3) begin
            drain_count <= drain_count + 2'd1;
        end
    end

    // march position, with the end of each count registered to keep the next state shallow
    assign single_op = element_hot[0] || element_hot[5];
    assign element_last_op = single_op || second_op;
    assign element_end = element_last_op && address_last;
    assign march_end = element_hot[5] && address_last;
    assign run_end = march_end && background_last;

    always @(posedge clk) begin
        if (!rst_n || phase != RUN) begin
            background <= 3'd0;
            background_last <= 1'b0;
            element_hot <= 6'b000001;
            address_count <= 8'd0;
            address_last <= 1'b0;
            second_op <= 1'b0;
        end else begin
            second_op <= ~element_last_op;
            if (element_last_op) begin
                address_count <= address_count + 8'd1;
                address_last <= address_count == 8'hFE;
            end
            if (element_end) begin
                element_hot <= {element_hot[4:0], element_hot[5]};
            end
            if (march_end) begin
                background <= background + 3'd1;
                background_last <= background == LAST_BACKGROUND - 3'd1;
            end
        end
    end

    // operation decode
    // second_op is 0 throughout M0 and M5
    assign descending = element_hot[3] || element_hot[4];
    assign op_write = element_hot[0] || second_op;
    assign op_inverse = second_op ? element_hot[1] || element_hot[3] : element_hot[2] || element_hot[4];

    assign element[0] = element_hot[1] || element_hot[3] || element_hot[5];
    assign element[1] = element_hot[2] || element_hot[3];
    assign element[2] = element_hot[4] || element_hot[5];

    // command register
    always @(posedge clk) begin
        if (!rst_n || phase != RUN) begin
            command_ce <= 1'b0;
            command_we <= 1'b0;
            command_cmp <= 1'b0;
            command_last <= 1'b0;
        end else begin
            command_ce <= 1'b1;
            command_we <= op_write;
            command_cmp <= ~op_write;
            command_last <= run_end;
        end
    end

    always @(posedge clk) begin
        command_inv <= op_inverse;
        command_addr <= descending ? ~address_count : address_count;
        command_bg <= background;
        command_element <= element;
    end

    assign bist_mode = phase == RUN || phase == TAIL;
    assign bist_ce = command_ce;
    assign bist_we = command_we;
    assign bist_addr = command_addr;
    assign bist_bg = command_bg;
    assign bist_inv = command_inv;
    assign bist_cmp = command_cmp;

    // attribution delay line
    // the slice wrappers take three edges from command to fail flag, so the flag
    // is captured against stage 3 and recorded against stage 4
    always @(posedge clk) begin
        if (!rst_n) begin
            delay_cmp <= 3'd0;
        end else begin
            delay_cmp <= {delay_cmp[1:0], command_cmp};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || (phase == IDLE && start_edge)) begin
            delay_last <= 6'd0;
        end else begin
            delay_last <= {delay_last[4:0], command_last};
        end
    end

    always @(posedge clk) begin
        delay_tag <= {delay_tag[41:0], command_bg, command_element, command_addr};
    end

    assign stage3_cmp = delay_cmp[2];
    assign stage4_last = delay_last[3];
    assign stage4_tag = delay_tag[55:42];

    always @(posedge clk) begin
        fail_capture <= stage3_cmp ? bist_fail : 16'd0;
    end

    // first failure
    assign fail_any = fail_capture != 16'd0;

    always @(*) begin
        fail_index = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (fail_capture[i]) begin
                fail_index = i[3:0];
            end
        end
    end

    // The record changes only while done is 0 and never within two edges of a change of done, so that the TAP and the
    // APB registers, which take it with done from other clocks, never see done with another run's record. A start
    // clears it two edges after done falls, done rises two edges after its last update, and a core reset keeps it.
    always @(posedge clk) begin
        if (!rst_n) begin
            record_clear <= 2'd0;
        end else begin
            record_clear <= {record_clear[0], phase == IDLE && start_edge};
        end
    end

    always @(posedge clk) begin
        if (record_clear[1]) begin
            fail_q <= 1'b0;
            fail_macro_q <= 4'd0;
            fail_addr_q <= 8'd0;
            fail_element_q <= 3'd0;
            fail_background_q <= 3'd0;
        end else if (fail_any && !fail_q) begin
            fail_q <= 1'b1;
            fail_macro_q <= fail_index;
            fail_addr_q <= stage4_tag[7:0];
            fail_element_q <= stage4_tag[10:8];
            fail_background_q <= stage4_tag[13:11];
        end
    end

    always @(posedge clk) begin
        if (!rst_n || (phase == IDLE && start_edge)) begin
            done_q <= 1'b0;
        end else if (delay_last[5]) begin
            done_q <= 1'b1;
        end
    end

    assign bist_active = active;
    assign busy = active;
    assign done = done_q;
    assign fail = fail_q;
    assign fail_macro = fail_macro_q;
    assign fail_addr = fail_addr_q;
    assign fail_element = fail_element_q;
    assign fail_background = fail_background_q;

endmodule
