source flow/lib/common.tcl
source flow/lib/parasitics.tcl

# extraction of a routed database in a session of its own, for a later stage to read
read_physical
read_db $::env(EXTRACT_DB)
extract_to $::env(EXTRACT_SPEF)
