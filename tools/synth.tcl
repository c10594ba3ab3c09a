# ====================================================================
# synth.tcl
# Synthesis of shire_tf with gatesyn
# ====================================================================

# Arguments: output folder, RTL file list, SDC, thread count.
lassign $argv out_dir file_list sdc_file threads

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

# LVT comes first, so it sets the units and gives the flops, clock
# gates and clock buffers. The SRAM's Liberty is in ns and goes last.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
flow_source $platform_dir/setRC.tcl

# --------------------------------------------------------------------
# Cell choice
# --------------------------------------------------------------------

# DFFHQx4 has no scan twin, and every flop is swapped for an LVT SDFH
# after the floorplan, so flops and latches come from LVT alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DH*_ASAP7_75t_R DH*_ASAP7_75t_SL DL*_ASAP7_75t_R DL*_ASAP7_75t_SL}
set_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL ICG*DC_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# --------------------------------------------------------------------
# Registers and clock gates
# --------------------------------------------------------------------

# Registers keep their names and are neither joined nor dropped, so the
# sign-off RTL check pairs them, and the outline counts every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4
set_reset_inputs rst_n
set_thread_count $threads

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

set sources {}
set includes {}
set list_dir [file dirname $file_list]
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder] || [regexp {^-I(.*)$} $line -> folder]} {
        lappend includes -include [string trim $folder]
        continue
    }
    lappend sources $line
}
read_rtl -top shire_tf {*}$includes {*}$sources
link_design shire_tf
read_sdc -read_dir /opt/signoff $sdc_file

# --------------------------------------------------------------------
# Build and reports
# --------------------------------------------------------------------

file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat $out_dir/shire_tf.v

report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_results > $out_dir/results.rpt
