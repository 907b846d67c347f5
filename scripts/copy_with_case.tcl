source flow/settings.tcl

read_db $::env(DB)
source $::env(CASE)

write_db $::env(COPY).partial
file rename -force $::env(COPY).partial $::env(COPY)
