# ==============================================================================
# global_place.tcl : global placement
# ==============================================================================

source flow/open_design.tcl

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# ------------------------------------------------------------------------------
# Gated clocks split by lane for the placer's run
# ------------------------------------------------------------------------------

# A clock gate whose registers span several lanes' columns draws them all
# together in the placer's wirelength, since its net is one of the few that
# each register shares with the rest; the tree builder buffers that net
# afterwards anyway. For the placer's run alone, each such gate gets a copy
# for each lane, on the same inputs, that clocks that lane's registers; the
# registers go back to the gate after it and the copies are removed.
set place_gate_copies {}
set place_gate_moves {}
if {[info exists place_split_gates] && $place_split_gates ne ""} {
    set block [ord::get_db_block]
    foreach gate [$block getInsts] {
        if {![regexp $place_split_gates [$gate getName]]} {
            continue
        }
        set output [[$gate findITerm GCLK] getNet]
        set lanes {}
        foreach iterm [$output getITerms] {
            if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [[$iterm getInst] getName] -> lane]} {
                dict lappend lanes $lane $iterm
            }
        }
        if {[dict size $lanes] < 2} {
            continue
        }
        dict for {lane iterms} $lanes {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_lane$lane]
            lappend place_gate_copies $copy
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$copy findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block [$output getName]_lane$lane]
            [$copy findITerm GCLK] connect $net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
                lappend place_gate_moves $iterm $output $net
            }
        }
    }
    puts "global_place: [llength $place_gate_copies] gate copies for [expr {[llength $place_gate_moves] / 3}] registers"
}

# The timing-driven runs buffer and size on the rough placement and, by
# default, keep what they add. A share of 0 leaves the netlist to the repair
# after legalization, which sees the placed wires.
set keep_resize 1
if {[info exists place_keep_resize]} {
    set keep_resize $place_keep_resize
}
global_placement -density $place_density -timing_driven -keep_resize_below_overflow $keep_resize

foreach {iterm output net} $place_gate_moves {
    $iterm disconnect
    $iterm connect $output
}
foreach copy $place_gate_copies {
    set net [[$copy findITerm GCLK] getNet]
    odb::dbInst_destroy $copy
    if {[llength [$net getITerms]]} {
        error "global_place: copied gate net [$net getName] still has pins"
    }
    odb::dbNet_destroy $net
}

write_db $env(FLOW_OUT).odb
