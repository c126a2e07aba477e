# Repair and buffering add cells whose supply pins join no net until the
# global connection rules stored with the grid are applied again.
read_db $::env(DATABASE)
global_connect
write_db $::env(DATABASE)
