# ====================================================================
# odb_to_def.tcl
# Writes a layout database out as DEF
# ====================================================================

read_db $::env(CHECK_ODB)
write_def $::env(CHECK_DEF)
