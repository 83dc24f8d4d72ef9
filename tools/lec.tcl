lassign $argv level folder threads
source flow/kit.tcl
source flow/$level.tcl

# reference from the sources, scan outputs left out on both sides
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
set packages {}
set modules {}
foreach rtl_folder $rtl_dirs {
    foreach file [lsort [glob -directory $rtl_folder *.sv]] {
        if {[string match *_pkg.sv $file]} {
            lappend packages $file
        } else {
            lappend modules $file
        }
    }
}
# a level may choose parameters by macro definitions (the eight-tile derivative's tile count)
set define_options {}
if {[info exists rtl_defines]} {
    foreach define $rtl_defines {
        lappend define_options -define $define
    }
}
read_rtl -top $design {*}$define_options {*}$packages {*}$modules
remove_ports scan_out
write_reference -findings $folder/in/findings.txt $folder/in/reference.v

# job: functional mode, every clock of the level, spare registers unread
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap lib [concat $slow_libs $macro_libs] {format '%s' [file normalize $lib]}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock [dict keys $scan_domains] {format '%s' $clock}] {, }]\]"
if {[dict size $scan_domains] > 1} {
    puts $job "control_rule: off"
}
puts $job "constants: {$scan_enable_port: 0}"
# stepping B1 is proved from a reset of the shortest pulse, since its spare register has no reset of its own
if {[info exists ::env(LEC_RESETS)] && $::env(LEC_RESETS) ne ""} {
    puts $job "reset: {[join [lmap port $::env(LEC_RESETS) {format {%s: 0} $port}] {, }]}"
    puts $job "reset_cycles: 4"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'check.log'"
close $job
