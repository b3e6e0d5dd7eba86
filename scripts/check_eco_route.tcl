# ECO route check

set passed 0
set failed 0

# Read the keys of the open items
set pending {}
if {[file readable $::env(PENDING)]} {
    set handle [open $::env(PENDING)]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend pending [lindex [split $line] 0]
        }
    }
    close $handle
}

# Judge one count against its open item
proc verdict {key count what examples} {
    if {$count == 0} {
        puts "check_eco_route: no $what, pass"
        if {$key in $::pending} {
            puts "check_eco_route: $key is listed in $::env(PENDING) but nothing fails under it"
        }
        incr ::passed
        return
    }
    foreach example [lrange $examples 0 9] {
        puts "check_eco_route:     $example"
    }
    if {[llength $examples] > 10} {
        puts "check_eco_route:     and [expr {[llength $examples] - 10}] more"
    }
    if {$key in $::pending} {
        puts "check_eco_route: $count $what, listed as $key"
        incr ::passed
    } else {
        puts "check_eco_route: $count $what, not listed as $key: FAIL"
        incr ::failed
    }
}

# Count the router violations. The router leaves the report empty when it
# ends clean. A report in another form counts each line as a violation.
set report $::env(ROUTE_DRC)
puts "check_eco_route: reading $report"
if {![file isfile $report] || ![file readable $report]} {
    puts "check_eco_route: cannot read $report: FAIL"
    incr failed
} else {
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set typed [expr {[lsearch -regexp $lines {^\s*violation type:}] >= 0}]
    set violations {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {!$typed || ![llength $violations] || [string match "violation type:*" $line]} {
            lappend violations $line
        } else {
            lset violations end "[lindex $violations end], $line"
        }
    }
    verdict eco_route_drc [llength $violations] "router violations in $report" $violations
}

# Find the signal nets that have two or more pins and no wire
set database $::env(LAYOUT_DB)
puts "check_eco_route: reading $database"
if {![file isfile $database]} {
    puts "check_eco_route: no database $database: FAIL"
    incr failed
} else {
    read_db $database
    set block [ord::get_db_block]
    set nets 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
        if {$pins < 2} {
            continue
        }
        incr nets
        if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
            lappend unrouted "[$net getName] ($pins pins)"
        }
    }
    puts "check_eco_route: $nets signal nets with two or more pins"
    if {$nets == 0} {
        puts "check_eco_route: no signal net found in $database: FAIL"
        incr failed
    } else {
        verdict eco_unrouted_nets [llength $unrouted] "unrouted signal nets" $unrouted
    }
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
