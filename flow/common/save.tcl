# STAGE RESULT
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
