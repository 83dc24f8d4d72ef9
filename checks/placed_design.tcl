set design $::env(DESIGN)
source flow/kit.tcl
source flow/$design.tcl

set passed 0
set failed 0
proc verdict {name good detail} {
    global passed failed
    if {$good} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

# views and the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# constraints as sign-off reads them, one mode at a time
foreach sdc $::env(SDC_FILES) {
    sta::with_output_to_variable messages {
        read_sdc $sdc
    }
    set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $messages]
    verdict "sdc/[file tail $sdc]" [expr {[llength $warnings] == 0}] \
        "[llength $warnings] warnings while reading[expr {[llength $warnings] ? ": [join [lrange $warnings 0 4] {; }]" : ""}]"

    sta::with_output_to_variable report {
        check_setup -unconstrained_endpoints
    }
    set count 0
    regexp {There are (\d+) unconstrained endpoints} $report -> count
    verdict "endpoints/[file tail $sdc]" [expr {$count == 0}] "$count unconstrained endpoints"
}

# macros: fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set loose {}
set outside {}
set overlapping {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose [$inst getName]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    foreach other $macros {
        if {[$other getName] <= [$inst getName]} {
            continue
        }
        set second [$other getBBox]
        if {min([$box xMax], [$second xMax]) > max([$box xMin], [$second xMin])
            && min([$box yMax], [$second yMax]) > max([$box yMin], [$second yMin])} {
            lappend overlapping "[$inst getName]/[$other getName]"
        }
    }
}
verdict macros/fixed [expr {[llength $macros] > 0 && [llength $loose] == 0}] [string trim "[llength $loose] of [llength $macros] macros not fixed [lrange $loose 0 4]"]
verdict macros/inside [expr {[llength $outside] == 0}] [string trim "[llength $outside] macros outside the core [lrange $outside 0 4]"]
verdict macros/apart [expr {[llength $overlapping] == 0}] [string trim "[llength $overlapping] overlapping pairs [lrange $overlapping 0 4]"]

# legal placement
set illegal [catch {check_placement -verbose} message]
verdict placement [expr {!$illegal}] [expr {$illegal ? $message : "legal"}]

# supplies
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply/pins [expr {[llength $open] == 0}] [string trim "[llength $open] supply pins on no net [lrange $open 0 4]"]
foreach net {VDD VSS} {
    set broken [catch {check_power_grid -net $net} message]
    verdict supply/$net [expr {!$broken}] [expr {$broken ? $message : "connected"}]
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
