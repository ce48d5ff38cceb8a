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

  string kind = "";
  int address = 0;
  int aggressor = 0;
  int bit_index = 0;
  bit value = 1'b0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // the fault sits in the one instance whose path contains +fault_path. A write otherwise replaces the word and a
  // read returns the old one, as in the project's own models.
  initial begin
    string path;
    int number;
    if ($value$plusargs("fault_path=%s", path) && contains($sformatf("%m"), path)) begin
      void'($value$plusargs("fault_kind=%s", kind));
      void'($value$plusargs("fault_address=%d", address));
      void'($value$plusargs("fault_aggressor=%d", aggressor));
      void'($value$plusargs("fault_bit=%d", bit_index));
      if ($value$plusargs("fault_value=%d", number))
        value = number[0];
      if (kind != "stuck" && kind != "transition" && kind != "coupling")
        $fatal(1, "fault: +fault_kind=%s is none of stuck, transition, coupling", kind);
      if (bit_index < 0 || bit_index >= WIDTH)
        $fatal(1, "fault: +fault_bit=%0d is outside the word of %0d bits", bit_index, WIDTH);
      $display("FAULT %s in %m: address %0d, bit %0d, value %0d, aggressor %0d", kind, address, bit_index, value,
               aggressor);
    end
  end

  function automatic logic [WIDTH-1:0] stored(logic [7:0] at, logic [WIDTH-1:0] old, logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] word = data;
    if (kind == "stuck" && at == address)
      word[bit_index] = value;
    if (kind == "transition" && at == address && old[bit_index] != value)
      word[bit_index] = old[bit_index];
    return word;
  endfunction

  function automatic logic [WIDTH-1:0] read(logic [7:0] at);
    logic [WIDTH-1:0] word = memory[at];
    if (kind == "stuck" && at == address)
      word[bit_index] = value;
    return word;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read(addr_in);
      if (we_in) begin
        memory[addr_in] <= stored(addr_in, memory[addr_in], wd_in);
        // idempotent coupling: a change of the aggressor's bit to the fault value sets the victim's bit to it
        if (kind == "coupling" && addr_in == aggressor && memory[addr_in][bit_index] != value
            && wd_in[bit_index] == value)
          memory[address][bit_index] <= value;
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
