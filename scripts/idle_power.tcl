foreach name {POWER_LIBS POWER_LEFS POWER_DEF POWER_SPEF POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "idle power: FAIL, $name is not set"
        exit 1
    }
}
if {[info exists ::env(POWER_SAIF)] == [info exists ::env(POWER_ACTIVITY)]} {
    puts "idle power: FAIL, set exactly one of POWER_SAIF and POWER_ACTIVITY"
    exit 1
}

# libraries and the routed design
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach lef $::env(POWER_LEFS) { read_lef $lef }
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF

# ports as sign-off's power run sees them, with no clocks defined, so that
# every pin takes the activity given here, the clock pins included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 0.005 [all_outputs]

# SAIF of the simulator: nets of one scope, each given to every pin on it
proc read_net_saif {file scope} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)} $text -> step unit]
        || ![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || $duration == 0} {
        error "$file: no TIMESCALE or DURATION"
    }
    set window_ns [expr {double($duration) * $step * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]

    set path {}
    set rows {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend path [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            lappend path NET
        } elseif {$line eq ")"} {
            set path [lrange $path 0 end-1]
        } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)\s*\(TC\s+(\d+)\)} $line -> net t0 t1 tx tc]} {
            if {[join [lrange $path 0 end-1] /] eq $scope && [lindex $path end] eq "NET"} {
                lappend rows [string map {\\ {}} $net] [expr {$tc / $window_ns}] [expr {double($t1) / $duration}]
            }
        } elseif {[string match "(*" $line] && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE|DURATION)\M} $line]} {
            error "$file: line not understood: $line"
        }
    }
    if {[llength $rows] == 0} {
        error "$file: no nets under scope $scope"
    }
    return [list $window_ns $rows]
}

proc plain_name {object} { string map {\\ {}} [get_full_name $object] }

if {[info exists ::env(POWER_SAIF)]} {
    set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "idle_tb/dut"}]
    lassign [read_net_saif $::env(POWER_SAIF) $scope] window_ns rows
    foreach net [get_nets *] { set design_net([plain_name $net]) $net }
    set matched 0
    set missing 0
    foreach {name density duty} $rows {
        if {![info exists design_net($name)]} {
            incr missing
            continue
        }
        incr matched
        set pins [get_pins -quiet -of_objects $design_net($name)]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
    puts "activity: [format %.1f $window_ns] ns window of $::env(POWER_SAIF), $matched nets matched, $missing not in the design"
} else {
    # Sign-off's activity file names each pin with dots and gives toggles
    # per second. Only its table is read, since its own loop calls a command
    # of the timer's inner namespace.
    namespace eval ::so {}
    set channel [open $::env(POWER_ACTIVITY)]
    foreach line [split [read $channel] "\n"] {
        if {[string match {set "::so::activity(*} $line]} { eval $line }
    }
    close $channel
    set given 0
    foreach {objects option} [list [get_pins -hierarchical *] -pins [all_inputs] -input_ports] {
        foreach object $objects {
            set name [string map {\\ {} / .} [get_full_name $object]]
            if {![info exists ::so::activity($name)]} continue
            lassign $::so::activity($name) density duty
            set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
            incr given
        }
    }
    puts "activity: $::env(POWER_ACTIVITY), $given pins and ports"
}

# every signal pin must carry an activity of its own
set pins 0
set unannotated 0
set left [open $::env(POWER_OUT)/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {user vcd saif}} {
            incr unannotated
            puts $left [plain_name $pin]
        }
    }
}
close $left
set share [expr {$pins ? 100.0 * ($pins - $unannotated) / $pins : 0.0}]
puts "activity: [format %.2f $share]% of $pins pins annotated"

report_power
report_power -format json > $::env(POWER_OUT)/power.json

# per-instance table in the columns of sign-off's
set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [plain_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

if {$share < 95.0} {
    puts "idle power: FAIL, only [format %.2f $share]% of the pins have an activity"
    exit 1
}
puts "idle power: done"
