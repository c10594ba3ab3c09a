# ====================================================================
# shire_tf_func.sdc
# Constraints with a reference pin that matches nothing
# ====================================================================

create_clock -name tex_clk -period 1000 [get_ports tex_clk]
set_propagated_clock [get_clocks tex_clk]

set_input_delay 400 -clock [get_clocks tex_clk] -reference_pin [get_pins {u_request.capture[0]$_DFF_P_/CLK}] \
    [get_ports req_valid]
set_output_delay 400 -clock [get_clocks tex_clk] -reference_pin [get_pins {req_ready_reg/CLK}] \
    [get_ports req_ready]
