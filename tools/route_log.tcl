# ============================================================================
# route_log.tcl
# Global-route figures read from the router's route-stage log
# ============================================================================

# The first global route ends with its runtime line, and the repairs and the
# incremental route after them end where the slack at global route is
# reported. A route with no gcell edge over the adjusted capacity prints no
# GRT-9010 line, so a missing line counts as zero, but only once the first
# route's overflow line shows that the router ran.
proc global_route_log {path} {
    set log [open $path]
    set text [read $log]
    close $log

    if {![regexp {GRT-9038\] Overflow of the first routes: \d+ tracks on (\d+) gcell edges, (\d+) edges short} $text -> first_edges first_short]} {
        error "$path holds no first global route"
    }
    set first_end [string first "GRT-0303" $text]
    set slack_at  [string first "worst slack max" $text]
    if {$first_end < 0 || $slack_at < $first_end} {
        error "$path lacks the end of the first global route or the slack after it"
    }
    set first  [string range $text 0 $first_end]
    set repair [string range $text $first_end $slack_at]

    set figures {}
    foreach {name segment} [list over_first $first over_repaired $repair] {
        set counts [regexp -all -inline {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity} $segment]
        dict set figures $name [expr {[llength $counts] ? [lindex $counts end] : 0}]
    }
    set shorts [regexp -all -inline {(\d+) edges short of tracks} $first]
    dict set figures short_last [lindex $shorts end]
    if {![regexp {GRT-9011\] Tightest area ([^\n]*)} $first -> tightest]} {
        error "$path lacks the first global route's tightest area"
    }
    dict set figures tightest $tightest
    if {![regexp {worst slack max (\S+)} $text -> setup] || ![regexp {worst slack min (\S+)} $text -> hold]} {
        error "$path lacks the slack at global route"
    }
    dict set figures setup $setup
    dict set figures hold $hold
    return $figures
}
