# ====================================================================
# pdn.tcl
# Power grid from M1 rails to M8 and M9 straps
# ====================================================================

# --------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.3
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.3

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 reaches M5 through a via stack, whose M6 and M7 pads must miss the
# M6 straps of the other net: the M8 straps lie midway between the M6
# straps. Default via arrays in the stack break V6 spacing, and those
# between M8 and M9 break the GDS check, so both get a wider cut pitch.
# A stack is held to six rows of cuts, because its M6 pad would
# otherwise span the whole M8 strap, beyond the 0.64 um that M6 may be
# wide, and its V7 array would outgrow the M7 pad below it.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------

# The macros' supply pins are horizontal M4 bars across the whole
# macro. Dense M5 straps over every column meet them and reach the M6
# and M8 straps of the core grid above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
