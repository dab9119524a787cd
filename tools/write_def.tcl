# Stage database as DEF

# Write the DEF that OpenROAD, the checks and sign-off read, since they can't
# read this tool's own database
read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
