# Tie routing trial for design review E5, outside the flow
#
# Routes the global-routed database again with one variant of the tie
# keep-outs (flow/scripts/tie_keepouts.tcl), then counts the sinks that can
# be cut on Metal2 and Metal3. The flow's route stage uses the track
# variant; this script writes only build/trials/.
#
#   TIE_TRIAL  via2, track or jog   the keep-outs of that variant
#              oneway               track, with Metal2 routed in its
#                                   preferred direction only (the whole
#                                   chip), against wrong-way jogs

source [file dirname [info script]]/tie_cut.tcl
source [file dirname [info script]]/tie_keepouts.tcl

set trial $::env(TIE_TRIAL)
if {[lsearch -exact {via2 track jog oneway} $trial] < 0} {
  error "tie_trial: TIE_TRIAL is $trial, not via2, track, jog or oneway"
}
read_db $::env(TIE_INPUT)
lassign [tie_keepouts_create [expr {$trial eq "oneway" ? "track" : $trial}]] keepouts sinks left_out
puts "tie_trial: $trial, $sinks tie sinks, [llength $keepouts] keep-outs, $left_out Metal2 keep-outs left out beside other pins"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_thread_count $::env(THREADS)
if {$trial eq "oneway"} {
  detailed_route_set_unidirectional_layer Metal2
}
detailed_route -output_drc $::env(TIE_OUT)/tie_$trial.drc.rpt -verbose 1
tie_keepouts_remove $keepouts

set markers 0
if {[file exists $::env(TIE_OUT)/tie_$trial.drc.rpt]} {
  set in [open $::env(TIE_OUT)/tie_$trial.drc.rpt]
  foreach line [split [read $in] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $in
}
set out [open $::env(TIE_OUT)/tie_$trial.txt w]
puts $out "tie_trial: $trial, $markers router markers"
foreach layer {Metal2 Metal3} {
  lassign [tie_cut_report $::env(TIE_OUT)/tie_$trial.$layer.misses $layer] line misses
  puts $out "tie_trial: $trial, $line"
}
close $out
write_db $::env(TIE_OUT)/tie_$trial.odb
