# ----------------------------------------------------------------------------
# check_session.tcl  Settings and constraints of the timer checks
# ----------------------------------------------------------------------------
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc fail_run {message} {
    puts "$::check_name ERROR: $message"
    exit 2
}

# Constraints of one mode and corner with the tree built. The SDC is read at
# global level, as the timer reads it on its own.
proc read_check_sdc {sdc mode corner} {
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE   $mode
    set ::SIGNOFF_CORNER $corner
    set ::SIGNOFF_ROLE   [expr {$corner eq "FF" ? "fast" : "slow"}]
    set ::env(SIGNOFF_MODE)   $::SIGNOFF_MODE
    set ::env(SIGNOFF_CORNER) $::SIGNOFF_CORNER
    set ::env(SIGNOFF_ROLE)   $::SIGNOFF_ROLE
    if {[catch {uplevel #0 [list read_sdc $sdc]} message]} {
        fail_run "cannot read $sdc: $message"
    }
}
