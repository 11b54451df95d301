source [file join [file dirname [info script]] settings.tcl]

load_stage pdn

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
