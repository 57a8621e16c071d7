# The abstract loses the pin fmt_credit.
set file [open [lindex $argv 0]/kediri_dce.lef]
set text [read $file]
close $file
if {![regsub {\n  PIN fmt_credit\n.*?\n  END fmt_credit} $text {} text]} {
  error "no pin fmt_credit in the abstract"
}
set file [open [lindex $argv 0]/kediri_dce.lef w]
puts -nonewline $file $text
close $file
