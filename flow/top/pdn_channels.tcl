# Remove the temporary strap keep-outs of the plain channels

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set channel [$blockage getBBox]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] == [$channel xMin] && [$box yMin] == [$channel yMin]
            && [$box xMax] == [$channel xMax] && [$box yMax] == [$channel yMax]} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}
