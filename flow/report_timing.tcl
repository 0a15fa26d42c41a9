# Placed timing at the slow corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/timing_[file rootname [file tail $::env(REPORT_DB)]].txt
puts "timing: $::env(DESIGN_NAME) [file tail $::env(REPORT_DB)], func, slow corner, to $report"

# Summarize setup
report_worst_slack -max
report_tns -max

# Write the worst paths, one for each endpoint
sta::redirect_file_begin $report
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# Count the failing endpoints by register bank, with the worst slack and its startpoint
proc bank_of {pin} {
  regsub {/[A-Z_]+$} $pin "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}
set banks [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set bank [bank_of [get_full_name [get_property $path endpoint]]]
  set slack [get_property $path slack]
  set start [bank_of [get_full_name [get_property $path startpoint]]]
  if {![dict exists $banks $bank]} {
    dict set banks $bank [list 0 $slack $start]
  }
  lassign [dict get $banks $bank] count worst from
  if {$slack < $worst} {
    set worst $slack
    set from $start
  }
  dict set banks $bank [list [incr count] $worst $from]
}
puts "timing: [llength [dict keys $banks]] banks fail"
set rows {}
dict for {bank row} $banks {
  lappend rows [list $bank {*}$row]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row bank count worst from
  puts [format "timing: %8.2f ns %6d endpoints  %s  from %s" $worst $count $bank $from]
}
