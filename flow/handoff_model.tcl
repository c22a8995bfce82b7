# Timing model of ll_port, one mode at one corner

source [file dirname [info script]]/handoff_read.tcl
source $::env(LAYOUT_HOOKS)

# Time each input of a gate on its own, as sign-off's timer does, so that
# the model's arcs are those of flat sign-off timing.
time_gate_inputs_alone

# Read the hand-off constraints, then the extracted wires, so that the
# port loads are timed on them.
read_sdc constraints/integration/model.sdc
read_spef $::env(SPEF)

# write the model, with the worst paths in the log
write_timing_model -library_name ll_port -cell_name ll_port $::env(MODEL)
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
