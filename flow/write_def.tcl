read_db $::env(DEF_SOURCE)
write_def $::env(DEF_TARGET)
