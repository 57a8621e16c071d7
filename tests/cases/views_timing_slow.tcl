# The slow SPEF holds the extraction without sign-off's scaling.
set spef [lindex $argv 0]/kediri_dce_slow.spef
exec python3 scripts/scale_spef.py $spef $spef.scaled [expr {1.0 / 1.12}]
file rename -force $spef.scaled $spef
