# the final DEF as a database of the tool that runs this, since neither tool reads the other's
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
write_db $::env(HANDOFF_DB)
