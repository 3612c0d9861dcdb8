# ============================================================================
# save.tcl
# Writes a stage's database and DEF
# ============================================================================

write_db  $flow_dir/$stage.odb
write_def $flow_dir/$stage.def
