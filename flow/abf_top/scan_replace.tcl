# SCAN FLOPS
# scan_replace stops on this kit once the power grid exists, so the swap is
# done right after the floorplan. The chains are stitched after placement.
scan_replace

set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan_flops
  } elseif { [string match sg13g2_df* $master] } {
    incr plain_flops
  }
}
puts "scan: $scan_flops scan flops, $plain_flops flops left without scan"
if { $plain_flops > 0 } {
  utl::error FLW 3 "scan: $plain_flops flops have no scan equivalent"
}
