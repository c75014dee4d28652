# Generated from power_mw of the tile's idle run (signoff/gce_tile_idle.toml); do not edit
# Release 1.1's tile: generate again once the tile changes
[power]
macro_mw.gce_tile = 4.2886
