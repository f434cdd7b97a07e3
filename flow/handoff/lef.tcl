# =============================================================================
# lef.tcl : abstract of one level's routed database
# =============================================================================

# Every routing layer that the level uses is covered by one obstruction, so
# that the parent routes over the block only on layers it leaves free.
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
utl::info FLW 953 "Wrote the abstract of $::env(DESIGN_NAME)."
