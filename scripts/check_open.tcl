set results {}
proc report {item passed detail} {
    global results
    puts [format "%s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    lappend results $passed
}

if {[catch {read_db $database} message]} {
    puts "FAIL database: $message"
    exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(DAMAGE)]} {
    puts "damaging a copy by $::env(DAMAGE)"
    source $::env(DAMAGE)
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
