# ==============================================================================
# estimate_ir.tcl : static drop of the top's grid before routing
# ==============================================================================

# A grid can be judged before routing on the placed database, with the
# instance powers of an earlier sign-off run and the bump feed points. The
# sign-off's own drop analysis needs routed wires for its power figures.

foreach lef $env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Resistances
# ------------------------------------------------------------------------------

# The kit's sheet resistances per square and cut resistances in ohms, which
# the platform's settings leave out above M7 and on the cuts
foreach {layer ohms} {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.38  M7 0.401  M8 0.401  M9 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2   V7 8.2    V8 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Instance powers
# ------------------------------------------------------------------------------

# Each instance's total power from the sign-off run's table, in watts, and
# each macro's added power from the settings, in mW
set powers [dict create]
set channel [open $env(IR_POWERS)]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "estimate_ir: $env(IR_POWERS) has no instance and total_w columns"
}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set powers [lindex $fields 0] [lindex $fields end]
}
close $channel

set macro_mw [dict create {*}$env(IR_MACRO_MW)]
set matched 0
set total 0.0
foreach inst [$block getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set watts  0.0
    if {[dict exists $powers $name]} {
        set watts [dict get $powers $name]
        incr matched
    }
    if {[dict exists $macro_mw $master]} {
        set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
    }
    if {$watts > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set total [expr {$total + $watts}]
    }
}
puts [format "estimate_ir: %d of %d instances matched, %.1f mW in all" $matched [dict size $powers] [expr {$total * 1e3}]]

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# Each rail is fed only at its bumps: the grid's own pins become plain
# wires, and a pin of 1.6 um squares stands at every feed point.
set channel [open $env(IR_SOURCES)]
set text [read $channel]
close $channel

set_pdnsim_net_voltage -net VDD -voltage $env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

set half [expr {round(0.8 * $dbu)}]
set lines {}
foreach name {VDD VSS} {
    if {![regexp "sources\\.$name = \\\[(\[^\n\]*)\\\]" $text -> entries]} {
        error "estimate_ir: no feed points of $name in $env(IR_SOURCES)"
    }
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ${name}_bumps]
    }
    set pin [odb::dbBPin_create $port]
    set points 0
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $entries] {
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
            [expr {$cx + $half}] [expr {$cy + $half}]
        incr points
    }
    $pin setPlacementStatus FIRM
    puts "estimate_ir: $name fed at $points points"

    analyze_power_grid -net $name -voltage_file $env(FLOW_OUT)_$name.csv
}
