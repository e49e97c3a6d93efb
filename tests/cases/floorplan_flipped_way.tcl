# Turns bank 3's way 1 to face away from its channel
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {g_bank\\?\[3\\?\]\.u_bank\.u_way1\.u_ram$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}
