# Pin channels after global placement

# Soften the partial blockages in the macro pin channels. Global placement has kept the channels half full, and the legalizer treats any hard blockage as full, so it could not place the cells that belong there.
set softened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 && ![$blockage isSoft]} {
    $blockage setSoft
    incr softened
  }
}
puts "Channels: $softened partial blockages softened for legalization"
