# The functional constraints lose the output delays of fmt_tvalid.
set file [open [lindex $argv 0]/kediri_dce_func.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^set_output_delay .*\{fmt_tvalid\}}]
if {[llength $kept] == [llength $lines]} {
  error "no output delay on fmt_tvalid"
}
set file [open [lindex $argv 0]/kediri_dce_func.sdc w]
puts -nonewline $file [join $kept \n]
close $file
