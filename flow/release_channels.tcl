# The channel keep-outs of the floorplan only thin the logic during global
# placement. They are removed here, before the first legalization, because the
# taps and end caps in the channels lie under them.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "placement: $released channel keep-outs released"
