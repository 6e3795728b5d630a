# Hand-off parasitics of one corner, extracted from the routed level
read_db $::env(RESULTS_DIR)/6_final.odb

# The extractor takes each cut layer's resistance from the technology, where
# it is zero. These are the platform's values (its setRC.tcl), in ohms, as
# sign-off and flow/taa_array/eco.tcl set them.
set tech [[ord::get_db] getTech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# The platform's rules file holds a single process corner, so the files of
# all corners carry the same values. A kit with rules per corner needs only
# RCX_RULES set for each session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(SPEF_CORNER).spef
