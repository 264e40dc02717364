# functional constraints without the driving cells
# The driver at a port would be counted into every arc of a timing view and again by the
# chip's own driver, so the view and its read-back time a copy without those lines.
proc write_sdc_without_drivers {source copy} {
  set file [open $source]
  set kept {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  close $file
  set file [open $copy w]
  puts $file [join $kept "\n"]
  close $file
}
