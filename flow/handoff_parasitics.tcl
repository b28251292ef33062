# Parasitics of a finished level at one corner

read_db $::env(DB)

# The kit's extraction rules hold one model, number 0; each corner takes it by name
define_process_corner -ext_model_index $::env(MODEL_INDEX) $::env(CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).part
file rename -force $::env(OUT).part $::env(OUT)
