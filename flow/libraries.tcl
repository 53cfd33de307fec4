proc liberty_files {vts corner {groups {AO INVBUF OA SIMPLE SEQ}}} {
    global platform build
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    set names {}
    foreach vt $vts {
        foreach group $groups {
            set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $dates $group].lib
            lappend names [expr {$group eq "SEQ" ? $name : "$name.gz"}]
        }
    }

    # the tools read plain text, so compressed views get a run-time copy
    file mkdir $build/lib
    set files {}
    foreach name $names {
        set source $platform/lib/NLDM/$name
        if {[file extension $name] ne ".gz"} {
            lappend files $source
            continue
        }
        set copy $build/lib/[file rootname $name]
        if {![file exists $copy]} {
            exec gzip -dc $source > $copy.tmp
            file rename -force $copy.tmp $copy
        }
        lappend files $copy
    }
    return $files
}
