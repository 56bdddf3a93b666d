# ----------------------------------------------------------------------------
# cell_models.tcl  Simulation models of kit cells from Liberty
# ----------------------------------------------------------------------------

# A cell that none of the forms below covers is an error, never a stub, so
# that a simulation can't pass on a cell that does nothing.

namespace eval cell_models {
    variable index {}
}

# ============================================================================
# Liberty reading
# ============================================================================

proc cell_models::read_text {path} {
    if {![file readable $path]} {
        error "no Liberty file $path"
    }
    if {[string match *.gz $path]} {
        set channel [open |[list gzip -dc $path] r]
    } else {
        set channel [open $path r]
    }
    set text [read $channel]
    close $channel
    return $text
}

# Cell name -> its group's text, over all files; the first file wins
proc cell_models::index_liberty {paths} {
    variable index
    foreach path $paths {
        set text   [read_text $path]
        set starts [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text]
        set count  [expr {[llength $starts] / 2}]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $starts [expr {2 * $i}]] first
            lassign [lindex $starts [expr {2 * $i + 1}]] name_first name_last
            set name [string range $text $name_first $name_last]
            if {$i + 1 < $count} {
                set last [expr {[lindex $starts [expr {2 * $i + 2}] 0] - 1}]
            } else {
                set last end
            }
            if {![dict exists $index $name]} {
                dict set index $name [string range $text $first $last]
            }
        }
    }
}

# Signal pins in file order: a list of {name direction function flags}
proc cell_models::pins {cell_text} {
    set starts [regexp -all -inline -indices {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{} $cell_text]
    set count  [expr {[llength $starts] / 2}]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $starts [expr {2 * $i}]] first
        lassign [lindex $starts [expr {2 * $i + 1}]] name_first name_last
        set last [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] - 1 : "end"}]
        set body [string range $cell_text $first $last]
        set direction ""
        set function  ""
        regexp {\n\s*direction\s*:\s*"?(\w+)"?\s*;} $body -> direction
        regexp {\n\s*function\s*:\s*"([^"]*)"} $body -> function
        set flags {}
        foreach flag {clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin clock_gate_out_pin} {
            if {[regexp "\\n\\s*$flag\\s*:\\s*true" $body]} {
                lappend flags $flag
            }
        }
        lappend result [list [string range $cell_text $name_first $name_last] $direction $function $flags]
    }
    return $result
}

# Attributes of a simple group (ff, latch) as a dict, plus its two variables
proc cell_models::state_group {kind cell_text} {
    set pattern "\\n\\s*$kind\\s*\\(\\s*\"?(\\w+)\"?\\s*,\\s*\"?(\\w+)\"?\\s*\\)\\s*\\{(\[^\}\]*)\\}"
    if {![regexp $pattern $cell_text -> positive negative body]} {
        return {}
    }
    set group [dict create variables [list $positive $negative]]
    foreach {-> key value} [regexp -all -inline {(\w+)\s*:\s*"?([^";]*)"?\s*;} $body] {
        dict set group $key [string trim $value]
    }
    return $group
}

# ============================================================================
# Expressions
# ============================================================================

# Liberty Boolean expression -> Verilog; names must be among the known ones
proc cell_models::expression {text known cell} {
    set text [string trim $text]
    if {$text eq "0" || $text eq "1"} {
        return "1'b$text"
    }
    if {[regexp {'} $text] || [regexp {\w\s+\w} $text] || [regexp {\w\s*\(} $text]} {
        error "$cell: unsupported expression form \"$text\""
    }
    foreach name [regexp -all -inline {[A-Za-z_]\w*} $text] {
        if {$name ni $known} {
            error "$cell: unknown name $name in \"$text\""
        }
    }
    if {[regexp {[^A-Za-z0-9_ ()!*+&|^]} $text]} {
        error "$cell: unsupported operator in \"$text\""
    }
    return [string map {! ~ * & + |} $text]
}

# ============================================================================
# Models
# ============================================================================

proc cell_models::header {name signal_pins} {
    set names [lmap pin $signal_pins {lindex $pin 0}]
    set lines [list "module $name ([join $names {, }]);"]
    foreach pin $signal_pins {
        lassign $pin pin_name direction
        lappend lines [format "    %-6s %s;" $direction $pin_name]
    }
    return $lines
}

proc cell_models::model {name} {
    variable index
    if {![dict exists $index $name]} {
        error "$name: not in the Liberty files given"
    }
    set cell_text [dict get $index $name]
    set all_pins  [pins $cell_text]
    set signal_pins {}
    foreach pin $all_pins {
        set direction [lindex $pin 1]
        if {$direction in {input output}} {
            lappend signal_pins $pin
        } elseif {$direction ne "internal"} {
            error "$name: pin [lindex $pin 0] has direction \"$direction\""
        }
    }
    set inputs [lmap pin $signal_pins {expr {[lindex $pin 1] eq "input" ? [lindex $pin 0] : [continue]}}]

    # Physical cells
    if {[llength $signal_pins] == 0} {
        return [list "module $name;" "endmodule"]
    }

    set lines [header $name $signal_pins]

    # Clock gate
    # Its Liberty gives the latch as a state table, which is not read here, so
    # the model is written by hand from the pin roles: the enable is latched
    # while the clock is low.
    set gate_kind ""
    regexp {\n\s*clock_gating_integrated_cell\s*:\s*"?(\w+)"?\s*;} $cell_text -> gate_kind
    if {$gate_kind ne ""} {
        if {$gate_kind ne "latch_posedge_precontrol"} {
            error "$name: clock gate kind $gate_kind has no model"
        }
        set role {}
        foreach pin $signal_pins {
            foreach flag [lindex $pin 3] {
                dict set role $flag [lindex $pin 0]
            }
        }
        foreach flag {clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin clock_gate_out_pin} {
            if {![dict exists $role $flag]} {
                error "$name: clock gate without $flag"
            }
        }
        set clock  [dict get $role clock_gate_clock_pin]
        set enable [dict get $role clock_gate_enable_pin]
        set test   [dict get $role clock_gate_test_pin]
        set out    [dict get $role clock_gate_out_pin]
        lappend lines "    reg enabled;" \
                      "    always @($clock or $enable or $test)" \
                      "        if (!$clock)" \
                      "            enabled = $enable | $test;" \
                      "    assign $out = $clock & enabled;" \
                      "endmodule"
        return $lines
    }
    if {[regexp {\n\s*statetable\s*\(} $cell_text]} {
        error "$name: state table without a known cell kind"
    }

    # Flop or latch state
    set known $inputs
    set ff    [state_group ff $cell_text]
    set latch [state_group latch $cell_text]
    if {[dict size $ff] && [dict size $latch]} {
        error "$name: both ff and latch groups"
    }
    set group [expr {[dict size $ff] ? $ff : $latch}]
    if {[dict size $group]} {
        lassign [dict get $group variables] state inverse
        lappend known $state $inverse
        lappend lines "    reg  $state;" "    wire $inverse = ~$state;"
        set clear  [expr {[dict exists $group clear]  ? [expression [dict get $group clear]  $inputs $name] : "1'b0"}]
        set preset [expr {[dict exists $group preset] ? [expression [dict get $group preset] $inputs $name] : "1'b0"}]
        set both   [expr {[dict exists $group clear_preset_var1] ? [dict get $group clear_preset_var1] : "X"}]
        set both   [dict get [list L "1'b0" H "1'b1" N $state T $inverse X "1'bx"] $both]
        lappend lines "    wire clear  = $clear;" "    wire preset = $preset;"
        if {[dict size $ff]} {
            foreach key {clocked_on next_state} {
                if {![dict exists $group $key]} {
                    error "$name: ff group without $key"
                }
            }
            lappend lines "    wire clocked = [expression [dict get $group clocked_on] $inputs $name];" \
                          "    wire next    = [expression [dict get $group next_state] $inputs $name];" \
                          "    always @(posedge clocked or posedge clear or posedge preset)"
            set assign "<="
            set load   "$state <= next;"
        } else {
            foreach key {enable data_in} {
                if {![dict exists $group $key]} {
                    error "$name: latch group without $key"
                }
            }
            lappend lines "    wire transparent = [expression [dict get $group enable] $inputs $name];" \
                          "    wire data        = [expression [dict get $group data_in] $inputs $name];" \
                          "    always @*"
            set assign "="
            set load   "if (transparent) $state = data;"
        }
        lappend lines "        if (clear && preset) $state $assign $both;" \
                      "        else if (clear)      $state $assign 1'b0;" \
                      "        else if (preset)     $state $assign 1'b1;" \
                      "        else                 $load"
    }

    # Outputs
    foreach pin $signal_pins {
        lassign $pin pin_name direction function
        if {$direction ne "output"} {
            continue
        }
        if {$function eq ""} {
            error "$name: output $pin_name has no function"
        }
        lappend lines "    assign $pin_name = [expression $function $known $name];"
    }
    lappend lines "endmodule"
    return $lines
}

# Writes one module per cell; every name must be modelled
proc write_cell_models {output cells liberty_files} {
    cell_models::index_liberty $liberty_files
    set lines [list "// Generated by scripts/cell_models.tcl from the kit's Liberty; not for the repository" \
                    "`timescale 1ns/1ps" ""]
    foreach cell [lsort -unique $cells] {
        lappend lines {*}[cell_models::model $cell] ""
    }
    set channel [open $output w]
    puts $channel [join $lines \n]
    close $channel
}

# ============================================================================
# Command line
# ============================================================================

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {[llength $argv] < 3} {
        puts stderr "usage: tclsh cell_models.tcl OUTPUT CELL_LIST LIBERTY..."
        exit 2
    }
    set liberty_files [lassign $argv output cells]
    if {[catch {write_cell_models $output $cells $liberty_files} message]} {
        puts stderr "cell models: $message"
        exit 1
    }
}
