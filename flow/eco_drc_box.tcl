# ============================================================================
# eco_drc_box.tcl: the router's design rule check of the base database over
# the boxes of 10_splice_boxes.txt, for eco_markers.py
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_db $::env(ECO_BASE)
set channel [open $build/10_splice_boxes.txt]
while {[gets $channel line] >= 0} {
    lassign $line label x1 y1 x2 y2
    set file $build/10_base_drc_$label.rpt
    file delete -force $file
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $file
    if {![file exists $file]} {
        set out [open $file w]
        close $out
    }
}
close $channel
