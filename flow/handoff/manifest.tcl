source flow/lib/platform.tcl

set dir $::env(HANDOFF_DIR)
set corners {slow typical fast}
set modes {func shift}

# commit and layouts that a level's views were made from, as its sum recorded them
proc provenance {level} {
    global dir
    set channel [open $dir/sums/$level.sum]
    set text [read $channel]
    close $channel
    if {![regexp -line {^commit (\S+)$} $text -> commit] || ![regexp -line {^layouts (.+)$} $text -> layouts]} {
        error "$dir/sums/$level.sum names no commit or layouts"
    }
    list $commit $layouts
}

# hardened blocks and macros of a level, from its settings
proc level_setting {level name} {
    set child [interp create]
    $child eval [list set ::env(OUT) [file join [file dirname $::dir] $level]]
    $child eval [list source flow/lib/platform.tcl]
    $child eval [list source flow/$level/setup.tcl]
    set value [expr {[$child eval [list info exists $name]] ? [$child eval [list set $name]] : {}}]
    interp delete $child
    return $value
}

# metal layers of the signal pins, the supply pins and the obstructions of an abstract
proc lef_summary {file} {
    set layers [dict create signal {} supply {} blocked {}]
    set supplies {}
    set section ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^  PIN (\S+)} $line -> pin]} {
            set section signal
        } elseif {[regexp {^    USE (POWER|GROUND)} $line]} {
            set section supply
            lappend supplies $pin
        } elseif {[regexp {^  OBS} $line]} {
            set section blocked
        } elseif {$section ne "" && [regexp {^\s+LAYER (M\d+)} $line -> layer]} {
            dict lappend layers $section $layer
        }
    }
    close $channel
    dict for {section names} $layers { dict set layers $section [join [lsort -dictionary -unique $names] ", "] }
    format "signal pins on %s; supply pins %s on %s; obstructions on %s" [dict get $layers signal] \
        [join [lsort -unique $supplies] ", "] [dict get $layers supply] [dict get $layers blocked]
}

# arrivals folded into a hand-off SDC, as its head gives them
proc sdc_summary {file corner macros} {
    set channel [open $file]
    set notes {}
    set estimate 0
    while {[gets $channel line] >= 0 && [string match #* $line]} {
        if {[regexp {^# arrival (\S+) (\S+) early (\S+) late (\S+) typical-only loads (\d+)$} $line -> clock pin early late loads]} {
            lappend notes "$clock at $pin, early $early ps, late $late ps"
            if {$loads > 0 && $corner ne "typical"} { set estimate 1 }
        }
    }
    close $channel
    set text "port delays as numbers, with the clock arrival folded in: [join $notes {; }]"
    if {$estimate} {
        return "estimate: the arrival rests on a macro view of the typical corner alone; $text"
    }
    if {[llength $macros] && $corner ne "typical"} {
        append text "; the clock paths to these registers load no [join $macros { or }], whose view is typical alone"
    }
    return $text
}

proc corner_label {corner} {
    global corner_tag
    return "$corner ($corner_tag($corner))"
}

set rows {}
proc row {file level view setting commit note} {
    global dir rows
    set path [file join $dir $file]
    if {![file exists $path]} { error "hand-off file missing: $path" }
    lappend rows [list $file $level $view $setting [file size $path] [lindex [exec sha256sum $path] 0] $commit $note]
}

set levels $::env(HANDOFF_LEVELS)
set layouts {}
foreach level $levels {
    lassign [provenance $level] commit made
    lappend layouts "$level $made ($commit)"
    set blocks [level_setting $level hardened_blocks]
    set macros [level_setting $level macros]

    set note "final layout with the kit's cells merged"
    foreach block $blocks { append note "; $block merged from its own final GDS" }
    foreach macro $macros {
        append note "; $macro is an empty cell, as the kit has no layout of it, and stands as the kit's LEF alone"
    }
    row $level/$level.gds $level gds - $commit $note

    if {[file exists [file join $dir $level $level.lef]]} {
        row $level/$level.lef $level "abstract LEF" - $commit [lef_summary [file join $dir $level $level.lef]]
        foreach corner $corners {
            row $level/${level}_$corner.lib $level Liberty [corner_label $corner] $commit \
                "timing model of the routed layout, written in a session of its own at this corner"
        }
    }

    set note "functional netlist of the final layout; cells without a timing view (fillers, taps) left out"
    if {[llength $blocks] || [llength $macros]} { append note "; [join [concat $blocks $macros] { and }] are cells of it" }
    row $level/$level.v $level netlist - $commit $note
    row $level/${level}_lvs.v $level "netlist with supply pins" - $commit "every cell of the final layout with its supply pins, for LVS"

    foreach corner $corners {
        row $level/${level}_$corner.spef $level SPEF [corner_label $corner] $commit \
            "the final stage's single extraction, which it reads at every corner"
    }
    foreach mode $modes {
        foreach corner $corners {
            set file $level/${level}_${mode}_$corner.sdc
            row $file $level SDC "$mode, [corner_label $corner]" $commit [sdc_summary [file join $dir $file] $corner $macros]
        }
    }
}
row sdc_check.txt [join $levels ", "] "constraint check" - $commit \
    "each SDC read once in the open timer with its level's netlist and SPEF"

set channel [open $dir/manifest.tsv w]
puts $channel "# hand-off views of koper-fma; layouts: [join $layouts {, }]"
puts $channel [join {file level view corner_or_mode bytes sha256 commit note} \t]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "manifest: [llength $rows] files"
