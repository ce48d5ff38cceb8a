module pdu_tap (
    input        jtag_tck,
    input        jtag_rst_n,
    input        jtag_tms,
    input        jtag_tdi,
    output       jtag_tdo,
    output       start_level,
    input        busy,
    input        done,
    input        fail,
    input  [3:0] fail_macro,
    input  [7:0] fail_addr,
    input  [2:0] fail_element,
    input  [2:0] fail_background
);

    // controller states, encoded as in IEEE 1149.1
    localparam [3:0] EXIT2_DR = 4'h0;
    localparam [3:0] EXIT1_DR = 4'h1;
    localparam [3:0] SHIFT_DR = 4'h2;
    localparam [3:0] PAUSE_DR = 4'h3;
    localparam [3:0] SELECT_IR_SCAN = 4'h4;
    localparam [3:0] UPDATE_DR = 4'h5;
    localparam [3:0] CAPTURE_DR = 4'h6;
    localparam [3:0] SELECT_DR_SCAN = 4'h7;
    localparam [3:0] EXIT2_IR = 4'h8;
    localparam [3:0] EXIT1_IR = 4'h9;
    localparam [3:0] SHIFT_IR = 4'hA;
    localparam [3:0] PAUSE_IR = 4'hB;
    localparam [3:0] RUN_TEST_IDLE = 4'hC;
    localparam [3:0] UPDATE_IR = 4'hD;
    localparam [3:0] CAPTURE_IR = 4'hE;
    localparam [3:0] TEST_LOGIC_RESET = 4'hF;

    // instructions
    localparam [3:0] IDCODE = 4'b0001;
    localparam [3:0] MBIST_CTRL = 4'b0100;
    localparam [3:0] MBIST_STATUS = 4'b0101;

    localparam [3:0] IR_CAPTURE = 4'b0001;
    localparam [31:0] IDCODE_VALUE = 32'h3C0D0001;

    reg [3:0] state;
    reg [3:0] next_state;
    reg [3:0] instruction;
    reg [3:0] instruction_shift;
    reg [31:0] data_shift;
    reg [31:0] data_capture;
    reg [31:0] data_shifted;
    reg start_level_q;
    reg tdo_q;

    wire busy_sync;
    wire done_sync;
    wire [20:0] status;

    // controller
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN: next_state = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN: next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
            default: next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge jtag_tck or negedge jtag_rst_n) begin
        if (!jtag_rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // instruction register
    always @(posedge jtag_tck) begin
        if (state == CAPTURE_IR) begin
            instruction_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        end
    end

    // the update stages load on the falling edge in Update-IR and Update-DR, as IEEE 1149.1 requires, so that a TCK
    // stopped at 0 there has already made the update
    always @(negedge jtag_tck or negedge jtag_rst_n) begin
        if (!jtag_rst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end
    end

    // status from the core clock
    pdu_sync #(
        .WIDTH(2),
        .RESET_VALUE(0)
    ) u_status_sync (
        .clk(jtag_tck),
        .rst_n(jtag_rst_n),
        .d({done, busy}),
        .q({done_sync, busy_sync})
    );

    // the failure record is stable while done is high
    assign status[0] = busy_sync;
    assign status[1] = done_sync;
    assign status[2] = done_sync & fail;
    assign status[6:3] = done_sync ? fail_macro : 4'd0;
    assign status[14:7] = done_sync ? fail_addr : 8'd0;
    assign status[17:15] = done_sync ? fail_element : 3'd0;
    assign status[20:18] = done_sync ? fail_background : 3'd0;

    // data registers share one shift path, cut to each length
    always @(*) begin
        case (instruction)
            IDCODE: data_capture = IDCODE_VALUE;
            MBIST_CTRL: data_capture = {31'd0, start_level_q};
            MBIST_STATUS: data_capture = {11'd0, status};
            default: data_capture = 32'd0;
        endcase
    end

    always @(*) begin
        data_shifted = {1'b0, data_shift[31:1]};
        case (instruction)
            IDCODE: data_shifted[31] = jtag_tdi;
            MBIST_STATUS: data_shifted[20] = jtag_tdi;
            default: data_shifted[0] = jtag_tdi;
        endcase
    end

    always @(posedge jtag_tck) begin
        if (state == CAPTURE_DR) begin
            data_shift <= data_capture;
        end else if (state == SHIFT_DR) begin
            data_shift <= data_shifted;
        end
    end

    // bist start level
    // reset asynchronously so that the core sees 0 with the test clock stopped
    always @(negedge jtag_tck or negedge jtag_rst_n) begin
        if (!jtag_rst_n) begin
            start_level_q <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            start_level_q <= 1'b0;
        end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
            start_level_q <= data_shift[0];
        end
    end

    assign start_level = start_level_q;

    // test data out on the falling edge
    // reset asynchronously so that it is 0 in reset with the test clock stopped
    always @(negedge jtag_tck or negedge jtag_rst_n) begin
        if (!jtag_rst_n) begin
            tdo_q <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo_q <= instruction_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo_q <= data_shift[0];
        end else begin
            tdo_q <= 1'b0;
        end
    end

    assign jtag_tdo = tdo_q;

endmodule
