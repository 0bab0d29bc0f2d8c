source flow/tile/settings.tcl
# The final database unless another stage is named: the ECO stage reads the detail-routed
# tile's wires, extracted in a session of its own.
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "final"}]
read_db $build_dir/$stage.odb

# EXTRACTION
# The kit has one set of extraction rules, used for every corner.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
