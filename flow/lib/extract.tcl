foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} $::env(EXTRACT_CUTS) {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} { error "no cut layer $layer" }
    $cut setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
