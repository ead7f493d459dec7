# =============================================================================
# tapcell.tcl
# Cut rows at macro halos, then place taps
# =============================================================================

# -----------------------------------------------------------------------------
# Rows around macros
# -----------------------------------------------------------------------------

# Every macro carries its own halo, wider at its pin edge than elsewhere, and
# cut_rows takes only one width per axis. Cut the rows here by each halo.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set x1 [expr { [$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin]) }]
  set y1 [expr { [$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin]) }]
  set x2 [expr { [$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax]) }]
  set y2 [expr { [$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax]) }]

  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if { [$rbox yMax] <= $y1 || [$rbox yMin] >= $y2 } {
      continue
    }
    if { [$rbox xMax] <= $x1 || [$rbox xMin] >= $x2 } {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set row_x1 [$rbox xMin]
    set row_x2 [$rbox xMax]
    set row_y  [$rbox yMin]
    odb::dbRow_destroy $row

    # pieces west and east of the halo, on the site grid
    set west_sites [expr { ($x1 - $row_x1) / $site_width }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $row_x1 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr { $row_x1 + (($x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width }]
    set east_sites [expr { ($row_x2 - $east_x) / $site_width }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# -----------------------------------------------------------------------------
# Taps and end caps
# -----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0
