# The scan swap recreates every flop, which leaves the exceptions that named
# flops empty in the session that swapped them. The constraints are therefore
# read again on the swapped netlist and written out for the later stages.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SDC_ODB)
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)
