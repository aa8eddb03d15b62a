# DEF text of the metal-only ECO: the nets apart from the rest

# Read a DEF as the lines ahead of its NETS section, each net's lines by name, and the lines after
# Returns a dict of head, names (in their order), nets and tail.
proc read_def_nets {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set first [lsearch -regexp $lines {^NETS [0-9]+ ;}]
    set last [lsearch -exact $lines "END NETS"]
    if {$first < 0 || $last < $first} {
        error "$file has no NETS section"
    }
    set names {}
    set nets [dict create]
    set name ""
    set entry {}
    foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
        if {[regexp {^\s*- (\S+)} $line -> start]} {
            if {$name ne ""} {
                dict set nets $name $entry
            }
            set name $start
            set entry {}
            if {[dict exists $nets $name]} {
                error "$file holds net $name twice"
            }
            lappend names $name
        }
        lappend entry $line
    }
    if {$name ne ""} {
        dict set nets $name $entry
    }
    return [dict create head [lrange $lines 0 $first] names $names nets $nets tail [lrange $lines $last end]]
}

# Lines of one DEF section, from its title to its END line
proc def_section {lines title} {
    set first [lsearch -regexp $lines "^${title}( |\$)"]
    if {$first < 0} {
        return {}
    }
    set last [lsearch -start $first -exact $lines "END $title"]
    return [lrange $lines $first $last]
}

# Names of the changed nets, one a line, # for comments
proc read_changed_nets {file} {
    set names {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $handle
    return $names
}
