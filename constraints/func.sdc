# scan shift is off in operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] flow.sdc]
