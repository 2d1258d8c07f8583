# timing views
# The flow constraints are read here with set_driving_cell turned off, so that no driving
# cell on the clock ports can count into every arc of a timing view.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] flow.sdc]
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
