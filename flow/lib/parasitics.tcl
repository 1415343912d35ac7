# Extraction with the kit's one set of rules, so one SPEF serves every corner.
# extract_parasitics rewrites the wires that it reads and drops the router's patches: nothing is
# written to a database, and nothing is edited, after it in the same session.
proc extract_to {spef} {
  global tech
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech(rcx_rules)
  write_spef $spef
}
