foreach lef $::env(LEF) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(VERILOG)
