lassign $argv top source barred out
set_thread_count $::env(THREADS)

# LIBRARIES
# Only the kinds of gate that the spare clusters hold may be used
read_liberty {*}$::env(LIBERTY)
set file [open $barred]
set_dont_use -quiet [split [string trim [read $file]] \n]
close $file

# DESIGN
read_rtl -top $top $source
synthesize
report_cell_usage -flat
write_netlist $out
