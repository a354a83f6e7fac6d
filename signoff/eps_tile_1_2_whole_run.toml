# Release 1.2 tile, its power over the whole workload run, for comparison
# with the 1.0.1 tile's sign-off figure
include = "signoff/eps_tile_1_2_base.toml"
name = "eps_tile_1_2_whole_run"
