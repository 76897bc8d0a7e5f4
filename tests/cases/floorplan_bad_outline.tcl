# Gives a good placed DEF ($GOOD_DEF) the other layout's row count
# ($OTHER_CORE_ROWS) in an outline twice as wide as it is tall, and writes it
# to $BAD_DEF.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]

# ROWS
set rows [expr {[info exists ::env(OTHER_CORE_ROWS)] ? $::env(OTHER_CORE_ROWS) : ""}]
if {![string is digit -strict $rows]} {
  error "OTHER_CORE_ROWS '$rows' gives no row count"
}
set die_height [expr {$rows * [$site getHeight] + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set sites [expr {($die_width - 2 * $margin) / [$site getWidth]}]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
for {set index 0} {$index < $rows} {incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$index $site $margin [expr {$margin + $index * [$site getHeight]}] \
    $orient HORIZONTAL $sites [$site getWidth]
}
$block setDieArea [odb::Rect x 0 0 $die_width $die_height]

write_def $::env(BAD_DEF)
