# Pin contract reader

# Read the ports of a contract DEF: a dict of name to {direction use shapes}, with each shape as
# {layer x1 y1 x2 y2} in database units on the die
proc read_pin_contract {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS (\d+) ;\n(.*)\nEND PINS} $text -> declared section]} {
        error "pin contract: $path has no PINS section"
    }
    set ports {}
    foreach statement [lrange [split $section ";"] 0 end-1] {
        if {![regexp {^\s*-\s+(\S+)} $statement -> name]
                || ![regexp {\+ DIRECTION (\w+)} $statement -> direction]
                || ![regexp {\+ USE (\w+)} $statement -> use]
                || ![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)} $statement -> x y orientation]} {
            error "pin contract: cannot read [string range [string trim $statement] 0 60]"
        }
        if {$orientation ne "N"} {
            error "pin contract: port $name has orientation $orientation"
        }
        set shapes {}
        foreach {match layer x1 y1 x2 y2} [regexp -all -inline \
                {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement] {
            lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
        if {![llength $shapes]} {
            error "pin contract: port $name has no shape"
        }
        dict set ports $name [list $direction $use $shapes]
    }
    if {[dict size $ports] != $declared} {
        error "pin contract: $path declares $declared ports and holds [dict size $ports]"
    }
    return $ports
}

# The shapes of a port in the database, in the contract's form
proc port_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
