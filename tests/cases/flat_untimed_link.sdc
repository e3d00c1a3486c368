source [file join [file dirname [info script]] .. .. constraints pcs_top_shift.sdc]

# A false path takes the first link of chain 3, from scan_in[3] into u_lane0, out of timing
set_false_path -from [get_ports {scan_in[3]}]
