# Bad constraints for the clock skew check: the cells of u_pipe0 are timed
# at three times their delay on the clock path, so its flops are clocked
# far later than the top's.
source constraints/ipr_top.sdc
set_timing_derate -clock -early 3.0 -cell_delay [get_cells u_pipe0/*]
set_timing_derate -clock -late 3.0 -cell_delay [get_cells u_pipe0/*]
