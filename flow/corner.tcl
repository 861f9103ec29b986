# Libraries of one corner

# Read the cell, pad and memory libraries of $corner for the design in the database
# Each corner is timed in a session of its own: with several corners loaded, the fast timing model
# takes the slow corner's clock-to-output and hides hold at the board.
if {![dict exists $view_corners $corner]} {
    error "views: unknown corner $corner"
}
set suffix [dict get $view_corners $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $suffix io].lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macros} {
        lappend macros [$master getName]
    }
}
foreach macro [lsort $macros] {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $suffix sram].lib
}
