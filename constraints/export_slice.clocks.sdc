# export_slice clocks, shared by the modes

# Times are in ps and loads in fF, the units of the ASAP7 cell libraries.

# Core clock
# Plain rising-edge clock of 50% duty on its port (Clock definition: the
# create_clock command, sections 3.1 to 3.3).
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Inject clock
create_clock -name clk_inj -period $clk_inj_period [get_ports clk_inj]
set_clock_uncertainty -setup 38 [get_clocks clk_inj]
set_clock_uncertainty -hold 10 [get_clocks clk_inj]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so their arcs carry 10%.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Export queue crossing
# clk_core and clk_inj are asynchronous and meet only inside the export queue
# (Gray pointers, descriptor FIFO, inject reset synchronizer). Each way is
# bounded to the shorter period, so the bits of a pointer and the descriptor
# behind it settle within one cycle of either clock. Hold has no meaning
# between unrelated edges and is dropped. No clock groups, which would remove
# the bound.
set crossing_bound [expr {min($clk_core_period, $clk_inj_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_inj]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_inj] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_inj]
set_false_path -hold -from [get_clocks clk_inj] -to [get_clocks clk_core]
