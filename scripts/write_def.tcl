read_db $::env(DESIGN_DB)
write_def $::env(DEF_FILE)
