# ----------------------------------------------------------------------------
# abstract_lef.tcl : partition abstract with real shapes near its edges
# ----------------------------------------------------------------------------
# The hand-off abstract blocks every layer over the whole block, pins
# included, so the router cannot reach a pin without touching the
# obstruction. This one keeps the partition's own shapes along its edges
# and closes the rest.
source [file join [file dirname [info script]] settings.tcl]
read_db $::env(ABSTRACT_DB)
source $::env(TOP_HOOKS)
write_edge_abstract $::env(ABSTRACT_LEF_FILE) $abstract_edge_detail
