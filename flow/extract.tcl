# Parasitics of a routed database at ss, for the repair that follows.
# Extraction reorders the nets' wires, which the detailed router then misreads as
# non-orthogonal (DRT-1010), so it runs in a session of its own.

source flow/settings.tcl

set stage $::env(EXTRACT_STAGE)
read_db $result_dir/$stage.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/$stage.spef
