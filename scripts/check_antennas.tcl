# Antenna check of one level's final layout, with the metal and gates inside
# its macros as their LEFs state them
#
# Run from the repository root in the layout tool, as `make check-antennas`
# does, with ANTENNA_DEF (the final DEF), ANTENNA_LEFS (technology, cells,
# macros) and ANTENNA_REPORT (the report to write) set.
#
# Each macro is read from the LEF that the level's flow reads: the top's
# run-time copies, made by flow_antenna_lef (flow/lib/common.tcl). The
# SRAM's inputs get 0.06 um2 of gate area, which the kit's LEF leaves out.
# The partition's inputs keep the metal inside the partition from the
# layer on which its gates join the pin, as the GDS counts it, and their
# gates and diodes count on every layer, as sign-off's check takes them, so
# check_antennas holds the top's wires to both readings at once. Exit 0 only
# if the check ran and found no net over the rule.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_antennas: $name is not set"
  }
  return $::env($name)
}

set def [need ANTENNA_DEF]
set report [need ANTENNA_REPORT]
foreach lef [need ANTENNA_LEFS] {
  if {![file exists $lef]} {
    error "check_antennas: missing input $lef"
  }
  read_lef $lef
}
if {![file exists $def]} {
  error "check_antennas: missing input $def"
}
read_def $def

file mkdir [file dirname $report]
file delete -force $report
set count [check_antennas -report_file $report]
if {![string is integer -strict $count]} {
  error "check_antennas: the check returned '$count', not a count"
}

# Each violation in the report, as net, pin, layer and ratio against the
# rule; the report must give as many nets as the count.
set nets 0
set net ""
set pin ""
set layer ""
set ratio ""
if {[file exists $report]} {
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      incr nets
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required]} {
      puts [format "over the rule: net %s, pin %s, %s, %s against %s" $net $pin $layer $ratio $required]
    }
  }
  close $in
}
if {$nets != $count} {
  error "check_antennas: the report names $nets nets, the check counted $count"
}
puts "check-antennas: [file rootname [file tail $def]]: nets over the rule: $count"
if {$count > 0} {
  exit 1
}
