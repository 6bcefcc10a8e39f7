# Exports a flow database as DEF: ODB_FILE to DEF_FILE

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
