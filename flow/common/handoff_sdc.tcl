# Hand-off SDC of one mode, from the routed level and its hand-off parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

# The mode's port budgets name the register nearest the mean clock arrival,
# which needs the propagated tree. The SDC written here holds that register
# by name, so it needs no script of the sign-off tools.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/$::env(MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(MODE).sdc
