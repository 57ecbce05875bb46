source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)

# TIMING MODEL
# One corner in each session, so that no arc of another corner leaks into the model. The
# driving cells of the inputs are left out, because the model would count them into every
# input arc and the chip has its own drivers there.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
set model_sdc $::env(REPORT_DIR)/timing_model_$corner.sdc
set file [open $model_sdc w]
puts $file $constraints
close $file

# The parasitics come ahead of the constraints, which place the port budgets at the
# register of mean clock arrival on them.
set ::clock_tree_built 1
set ::env(MODE) func
read_spef $::env(SPEF)
read_sdc $model_sdc
file mkdir [file dirname $::env(LIBERTY)]
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(LIBERTY)
