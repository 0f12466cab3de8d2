# Netlist of a database for gate simulation

read_db $::env(GATE_ODB)

# Leave out taps, fill and decaps, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(GATE_OUT)
puts "write_netlist: $::env(GATE_OUT) from $::env(GATE_ODB)"
