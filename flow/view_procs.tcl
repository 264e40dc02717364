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

# outputs held at a constant
# Follows a net back through buffers and inverters to a tie cell, or to an output of a
# hardened block that the block's own view gives as constant (BLOCK_CONSTANTS: master, then
# pin, then value). Returns 0, 1, or "" where the net is not held.
proc tied_level {net {block_constants {}}} {
  set inverted 0
  while {$net ne "NULL"} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return ""
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> level]} {
      return [expr {($level eq "HI") ^ $inverted}]
    }
    set pin [[$driver getMTerm] getName]
    if {[dict exists $block_constants $master $pin]} {
      return [expr {[dict get $block_constants $master $pin] ^ $inverted}]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
