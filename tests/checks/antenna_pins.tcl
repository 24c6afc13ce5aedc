# Run as: tclsh antenna_pins.tcl FLOW_SCRIPT REPORT
# Prints the net and pin of each pair that the flow's parser takes from REPORT, one pair a line.
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh antenna_pins.tcl FLOW_SCRIPT REPORT"
  exit 2
}
lassign $argv script report

# PARSER FROM THE FLOW SCRIPT
# Only the proc is evaluated, because the rest of the script needs the router's database.
set handle [open $script]
set text [read $handle]
close $handle
set start [string first "\nproc antenna_report_pins " $text]
if {$start < 0} {
  puts stderr "$script has no proc antenna_report_pins"
  exit 2
}
set command ""
foreach line [split [string range $text [expr {$start + 1}] end] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    break
  }
}
eval $command

# PAIRS
if {[catch {antenna_report_pins $report} pins]} {
  puts "error: $pins"
  exit 1
}
foreach pair $pins {
  puts "[lindex $pair 0] [lindex $pair 1]"
}
