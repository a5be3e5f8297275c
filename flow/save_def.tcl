# DEF of a saved stage, for pictures and for sign-off
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
