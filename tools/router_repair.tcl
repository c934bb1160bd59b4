# the repair closes every end within reach, not only down to the worst one
set_opt_config -close_reachable 1
