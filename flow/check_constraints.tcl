# Constraint check of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set sdc constraints/$::env(DESIGN_NAME)_$::env(CHECK_MODE).sdc
puts "constraints: reading $sdc on [file tail $::env(CHECK_DB)]"

# Read the mode's constraints, keeping every message
sta::redirect_string_begin
read_sdc $sdc
set read_messages [string trim [sta::redirect_string_end]]

# Look for unclocked registers, ports without delays, unconstrained endpoints and loops
# An asynchronous input is bounded by set_max_delay in place of an input delay, so it is left out of that list.
set asynchronous {}
if {[info exists ::asynchronous_inputs]} {
  foreach port $::asynchronous_inputs {
    lappend asynchronous [get_name $port]
  }
}
sta::redirect_string_begin
check_setup -verbose
set sections [dict create]
set section ""
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    set section $line
    dict set sections $section {}
  } elseif {![string match "*input ports missing*" $section] || [string trim $line] ni $asynchronous} {
    dict lappend sections $section [string trim $line]
  } else {
    dict lappend skipped $section [string trim $line]
  }
}
set setup_messages {}
dict for {section items} $sections {
  if {[llength $items] || ![info exists skipped] || ![dict exists $skipped $section]} {
    lappend setup_messages $section {*}[lmap item $items {string cat "  " $item}]
  }
}
set setup_messages [join $setup_messages "\n"]

set failed 0
if {$read_messages ne ""} {
  puts "constraints: $sdc does not read cleanly, for example an object that matches nothing:\n$read_messages"
  set failed 1
}
if {$setup_messages ne ""} {
  puts "constraints: check_setup finds unconstrained timing in $::env(CHECK_MODE):\n$setup_messages"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "constraints: $::env(CHECK_MODE) reads cleanly and check_setup is clean"
