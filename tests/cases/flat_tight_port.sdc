source [file join [file dirname [info script]] .. .. constraints pcs_top_func.sdc]

# A pass-through input budget of 900 ps in place of 520 leaves pt_in without setup slack
set_input_delay {*}$core_outside -max 900.0 [get_ports pt_in_*]
