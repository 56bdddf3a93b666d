# ----------------------------------------------------------------------------
# remove_output_port.tcl  Copy of a flat netlist without one output
# ----------------------------------------------------------------------------

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh remove_output_port.tcl NETLIST PORT OUTPUT"
    exit 2
}
lassign $argv netlist port output

if {![file readable $netlist]} {
    puts stderr "remove_output_port: no netlist $netlist"
    exit 2
}
set channel [open $netlist r]
set text [read $channel]
close $channel

# Port list of the module header
if {![regexp -indices {module\s+\w+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
    puts stderr "remove_output_port: no module header in $netlist"
    exit 2
}
lassign $list_range first last
set ports [lmap name [split [string range $text $first $last] ,] {string trim $name}]
if {$port ni $ports} {
    puts stderr "remove_output_port: $port is not a port of $netlist"
    exit 1
}
set ports [lsearch -all -inline -exact -not $ports $port]
set text  [string replace $text $first $last [join $ports ",\n    "]]

# Declaration
set declaration "\\n\\s*output\\s*(\\\[\[^\\\]\]*\\\])?\\s*$port\\s*;"
if {[regexp -all $declaration $text] != 1} {
    puts stderr "remove_output_port: no single output declaration of $port"
    exit 1
}
regexp $declaration $text -> range

# Drivers of the port by assign
set assigns [regsub -all "\\n\\s*assign\\s+$port\\s*(\\\[\\d+\\\])?\\s*=\[^;\]*;" $text "" text]

# A port net that cells still drive becomes a plain wire
if {[regexp "\[^\\w\]$port\[^\\w\]" [regsub $declaration $text ""]]} {
    regsub $declaration $text "\n wire $range $port;" text
} else {
    regsub $declaration $text "" text
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "remove_output_port: $port taken off, $assigns assigns removed"
