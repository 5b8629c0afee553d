# ============================================================================
# pins_release.tcl
# Signal pins at the positions of the release LEF
# ============================================================================

# The chip is built around release 1.3's LEF, so every signal pin is placed
# where that abstract has it before the pin placer runs, which then leaves
# them. The sides in pins.tcl still hold, and no signal port may be left to
# the placer.
set block [ord::get_db_block]
set table [open $::env(PIN_POSITIONS)]
set placed 0
while { [gets $table line] >= 0 } {
  if { [string match "#*" $line] || $line eq "" } {
    continue
  }
  lassign [split $line "\t"] name layer x y width height
  if { [$block findBTerm $name] eq "NULL" } {
    error "pins_release: $name of the pin table is no port of the block"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table

set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signal_ports
  }
}
if { $placed != $signal_ports } {
  error "pins_release: the pin table places $placed of $signal_ports signal ports"
}
puts "pins_release: $placed pins at their release positions from [file tail $::env(PIN_POSITIONS)]"
