# Netlist of a scanned database for the shift run, without physical cells (openroad)

read_db $::env(SCAN_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
