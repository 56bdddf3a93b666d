# ----------------------------------------------------------------------------
# padding.tcl  Room beside cells that the kit update widens
# ----------------------------------------------------------------------------

# Every cell that the late kit update bans gets, on its right, the sites
# that its replacement adds. The swap keeps a cell's origin, and the rows
# are N and FS, so the wider cell grows to the right and then fits in place
# without legalization moving it or its neighbours.
if {![info exists ::env(BANNED_CELLS)] || ![file readable $::env(BANNED_CELLS)]} {
    error "no banned cell list: BANNED_CELLS is unset or unreadable (make kit-update)"
}

set padding_db   [ord::get_db]
set padding_list {}
set handle [open $::env(BANNED_CELLS)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 3} {
        error "unreadable line in $::env(BANNED_CELLS): $line"
    }
    lassign $line banned_name rule replacement_name
    set banned_master [$padding_db findMaster $banned_name]
    if {$banned_master eq "NULL"} continue
    set replacement_master [$padding_db findMaster $replacement_name]
    if {$replacement_master eq "NULL"} {
        error "no master $replacement_name to replace $banned_name"
    }
    set site_width [[$banned_master getSite] getWidth]
    set extra [expr {int(ceil(double([$replacement_master getWidth] - [$banned_master getWidth]) / $site_width))}]
    if {$extra > 0} {
        dict lappend padding_list $extra $banned_name
    }
}
close $handle

dict for {sites names} $padding_list {
    set_placement_padding -masters $names -right $sites
    puts "Padding: $sites site(s) right of [llength $names] banned masters"
}
