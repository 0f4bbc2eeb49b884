set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "REPORT FAIL: $message"
}

proc figure {name value limit verdict} {
  puts [format "FIGURE %s %s limit %s %s" $name $value $limit $verdict]
}

proc finish {title} {
  global failures
  if {[llength $failures]} {
    puts "REPORT FAIL: $title, [llength $failures] failures"
    exit 1
  }
  puts "REPORT PASS: $title"
  exit 0
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Fill, decap and tap cells carry no logic, so no share counts them.
proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "REPORT FAIL: missing input $path"
    exit 1
  }
}

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [setting EXTRA_LEFS] {
  require_file $lef
  read_lef $lef
}

# TIMING VIEWS
# Only one corner is loaded, so every arrival and slack below belongs to it.
set corner [setting CORNER slow]
if {$report_needs_timing} {
  set libraries [setting [string toupper $corner]_LIBS]
  if {[llength $libraries] == 0} {
    puts "REPORT FAIL: no libraries for the $corner corner"
    exit 1
  }
  foreach lib $libraries {
    require_file $lib
    read_liberty $lib
  }
}

# DATABASE
# A DEF can stand in for the database where a report needs no timing.
set stage [setting STAGE 6_final]
if {[setting DEF_FILE] ne ""} {
  require_file [setting DEF_FILE]
  read_def [setting DEF_FILE]
  set stage [file rootname [file tail [setting DEF_FILE]]]
} else {
  set database [setting RESULTS_DIR]/$stage.odb
  require_file $database
  read_db $database
}
set block [ord::get_db_block]

if {$report_needs_timing} {
  # The port budgets follow the built tree, so the constraints are read as after clock tree synthesis.
  set ::clock_tree_built 1
  require_file [setting SDC_FILE]
  read_sdc [setting SDC_FILE]
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl

  # PARASITICS
  if {[setting SPEF_FILE] ne ""} {
    require_file [setting SPEF_FILE]
    read_spef [setting SPEF_FILE]
    set parasitics "SPEF [file tail [setting SPEF_FILE]]"
  } elseif {[string index $stage 0] < 5} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    # Without -for_timing the timer keeps ideal wires until the extraction is written and read back.
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extraction of the routed wires"
  }
  puts "stage $stage, corner $corner, [file tail [setting SDC_FILE]], $parasitics"
}
