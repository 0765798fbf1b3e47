read_db $::env(STAGE_IN)

# every layer that the top uses is blocked over the whole die, pins aside
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
