source flow/setup.tcl
read_db $::env(VIEWS_DB)

# Every layer that the block uses is blocked over its whole area. The grid reaches M9, so the top cannot
# route across the block.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
