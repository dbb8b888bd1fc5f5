source flow/lib/common.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set written $::env(HANDOFF_WRITTEN)
set sdc $::env(HANDOFF_SDC)

# final layout and its parasitics at one corner
read_kit [list $corner]
if {[llength $hardened_blocks]} { read_block_views [list $corner] }
load_stage final
read_spef $out/final.spef
run_hook timing

# constraints of the mode as sign-off reads them, behind the built tree
set ::clock_tree_built 1
read_sdc constraints/${design_top}_$mode.sdc
write_sdc $written

# clock arrival at a register's clock pin, from the clock's rising edge, in ps
proc clock_arrival {clock pin rise} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin"
    }
    list [expr {$early - $rise}] [expr {$late - $rise}]
}

# pins of macros with a typical view alone on the nets of a pin's clock path
# A clock gate on the path is followed through its CLK input.
proc typical_only_loads {name} {
    global macros
    if {![info exists macros]} { return 0 }
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || $iterm eq ""} { error "no pin $name in the layout" }
    set count 0
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] in $macros} { incr count }
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return $count }
        set inst [$driver getInst]
        set inputs [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        set clocks [lmap input $inputs { expr {[[$input getMTerm] getName] eq "CLK" ? $input : [continue]} }]
        if {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } elseif {[llength $clocks] == 1} {
            set iterm [lindex $clocks 0]
        } else {
            error "clock path to $name: no single clock input on [$inst getName]"
        }
    }
}

set channel [open $written]
set lines [split [read -nonewline $channel] \n]
close $channel

set rises {}
foreach line $lines {
    if {[regexp {^create_clock -name (\S+) -period \S+(?: -waveform \{(\S+) \S+\})?} $line -> clock rise]} {
        dict set rises $clock [expr {$rise eq "" ? 0.0 : $rise}]
    }
}

# port delays as plain numbers
# A delay against a reference pin counts from that register's clock arrival, which sign-off takes late for a
# -max delay and early for a -min one. The arrival is added to each input delay and taken off each output
# delay, so the numbers count from the clock edge.
set arrivals {}
set folded {}
foreach line $lines {
    if {[string first -reference_pin $line] < 0} {
        lappend folded $line
        continue
    }
    if {![regexp {^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
            $line -> direction delay clock options pin ports]
        || [llength [lsearch -all -regexp $options {^-(min|max)$}]] != 1 || "-clock_fall" in $options} {
        error "port delay not understood: $line"
    }
    if {![dict exists $arrivals $clock $pin]} {
        dict set arrivals $clock $pin [clock_arrival $clock $pin [dict get $rises $clock]]
    }
    lassign [dict get $arrivals $clock $pin] early late
    set arrival [expr {"-max" in $options ? $late : $early}]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    lappend folded [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s %s" $direction $value $clock $options $ports]
}

set text [join $folded \n]
if {[string first -reference_pin $text] >= 0 || [regexp -line {^\s*source\s} $text]} {
    error "the constraints still name a reference pin or source a file"
}

set channel [open $sdc w]
puts $channel "# $design_top, mode $mode, corner $corner"
puts $channel "# Port delays count from the clock edge. The clock arrival at one register of the block, late for -max and"
puts $channel "# early for -min, was added to every input delay and taken off every output delay. Each line below gives"
puts $channel "# that register, its arrivals in ps, and how many pins of macros with a typical view alone its clock path loads."
dict for {clock pins} $arrivals {
    dict for {pin times} $pins {
        puts $channel [format "# arrival %s %s early %.4f late %.4f typical-only loads %d" $clock $pin {*}$times [typical_only_loads $pin]]
    }
}
puts $channel $text
close $channel
puts "handoff constraints: $design_top $mode $corner, [dict size $arrivals] clocks against reference pins"
