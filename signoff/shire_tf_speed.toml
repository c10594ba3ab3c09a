# ------------------------------------------------------------------
# shire_tf_speed.toml
# Sign-off of release 1.4, the 1.1 GHz speed grade
# ------------------------------------------------------------------

include = "signoff/shire_tf.limits.toml"
design  = "eco/speed/design.json"

# The layout folder; the measurement of release 1.4 times release
# 1.3's final layout at the new clock with -D layout=build/clock_power.
[vars]
layout = "build/speed"

# Release 1.4 is a new layout of release 1.2's RTL, so the RTL and the
# function checks are release 1.2's, with the bench run at 0.909 ns.
[files]
synth = "$layout/synth/shire_tf.v"
def   = "$layout/final/shire_tf.def"
gds   = "$layout/final/shire_tf.gds"

# The block drops into the cluster in place of release 1.3: its ports,
# pins, pin order and outline are release 1.3's.
[frozen]
start = "build/clock_power/final/shire_tf.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# The faster bin's clock, 909 ps at SS
[[goal]]
figure = "period_ns"
max    = 0.909

# At most one clock added to release 1.2's 24 for an aligned resident
# sample, one clock of the scoreboard's 26 kept in hand
[[goal]]
figure = "bench_latency_clocks"
max    = 25

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_speed.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The project's model writes a word whole, where the kit's ORs it in.
[[macro]]
name  = "fakeram_256x64"
model = ["build/sram_gate/src/tb/models/tf_probe.sv", "build/sram_gate/src/tb/models/fakeram_256x64.v"]

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["miss_addr[0]", "miss_addr[1]", "miss_addr[2]", "miss_addr[3]", "miss_addr[4]",
          "miss_addr[5]", "miss_addr[6]", "miss_addr[7]", "miss_addr[8]", "miss_addr[9]"]
reason = "bricks are 1 KiB tiles at a 1 KiB-aligned base (interface specification, section 3), so the ten low bits of the miss address are always zero"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the 16 chains are stitched by location after the first global placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Full load is the sustained workload. The idle window after it is
# measured by the project's own power script.
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# The specification's 2 mW for an SRAM reading every clock is 2 pJ a
# read at 1.0 GHz, so 2.2 mW at 1.1 GHz is added to each macro on top
# of what the workload gives. The project's SRAM power check reads
# this figure from here.
macro_mw.fakeram_256x64 = 2.2

# Feed points on the M9 straps under the chip's bump pads, one point
# every 4 um along each strap that a pad covers.
# 4 x 3 bumps a rail, 16 um pads at a 50 um pitch, written by flow/bump_sources.py
sources.VDD = [
    ["M9", 20.660, 13.120], ["M9", 20.660, 17.120], ["M9", 20.660, 21.120], ["M9", 20.660, 25.120],
    ["M9", 9.860, 13.120], ["M9", 9.860, 17.120], ["M9", 9.860, 21.120], ["M9", 9.860, 25.120],
    ["M9", 20.660, 63.120], ["M9", 20.660, 67.120], ["M9", 20.660, 71.120], ["M9", 20.660, 75.120],
    ["M9", 9.860, 63.120], ["M9", 9.860, 67.120], ["M9", 9.860, 71.120], ["M9", 9.860, 75.120],
    ["M9", 20.660, 113.120], ["M9", 20.660, 117.120], ["M9", 20.660, 121.120], ["M9", 20.660, 125.120],
    ["M9", 9.860, 113.120], ["M9", 9.860, 117.120], ["M9", 9.860, 121.120], ["M9", 9.860, 125.120],
    ["M9", 74.660, 13.120], ["M9", 74.660, 17.120], ["M9", 74.660, 21.120], ["M9", 74.660, 25.120],
    ["M9", 63.860, 13.120], ["M9", 63.860, 17.120], ["M9", 63.860, 21.120], ["M9", 63.860, 25.120],
    ["M9", 74.660, 63.120], ["M9", 74.660, 67.120], ["M9", 74.660, 71.120], ["M9", 74.660, 75.120],
    ["M9", 63.860, 63.120], ["M9", 63.860, 67.120], ["M9", 63.860, 71.120], ["M9", 63.860, 75.120],
    ["M9", 74.660, 113.120], ["M9", 74.660, 117.120], ["M9", 74.660, 121.120], ["M9", 74.660, 125.120],
    ["M9", 63.860, 113.120], ["M9", 63.860, 117.120], ["M9", 63.860, 121.120], ["M9", 63.860, 125.120],
    ["M9", 117.860, 13.120], ["M9", 117.860, 17.120], ["M9", 117.860, 21.120], ["M9", 117.860, 25.120],
    ["M9", 117.860, 63.120], ["M9", 117.860, 67.120], ["M9", 117.860, 71.120], ["M9", 117.860, 75.120],
    ["M9", 117.860, 113.120], ["M9", 117.860, 117.120], ["M9", 117.860, 121.120], ["M9", 117.860, 125.120],
    ["M9", 171.860, 13.120], ["M9", 171.860, 17.120], ["M9", 171.860, 21.120], ["M9", 171.860, 25.120],
    ["M9", 161.060, 13.120], ["M9", 161.060, 17.120], ["M9", 161.060, 21.120], ["M9", 161.060, 25.120],
    ["M9", 171.860, 63.120], ["M9", 171.860, 67.120], ["M9", 171.860, 71.120], ["M9", 171.860, 75.120],
    ["M9", 161.060, 63.120], ["M9", 161.060, 67.120], ["M9", 161.060, 71.120], ["M9", 161.060, 75.120],
    ["M9", 171.860, 113.120], ["M9", 171.860, 117.120], ["M9", 171.860, 121.120], ["M9", 171.860, 125.120],
    ["M9", 161.060, 113.120], ["M9", 161.060, 117.120], ["M9", 161.060, 121.120], ["M9", 161.060, 125.120],
]
sources.VSS = [
    ["M9", 47.660, 13.120], ["M9", 47.660, 17.120], ["M9", 47.660, 21.120], ["M9", 47.660, 25.120],
    ["M9", 36.860, 13.120], ["M9", 36.860, 17.120], ["M9", 36.860, 21.120], ["M9", 36.860, 25.120],
    ["M9", 47.660, 63.120], ["M9", 47.660, 67.120], ["M9", 47.660, 71.120], ["M9", 47.660, 75.120],
    ["M9", 36.860, 63.120], ["M9", 36.860, 67.120], ["M9", 36.860, 71.120], ["M9", 36.860, 75.120],
    ["M9", 47.660, 113.120], ["M9", 47.660, 117.120], ["M9", 47.660, 121.120], ["M9", 47.660, 125.120],
    ["M9", 36.860, 113.120], ["M9", 36.860, 117.120], ["M9", 36.860, 121.120], ["M9", 36.860, 125.120],
    ["M9", 90.860, 13.120], ["M9", 90.860, 17.120], ["M9", 90.860, 21.120], ["M9", 90.860, 25.120],
    ["M9", 90.860, 63.120], ["M9", 90.860, 67.120], ["M9", 90.860, 71.120], ["M9", 90.860, 75.120],
    ["M9", 90.860, 113.120], ["M9", 90.860, 117.120], ["M9", 90.860, 121.120], ["M9", 90.860, 125.120],
    ["M9", 144.860, 13.120], ["M9", 144.860, 17.120], ["M9", 144.860, 21.120], ["M9", 144.860, 25.120],
    ["M9", 134.060, 13.120], ["M9", 134.060, 17.120], ["M9", 134.060, 21.120], ["M9", 134.060, 25.120],
    ["M9", 144.860, 63.120], ["M9", 144.860, 67.120], ["M9", 144.860, 71.120], ["M9", 144.860, 75.120],
    ["M9", 134.060, 63.120], ["M9", 134.060, 67.120], ["M9", 134.060, 71.120], ["M9", 134.060, 75.120],
    ["M9", 144.860, 113.120], ["M9", 144.860, 117.120], ["M9", 144.860, 121.120], ["M9", 144.860, 125.120],
    ["M9", 134.060, 113.120], ["M9", 134.060, 117.120], ["M9", 134.060, 121.120], ["M9", 134.060, 125.120],
    ["M9", 198.860, 13.120], ["M9", 198.860, 17.120], ["M9", 198.860, 21.120], ["M9", 198.860, 25.120],
    ["M9", 188.060, 13.120], ["M9", 188.060, 17.120], ["M9", 188.060, 21.120], ["M9", 188.060, 25.120],
    ["M9", 198.860, 63.120], ["M9", 198.860, 67.120], ["M9", 198.860, 71.120], ["M9", 198.860, 75.120],
    ["M9", 188.060, 63.120], ["M9", 188.060, 67.120], ["M9", 188.060, 71.120], ["M9", 188.060, 75.120],
    ["M9", 198.860, 113.120], ["M9", 198.860, 117.120], ["M9", 198.860, 121.120], ["M9", 198.860, 125.120],
    ["M9", 188.060, 113.120], ["M9", 188.060, 117.120], ["M9", 188.060, 121.120], ["M9", 188.060, 125.120],
]

