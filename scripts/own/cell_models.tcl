yosys -import

foreach library $::env(CELL_LIBERTY) {
  read_liberty -ignore_miss_func -nooverwrite $library
}

# latches take the models in own_cells.sv. Clock gates have no function in Liberty and are left out already.
delete DLL* DHL*

write_verilog -noattr $::env(CELL_MODELS)
