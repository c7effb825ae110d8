# ==============================================================================
# check_design.tcl : constraint, macro and supply checks of a placed level
# ==============================================================================

source flow/open_design.tcl

set block [ord::get_db_block]
set faults 0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every register input and output port has a timed path; constants and the
# pins that only recovery checks reach are left to check_setup's own rules.
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# A hardened block's view holds the arcs of both modes, so in each mode the
# clock pins of the other one are parked and the block's inputs also show
# checks against them. Such a pin is no gap while it is held constant or has
# a timed check in this mode.
proc parked_block_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || ![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        return 0
    }
    expr {[sta::pin_sim_logic_value $pin] in {0 1} || [get_property $pin slack_max] ne "INF"}
}

# Findings by heading; a heading whose pins are all parked block pins drops out.
set gaps [dict create]
set heading ""
foreach line [split $findings \n] {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
        dict set gaps $heading {}
        dict set listed $heading 0
    } elseif {$heading ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict incr listed $heading
        if {![parked_block_pin $name]} {
            dict lappend gaps $heading $name
        }
    }
}
dict for {heading names} $gaps {
    if {[llength $names] || [dict get $listed $heading] == 0} {
        puts "Warning: $heading"
        foreach name $names {
            puts "  $name"
        }
        puts "check_design: the constraints leave gaps"
        incr faults
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check_design: macro $name is not fixed ([$inst getPlacementStatus])"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check_design: macro $name lies outside the core"
        incr faults
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check_design: macros $name and [$other getName] overlap"
            incr faults
        }
    }
    lappend macros $inst
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            puts "check_design: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr faults
        }
    }
}

foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        puts "check_design: grid of $supply: $message"
        incr faults
    }
}

if {$faults} {
    error "check_design: $faults faults"
}
puts "check_design: clean"
