# ====================================================================
# border_logic.sdc
# Budgets of the added gates between release 1.0 registers
# ====================================================================

# Times in ps. The virtual clock stands for tex_clk, whose insertion
# delay cancels between the release 1.0 registers at both ends.
create_clock -name tex_clk -period 1000
set_clock_uncertainty 30 [get_clocks tex_clk]

# Register outputs, after clock to output. The request queue's clock
# arrives up to 60 ps after the gated clock of the weight generator's
# first stage, which takes the outside flag, and the added gates spread
# over about 40 um between the queue and the weight generator.
set_input_delay 300 -clock tex_clk [all_inputs]

# The fractions pass the head record's select and a buffer first.
set_input_delay 500 -clock tex_clk [get_ports fractions*]

# The z tree weight leaves its multiplier with about 40 ps to spare.
set_input_delay 880 -clock tex_clk [get_ports g1_in*]

# Register inputs, setup
set_output_delay 40 -clock tex_clk [all_outputs]

# Each input is a release 1.0 net with loads of its own.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 2 [all_outputs]
set_max_fanout 10 [current_design]
set_max_transition 60 [current_design]
