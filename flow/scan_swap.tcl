# ==============================================================================
# scan_swap.tcl : plain flops to scan flops
# ==============================================================================

source flow/open_design.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops left out
# ------------------------------------------------------------------------------

# Flops with an asynchronous reset (reset synchronizers and elastic-buffer
# pointers) have no scan twin in the kit and stay as they are; the names in
# scan_skip_patterns (synchronizer first stages) stay too.

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set left_out {}
set unknown {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]

    if {[string match DFFASRHQN* $master_name]} {
        lappend left_out [list $name $master_name "asynchronous reset"]
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        if {[[$inst getMaster] isSequential] && ![$inst isBlock] && ![string match ICG* $master_name]} {
            lappend unknown [list $name $master_name]
        }
        continue
    }
    set skip 0
    foreach pattern $scan_skip_patterns {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend left_out [list $name $master_name "synchronizer first stage"]
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set data  [[$inst findITerm D]   getNet]
    set clock [[$inst findITerm CLK] getNet]
    set out   [[$inst findITerm QN]  getNet]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D]   connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN]  connect $out
    [$scan_inst findITerm SE]  connect $scan_enable
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}

global_connect

if {[llength $unknown]} {
    foreach entry $unknown {
        puts "scan_swap: no scan twin for [lindex $entry 0] ([lindex $entry 1])"
    }
    error "scan_swap: [llength $unknown] sequential cells of unexpected kind"
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set report [open $env(FLOW_OUT).rpt w]
puts $report "swapped to SDFH: $swapped"
puts $report "left out: [llength $left_out]"
foreach entry [lsort -index 0 $left_out] {
    puts $report [format "  %-60s %-26s %s" {*}$entry]
}
close $report
puts "scan_swap: $swapped flops swapped, [llength $left_out] left out"

write_db $env(FLOW_OUT).odb
