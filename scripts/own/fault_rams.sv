/* verilator lint_off DECLFILENAME */

module own_fault_ram #(
  parameter int WIDTH = 64
) (
  output logic [WIDTH-1:0] rd_out,
  input        [7:0]       addr_in,
  input                    we_in,
  input        [WIDTH-1:0] wd_in,
  input                    clk,
  input                    ce_in
);

  logic [WIDTH-1:0] memory [0:255];

  bit faulty = 1'b0;
  string kind = "";
  int victim = 0;
  int victim_bit = 0;
  bit value = 1'b0;
  int aggressor = 0;
  int aggressor_bit = 0;
  bit trigger = 1'b1;
  bit power_up = 1'b0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic bit known(string name);
    return name == "stuck" || name == "transition" || name == "inversion" || name == "idempotent"
           || name == "state" || name == "bridge_and" || name == "bridge_or";
  endfunction

  // state coupling: the victim takes the fault value whenever the aggressor holds the trigger value
  function automatic void force_state();
    if (kind == "state" && memory[aggressor[7:0]][aggressor_bit] == trigger)
      memory[victim[7:0]][victim_bit] = value;
  endfunction

  // The fault sits in the one instance whose path contains +fault_path. The aggressor defaults to the victim's word
  // and bit, and the faulty macro powers up with every cell at +fault_power_up (0), so that the first detection
  // does not rest on a random power-up state. Good macros power up at random.
  initial begin
    string path;
    int number;
    if ($value$plusargs("fault_path=%s", path) && contains($sformatf("%m"), path)) begin
      faulty = 1'b1;
      void'($value$plusargs("fault_kind=%s", kind));
      void'($value$plusargs("fault_address=%d", victim));
      void'($value$plusargs("fault_bit=%d", victim_bit));
      aggressor = victim;
      aggressor_bit = victim_bit;
      void'($value$plusargs("fault_aggressor=%d", aggressor));
      void'($value$plusargs("fault_aggressor_bit=%d", aggressor_bit));
      if ($value$plusargs("fault_value=%d", number))
        value = number[0];
      if ($value$plusargs("fault_trigger=%d", number))
        trigger = number[0];
      if ($value$plusargs("fault_power_up=%d", number))
        power_up = number[0];
      if (!known(kind))
        $fatal(1, "fault: +fault_kind=%s is none of stuck, transition, inversion, idempotent, state, bridge_and, bridge_or",
               kind);
      if (victim_bit < 0 || victim_bit >= WIDTH || aggressor_bit < 0 || aggressor_bit >= WIDTH)
        $fatal(1, "fault: bit %0d or %0d is outside the word of %0d bits", victim_bit, aggressor_bit, WIDTH);
      if (victim < 0 || victim > 255 || aggressor < 0 || aggressor > 255)
        $fatal(1, "fault: address %0d or %0d is outside 0 to 255", victim, aggressor);
      if ((kind == "bridge_and" || kind == "bridge_or") && (aggressor != victim || aggressor_bit == victim_bit))
        $fatal(1, "fault: a bridge joins two bits of one word");
      for (int i = 0; i < 256; i++)
        memory[i] = {WIDTH{power_up}};
      force_state();
      $display("FAULT %s in %m: victim %0d bit %0d, value %0d, aggressor %0d bit %0d, trigger %0d, power-up %0d",
               kind, victim, victim_bit, value, aggressor, aggressor_bit, trigger, power_up);
    end
  end

  // stuck, transition and bridge faults act on the word as it is written
  function automatic logic [WIDTH-1:0] stored(logic [7:0] at, logic [WIDTH-1:0] old, logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] word = data;
    logic joined;
    if (at == victim[7:0]) begin
      if (kind == "stuck")
        word[victim_bit] = value;
      if (kind == "transition" && old[victim_bit] != value)
        word[victim_bit] = old[victim_bit];
      if (kind == "bridge_and" || kind == "bridge_or") begin
        joined = kind == "bridge_and" ? data[victim_bit] & data[aggressor_bit] : data[victim_bit] | data[aggressor_bit];
        word[victim_bit] = joined;
        word[aggressor_bit] = joined;
      end
    end
    return word;
  endfunction

  function automatic logic [WIDTH-1:0] read(logic [7:0] at);
    logic [WIDTH-1:0] word = memory[at];
    if (kind == "stuck" && at == victim[7:0])
      word[victim_bit] = value;
    return word;
  endfunction

  // A write that changes the aggressor bit to the trigger value inverts the victim bit (inversion) or sets it to the
  // fault value (idempotent). A victim in the aggressor's own word is disturbed only when the same write leaves it
  // unchanged, because a bit that the write changes follows the write.
  function automatic void couple(logic [7:0] at, logic [WIDTH-1:0] old, logic [WIDTH-1:0] data);
    bit disturbed;
    if ((kind == "inversion" || kind == "idempotent") && at == aggressor[7:0] && old[aggressor_bit] != trigger
        && data[aggressor_bit] == trigger) begin
      disturbed = at != victim[7:0] || old[victim_bit] == data[victim_bit];
      if (disturbed)
        memory[victim[7:0]][victim_bit] = kind == "inversion" ? ~memory[victim[7:0]][victim_bit] : value;
    end
  endfunction

  // a write replaces the word and the read port returns the old one, as in the project's own models
  always @(posedge clk) begin
    logic [WIDTH-1:0] old;
    if (ce_in) begin
      if (!faulty) begin
        rd_out <= memory[addr_in];
        if (we_in)
          memory[addr_in] = wd_in;
      end else begin
        old = memory[addr_in];
        rd_out <= read(addr_in);
        if (we_in) begin
          memory[addr_in] = stored(addr_in, old, wd_in);
          couple(addr_in, old, wd_in);
          force_state();
        end
      end
    end
  end

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  own_fault_ram #(.WIDTH(64)) ram (.*);

endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);

  own_fault_ram #(.WIDTH(32)) ram (.*);

endmodule
