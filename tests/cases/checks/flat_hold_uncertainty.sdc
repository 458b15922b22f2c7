# Bad constraints for the flat timing check: 300 ps of hold uncertainty on clk
# fails hold on every path, those across the partition ports too.
source constraints/ipr_top.sdc
set_clock_uncertainty -hold 300 [get_clocks clk]
