# Files of one sign-off timing session

# The session's script names the folders where the run was made. The run may since have moved, and the
# checkout it signed may be another clone, so paths under the run move to this run folder and paths
# under the checkout to the current folder.
proc signoff_session_files {run mode corner} {
    set session $run/timing/$mode/$corner
    set listing [open $session/sta.tcl]
    set script [read $listing]
    close $listing
    if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libraries]
        || ![regexp {set ::so::sdc \[list ([^\]]*)\]} $script -> constraints]
        || ![regexp {set ::so::here "([^"]*)"} $script -> here]
        || ![regexp {set ::so::root "([^"]*)"} $script -> root]} {
        error "no Liberty, constraints or folder names in $session/sta.tcl"
    }
    set recorded [file dirname [file dirname [file dirname $here]]]
    set moves [list $recorded/ [file normalize $run]/ $root/ [pwd]/]

    # Check every file once it is moved
    set files {}
    foreach kind {libraries constraints} {
        set found {}
        foreach path [set $kind] {
            set path [string map $moves $path]
            if {![file exists $path]} {
                error "$path of $session/sta.tcl is missing"
            }
            lappend found $path
        }
        dict set files $kind $found
    }
    return $files
}
