read_db $::env(EXTRACT_DATABASE)
define_process_corner -ext_model_index 0 X
foreach {spef rules} $::env(EXTRACT_RUNS) {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}
