# laypnr -exit tools/hooks/write_views.tcl: the DEF of a stage's database, and with
# VERILOG_FILE set its netlist without tap cells, for openroad, sign-off and equivalence
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
if {[info exists ::env(VERILOG_FILE)]} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(VERILOG_FILE)
}
