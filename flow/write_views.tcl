# ==============================================================================
# write_views.tcl : abstract and timing view of a level at one corner
# ==============================================================================

# A routed level is timed with its built tree on extracted wires, a placed
# one with ideal clocks on estimated wires.
set routed [string match *final.odb $env(FLOW_IN)]
set ::clock_tree_built $routed

source flow/open_design.tcl

# The test clock is created after the functional constraints have set their
# clocks propagated, so it is set so here too; an ideal test clock would leave
# the tree's latency out of every shift-mode arc of the view.
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set views  [file dirname $env(FLOW_OUT)]/views
set corner $env(FLOW_CORNER)
file mkdir $views

write_timing_model -library_name $env(FLOW_TOP)_$corner $views/$env(FLOW_TOP)_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$env(FLOW_TOP).lef
    write_verilog $views/$env(FLOW_TOP).v
}

# The PLL keep-out belongs to the parent, which places the PLL there, so the
# abstract's obstructions leave it open: each outline-wide rectangle becomes
# the two rectangles west of and below the keep-out.
if {$corner eq "SS" && [info exists keepout_width_share]} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set keepout ""
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            set keepout [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($dbu)} }]
        }
    }
    if {$keepout eq ""} {
        error "write_views: no keep-out blockage to open in the abstract"
    }
    lassign $keepout west south east north
    set channel [open $views/$env(FLOW_TOP).lef]
    set text [read $channel]
    close $channel
    set opened 0
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*)RECT\s+0 0 ([0-9.]+) ([0-9.]+) ;$} $line -> indent width height]
            && abs($width - $east) < 1e-3 && abs($height - $north) < 1e-3} {
            lappend lines "${indent}RECT 0 0 $west $height ;" "${indent}RECT $west 0 $width $south ;"
            incr opened
        } else {
            lappend lines $line
        }
    }
    if {!$opened} {
        error "write_views: no outline-wide obstruction found in the abstract"
    }
    set channel [open $views/$env(FLOW_TOP).lef w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "write_views: keep-out opened on $opened obstruction layers"
}
