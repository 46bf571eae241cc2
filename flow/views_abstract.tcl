# Abstract LEF of the routed block

read_db $::env(BUILD)/final.odb

# Each layer in use is blocked over the whole block, so the top reaches it only at its pins
write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/$::env(TOP).lef
