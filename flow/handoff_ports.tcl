# a chip that times the block from its Liberty view can't see the reference registers that the budgets name,
# so each budget moves to the block's clock pin by that register's clock latency at this corner
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT).odb
source $::env(FLOW_RC)
set ::clock_tree_built 1

# driving cell without its library, as in the hand-off copies
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell .*?)-library \S+ } $text {\1} text
set neutral $::env(HANDOFF_PORTS_SDC).read
set channel [open $neutral w]
puts -nonewline $channel $text
close $channel
read_sdc $neutral
read_spef $::env(HANDOFF_SPEF)

# early and late latency of one clock edge at a register clock pin, derated as the budget reads it
proc latency {pin clock edge} {
    set mark [expr {$edge eq "rise" ? {\^} : "v"}]
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    # one line for each edge of the clock: (CLOCK ^) r EARLY:LATE f EARLY:LATE, with --- where none arrives
    if {![regexp -line [format {^\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)$} $clock $mark] $text -> rise_early rise_late fall_early fall_late]} {
        error "no line for the $edge edge of $clock at $pin in:\n$text"
    }
    set early [set ${edge}_early]
    set late [set ${edge}_late]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "the $edge edge of $clock reaches $pin only inverted or not at all:\n$text"
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    return [list [expr {$early - $time}] [expr {$late - $time}]]
}

set lines [split $text "\n"]
set delay_line {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^ \}]+)\}\]( -clock_fall)?( -min| -max)? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set out {}
set moved 0
set references {}
foreach line $lines {
    # the chip's own design is current
    if {[regexp {^current_design } $line]} {
        lappend out "# $line"
        continue
    }
    # the session's libraries are of every corner
    if {[regexp {^# libraries: } $line]} continue
    if {[string first "-reference_pin" $line] < 0} {
        lappend out $line
        continue
    }
    if {![regexp $delay_line $line -> kind delay clock fall side pin ports]} {
        error "a reference pin in a line that this script can't read: $line"
    }
    set edge [expr {$fall ne "" ? "fall" : "rise"}]
    lassign [latency $pin $clock $edge] early late
    dict set references [list $pin $clock $edge] [list $early $late]
    set sides [expr {$side eq "" ? {max min} : [list [string trim $side " -"]]}]
    foreach side $sides {
        # an input launches at the register's latency, late for setup and early for hold; an output is
        # captured at it, early for setup and late for hold
        if {$kind eq "input"} {
            set moved_delay [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
            set moved_delay [expr {$delay - ($side eq "max" ? $early : $late)}]
        }
        lappend out [format "set_%s_delay %.4f -clock \[get_clocks {%s}\]%s -%s -add_delay %s" \
            $kind $moved_delay $clock $fall $side $ports]
    }
    incr moved
}
if {$moved == 0} {
    puts "no port budget of $::env(HANDOFF_SDC) names a reference register"
}
set channel [open $::env(HANDOFF_PORTS_SDC) w]
puts $channel "# the budgets of [file tail $::env(HANDOFF_SDC)] at the block's ports for the corner of\
[file tail $::env(HANDOFF_SPEF)]: $moved budgets moved by their reference register's clock latency"
dict for {key times} $references {
    puts $channel [format "# reference %s %s %s early %.6f late %.6f" {*}$key {*}$times]
}
puts -nonewline $channel [join $out "\n"]
close $channel
puts "$moved port budgets moved to the clock pins into $::env(HANDOFF_PORTS_SDC)"
