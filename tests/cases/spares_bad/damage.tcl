# groups 0 to 2 removed
foreach net [$block getNets] {
    if {[regexp {^spare_[012]_} [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[012]_} [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_[012]_} [$net getName]]} {
        odb::dbNet_destroy $net
    }
}

# the data input of a spare flop in group 3 untied
set flop [$block findInst spare_3_sg13g2_sdfrbpq_1_0]
[[$flop findITerm D] getNet] setDoNotTouch 0
$flop setDoNotTouch 0
[$flop findITerm D] disconnect

# an inverter of group 4 driving a net of its own, and without dont_touch
set inverter [$block findInst spare_4_sg13g2_inv_1_0]
$inverter setDoNotTouch 0
[$inverter findITerm Y] connect [odb::dbNet_create $block damaged_spare_output]

# a flop of group 5 taking its scan data from the first scan input, and left free to move
set flop [$block findInst spare_5_sg13g2_sdfrbpq_1_0]
[[$flop findITerm SCD] getNet] setDoNotTouch 0
$flop setDoNotTouch 0
[$flop findITerm SCD] connect [[$block findBTerm {scan_in[0]}] getNet]
$flop setPlacementStatus PLACED

# an inverter of group 6 put into a functional path: one load of a flop's output moved behind it
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            set load $iterm
            break
        }
    }
    break
}
set inverter [$block findInst spare_6_sg13g2_inv_1_0]
$inverter setDoNotTouch 0
[[$inverter findITerm A] getNet] setDoNotTouch 0
[$inverter findITerm A] connect $net
$load disconnect
[$inverter findITerm Y] connect [odb::dbNet_create $block damaged_path]
$load connect [[$inverter findITerm Y] getNet]
