module conduit_pdu (
    input clk,
    input rst_n,
    input test_mode,
    input scan_en,
    input [7:0] scan_in,
    output [7:0] scan_out,
    input l2_fill_valid,
    output l2_fill_ready,
    input [511:0] l2_fill_data,
    input [63:0] l2_fill_check,
    input [7:0] l2_fill_index,
    input [5:0] l2_fill_start,
    input l2_evict_valid,
    output l2_evict_ready,
    input [7:0] l2_evict_index,
    output l2_spill_valid,
    input l2_spill_ready,
    output [511:0] l2_spill_data,
    output [63:0] l2_spill_check,
    output [7:0] l2_spill_index,
    input fetch_valid,
    output fetch_ready,
    input [7:0] fetch_index,
    output fetch_rsp_valid,
    output fetch_rsp_retry,
    output [511:0] fetch_rsp_bytes,
    output [255:0] fetch_rsp_marks,
    output [63:0] fetch_rsp_sel,
    input apb_pclk,
    input apb_presetn,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,
    input jtag_tck,
    input jtag_trst_n,
    input jtag_tms,
    input jtag_tdi,
    output jtag_tdo
);

    // chains are stitched after placement
    assign scan_out = 8'h00;

    // resets and synchronizers
    wire core_rst_n;
    wire apb_rst_n;
    wire jtag_rst_n;

    pdu_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    pdu_reset_sync u_apb_reset_sync (
        .clk(apb_pclk),
        .rst_in_n(apb_presetn),
        .test_mode(test_mode),
        .rst_out_n(apb_rst_n)
    );

    pdu_reset_sync u_jtag_reset_sync (
        .clk(jtag_tck),
        .rst_in_n(jtag_trst_n),
        .test_mode(test_mode),
        .rst_out_n(jtag_rst_n)
    );

    wire pack_enable_apb;
    wire pack_enable;

    pdu_sync #(
        .WIDTH(1),
        .RESET_VALUE(1)
    ) u_pack_enable_sync (
        .clk(clk),
        .rst_n(core_rst_n),
        .d(pack_enable_apb),
        .q(pack_enable)
    );

    wire fwd_disable_apb;
    wire fwd_disable;

    pdu_sync #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) u_fwd_disable_sync (
        .clk(clk),
        .rst_n(core_rst_n),
        .d(fwd_disable_apb),
        .q(fwd_disable)
    );

    // control
    wire bist_busy;
    wire bist_done;
    wire bist_failed;
    wire [3:0] bist_fail_macro;
    wire [7:0] bist_fail_addr;
    wire [2:0] bist_fail_element;
    wire [2:0] bist_fail_background;
    wire bist_start_level;
    wire bist_active;
    wire bist_mode;
    wire bist_ce;
    wire bist_we;
    wire [7:0] bist_addr;
    wire [2:0] bist_bg;
    wire bist_inv;
    wire bist_cmp;
    wire [15:0] bist_fail;
    wire drain_idle;
    wire fill_check_error;

    pdu_apb_regs u_apb_regs (
        .apb_pclk(apb_pclk),
        .apb_rst_n(apb_rst_n),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .pack_enable(pack_enable_apb),
        .fwd_disable(fwd_disable_apb),
        .core_status({fill_check_error, bist_failed, bist_done, bist_busy})
    );

    pdu_tap u_tap (
        .jtag_tck(jtag_tck),
        .jtag_rst_n(jtag_rst_n),
        .jtag_tms(jtag_tms),
        .jtag_tdi(jtag_tdi),
        .jtag_tdo(jtag_tdo),
        .start_level(bist_start_level),
        .busy(bist_busy),
        .done(bist_done),
        .fail(bist_failed),
        .fail_macro(bist_fail_macro),
        .fail_addr(bist_fail_addr),
        .fail_element(bist_fail_element),
        .fail_background(bist_fail_background)
    );

    pdu_bist_ctrl u_bist_ctrl (
        .clk(clk),
        .rst_n(core_rst_n),
        .start_level(bist_start_level),
        .drain_idle(drain_idle),
        .bist_active(bist_active),
        .bist_mode(bist_mode),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_fail(bist_fail),
        .busy(bist_busy),
        .done(bist_done),
        .fail(bist_failed),
        .fail_macro(bist_fail_macro),
        .fail_addr(bist_fail_addr),
        .fail_element(bist_fail_element),
        .fail_background(bist_fail_background)
    );

    // fill port, a0 and a1
    wire fill_ready_open;
    wire fill_accepted;
    wire [511:0] fill_data;
    wire [7:0] fill_index;
    wire [5:0] fill_start;
    wire line_packed;
    wire [51:0] line_records;

    pdu_fill_stage u_fill_stage (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .l2_fill_valid(l2_fill_valid),
        .fill_ready(fill_ready_open),
        .l2_fill_data(l2_fill_data),
        .l2_fill_check(l2_fill_check),
        .l2_fill_index(l2_fill_index),
        .l2_fill_start(l2_fill_start),
        .fill_accepted(fill_accepted),
        .fill_data(fill_data),
        .fill_index(fill_index),
        .fill_start(fill_start),
        .line_packed(line_packed),
        .line_records(line_records),
        .fill_check_error(fill_check_error)
    );

    // packed lines, a6
    wire unpack_sel;
    wire [255:0] unpack_marks;

    pdu_unpack u_unpack (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .line_packed(line_packed),
        .line_records(line_records),
        .unpack_sel(unpack_sel),
        .unpack_marks(unpack_marks)
    );

    // array slots, fetch requests and readies
    wire array_ce;
    wire array_we;
    wire [7:0] array_addr;
    wire [1:0] array_fwd;
    wire fill_stage5;
    wire read_valid;
    wire [7:0] read_index;
    wire read_zero;
    wire response_valid;
    wire response_retry;
    wire response_zero;
    wire credit_return;
    wire pack_busy;
    wire spill_idle;

    pdu_arbiter u_arbiter (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .bist_active(bist_active),
        .fill_accepted(fill_accepted),
        .fill_index(fill_index),
        .l2_evict_valid(l2_evict_valid),
        .l2_evict_index(l2_evict_index),
        .fetch_valid(fetch_valid),
        .fetch_index(fetch_index),
        .credit_return(credit_return),
        .pack_busy(pack_busy),
        .spill_idle(spill_idle),
        .fwd_disable(fwd_disable),
        .l2_fill_ready(l2_fill_ready),
        .l2_evict_ready(l2_evict_ready),
        .fetch_ready(fetch_ready),
        .fill_ready_open(fill_ready_open),
        .array_ce(array_ce),
        .array_we(array_we),
        .array_addr(array_addr),
        .array_fwd(array_fwd),
        .fill_stage5(fill_stage5),
        .read_valid(read_valid),
        .read_index(read_index),
        .read_zero(read_zero),
        .response_valid(response_valid),
        .response_retry(response_retry),
        .response_zero(response_zero),
        .drain_idle(drain_idle)
    );

    // boundary resolution, a6
    wire [255:0] bound_exit;
    wire [95:0] bound_entry;

    pdu_resolve u_resolve (
        .clk(clk),
        .scan_en(scan_en),
        .enable(fill_stage5),
        .bound_exit(bound_exit[223:0]),
        .bound_entry(bound_entry)
    );

    // slices
    wire [895:0] la_out;
    wire [1663:0] carry_out;
    wire [511:0] rd_bytes;
    wire [255:0] rd_marks;

    pdu_slice u_slice0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(8'h00),
        .scan_out(),
        .slice_index(3'd0),
        .fill_valid(fill_accepted),
        .fill_data(fill_data[63:0]),
        .fill_start(fill_start),
        .la_in(la_out[223:112]),
        .la_out(la_out[111:0]),
        .carry_in(208'b0),
        .carry_out(carry_out[207:0]),
        .bound_exit(bound_exit[31:0]),
        .bound_entry(bound_entry[11:0]),
        .unpack_marks(unpack_marks[31:0]),
        .unpack_sel(unpack_sel),
        .array_ce(array_ce),
        .array_we(array_we),
        .array_addr(array_addr),
        .array_fwd(array_fwd),
        .rd_bytes(rd_bytes[63:0]),
        .rd_marks(rd_marks[31:0]),
        .bist_mode(bist_mode),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_fail(bist_fail[1:0])
    );

    pdu_slice u_slice1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(8'h00),
        .scan_out(),
        .slice_index(3'd1),
        .fill_valid(fill_accepted),
        .fill_data(fill_data[127:64]),
        .fill_start(fill_start),
        .la_in(la_out[335:224]),
        .la_out(la_out[223:112]),
        .carry_in(carry_out[207:0]),
        .carry_out(carry_out[415:208]),
        .bound_exit(bound_exit[63:32]),
        .bound_entry(bound_entry[23:12]),
        .unpack_marks(unpack_marks[63:32]),
        .unpack_sel(unpack_sel),
        .array_ce(array_ce),
        .array_we(array_we),
        .array_addr(array_addr),
        .array_fwd(array_fwd),
        .rd_bytes(rd_bytes[127:64]),
        .rd_marks(rd_marks[63:32]),
        .bist_mode(bist_mode),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_fail(bist_fail[3:2])
    );

    pdu_slice u_slice2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(8'h00),
        .scan_out(),
        .slice_index(3'd2),
        .fill_valid(fill_accepted),
        .fill_data(fill_data[191:128]),
        .fill_start(fill_start),
        .la_in(la_out[447:336]),
        .la_out(la_out[335:224]),
        .carry_in(carry_out[415:208]),
        .carry_out(carry_out[623:416]),
        .bound_exit(bound_exit[95:64]),
        .bound_entry(bound_entry[35:24]),
        .unpack_marks(unpack_marks[95:64]),
        .unpack_sel(unpack_sel),
        .array_ce(array_ce),
        .array_we(array_we),
        .array_addr(array_addr),
        .array_fwd(array_fwd),
        .rd_bytes(rd_bytes[191:128]),
        .rd_marks(rd_marks[95:64]),
        .bist_mode(bist_mode),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_fail(bist_fail[5:4])
    );

    pdu_slice u_slice3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(8'h00),
        .scan_out(),
        .slice_index(3'd3),
        .fill_valid(fill_accepted),
        .fill_data(fill_data[255:192]),
        .fill_start(fill_start),
        .la_in(la_out[559:448]),
        .la_out(la_out[447:336]),
        .carry_in(carry_out[623:416]),
        .carry_out(carry_out[831:624]),
        .bound_exit(bound_exit[127:96]),
        .bound_entry(bound_entry[47:36]),
        .unpack_marks(unpack_marks[127:96]),
        .unpack_sel(unpack_sel),
        .array_ce(array_ce),
        .array_we(array_we),
        .array_addr(array_addr),
        .array_fwd(array_fwd),
        .rd_bytes(rd_bytes[255:192]),
        .rd_marks(rd_marks[127:96]),
        .bist_mode(bist_mode),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_fail(bist_fail[7:6])
    );

    pdu_slice u_slice4 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(8'h00),
        .scan_out(),
        .slice_index(3'd4),
        .fill_valid(fill_accepted),
        .fill_data(fill_data[319:256]),
        .fill_start(fill_start),
        .la_in(la_out[671:560]),
        .la_out(la_out[559:448]),
        .carry_in(carry_out[831:624]),
        .carry_out(carry_out[1039:832]),
        .bound_exit(bound_exit[159:128]),
        .bound_entry(bound_entry[59:48]),
        .unpack_marks(unpack_marks[159:128]),
        .unpack_sel(unpack_sel),
        .array_ce(array_ce),
        .array_we(array_we),
        .array_addr(array_addr),
        .array_fwd(array_fwd),
        .rd_bytes(rd_bytes[319:256]),
        .rd_marks(rd_marks[159:128]),
        .bist_mode(bist_mode),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_fail(bist_fail[9:8])
    );

    pdu_slice u_slice5 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(8'h00),
        .scan_out(),
        .slice_index(3'd5),
        .fill_valid(fill_accepted),
        .fill_data(fill_data[383:320]),
        .fill_start(fill_start),
        .la_in(la_out[783:672]),
        .la_out(la_out[671:560]),
        .carry_in(carry_out[1039:832]),
        .carry_out(carry_out[1247:1040]),
        .bound_exit(bound_exit[191:160]),
        .bound_entry(bound_entry[71:60]),
        .unpack_marks(unpack_marks[191:160]),
        .unpack_sel(unpack_sel),
        .array_ce(array_ce),
        .array_we(array_we),
        .array_addr(array_addr),
        .array_fwd(array_fwd),
        .rd_bytes(rd_bytes[383:320]),
        .rd_marks(rd_marks[191:160]),
        .bist_mode(bist_mode),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_fail(bist_fail[11:10])
    );

    pdu_slice u_slice6 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(8'h00),
        .scan_out(),
        .slice_index(3'd6),
        .fill_valid(fill_accepted),
        .fill_data(fill_data[447:384]),
        .fill_start(fill_start),
        .la_in(la_out[895:784]),
        .la_out(la_out[783:672]),
        .carry_in(carry_out[1247:1040]),
        .carry_out(carry_out[1455:1248]),
        .bound_exit(bound_exit[223:192]),
        .bound_entry(bound_entry[83:72]),
        .unpack_marks(unpack_marks[223:192]),
        .unpack_sel(unpack_sel),
        .array_ce(array_ce),
        .array_we(array_we),
        .array_addr(array_addr),
        .array_fwd(array_fwd),
        .rd_bytes(rd_bytes[447:384]),
        .rd_marks(rd_marks[223:192]),
        .bist_mode(bist_mode),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_fail(bist_fail[13:12])
    );

    pdu_slice u_slice7 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(8'h00),
        .scan_out(),
        .slice_index(3'd7),
        .fill_valid(fill_accepted),
        .fill_data(fill_data[511:448]),
        .fill_start(fill_start),
        .la_in(112'b0),
        .la_out(la_out[895:784]),
        .carry_in(carry_out[1455:1248]),
        .carry_out(carry_out[1663:1456]),
        .bound_exit(bound_exit[255:224]),
        .bound_entry(bound_entry[95:84]),
        .unpack_marks(unpack_marks[255:224]),
        .unpack_sel(unpack_sel),
        .array_ce(array_ce),
        .array_we(array_we),
        .array_addr(array_addr),
        .array_fwd(array_fwd),
        .rd_bytes(rd_bytes[511:448]),
        .rd_marks(rd_marks[255:224]),
        .bist_mode(bist_mode),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_fail(bist_fail[15:14])
    );

    // fetch responses, loaded three edges after the request
    pdu_fetch_response u_fetch_response (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .response_valid(response_valid),
        .response_retry(response_retry),
        .response_zero(response_zero),
        .rd_bytes(rd_bytes),
        .rd_marks(rd_marks),
        .fetch_rsp_valid(fetch_rsp_valid),
        .fetch_rsp_retry(fetch_rsp_retry),
        .fetch_rsp_bytes(fetch_rsp_bytes),
        .fetch_rsp_marks(fetch_rsp_marks),
        .fetch_rsp_sel(fetch_rsp_sel)
    );

    // evictions: pack, then the spill buffer
    wire [7:0] line_index;
    wire line_zero;
    wire [63:0] line_check;

    pdu_pack u_pack (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .pack_enable(pack_enable),
        .read_valid(read_valid),
        .read_index(read_index),
        .read_zero(read_zero),
        .rd_bytes(rd_bytes),
        .rd_marks(rd_marks),
        .line_valid(pack_busy),
        .line_index(line_index),
        .line_zero(line_zero),
        .line_check(line_check)
    );

    pdu_spill_buffer u_spill_buffer (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .data_load(read_valid),
        .data(rd_bytes),
        .push(pack_busy),
        .push_index(line_index),
        .push_zero(line_zero),
        .push_check(line_check),
        .l2_spill_ready(l2_spill_ready),
        .l2_spill_valid(l2_spill_valid),
        .l2_spill_data(l2_spill_data),
        .l2_spill_check(l2_spill_check),
        .l2_spill_index(l2_spill_index),
        .credit_return(credit_return),
        .idle(spill_idle)
    );

endmodule
