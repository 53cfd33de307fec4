# spares taken into use by a metal-only change are listed in the file named by
# SPARE_MAP, and an empty or unset SPARE_MAP means that every spare is still tied and open
proc spare_map_file {} {
    if {![info exists ::env(SPARE_MAP)]} {
        return ""
    }
    return $::env(SPARE_MAP)
}

# a dict with spares (instance -> role, pins and line) and rewires (a list of
# instance, pin, old net, new net and line). Blank lines are skipped, and any
# other line that does not parse is an error.
proc read_spare_map {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "$path: no readable mapping file"
    }
    set file [open $path]
    fconfigure $file -translation lf
    set text [read $file]
    close $file

    set spares {}
    set rewires {}
    set moved {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set where "$path line $number"
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {[^\t\x20-\x7e]} $line]} {
            error "$where: a character other than a tab or a printable one"
        }
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            spare {
                if {[llength $fields] != 4} {
                    error "$where: [llength $fields] fields, a spare line has 4"
                }
                lassign $fields kind inst role pairs
                if {![regexp {^spare_c[0-9]+_.+_[0-9]+$} $inst] || [string match {* *} $inst]} {
                    error "$where: '$inst' is not a spare name spare_cNN_CELL_k"
                }
                if {$role eq "" || [string match {* *} $role]} {
                    error "$where: the role of $inst is empty or holds a space"
                }
                if {[dict exists $spares $inst]} {
                    error "$where: $inst is listed before, on line [dict get $spares $inst line]"
                }
                set pins {}
                foreach pair [split $pairs " "] {
                    if {![regexp {^([A-Za-z][A-Za-z0-9_]*)=(.+)$} $pair -> pin net]} {
                        error "$where: '$pair' is not PIN=NET"
                    }
                    if {[dict exists $pins $pin]} {
                        error "$where: pin $pin of $inst is listed twice"
                    }
                    dict set pins $pin $net
                }
                dict set spares $inst [dict create role $role pins $pins line $number]
            }
            rewire {
                if {[llength $fields] != 5} {
                    error "$where: [llength $fields] fields, a rewire line has 5"
                }
                lassign $fields kind inst pin old new
                if {$inst eq "" || [string match {* *} $inst] || [regexp {^(tie_)?spare_} $inst]} {
                    error "$where: '$inst' is not a working cell"
                }
                if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $pin]} {
                    error "$where: '$pin' is not a pin name"
                }
                foreach net [list $old $new] {
                    if {$net eq "" || [string match {* *} $net]} {
                        error "$where: '$net' is not a net name"
                    }
                }
                if {$old eq $new} {
                    error "$where: $inst pin $pin moves from $old to the same net"
                }
                if {[dict exists $moved "$inst $pin"]} {
                    error "$where: $inst pin $pin is rewired before, on line [dict get $moved "$inst $pin"]"
                }
                dict set moved "$inst $pin" $number
                lappend rewires [list $inst $pin $old $new $number]
            }
            default {
                error "$where: neither a spare nor a rewire line nor a comment"
            }
        }
    }
    if {[dict size $spares] == 0} {
        error "$path: no spare line"
    }
    return [dict create spares $spares rewires $rewires]
}
