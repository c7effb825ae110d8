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
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[regexp {There (is|are) [0-9]+ } $unconstrained]} {
    puts $unconstrained
    puts "check_design: the constraints leave gaps"
    incr faults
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
