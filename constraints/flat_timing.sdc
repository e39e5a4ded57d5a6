# flow_exporter with the slices' netlists in place, for flat timing only

if {![info exists flat_grade_sdc]} {
    set flat_grade_sdc flow_exporter.func.sdc
}
source [file dirname [info script]]/$flat_grade_sdc

# Slice constraints that the top's own do not cover
# These repeat the slice's memory derates and the bound on its export queue
# crossing, so the flat run times the slices as their own sign-off does.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

set crossing_bound [expr {min($clk_core_period, $clk_inj_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_inj]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_inj] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_inj]
set_false_path -hold -from [get_clocks clk_inj] -to [get_clocks clk_core]
