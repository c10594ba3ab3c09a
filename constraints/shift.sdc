# ====================================================================
# shift.sdc
# Scan shift mode, texture clock at 100 MHz
# ====================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# Texture clock
# --------------------------------------------------------------------

create_clock -name tex_clk -period 10000 [get_ports tex_clk]
set_clock_uncertainty -setup 30 [get_clocks tex_clk]
set_clock_uncertainty -hold   8 [get_clocks tex_clk]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Case analysis: scan_en is held high for the whole shift, so every
# scan flop captures SI and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------
# Drivers, loads and derates
# --------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cells' OCV.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set outside [at_mean_arrival tex_clk]

# --------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min    0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min    0 $scan_outputs

# --------------------------------------------------------------------
# Functional ports
# --------------------------------------------------------------------

# The tester drives and strobes every other port at the same 40% of
# the shift period.
set functional_inputs  [get_ports {rst_n req_valid req_config req_x[*] req_y[*] req_z[*] req_tag[*] res_ready miss_ready fill_valid fill_data[*]}]
set functional_outputs [get_ports {req_ready res_valid res_value[*] res_tag[*] miss_valid miss_addr[*] fill_ready}]

set_input_delay  {*}$outside -max 4000 $functional_inputs
set_input_delay  {*}$outside -min    0 $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min    0 $functional_outputs
