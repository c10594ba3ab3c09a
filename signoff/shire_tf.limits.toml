# ------------------------------------------------------------------
# shire_tf.limits.toml
# Specification limits of the shire_tf level
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling, twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # power on M8 and M9

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Texture clock, functional mode
[[timing.clock]]
name           = ["tex_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Same pin in scan shift
[[timing.clock]]
name           = ["tex_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Shader-cluster interfaces and the cluster's synchronous reset
[[timing.port]]
name      = ["req_*", "res_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# L1 crossbar interfaces
[[timing.port]]
name      = ["miss_*", "fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Scan ports, where the functional constraints time them
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
optional  = true

# Every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Drivers and loads in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Sustained ray-marching workload
[[goal]]
figure = "bench_clocks_per_sample"
max    = 6.0

# Outline fixed at RTL freeze, 207.36 x 138.24 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 28666
