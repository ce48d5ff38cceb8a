`timescale 1ns/1ps

module own_tap_test #(
  parameter real CLK_NS = 0.9434,
  parameter real TCK_NS = 20.0
) (
  input  bit   selected,
  input  logic clk,
  input  logic jtag_tck,
  input  logic jtag_tdo,
  output logic rst_n = 1'b1,
  output logic apb_presetn = 1'b1,
  output logic jtag_trst_n = 1'b1,
  output logic jtag_tms = 1'b1,
  output logic jtag_tdi = 1'b0
);

  localparam int MARCH_EDGES = 17931;
  localparam real TIMEOUT_NS = 200000.0;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // controller states, in the order of the paths below
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state;

  // check bookkeeping
  string names[$] = '{"idcode_reset", "idcode_tms_reset", "ir_capture", "bypass", "tdo_edge", "tdo_idle",
                      "mbist_ctrl", "mbist_status", "trst_mid_shift"};
  int compares[string];
  int errors[string];
  string broken = "";

  function automatic bit breaks(string name);
    return broken == name;
  endfunction

  function automatic void compare(string name, logic [63:0] seen, logic [63:0] expected, string what);
    compares[name]++;
    if (seen !== expected) begin
      errors[name]++;
      if (errors[name] <= 5)
        $display("TAP ERROR %s: %s is %h, expected %h at %0t", name, what, seen, expected, $realtime);
    end
  endfunction

  // controller image: reset by jtag_trst_n, then held in Test-Logic-Reset for two rising edges by the reset
  // synchronizer
  tap_state state = TEST_LOGIC_RESET;
  int hold = 2;
  bit watching = 1'b0;

  function automatic tap_state next(tap_state current, logic tms);
    case (current)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo_idle: the register that the falling edge loaded is 0 unless the controller was in a shift state then
  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
      hold <= 2;
    end else begin
      if (watching && state != SHIFT_DR && state != SHIFT_IR)
        compare("tdo_idle", jtag_tdo, breaks("tdo_idle") ? 1'b1 : 1'b0, $sformatf("jtag_tdo in %s", state.name()));
      if (hold > 0) begin
        hold <= hold - 1;
        state <= TEST_LOGIC_RESET;
      end else
        state <= next(state, jtag_tms);
    end
  end

  // tdo_edge: jtag_tdo changes only at a falling edge of jtag_tck or as jtag_trst_n falls
  realtime fall_time = -1.0;
  realtime rise_time = -1.0;
  realtime reset_time = -1.0;

  always @(negedge jtag_tck) fall_time = $realtime;
  always @(posedge jtag_tck) rise_time = $realtime;
  always @(negedge jtag_trst_n) reset_time = $realtime;

  always @(jtag_tdo) begin
    if (watching) begin
      if (breaks("tdo_edge"))
        compare("tdo_edge", $realtime == rise_time, 1'b1, "change at a rising edge");
      else
        compare("tdo_edge", $realtime == fall_time || $realtime == reset_time, 1'b1,
                "change at a falling edge or at the reset");
    end
  end

  // TMS and TDI change on the falling edge, TDO is taken at the rising one
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic steps(input string path, input logic tdi);
    logic ignored;
    for (int i = 0; i < path.len(); i++)
      step(path[i] == "1", tdi, ignored);
  endtask

  task automatic to_idle();
    steps("111110", 1'b0);
  endtask

  // from Run-Test/Idle through Shift, bits least significant first, to Run-Test/Idle
  task automatic scan(input bit instruction, input logic [63:0] data, input int bits, output logic [63:0] shifted);
    logic tdo;
    steps(instruction ? "1100" : "100", 1'b0);
    shifted = '0;
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1, data[i], tdo);
      shifted[i] = tdo;
    end
    steps("10", 1'b0);
  endtask

  // every instruction load also checks the capture value
  task automatic load(input logic [3:0] code);
    logic [63:0] shifted;
    scan(1'b1, {60'd0, code}, 4, shifted);
    compare("ir_capture", shifted[3:0], breaks("ir_capture") ? IR_CAPTURE ^ 4'b0010 : IR_CAPTURE,
            $sformatf("capture before loading %b", code));
  endtask

  logic [31:0] idcode_value = 32'h3C0D0001;
  logic [31:0] idcode_expected;

  // 32 bits of IDCODE, then the first TDI bits: the register is exactly 32 bits long
  task automatic read_idcode(input string name, input string what);
    logic [63:0] shifted;
    logic [7:0] tail = 8'hB4;
    scan(1'b0, {56'd0, tail}, 40, shifted);
    compare(name, shifted[39:0], {tail, breaks(name) ? idcode_expected ^ 32'h10 : idcode_expected}, what);
  endtask

  logic [20:0] status;
  logic [20:0] record;

  task automatic read_status();
    logic [63:0] shifted;
    scan(1'b0, '0, 21, shifted);
    status = shifted[20:0];
  endtask

  // MBIST_CTRL: shift in the new start level, check the captured one
  task automatic start_level(input logic level, input logic expected, input string what);
    logic [63:0] shifted;
    load(MBIST_CTRL);
    scan(1'b0, {63'd0, level}, 1, shifted);
    compare("mbist_ctrl", shifted[0], breaks("mbist_ctrl") ? ~expected : expected, what);
  endtask

  // poll from the start until done: busy and nothing else while the run lasts, done with the record at its end
  task automatic march(input realtime started, input string what);
    int polls = 0;
    int busy_polls = 0;
    load(MBIST_STATUS);
    do begin
      read_status();
      polls++;
      if (!status[1]) begin
        compare("mbist_status", status, 21'b1, $sformatf("status while %s runs", what));
        busy_polls++;
      end
    end while (!status[1] && $realtime < TIMEOUT_NS);
    compare("mbist_ctrl", busy_polls > 0, 1'b1, $sformatf("busy seen after the start of %s", what));
    compare("mbist_status", status, breaks("mbist_status") ? record ^ 21'h8 : record, $sformatf("status after %s", what));
    compare("mbist_status", $realtime - started >= MARCH_EDGES * CLK_NS, 1'b1,
            $sformatf("%s no shorter than %0d core edges", what, MARCH_EDGES));
    $display("TAP MARCH %s: status %h after %0d polls, %0.0f ns from the start", what, status, polls,
             $realtime - started);
  endtask

  // jtag_trst_n after a falling edge that has set jtag_tdo to 1; it clears jtag_tdo with no edge of jtag_tck
  task automatic reset_in_shift(input string what);
    int guard = 0;
    do begin
      @(negedge jtag_tck);
      jtag_tms = 1'b0;
      jtag_tdi = 1'b1;
      #(TCK_NS / 8);
      guard++;
    end while (jtag_tdo !== 1'b1 && guard < 8);
    compare("trst_mid_shift", jtag_tdo, 1'b1, $sformatf("jtag_tdo before the reset in %s", what));
    jtag_trst_n = 1'b0;
    #(TCK_NS / 8);
    compare("trst_mid_shift", jtag_tdo, breaks("trst_mid_shift") ? 1'b1 : 1'b0,
            $sformatf("jtag_tdo after the reset in %s", what));
    #(2 * TCK_NS);
  endtask

  // Release after a falling edge, with path[0] at the first rising edge T1. The controller stays in
  // Test-Logic-Reset through T2, so path must end in Shift-DR only when that hold is exactly two edges.
  task automatic release_reset(input string path);
    @(negedge jtag_tck);
    #(TCK_NS / 8);
    jtag_trst_n = 1'b1;
    jtag_tms = path[0] == "1";
    @(posedge jtag_tck);
    steps(path.substr(1, path.len() - 1), 1'b0);
  endtask

  task automatic shift_idcode_after_release(input string what);
    logic [63:0] shifted;
    logic tdo;
    for (int i = 0; i < 32; i++) begin
      step(i == 31, 1'b0, tdo);
      shifted[i] = tdo;
    end
    steps("10", 1'b0);
    compare("trst_mid_shift", shifted[31:0], idcode_expected, $sformatf("IDCODE shifted after %s", what));
  endtask

  // paths from Run-Test/Idle to each state with TDI at 1, so that an Update-IR on the way loads BYPASS
  string paths[16] = '{"111", "", "1", "10", "100", "101", "1010", "10101", "1011",
                       "11", "110", "1100", "11000001", "110000010", "11000001001", "110000011"};

  realtime started;
  int macro = 0;
  int address = 0;
  int element = 0;
  int background = 0;
  int fail = 0;
  bit passed;

  initial begin
    logic [63:0] shifted;
    logic [63:0] pattern;
    logic [31:0] idcode_plusarg;
    tap_state origin;

    wait (selected);
    void'($value$plusargs("break=%s", broken));
    if ($value$plusargs("idcode=%h", idcode_plusarg))
      idcode_expected = idcode_plusarg;
    else
      idcode_expected = idcode_value;
    void'($value$plusargs("expect_fail=%d", fail));
    void'($value$plusargs("expect_macro=%d", macro));
    void'($value$plusargs("expect_address=%d", address));
    void'($value$plusargs("expect_element=%d", element));
    void'($value$plusargs("expect_background=%d", background));
    record = fail ? {background[2:0], element[2:0], address[7:0], macro[3:0], 3'b110} : 21'b010;
    foreach (names[i]) begin
      compares[names[i]] = 0;
      errors[names[i]] = 0;
    end

    // all resets from unknown, then the TAP alone from jtag_trst_n
    rst_n = 1'bx;
    apb_presetn = 1'bx;
    jtag_trst_n = 1'bx;
    #(0.1);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    #(3 * TCK_NS);
    apb_presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(CLK_NS / 4) rst_n = 1'b1;
    watching = 1'b1;
    release_reset("0000");

    // idcode_reset: selected by the reset, read without an instruction load
    read_idcode("idcode_reset", "IDCODE after jtag_trst_n");

    // idcode_tms_reset: five rising edges with TMS high from every state
    for (int target = 0; target < 16; target++) begin
      load(BYPASS);
      origin = tap_state'(target);
      steps(paths[target], 1'b1);
      #(TCK_NS / 4);
      compare("idcode_tms_reset", state, origin, "bench state before the five edges");
      steps("11111", 1'b1);
      steps("0", 1'b0);
      read_idcode("idcode_tms_reset", $sformatf("IDCODE after five edges from %s", origin.name()));
    end

    // ir_capture: the capture value, then exactly 4 bits to TDI
    scan(1'b1, 64'hF6, 8, shifted);
    compare("ir_capture", shifted[7:0], {4'b0110, breaks("ir_capture") ? IR_CAPTURE ^ 4'b0010 : IR_CAPTURE},
            "8 bits through the instruction register");

    // bypass: BYPASS and every code not listed give a one-bit delay that captures 0
    pattern = 64'h1_9E37_79B9;
    for (int code = 0; code < 16; code++) begin
      if (code == IDCODE || code == MBIST_CTRL || code == MBIST_STATUS)
        continue;
      load(code[3:0]);
      scan(1'b0, pattern, 33, shifted);
      compare("bypass", shifted[32:0], {pattern[31:0], breaks("bypass") ? 1'b1 : 1'b0},
              $sformatf("33 bits through code %b", code[3:0]));
    end

    // mbist_status before any run
    load(MBIST_STATUS);
    read_status();
    compare("mbist_status", status, 21'b0, "status before the first run");

    // mbist_ctrl: the start level after reset, a start, a level left high, then 0 and 1 again
    start_level(1'b0, 1'b0, "start level after reset");
    start_level(1'b1, 1'b0, "start level before the start");
    started = $realtime;
    march(started, "the first run");
    start_level(1'b1, 1'b1, "start level after the first run");
    repeat (200) @(posedge jtag_tck);
    load(MBIST_STATUS);
    read_status();
    compare("mbist_ctrl", status, record, "status 4 us after writing 1 over 1, no second run");
    start_level(1'b0, 1'b1, "start level before writing 0");
    start_level(1'b1, 1'b0, "start level before the second start");
    started = $realtime;
    march(started, "the second run");

    // trst_mid_shift: in Shift-DR of MBIST_CTRL with the start level high, then in Shift-IR
    start_level(1'b1, 1'b1, "start level before the reset in Shift-DR");
    steps("100", 1'b1);
    reset_in_shift("Shift-DR");
    release_reset("0010100");
    shift_idcode_after_release("jtag_trst_n in Shift-DR, released with TMS 0010100");
    load(MBIST_CTRL);
    scan(1'b0, '0, 1, shifted);
    compare("trst_mid_shift", shifted[0], 1'b0, "start level after jtag_trst_n");
    steps("1100", 1'b1);
    reset_in_shift("Shift-IR");
    release_reset("000100");
    shift_idcode_after_release("jtag_trst_n in Shift-IR, released with TMS 000100");

    // results, each check with at least one compare
    passed = 1'b1;
    foreach (names[i]) begin
      if (compares[names[i]] == 0 || errors[names[i]] != 0)
        passed = 1'b0;
      $display("TAP CHECK %s: %s, %0d errors in %0d compares", names[i],
               compares[names[i]] != 0 && errors[names[i]] == 0 ? "pass" : "FAIL", errors[names[i]],
               compares[names[i]]);
    end
    if (passed)
      $display("TAP PASS");
    else
      $display("TAP FAIL");
    $finish;
  end

endmodule
