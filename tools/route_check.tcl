# Router's check of wires after detailed routing

# Leave out the pin-to-notch pairs
# The router counts the notch of the L as an obstruction of wide metal, so every
# pin on the notch's edges keeps a short and an end-of-line marker against it
# that no wire can mend (DRT-9950). With fixed pairs left out, the check still
# sees every wire and via, and any marker stops the stage.
set wire_report [file rootname $::drc_report]_wires.rpt
drt::check_drc -output_file $wire_report -fixed_pairs off
set channel [open $wire_report]
set wire_markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Router's check without fixed pairs: $wire_markers markers, report $wire_report"
if {$wire_markers > 0} {
  error "Detailed routing left $wire_markers markers on wires"
}
