# Simulation models of the ASAP7 cells, made from the platform's Liberty (yosys -c)

yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(SCAN_CELLS)

# Function alone matters here, so the typical views serve for every Vt.
set clock_gates {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] {
      read_liberty -ignore_miss_func -ignore_miss_dir $lib
    }
  }
  set seq [open [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_2*.lib]]
  foreach {match name} [regexp -all -inline {cell \((ICG[A-Za-z0-9_]+)\)} [read $seq]] {
    lappend clock_gates $name
  }
  close $seq
}
if {[llength $clock_gates] == 0} {
  error "cell models: no clock gates found in the Liberty"
}

write_verilog -noattr $output

# Liberty gives the clock gates no function, so they get a latch model.
set models [open $output a]
foreach name $clock_gates {
  puts $models "
module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(*)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule"
}
close $models
puts "cell models: [llength $clock_gates] clock gates, written to $output"
