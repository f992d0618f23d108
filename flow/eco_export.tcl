# DEF of a patched database, for the metal ECO route
read_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
