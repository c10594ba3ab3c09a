# ------------------------------------------------------------------
# shire_tf.toml
# Sign-off configuration of the shire_tf level
# ------------------------------------------------------------------

include = "signoff/shire_tf.limits.toml"
design  = "design.json"

[files]
synth = "build/shire_tf/synth/shire_tf.v"
def   = "build/shire_tf/final/shire_tf.def"
gds   = "build/shire_tf/final/shire_tf.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The project's model writes a word whole, where the kit's ORs it in.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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
