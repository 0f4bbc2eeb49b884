set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)

proc load {what path} {
  if {![file readable $path]} {
    puts "LOAD MISSING $what $path"
    exit 1
  }
  puts "LOAD $what $path"
}

# LIBRARIES
# The kit's cells and register files come from the PDK. The partition enters the top as chip
# integration takes it, a macro from its LEF abstract and its timing view of the same corner.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(KIT_LEFS) {
  load "kit LEF" $lef
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
puts "LOAD kit Liberty, [llength $::env(KIT_LIBS)] files of the $corner corner"
if {$::env(PARTITION_LEF) ne ""} {
  load "partition LEF" $::env(PARTITION_LEF)
  read_lef $::env(PARTITION_LEF)
  load "partition Liberty" $::env(PARTITION_LIB)
  read_liberty $::env(PARTITION_LIB)
}

# NETLIST
load netlist $::env(NETLIST)
read_verilog $::env(NETLIST)
if {[catch {link_design $level} message]} {
  puts "LOAD FAIL link $level: $message"
  exit 1
}
puts [format "LOAD linked %s: %d instances, %d nets" $level [sta::network_leaf_instance_count] [sta::network_net_count]]

# PARASITICS
if {$::env(SPEF_FILE) ne ""} {
  load "SPEF, $corner corner" $::env(SPEF_FILE)
  if {[catch {read_spef $::env(SPEF_FILE)} message]} {
    puts "LOAD FAIL $::env(SPEF_FILE): $message"
    exit 1
  }

  # Drivers left without parasitics are counted apart from outputs that drive nothing, such as the
  # unused carry outputs of adder cells, which have no wires to extract.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set floating 0
  set missing {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr floating
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  puts "LOAD annotation [llength $missing] connected drivers without parasitics, $floating outputs that drive nothing"
  if {[llength $missing]} {
    puts "LOAD FAIL [llength $missing] drivers without parasitics, first [lindex $missing 0]"
    exit 1
  }
}

# CONSTRAINTS
# Port budgets count from the built tree, so the constraints are read as after clock tree synthesis.
load "SDC, $mode mode" $::env(SDC_FILE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "LOAD FAIL $::env(SDC_FILE): $message"
  exit 1
}
set_propagated_clock [all_clocks]
puts "LOAD clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

# CHECKS
set endpoints [sta::endpoint_count]
puts "LOAD checks $level $mode $corner: $endpoints timing endpoints"
with_output_to_variable findings { check_setup }
foreach line [split $findings \n] {
  if {[string match "Warning:*" $line]} { puts "LOAD setup [string range $line 9 end]" }
}
if {$endpoints == 0} {
  puts "LOAD FAIL no timing endpoints in $level $mode $corner"
  exit 1
}
puts "LOAD PASS $level $mode $corner"
