# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a DEF
# ----------------------------------------------------------------------------

set physical_only 1
source [file join [file dirname [info script]] .. flow libraries.tcl]

read_def $::env(LAYOUT)

# Supply nets hide the cells, so they are drawn only when asked for
set supplies [expr {[info exists ::env(SUPPLIES)] && $::env(SUPPLIES)}]

set width 2400
if {[info exists ::env(WIDTH)] && $::env(WIDTH) ne ""} {
    set width $::env(WIDTH)
}

save_image -width $width \
    -display_option [list Nets/Power  $supplies] \
    -display_option [list Nets/Ground $supplies] \
    $::env(PICTURE)
