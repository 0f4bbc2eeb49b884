set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
read_db $::env(SPEF_ODB)

# EXTRACTION
# The kit's extraction rules hold one process corner (model 0), so every timing corner is written
# from that model under its own name.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "SPEF $corner [file tail $::env(SPEF_OUT)] from [file tail $::env(SPEF_ODB)]"
