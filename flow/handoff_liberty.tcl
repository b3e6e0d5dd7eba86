# Liberty view of the final layout at one corner

source [file dirname [info script]]/handoff_libraries.tcl
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

# Read the constraints without a driving cell on the inputs, because the
# model would count its delay into every arc, the clock's too. Without the
# tree flag the port delays stand at the clock pin, as the top sees them.
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the model
set library pnce_[string tolower $process]
if {$::env(SIGNOFF_MODE) ne "func"} {
    set library pnce_$::env(SIGNOFF_MODE)_[string tolower $process]
}
write_timing_model -library_name $library -cell_name pnce $::env(LIBERTY)
puts "handoff: wrote $::env(LIBERTY)"
