source flow/settings.tcl

set source $::env(FRAME_FROM)
set frame $::env(FRAME_DEF)
read_db $source
set block [ord::get_db_block]

# cells other than the SRAMs
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $common(macro)} {
        incr srams
        continue
    }
    odb::dbInst_destroy $inst
}
if {$srams != 8} {
    error "$source holds $srams $common(macro) instances, 8 expected"
}

# wiring, keep-outs and the supply grid
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}

# supply pins come from the power grid, whose settings are unchanged
set pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND}} {
        odb::dbNet_destroy $net
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin shape in $source"
    }
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
    incr pins
}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# the router's grid and the grid's via rules go too, since the database keeps them
write_def $frame.tmp
set channel [open $frame.tmp]
set text [read $channel]
close $channel
regsub -all -line {^GCELLGRID .*\n} $text {} text
regsub {\nVIAS \d+ ;.*?\nEND VIAS} $text {} text
if {[regexp -line {^(GCELLGRID|VIAS|SPECIALNETS|TRACKS|BLOCKAGES)} $text]} {
    error "$frame.tmp keeps more than the frame"
}
set channel [open $frame w]
puts -nonewline $channel $text
close $channel
file delete $frame.tmp
puts "frame: [$block getName], $srams SRAMs, $pins signal pins, [llength [$block getRows]] rows"
