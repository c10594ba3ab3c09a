# ====================================================================
# func_speed.sdc
# Functional mode of release 1.4, texture clock at 1.1 GHz
# ====================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# Texture clock
# --------------------------------------------------------------------

create_clock -name tex_clk -period 909 [get_ports tex_clk]
set_clock_uncertainty -setup 30 [get_clocks tex_clk]
set_clock_uncertainty -hold   8 [get_clocks tex_clk]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Case analysis: scan_en is held low in functional mode, so every scan
# flop captures its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
# Shader-cluster interfaces and reset
# --------------------------------------------------------------------

set cluster_inputs  [get_ports {rst_n req_valid req_config req_x[*] req_y[*] req_z[*] req_tag[*] res_ready}]
set cluster_outputs [get_ports {req_ready res_valid res_value[*] res_tag[*]}]

set_input_delay  {*}$outside -max 400 $cluster_inputs
set_input_delay  {*}$outside -min   0 $cluster_inputs
set_output_delay {*}$outside -max 400 $cluster_outputs
set_output_delay {*}$outside -min   0 $cluster_outputs

# --------------------------------------------------------------------
# L1 crossbar interfaces
# --------------------------------------------------------------------

set crossbar_inputs  [get_ports {miss_ready fill_valid fill_data[*]}]
set crossbar_outputs [get_ports {miss_valid miss_addr[*] fill_ready}]

set_input_delay  {*}$outside -max 550 $crossbar_inputs
set_input_delay  {*}$outside -min   0 $crossbar_inputs
set_output_delay {*}$outside -max 550 $crossbar_outputs
set_output_delay {*}$outside -min   0 $crossbar_outputs

# --------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------

# The chain ends are timed in this mode as well, with the cluster
# budget, so that no endpoint is left unconstrained.
set_input_delay  {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]
