package require json

# A short halo keeps rows clear of the SRAM pin edges, so that every pin has room
# for its access via.
cut_rows -halo_width_x 2.88 -halo_width_y 3.78

# cut_rows ignores placement blockages, so rows reaching into the keep-out are
# shortened here. With no rows there, neither cells, fill nor rails enter it.
set plan_file [open $::env(FLOORPLAN_JSON)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [dict get $plan keepout] {expr {round($value * $dbu)}}] left bottom right top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $left || [$box yMax] <= $bottom || [$box yMin] >= $top} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($left - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}
