# RESERVED M6 BANDS
# One M6 track in three belongs to the top: a band of BANK_BAND_TRACKS tracks
# starts every BANK_BAND_PITCH tracks from the bottom edge. The bank blocks
# its own routing there, and the power grid leaves the bands empty.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin count step
set half_width [expr {[$m6 getWidth] / 2}]
set die [$block getDieArea]

set band_tracks $::env(BANK_BAND_TRACKS)
set band_pitch $::env(BANK_BAND_PITCH)
set bands 0
for {set first 0} {$first + $band_tracks <= $count} {incr first $band_pitch} {
  set last [expr {$first + $band_tracks - 1}]
  set bottom [expr {$origin + $first * $step - $half_width}]
  set top [expr {$origin + $last * $step + $half_width}]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
  incr bands
}
puts [format "bands: %d M6 bands of %d tracks at a pitch of %d tracks (%.3f um), %d of %d tracks reserved" \
  $bands $band_tracks $band_pitch [expr {$band_pitch * double($step) / [$block getDbUnitsPerMicron]}] \
  [expr {$bands * $band_tracks}] $count]
