source [file join [file dirname [info script]] geometry.tcl]

# BANK OUTLINE
# Arguments: the bank's LEF, then die or core for DIE_AREA or CORE_AREA.
set lef [open [lindex $argv 0]]
set text [read $lef]
close $lef

if {![regexp {MACRO\s+uoc_bank\M(.*?)END\s+uoc_bank} $text -> macro]
    || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $macro -> width height]
    || ![regexp {PIN\s+VDD\M(.*?)END\s+VDD} $macro -> vdd_pin]} {
  puts stderr "outline.tcl: no uoc_bank outline or VDD pin in [lindex $argv 0]"
  exit 1
}

# VDD strap centres on M6
set centres {}
set layer ""
foreach line [split $vdd_pin "\n"] {
  regexp {LAYER\s+(\S+)} $line -> layer
  if {$layer eq "M6" && [regexp {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $line -> low high]} {
    lappend centres [top_nm [expr {($low + $high) / 2.0}]]
  }
}
set centres [lsort -integer -unique $centres]

set outline [top_geometry $width $height \
  [expr {[lindex $centres 0] / 1000.0}] [expr {([lindex $centres 1] - [lindex $centres 0]) / 1000.0}]]
set width [dict get $outline die_width]
set height [dict get $outline die_height]
if {[lindex $argv 1] eq "core"} {
  # The core stops one row short of the die's bottom and top edges, where the
  # outer followpins would leave the die, and four sites short of its sides.
  puts [format "0.216 0.270 %.3f %.3f" [expr {$width - 0.216}] [expr {$height - 0.270}]]
} else {
  puts "0 0 $width $height"
}
