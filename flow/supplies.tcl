# supply pins of the cells that this stage added
# Cells made through the database, such as the scan stitch's, join no supply until
# the rules that the power grid step stored are applied again.
global_connect

set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error FLW 941 "$floating supply pins are on no net after global_connect"
}
