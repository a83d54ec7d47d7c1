# ECO input extraction

read_db $::env(ECO_EXTRACT_DB)

# Rename each net that shares its name with an instance, as the timing sessions do, so that
# the SPEF names them as those sessions see them
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
