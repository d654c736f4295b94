# Database and DEF copy of the stage
write_db $::env(OUTPUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUTPUT_DIR)/$::env(DESIGN).def
