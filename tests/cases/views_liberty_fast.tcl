# The fast model names fmt_credit differently from the abstract.
set file [open [lindex $argv 0]/kediri_dce_fast.lib]
set text [read $file]
close $file
if {![regsub {pin\("fmt_credit"\)} $text {pin("fmt_credit_in")} text]} {
  error "no pin fmt_credit in the fast model"
}
set file [open [lindex $argv 0]/kediri_dce_fast.lib w]
puts -nonewline $file $text
close $file
