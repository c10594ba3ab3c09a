# ====================================================================
# route.tcl
# Routing of the nets that the SRAM clock gates touch
# ====================================================================

read_db $::env(SG_PLACED)
set_thread_count $::env(SG_THREADS)

set block [ord::get_db_block]

# Layers and adjustment as the flow's global routing set them
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# The placement session changed these nets. Each pin is taken off and
# put back, which marks the net for the incremental router, and the
# old wires go.
set rerouted 0
foreach name [split [string trim [read [open $::env(SG_TOUCHED)]]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "sram_gate: touched net $name is not in the placed database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    $net setDoNotTouch $held
    incr rerouted
}
puts "sram_gate: nets rerouted: $rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(SG_DRC) -verbose 1
global_connect

write_db $::env(SG_OUT)
