source [file dirname [info script]]/common.tcl

# Parasitics of a routed database, in a session of their own: the extractor
# rewrites the wires it reads in a way that does not keep their geometry, so
# a session that extracts must not route or write the database afterwards.
load_stage $::env(EXTRACT_DB)

# The technology LEF gives the cuts no resistance, so they take the
# platform's values (setRC.tcl, there in kilohm).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).tmp
file rename -force $::env(EXTRACT_SPEF).tmp $::env(EXTRACT_SPEF)
