# flow_exporter clocks, shared by the modes

# Times are in ps and loads in fF, the units of the ASAP7 cell libraries.

# Core clock
# Plain rising-edge clock of 50% duty on its port (Clock definition: the
# create_clock command, sections 3.1 to 3.3). The slices' clock pins hang on
# the top's trees with no divider or gate in between, so no generated clock
# is defined for them (Generated clock constraints, section 4.1).
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Inject clock
create_clock -name clk_inj -period $clk_inj_period [get_ports clk_inj]
set_clock_uncertainty -setup 38 [get_clocks clk_inj]
set_clock_uncertainty -hold 10 [get_clocks clk_inj]

# On-chip variation
# The slices' views are made per corner, so they carry the cells' 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
