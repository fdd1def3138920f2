# Parasitics of a routed database at ss, for the repair that follows.
# Extraction reorders the nets' wires, which the detailed router then misreads as
# non-orthogonal (DRT-1010), so it runs in a session of its own.

source flow/settings.tcl

set stage $::env(EXTRACT_STAGE)
read_db $result_dir/$stage.odb
# The kit's maximum-RC rules, which sign-off reads at ss: the platform's
# rcx_patterns.rules are nominal, and the repair would then meet timing that
# sign-off misses.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $result_dir/$stage.spef
