# ----------------------------------------------------------------------------
# check_views.tcl  Hand-off views of one level read back
# ----------------------------------------------------------------------------
set check_name "CHECK VIEWS"
source [file join [file dirname [info script]] check_session.tcl]

if {[catch {
    set level   [setting CHECK_LEVEL]
    set folder  [setting CHECK_VIEWS]
    set kind    [setting CHECK_NETLIST plain]
    set lefs    [setting CHECK_LEFS]
    set libs    [setting CHECK_LIBS]
    set marked  [setting CHECK_TYPICAL_ONLY none]
} message]} {
    fail_run $message
}
if {$kind ni {plain supply}} {
    fail_run "CHECK_NETLIST must be plain or supply, not $kind"
}

set failures 0
proc verdict {view ok detail} {
    set result [expr {$ok ? "pass" : "FAIL"}]
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-8s %-7s %-18s %-5s %s" $::level $::kind $view $result $detail]
}

# Runs a command with its messages captured: returns {status text}
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "\n$message"
    }
    return [list $status $text]
}

proc first_error {text} {
    foreach line [split $text \n] {
        if {[regexp {ERROR|Error|not found|cannot|can't} $line]} {
            return [string trim $line]
        }
    }
    return ""
}

# Bit names of a port list, buses expanded
proc liberty_ports {cell} {
    set names {}
    set supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            lappend supplies [$port name]
        } elseif {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] name]
            }
            $members finish
        } else {
            lappend names [$port name]
        }
    }
    $ports finish
    return [list [lsort $names] [lsort $supplies]]
}

proc difference {expected found} {
    set missing {}
    foreach name $expected {
        if {$name ni $found} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $found {
        if {$name ni $expected} {
            lappend extra $name
        }
    }
    set text ""
    if {[llength $missing]} {
        append text "[llength $missing] missing ([lrange $missing 0 2]) "
    }
    if {[llength $extra]} {
        append text "[llength $extra] extra ([lrange $extra 0 2])"
    }
    return [string trim $text]
}

# ----------------------------------------------------------------------------
# Every view present
# ----------------------------------------------------------------------------
set names [list $level.gds $level.lef ${level}_ss.lib ${level}_tt.lib ${level}_ff.lib \
    $level.v ${level}_supply.v $level.spef ${level}_func.sdc ${level}_shift.sdc README.txt]
set absent {}
foreach name $names {
    set path [file join $folder $name]
    if {![file isfile $path] || [file size $path] == 0} {
        lappend absent $name
    }
}
verdict files [expr {[llength $absent] == 0}] \
    [expr {[llength $absent] ? "missing or empty: $absent" : "[llength $names] files in $folder"}]
if {[llength $absent]} {
    puts "CHECK VIEWS $level $kind: FAIL ($failures misses)"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist linked against the kit and the views it instantiates
# ----------------------------------------------------------------------------
set netlist [file join $folder [expr {$kind eq "plain" ? "$level.v" : "${level}_supply.v"}]]
lassign [captured {
    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $level
}] status text
if {$status} {
    verdict netlist 0 "[file tail $netlist] does not link: [first_error $text]"
    puts "CHECK VIEWS $level $kind: FAIL ($failures misses)"
    exit 1
}
set unlinked 0
foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} {
        incr unlinked
    }
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set ports [lsort $ports]
verdict netlist [expr {$unlinked == 0}] \
    "[file tail $netlist]: [llength [get_cells *]] instances, $unlinked without a Liberty cell, [llength $ports] ports"

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
lassign [captured {read_lef [file join $folder $level.lef]}] status text
set master [[ord::get_db] findMaster $level]
if {$status || $master eq "NULL"} {
    verdict lef 0 "$level.lef does not read as macro $level: [first_error $text]"
} else {
    set signals {}
    set supplies {}
    set shapeless {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend signals [$mterm getName]
        }
        if {[llength [$mterm getMPins]] == 0} {
            lappend shapeless [$mterm getName]
        }
    }
    set signals [lsort $signals]
    set supplies [lsort $supplies]
    set expected [expr {$kind eq "plain" ? $signals : [lsort [concat $signals $supplies]]}]
    set mismatch [difference $expected $ports]
    set obstructions [llength [$master getObstructions]]
    set ok [expr {$mismatch eq "" && [llength $supplies] >= 2 && $obstructions > 0 && [llength $shapeless] == 0}]
    set detail "[llength $signals] signal pins, supplies [join $supplies {, }], $obstructions blockages"
    if {$mismatch ne ""} {
        append detail ", against the netlist: $mismatch"
    }
    if {[llength $shapeless]} {
        append detail ", pins without shapes: [lrange $shapeless 0 2]"
    }
    verdict lef $ok $detail
}

if {$kind eq "supply"} {
    puts "CHECK VIEWS $level $kind: [expr {$failures ? "FAIL ($failures misses)" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
foreach corner {ss tt ff} {
    set path [file join $folder ${level}_$corner.lib]
    lassign [captured {read_liberty $path}] status text
    set library [sta::find_liberty ${level}_$corner]
    if {$status || $library eq "NULL"} {
        verdict [file tail $path] 0 "does not read: [first_error $text]"
        continue
    }
    set cell [$library find_liberty_cell $level]
    if {$cell eq "NULL"} {
        verdict [file tail $path] 0 "no cell $level in library ${level}_$corner"
        continue
    }
    lassign [liberty_ports $cell] names supplies
    set mismatch [difference $ports $names]
    set arcs [llength [$cell timing_arc_sets]]

    # A typical-only macro must be named in the file's opening comment
    set handle [open $path]
    set head [gets $handle]
    close $handle
    set unmarked {}
    if {$marked ne "none"} {
        foreach macro $marked {
            if {![regexp "^/\\* Estimate: .*$macro" $head]} {
                lappend unmarked $macro
            }
        }
    }
    set ok [expr {$mismatch eq "" && $arcs > 0 && [llength $unmarked] == 0}]
    set detail "[llength $names] pins, $arcs arc sets"
    if {$marked ne "none"} {
        append detail ", estimate marked"
    }
    if {$mismatch ne ""} {
        append detail ", against the netlist: $mismatch"
    }
    if {[llength $unmarked]} {
        append detail ", no estimate mark for $unmarked"
    }
    verdict [file tail $path] $ok $detail
}

if {$marked ne "none"} {
    set handle [open [file join $folder README.txt]]
    set readme [read $handle]
    close $handle
    set unmarked {}
    foreach macro $marked {
        if {![regexp "(^|\n)Estimate: \[^\n\]*$macro" $readme]} {
            lappend unmarked $macro
        }
    }
    verdict README.txt [expr {[llength $unmarked] == 0}] \
        [expr {[llength $unmarked] ? "no estimate line for $unmarked" : "estimate line names $marked"}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A net with a driver and no load is not routed and has nothing to annotate,
# so only nets with a load must be annotated.
lassign [captured {read_spef [file join $folder $level.spef]}] status text
if {$status || [first_error $text] ne ""} {
    verdict $level.spef 0 "does not read: [first_error $text]"
} else {
    lassign [captured {report_parasitic_annotation -report_unannotated}] status text
    if {$status
        || ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        verdict $level.spef 0 "annotation report not understood: [string range $text 0 200]"
    } else {
        set loaded {}
        set dangling 0
        foreach line [split $text \n] {
            if {[regexp {^Found (\d+) partially} $line]} {
                break
            }
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [[sta::top_instance] find_pin $name]
            }
            if {$pin eq "" || $pin eq "NULL"} {
                lappend loaded $name
                continue
            } elseif {[$pin is_top_level_port]} {
                set net [[$pin term] net]
            } else {
                set net [$pin net]
            }
            # An output left open, such as a spare cell's, has no net and
            # drives nothing
            if {$net eq "" || $net eq "NULL"} {
                incr dangling
                continue
            }
            set loads 0
            foreach load [sta::net_load_pins $net] {
                incr loads
            }
            if {$loads > 0} {
                lappend loaded $name
            } else {
                incr dangling
            }
        }
        if {$unannotated != [llength $loaded] + $dangling} {
            verdict $level.spef 0 "$unannotated unannotated drivers, but [expr {[llength $loaded] + $dangling}] listed"
        } else {
            set ok [expr {[llength $loaded] == 0 && $partial == 0}]
            set detail "[llength $loaded] loaded nets unannotated, $partial partly, $dangling drivers without a load"
            if {[llength $loaded]} {
                append detail ", first: [lrange $loaded 0 2]"
            }
            verdict $level.spef $ok $detail
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
foreach mode {func shift} {
    set path [file join $folder ${level}_$mode.sdc]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set environment [regexp -all -line {^\s*(set_driving_cell|set_input_transition|set_load)\M} $text]
    lassign [captured {read_sdc $path}] status text
    set problem [first_error $text]
    set clocks [llength [all_clocks]]
    set ok [expr {!$status && $problem eq "" && $environment == 0 && $clocks > 0}]
    set detail "$clocks clocks, $environment driver or load lines"
    if {$status || $problem ne ""} {
        append detail ", does not read: $problem"
    }
    verdict [file tail $path] $ok $detail
}

puts "CHECK VIEWS $level $kind: [expr {$failures ? "FAIL ($failures misses)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
