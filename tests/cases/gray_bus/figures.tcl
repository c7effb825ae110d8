# ==============================================================================
# figures.tcl : worst figures of a Gray-bus run, or a bus dropped
# ==============================================================================

lassign $argv command file
set channel [open $file]
set figures [read $channel]
close $channel
set buses [dict get $figures buses]

switch $command {
    worst {
        # Bus and figure of the worst delay, then of the worst spread
        foreach figure {delay spread} {
            set found {}
            dict for {key bus} $buses {
                if {$found eq "" || [dict get $bus $figure] > [lindex $found 1]} {
                    lassign $key partition lane direction
                    set found [list "$partition/g_lane\[$lane\] $direction" [dict get $bus $figure]]
                }
            }
            puts [join $found |]
        }
    }
    drop {
        dict unset buses [lrange $argv 2 end]
        dict set figures buses $buses
        puts $figures
    }
    default {
        error "figures.tcl: unknown command $command"
    }
}
