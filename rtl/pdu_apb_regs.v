module pdu_apb_regs (
    input         apb_pclk,
    input         apb_rst_n,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,
    output        pack_enable,
    output        fwd_disable,
    input  [3:0]  core_status
);

    localparam [9:0] PDU_ID = 10'd0;
    localparam [9:0] CTRL = 10'd1;
    localparam [9:0] STATUS = 10'd2;
    localparam [9:0] SCRATCH = 10'd3;

    // the low byte is the revision
    localparam [31:0] PDU_ID_VALUE = 32'h50445503;

    reg [31:0] prdata_q;
    reg pready_q;
    reg pslverr_q;
    reg pack_enable_q;
    reg fwd_disable_q;
    reg [31:0] scratch;
    reg [31:0] read_data;
    reg address_valid;

    wire [9:0] register_index;
    wire write_access;
    wire [3:0] status_sync;

    // core status; the core changes BIST_FAIL only while BIST_DONE is 0 and at least two clk edges from a change of
    // BIST_DONE, so that a fail bit read with done at 1 is that run's
    pdu_sync #(
        .WIDTH(4),
        .RESET_VALUE(0)
    ) u_status_sync (
        .clk(apb_pclk),
        .rst_n(apb_rst_n),
        .d(core_status),
        .q(status_sync)
    );

    // decode
    assign register_index = apb_paddr[11:2];

    always @(*) begin
        address_valid = 1'b1;
        case (register_index)
            PDU_ID: read_data = PDU_ID_VALUE;
            CTRL: read_data = {30'd0, fwd_disable_q, pack_enable_q};
            STATUS: read_data = {28'd0, status_sync[3], status_sync[2] & status_sync[1], status_sync[1:0]};
            SCRATCH: read_data = scratch;
            default: begin
                read_data = 32'd0;
                address_valid = 1'b0;
            end
        endcase
    end

    // read data and response, loaded in every cycle of a transfer
    always @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            prdata_q <= 32'd0;
            pslverr_q <= 1'b0;
            pready_q <= 1'b0;
        end else begin
            prdata_q <= apb_psel && !apb_pwrite ? read_data : 32'd0;
            pslverr_q <= apb_psel && !address_valid;
            pready_q <= 1'b1;
        end
    end

    // pready falls with the synchronized reset, which asserts as soon as apb_presetn falls, so that an access phase
    // that reaches the first edge of the reset waits for the release instead of completing with its write lost
    wire pready_open = pready_q & apb_rst_n;

    assign apb_prdata = prdata_q;
    assign apb_pready = pready_open;
    assign apb_pslverr = pslverr_q;

    // writes
    assign write_access = apb_psel && apb_penable && apb_pwrite && pready_open;

    always @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            pack_enable_q <= 1'b1;
            fwd_disable_q <= 1'b0;
        end else if (write_access && register_index == CTRL) begin
            pack_enable_q <= apb_pwdata[0];
            fwd_disable_q <= apb_pwdata[1];
        end
    end

    always @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            scratch <= 32'd0;
        end else if (write_access && register_index == SCRATCH) begin
            scratch <= apb_pwdata;
        end
    end

    assign pack_enable = pack_enable_q;
    assign fwd_disable = fwd_disable_q;

endmodule
