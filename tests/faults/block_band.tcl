# ============================================================================
# block_band.tcl  Deliberate test bug cutting a plain channel into the strip
# ============================================================================

# A deliberate test bug for the fault entries of the sign-off configurations.
# Run in openroad from the project root:
#   openroad -no_init -exit -threads 1 tests/faults/block_band.tcl
# Puts a hard placement blockage 60 um wide across the top's south strip,
# from the core's south edge to the partitions' halo, in the placed
# database: a band that can hold no cell, wider than the 40 um that the
# requirements allow a plain channel.
set odb_file build/flow/vct/results/ihp-sg13g2/vct/base/3_place.odb
set band_llx 1500.0
set band_width 60.0

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_top 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vct_part"} {
        set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
}
if {$strip_top == 1e9} {
    puts "BLOCK BAND FAIL no vct_part in $odb_file"
    exit 1
}
set blockage [odb::dbBlockage_create $block [expr {round($band_llx * $dbu)}] [$core yMin] \
    [expr {round(($band_llx + $band_width) * $dbu)}] $strip_top]
write_db $odb_file
puts [format "hard blockage %.2f um wide at x %.2f um across the strip in %s" $band_width $band_llx $odb_file]
